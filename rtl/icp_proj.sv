module icp_proj (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    q1_valid,
  output logic                    q1_ready,
  input  logic [63:0]             q1_data,
  input  logic                    q1_last,
  input  logic                    pass_start,
  input  logic                    pass_active,
  input  logic signed [8:0][15:0] rotation,
  input  logic signed [2:0][17:0] translation,
  input  logic                    beam_we,
  input  logic [6:0]              beam_index,
  input  logic [15:0]             beam_wdata,
  input  logic [6:0]              beam_rindex,
  output logic [15:0]             beam_rdata,
  output logic                    proj_valid,
  input  logic                    proj_ready,
  output logic signed [2:0][17:0] proj_q,
  output logic [9:0]              proj_column,
  output logic [6:0]              proj_beam,
  output logic                    proj_return,
  output logic                    proj_last
);

  localparam int LAST_STAGE = 45;
  localparam int RECORDS = 10;
  localparam int COLUMN_RECORD = 4;
  localparam logic signed [17:0] Q_MAX = 18'sd131071;

  logic                    advance;
  logic                    accept;
  logic [1:0]              wait_count;
  logic                    last_taken;
  logic [LAST_STAGE:1]     token;

  // beam table
  logic [15:0]             beam_table [128];
  logic [15:0]             beam_wdata_reset;

  // transform
  logic                    point_clk;
  logic signed [15:0]      point [3];
  logic                    point_return;
  logic                    point_last;
  logic signed [15:0]      row_rotation [3];
  logic signed [31:0]      row_product [3];
  logic signed [17:0]      row_translation;
  logic signed [20:0]      row_rounded;
  logic                    row_clk;
  logic signed [20:0]      row_value;
  logic signed [17:0]      row_saturated;
  logic                    q_clk [3];
  logic signed [17:0]      q [3];
  logic                    meta_return;
  logic                    meta_last;

  // point records
  logic signed [17:0]      record_q [RECORDS][3];
  logic                    record_return [RECORDS];
  logic                    record_last [RECORDS];
  logic [9:0]              record_column [RECORDS];

  // azimuth and elevation
  logic signed [19:0]      azimuth_x [4];
  logic signed [19:0]      azimuth_y [4];
  logic [15:0]             azimuth_angle [4];
  logic [15:0]             azimuth_register [4];
  logic signed [19:0]      azimuth_start_x;
  logic signed [19:0]      azimuth_start_y;
  logic [15:0]             azimuth_start_angle;
  logic                    column_clk;
  logic [9:0]              column;
  logic                    scale_clk;
  logic signed [32:0]      z_product;
  logic signed [32:0]      z_product_reg;
  logic                    z_clk;
  logic signed [18:0]      z_scaled;
  logic signed [20:0]      elevation_x [4];
  logic signed [20:0]      elevation_y [4];
  logic [15:0]             elevation_angle [4];
  logic [15:0]             elevation_register [4];

  // beam search
  logic [6:0]              read_stage;
  logic [15:0]             read_value;
  logic                    read_blocked;
  logic                    read_clk;
  logic [6:0]              search_busy;
  logic signed [15:0]      search_candidate [7];
  logic [63:0]             search_select [6];
  logic signed [15:0]      search_el [7];
  logic [6:0]              search_index [7];
  logic signed [15:0]      search_low [7];
  logic signed [15:0]      search_high [7];
  logic                    search_upper [7];
  logic                    nearest_above;

  // pipeline control
  // The whole pipeline holds while a finished point waits for the output
  // register, which keeps advance a function of registers only.
  assign advance = ~(token[LAST_STAGE] & proj_valid);
  assign q1_ready = ~rst & pass_active & ~last_taken & (wait_count == 2'd0) & advance;
  assign accept = q1_valid & q1_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      token <= '0;
    end else if (advance) begin
      if (accept) begin
        wait_count <= 2'd3;
      end else if (wait_count != 2'd0) begin
        wait_count <= wait_count - 2'd1;
      end
      token <= {token[LAST_STAGE-1:1], accept};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      last_taken <= 1'b0;
    end else if (accept & q1_last) begin
      last_taken <= 1'b1;
    end
  end

  // beam table, one clock gate per entry
  assign beam_wdata_reset = rst ? '0 : beam_wdata;

  for (genvar entry = 0; entry < 128; entry++) begin : g_beam
    logic        entry_clk;
    logic [15:0] value;

    icp_clock_gate u_gate (
      .clk        (clk),
      .enable     ((beam_we & (beam_index == 7'(entry))) | rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= beam_wdata_reset;
    end

    assign beam_table[entry] = value;
  end

  // register read through the search stages
  // Every stage reads its candidates with a one-hot select, which is the
  // point's own select in the cycle the stage takes a point and the decoded
  // register index in every other cycle. A stage is busy for at most one of
  // two consecutive cycles, and u_regs holds the index for two cycles, so
  // beam_rdata is loaded at least once before it is sampled.
  always_comb begin
    read_value = beam_rindex == 7'd0 ? beam_table[0] : '0;
    read_blocked = 1'b0;
    for (int stage = 0; stage < 7; stage++) begin
      if (read_stage[stage]) begin
        read_value = read_value | search_candidate[stage];
        read_blocked = read_blocked | search_busy[stage];
      end
    end
  end

  icp_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (~read_blocked | rst),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    beam_rdata <= read_value;
  end

  // point register
  icp_clock_gate u_point_gate (
    .clk        (clk),
    .enable     (accept | rst),
    .test_enable(scan_en),
    .gated_clk  (point_clk)
  );

  always_ff @(posedge point_clk) begin
    point[0] <= q1_data[15:0];
    point[1] <= q1_data[31:16];
    point[2] <= q1_data[47:32];
    point_return <= q1_data[48];
    point_last <= q1_last;
  end

  // rotation rows 0 to 2 in stages 1 to 3
  always_comb begin
    for (int column_index = 0; column_index < 3; column_index++) begin
      if (token[1]) begin
        row_rotation[column_index] = rotation[column_index];
      end else if (token[2]) begin
        row_rotation[column_index] = rotation[3 + column_index];
      end else begin
        row_rotation[column_index] = rotation[6 + column_index];
      end
    end
  end

  for (genvar column_index = 0; column_index < 3; column_index++) begin : g_multiplier
    icp_multiplier #(
      .A_WIDTH(16),
      .B_WIDTH(16)
    ) u_multiplier (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .reduce_enable(advance & (|token[3:1])),
      .sum_enable   (advance & (|token[4:2])),
      .a            (row_rotation[column_index]),
      .b            (point[column_index]),
      .product      (row_product[column_index])
    );
  end

  // row sum with translation and rounding, stages 3 to 5
  always_comb begin
    if (token[3]) begin
      row_translation = translation[0];
    end else if (token[4]) begin
      row_translation = translation[1];
    end else begin
      row_translation = translation[2];
    end
  end

  assign row_rounded = 21'((35'(row_product[0]) + 35'(row_product[1]) + 35'(row_product[2])
                            + (35'(row_translation) <<< 14) + 35'sd8192) >>> 14);

  icp_clock_gate u_row_gate (
    .clk        (clk),
    .enable     ((advance & (|token[5:3])) | rst),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_value <= row_rounded;
  end

  // saturation, stages 4 to 6
  always_comb begin
    if (row_value > 21'(Q_MAX)) begin
      row_saturated = Q_MAX;
    end else if (row_value < -21'(Q_MAX)) begin
      row_saturated = -Q_MAX;
    end else begin
      row_saturated = row_value[17:0];
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_q
    logic signed [17:0] value;

    icp_clock_gate u_gate (
      .clk        (clk),
      .enable     ((advance & token[4 + axis]) | rst),
      .test_enable(scan_en),
      .gated_clk  (q_clk[axis])
    );

    always_ff @(posedge q_clk[axis]) begin
      value <= row_saturated;
    end

    assign q[axis] = value;
  end

  always_ff @(posedge q_clk[0]) begin
    meta_return <= point_return;
    meta_last <= point_last;
  end

  // point records, one every four stages from stage 7
  for (genvar record = 0; record < RECORDS; record++) begin : g_record
    logic               record_clk;
    logic signed [17:0] q_value [3];
    logic               return_value;
    logic               last_value;
    logic [9:0]         column_value;

    icp_clock_gate u_gate (
      .clk        (clk),
      .enable     ((advance & token[7 + 4 * record]) | rst),
      .test_enable(scan_en),
      .gated_clk  (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (record == 0) begin
        q_value <= q;
        return_value <= meta_return;
        last_value <= meta_last;
      end else begin
        q_value <= record_q[record == 0 ? 0 : record - 1];
        return_value <= record_return[record == 0 ? 0 : record - 1];
        last_value <= record_last[record == 0 ? 0 : record - 1];
      end
    end

    if (record == COLUMN_RECORD) begin : g_column_first
      always_ff @(posedge record_clk) begin
        column_value <= column;
      end
    end else if (record > COLUMN_RECORD) begin : g_column_next
      always_ff @(posedge record_clk) begin
        column_value <= record_column[record-1];
      end
    end else begin : g_column_none
      assign column_value = '0;
    end

    assign record_q[record] = q_value;
    assign record_return[record] = return_value;
    assign record_last[record] = last_value;
    assign record_column[record] = column_value;
  end

  // azimuth, stage 6 loads and stages 7 to 22 step
  always_comb begin
    if (q[0] < 0) begin
      azimuth_start_x = -20'(q[0]);
      azimuth_start_y = -20'(q[1]);
      azimuth_start_angle = 16'd32768;
    end else begin
      azimuth_start_x = 20'(q[0]);
      azimuth_start_y = 20'(q[1]);
      azimuth_start_angle = 16'd0;
    end
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_azimuth
    icp_proj_cordic_unit #(
      .WIDTH     (20),
      .FIRST_STEP(4 * unit)
    ) u_unit (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (advance & (|token[9 + 4 * unit : 6 + 4 * unit])),
      .load       (token[6 + 4 * unit]),
      .load_x     (unit == 0 ? azimuth_start_x : azimuth_x[unit == 0 ? 0 : unit - 1]),
      .load_y     (unit == 0 ? azimuth_start_y : azimuth_y[unit == 0 ? 0 : unit - 1]),
      .load_angle (unit == 0 ? azimuth_start_angle : azimuth_angle[unit == 0 ? 0 : unit - 1]),
      .step_select(token[10 + 4 * unit : 7 + 4 * unit]),
      .angle      (azimuth_register[unit]),
      .step_x     (azimuth_x[unit]),
      .step_y     (azimuth_y[unit]),
      .step_angle (azimuth_angle[unit])
    );
  end

  // column, stage 22
  // The last step angle is zero, so the angle before step 15 is final.
  icp_clock_gate u_column_gate (
    .clk        (clk),
    .enable     ((advance & token[22]) | rst),
    .test_enable(scan_en),
    .gated_clk  (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column <= 10'((azimuth_register[3] + 16'd32) >> 6);
  end

  // z scaling by KZ = 26981, stages 20 and 21
  assign z_product = (33'(record_q[3][2]) <<< 15) - (33'(record_q[3][2]) <<< 13)
                   + (33'(record_q[3][2]) <<< 11) + (33'(record_q[3][2]) <<< 9)
                   - (33'(record_q[3][2]) <<< 7) - (33'(record_q[3][2]) <<< 5)
                   + (33'(record_q[3][2]) <<< 2) + 33'(record_q[3][2]);

  icp_clock_gate u_scale_gate (
    .clk        (clk),
    .enable     ((advance & token[20]) | rst),
    .test_enable(scan_en),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    z_product_reg <= z_product;
  end

  icp_clock_gate u_z_gate (
    .clk        (clk),
    .enable     ((advance & token[21]) | rst),
    .test_enable(scan_en),
    .gated_clk  (z_clk)
  );

  always_ff @(posedge z_clk) begin
    z_scaled <= 19'((z_product_reg + 33'sd8192) >>> 14);
  end

  // elevation, stage 22 loads and stages 23 to 37 step
  for (genvar unit = 0; unit < 4; unit++) begin : g_elevation
    icp_proj_cordic_unit #(
      .WIDTH     (21),
      .FIRST_STEP(4 * unit)
    ) u_unit (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (advance & (|token[25 + 4 * unit : 22 + 4 * unit])),
      .load       (token[22 + 4 * unit]),
      .load_x     (unit == 0 ? 21'(azimuth_x[3]) : elevation_x[unit == 0 ? 0 : unit - 1]),
      .load_y     (unit == 0 ? 21'(z_scaled) : elevation_y[unit == 0 ? 0 : unit - 1]),
      .load_angle (unit == 0 ? 16'd0 : elevation_angle[unit == 0 ? 0 : unit - 1]),
      .step_select(token[26 + 4 * unit : 23 + 4 * unit]),
      .angle      (elevation_register[unit]),
      .step_x     (elevation_x[unit]),
      .step_y     (elevation_y[unit]),
      .step_angle (elevation_angle[unit])
    );
  end

  // beam search, stages 38 to 44
  // Stage s compares with entry j + 2^k, k = 6 - s, one of 2^s candidates
  // picked by a one-hot select, and keeps the entries below and above, so
  // that no stage reads the table a second time.
  for (genvar stage = 0; stage < 7; stage++) begin : g_search
    localparam int STEP = 1 << (6 - stage);
    localparam int CANDIDATES = 1 << stage;

    logic                    search_clk;
    logic signed [15:0]      el;
    logic [6:0]              index;
    logic signed [15:0]      low;
    logic signed [15:0]      high;
    logic                    upper;
    logic [CANDIDATES-1:0]   point_select;
    logic [CANDIDATES-1:0]   select;
    logic signed [15:0]      candidate;
    logic                    take;
    logic signed [15:0]      el_value;
    logic [6:0]              index_value;
    logic signed [15:0]      low_value;
    logic signed [15:0]      high_value;
    logic                    upper_value;

    if (stage == 0) begin : g_first
      assign el = elevation_register[3];
      assign index = '0;
      assign low = beam_table[0];
      assign high = '0;
      assign upper = 1'b0;
      assign point_select = 1'b1;
    end else begin : g_next
      assign el = search_el[stage-1];
      assign index = search_index[stage-1];
      assign low = search_low[stage-1];
      assign high = search_high[stage-1];
      assign upper = search_upper[stage-1];
      assign point_select = search_select[stage-1][CANDIDATES-1:0];
    end

    assign search_busy[stage] = advance & token[38 + stage];
    assign read_stage[stage] = beam_rindex[6-stage:0] == (7 - stage)'(STEP);

    always_comb begin
      candidate = '0;
      for (int position = 0; position < CANDIDATES; position++) begin
        if (search_busy[stage]) begin
          select[position] = point_select[position];
        end else begin
          select[position] = beam_rindex == 7'((position << (7 - stage)) | STEP);
        end
        candidate = candidate | (beam_table[(position << (7 - stage)) | STEP] & {16{select[position]}});
      end
    end

    assign search_candidate[stage] = candidate;
    assign take = candidate <= el;

    icp_clock_gate u_gate (
      .clk        (clk),
      .enable     (search_busy[stage] | rst),
      .test_enable(scan_en),
      .gated_clk  (search_clk)
    );

    always_ff @(posedge search_clk) begin
      el_value <= el;
      if (take) begin
        index_value <= index | 7'(STEP);
        low_value <= candidate;
        high_value <= high;
        upper_value <= upper;
      end else begin
        index_value <= index;
        low_value <= low;
        high_value <= candidate;
        upper_value <= 1'b1;
      end
    end

    assign search_el[stage] = el_value;
    assign search_index[stage] = index_value;
    assign search_low[stage] = low_value;
    assign search_high[stage] = high_value;
    assign search_upper[stage] = upper_value;

    if (stage < 6) begin : g_select
      logic [2*CANDIDATES-1:0] select_value;

      always_ff @(posedge search_clk) begin
        for (int position = 0; position < CANDIDATES; position++) begin
          select_value[2*position] <= point_select[position] & ~take;
          select_value[2*position+1] <= point_select[position] & take;
        end
      end

      assign search_select[stage] = 64'(select_value);
    end
  end

  // nearest entry and output register, stage 45
  // E[j+1] - el < el - E[j] is tested as E[j+1] + E[j] - 2 el < 0.
  assign nearest_above = 19'(search_high[6]) + 19'(search_low[6]) - (19'(search_el[6]) <<< 1) < 19'sd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      proj_valid <= 1'b0;
    end else if (advance & token[LAST_STAGE]) begin
      proj_valid <= 1'b1;
    end else if (proj_ready) begin
      proj_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & token[LAST_STAGE]) begin
      for (int axis = 0; axis < 3; axis++) begin
        proj_q[axis] <= record_q[RECORDS-1][axis];
      end
      proj_column <= record_column[RECORDS-1];
      proj_return <= record_return[RECORDS-1];
      proj_last <= record_last[RECORDS-1];
      if (search_upper[6] & nearest_above) begin
        proj_beam <= search_index[6] + 7'd1;
      end else begin
        proj_beam <= search_index[6];
      end
    end
  end

endmodule
