module icp_assoc (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    pass_start,

  input  logic                    proj_valid,
  output logic                    proj_ready,
  input  logic signed [2:0][17:0] proj_q,
  input  logic [9:0]              proj_column,
  input  logic [6:0]              proj_beam,
  input  logic                    proj_return,
  input  logic                    proj_last,

  input  logic signed [9:0]       yaw_columns,
  input  logic [31:0]             gate,

  output logic [9:0]              band_centre,
  output logic                    points_read,
  input  logic                    band_ready,
  output logic                    read_enable,
  output logic [6:0]              read_beam,
  output logic [9:0]              read_column,
  input  logic signed [2:0][15:0] read_point,
  input  logic                    read_point_valid,
  input  logic signed [2:0][9:0]  read_normal,
  input  logic                    read_normal_valid,
  input  logic                    read_slot_hit,

  output logic                    assoc_valid,
  input  logic                    assoc_ready,
  output logic                    assoc_match,
  output logic signed [2:0][17:0] assoc_q,
  output logic signed [2:0][17:0] assoc_d,
  output logic signed [2:0][9:0]  assoc_n,
  output logic                    assoc_last
);

  // waiting point
  logic             hold_valid;
  logic [2:0][17:0] hold_q;
  logic             hold_return;
  logic             hold_last;
  logic             hold_clk;

  assign proj_ready = ~hold_valid;

  icp_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (~hold_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= proj_q;
    read_column <= proj_column;
    read_beam <= proj_beam;
    hold_return <= proj_return;
    hold_last <= proj_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (proj_valid && proj_ready) begin
      hold_valid <= 1'b1;
    end else if (read_enable) begin
      hold_valid <= 1'b0;
    end
  end

  // band centre and pass position
  logic [6:0] read_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      band_centre <= '0;
      points_read <= 1'b0;
    end else if (pass_start) begin
      read_count <= '0;
      band_centre <= yaw_columns;
      points_read <= 1'b0;
    end else if (read_enable) begin
      read_count <= read_count + 7'd1;
      if (read_count == 7'd127) begin
        band_centre <= band_centre + 10'd1;
      end
      if (hold_last) begin
        points_read <= 1'b1;
      end
    end
  end

  // read issue, at most one every four cycles
  // A point holds an entry from its read until u_neq takes it, eight cycles
  // at the least, so three entries keep one read every four cycles going.
  logic [7:1]      stage_valid;
  logic [7:1][1:0] stage_entry;
  logic [1:0]      in_flight;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic            take;
  logic            issue;

  assign take = assoc_valid & assoc_ready;
  assign issue = hold_valid & ~read_enable & ~stage_valid[1] & ~stage_valid[2] & band_ready & ((in_flight != 2'd3) | take);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      stage_valid <= '0;
      in_flight <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      read_enable <= issue;
      stage_valid <= {stage_valid[6:1], read_enable};
      in_flight <= in_flight + {1'b0, read_enable} - {1'b0, take};
      if (read_enable) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_entry <= {stage_entry[6:1], write_pointer};
  end

  logic [9:0] column_offset;
  logic       in_range;

  assign column_offset = read_column - band_centre;
  assign in_range = (column_offset <= 10'd3) | (column_offset >= 10'd1021);

  // output entries, filled at the read, the pixel and the gate
  logic [2:0][2:0][17:0] entry_q;
  logic [2:0]            entry_last;
  logic [2:0]            entry_eligible;
  logic [2:0][2:0][17:0] entry_d;
  logic [2:0][2:0][9:0]  entry_n;
  logic [2:0]            entry_found;
  logic [2:0]            entry_gate_ok;
  logic [2:0]            entry_done;
  logic [2:0][17:0]      distance;
  logic                  found;
  logic                  gate_ok;

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic             issue_clk;
    logic             pixel_clk;
    logic [2:0][17:0] q;
    logic             last;
    logic             eligible;
    logic [2:0][17:0] d;
    logic [2:0][9:0]  n;
    logic             found_here;

    icp_clock_gate u_issue_gate (
      .clk        (clk),
      .enable     ((read_enable & write_pointer == 2'(e)) | rst),
      .test_enable(scan_en),
      .gated_clk  (issue_clk)
    );

    icp_clock_gate u_pixel_gate (
      .clk        (clk),
      .enable     ((stage_valid[3] & stage_entry[3] == 2'(e)) | rst),
      .test_enable(scan_en),
      .gated_clk  (pixel_clk)
    );

    always_ff @(posedge issue_clk) begin
      q <= hold_q;
      last <= hold_last;
      eligible <= hold_return & in_range;
    end

    always_ff @(posedge pixel_clk) begin
      d <= distance;
      n <= read_normal;
      found_here <= found;
    end

    assign entry_q[e] = q;
    assign entry_last[e] = last;
    assign entry_eligible[e] = eligible;
    assign entry_d[e] = d;
    assign entry_n[e] = n;
    assign entry_found[e] = found_here;

    always_ff @(posedge clk) begin
      if (stage_valid[7] && stage_entry[7] == 2'(e)) begin
        entry_gate_ok[e] <= gate_ok;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_done[e] <= 1'b0;
      end else if (stage_valid[7] && stage_entry[7] == 2'(e)) begin
        entry_done[e] <= 1'b1;
      end else if (take && read_pointer == 2'(e)) begin
        entry_done[e] <= 1'b0;
      end
    end
  end

  // offset to the stored point
  logic [2:0][17:0] point_q;

  assign point_q = entry_q[stage_entry[3]];
  assign found = entry_eligible[stage_entry[3]] & read_slot_hit & read_point_valid & read_normal_valid;

  for (genvar i = 0; i < 3; i++) begin : g_axis
    logic signed [18:0] difference;

    assign difference = 19'($signed(point_q[i])) - 19'($signed(read_point[i]));

    always_comb begin
      if (difference > 19'sd131071) begin
        distance[i] = 18'sd131071;
      end else if (difference < -19'sd131071) begin
        distance[i] = -18'sd131071;
      end else begin
        distance[i] = difference[17:0];
      end
    end
  end

  // one square per cycle, x then y then z
  logic [17:0] square_input;
  logic [17:0] square_next;
  logic [32:0] square_sum;
  logic [32:0] square_carry;
  logic        square_oversize;
  logic [32:0] partial_sum;
  logic [32:0] partial_carry;
  logic        partial_oversize;
  logic        square_clk;
  logic [2:0][17:0] entry_y;
  logic [2:0][17:0] entry_z;

  for (genvar e = 0; e < 3; e++) begin : g_entry_yz
    assign entry_y[e] = entry_d[e][1];
    assign entry_z[e] = entry_d[e][2];
  end

  always_comb begin
    if (stage_valid[3]) begin
      square_next = distance[0];
    end else if (stage_valid[4]) begin
      square_next = entry_y[stage_entry[4]];
    end else begin
      square_next = entry_z[stage_entry[5]];
    end
  end

  icp_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (stage_valid[3] | stage_valid[4] | stage_valid[5] | rst),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_input <= square_next;
  end

  icp_assoc_square u_square (
    .value    (square_input),
    .sum_row  (square_sum),
    .carry_row(square_carry),
    .oversize (square_oversize)
  );

  logic partial_clk;

  icp_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (stage_valid[4] | stage_valid[5] | stage_valid[6] | rst),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum <= square_sum;
    partial_carry <= square_carry;
    partial_oversize <= square_oversize;
  end

  // running sum, started at -(gate + 1) so that its sign is the gate test
  logic [35:0] running;
  logic [35:0] running_base;
  logic [35:0] running_next;
  logic        running_oversize;
  logic        running_clk;

  assign running_base = stage_valid[5] ? ~{4'd0, gate} : running;
  assign running_next = running_base + {3'd0, partial_sum} + {3'd0, partial_carry};
  assign gate_ok = running_next[35] & ~running_oversize & ~partial_oversize;

  icp_clock_gate u_running_gate (
    .clk        (clk),
    .enable     (stage_valid[5] | stage_valid[6] | rst),
    .test_enable(scan_en),
    .gated_clk  (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running <= running_next;
    running_oversize <= partial_oversize | (running_oversize & ~stage_valid[5]);
  end

  // output to the normal equations
  assign assoc_valid = entry_done[read_pointer];
  assign assoc_match = entry_found[read_pointer] & entry_gate_ok[read_pointer];
  assign assoc_q = entry_q[read_pointer];
  assign assoc_d = entry_d[read_pointer];
  assign assoc_n = entry_n[read_pointer];
  assign assoc_last = entry_last[read_pointer];

endmodule
