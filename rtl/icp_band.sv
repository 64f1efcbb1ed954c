module icp_band (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    pass_start,
  input  logic                    pass_active,

  input  logic [127:0]            s_ref_tdata,
  input  logic                    s_ref_tvalid,
  input  logic                    s_ref_tlast,
  output logic                    s_ref_tready,

  input  logic [9:0]              band_centre,
  input  logic                    points_read,
  output logic                    band_ready,
  output logic                    ref_done,

  input  logic                    read_enable,
  input  logic [6:0]              read_beam,
  input  logic [9:0]              read_column,
  output logic signed [2:0][15:0] read_point,
  output logic                    read_point_valid,
  output logic signed [2:0][9:0]  read_normal,
  output logic                    read_normal_valid,
  output logic                    read_slot_hit
);

  // tlast above pixel word bits 96:0
  logic [97:0] in_beat;
  logic [97:0] skid_beat;
  logic [97:0] head_beat;
  logic        skid_valid;
  logic        head_valid;
  logic        last_taken;
  logic        take;
  logic        consume;
  logic        head_free;
  logic        skid_valid_next;
  logic        head_valid_next;
  logic        last_taken_next;
  logic        skid_clk;
  logic        head_clk;

  logic [6:0]  head_beam;
  logic [9:0]  head_column;
  logic        head_last;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic        conflict;
  logic        write_fire;
  logic        write_ok;

  assign in_beat = {s_ref_tlast, s_ref_tdata[96:0]};
  assign head_beam = head_beat[86:80];
  assign head_column = head_beat[96:87];
  assign head_last = head_beat[97];

  // reference input buffer
  assign take = s_ref_tvalid & s_ref_tready;
  assign consume = head_valid & (write_fire | points_read);
  assign head_free = ~head_valid | consume;
  assign head_valid_next = skid_valid | take | ~head_free;
  assign skid_valid_next = ~head_free & (skid_valid | take);
  assign last_taken_next = last_taken | (take & s_ref_tlast);

  icp_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (~skid_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  icp_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_free | rst),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= in_beat;
  end

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_beat <= skid_beat;
    end else begin
      head_beat <= in_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      skid_valid <= 1'b0;
      head_valid <= 1'b0;
      last_taken <= 1'b0;
      ref_done <= 1'b0;
      s_ref_tready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      head_valid <= head_valid_next;
      last_taken <= last_taken_next;
      if (consume && head_last) begin
        ref_done <= 1'b1;
      end
      s_ref_tready <= pass_active & ~last_taken_next & ~skid_valid_next;
    end
  end

  // column slots
  logic [7:0][9:0] slot_column;
  logic [7:0][7:0] slot_count;
  logic [9:0]      head_slot_column;
  logic [7:0]      head_slot_count;
  logic            head_slot_same;
  logic [7:0]      head_count_next;
  logic            completing;
  logic [9:0]      c_hi;
  logic            c_hi_valid;

  assign head_slot_column = slot_column[head_column[2:0]];
  assign head_slot_count = slot_count[head_column[2:0]];
  assign head_slot_same = head_slot_column == head_column;
  assign completing = write_fire & head_slot_same & (head_slot_count == 8'd127);

  always_comb begin
    if (!head_slot_same) begin
      head_count_next = 8'd1;
    end else if (head_slot_count[7]) begin
      head_count_next = head_slot_count;
    end else begin
      head_count_next = head_slot_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      slot_column <= '0;
      slot_count <= '0;
    end else if (write_fire) begin
      slot_column[head_column[2:0]] <= head_column;
      slot_count[head_column[2:0]] <= head_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      c_hi_valid <= 1'b0;
    end else if (completing) begin
      c_hi_valid <= 1'b1;
    end
  end

  // c_hi is used only once c_hi_valid is set
  always_ff @(posedge clk) begin
    if (completing) begin
      c_hi <= head_column;
    end
  end

  // band rules against the centre of the oldest unread point
  logic [9:0] offset_now;
  logic [9:0] offset_head;
  logic       short_now;
  logic       short_head;
  logic       write_ok_next;

  assign offset_now = c_hi - band_centre;
  assign offset_head = head_column - band_centre;
  assign short_now = $signed(offset_now) < 10'sd4;
  assign short_head = $signed(offset_head) < 10'sd4;
  assign band_ready = ref_done | (c_hi_valid & (~short_now | offset_now == 10'd3));

  // write_ok sees the centre before the latest read, which can only hold a
  // write back for one cycle, never let one through early
  always_comb begin
    if (completing) begin
      write_ok_next = short_head;
    end else begin
      write_ok_next = ~c_hi_valid | short_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      write_ok <= 1'b1;
    end else begin
      write_ok <= write_ok_next;
    end
  end

  // bank arbitration
  assign read_address = {read_column[2:0], read_beam[6:2]};
  assign write_address = {head_column[2:0], head_beam[6:2]};
  assign conflict = read_enable & (read_beam[1:0] == head_beam[1:0]);
  assign write_fire = head_valid & ~points_read & write_ok & ~conflict;

  logic [3:0]       read_select;
  logic [3:0]       read_select_q;
  logic [3:0]       bank_select;
  logic [3:0][48:0] point_capture;
  logic [3:0][30:0] normal_capture;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        write_select;
    logic        bank_enable;
    logic [7:0]  bank_address;
    logic [63:0] point_rdata;
    logic [31:0] normal_rdata;
    logic        capture_clk;
    logic [48:0] point_held;
    logic [30:0] normal_held;

    assign read_select[b] = read_enable & (read_beam[1:0] == 2'(b));
    assign write_select = write_fire & (head_beam[1:0] == 2'(b));
    assign bank_enable = read_select[b] | write_select;
    assign bank_address = read_select[b] ? read_address : write_address;

    icp_sram_256x64 u_band_pt (
      .clk   (clk),
      .enable(bank_enable),
      .write (~read_select[b]),
      .addr  (bank_address),
      .wdata ({15'd0, head_beat[78], head_beat[47:0]}),
      .rdata (point_rdata)
    );

    icp_sram_256x32 u_band_nrm (
      .clk   (clk),
      .enable(bank_enable),
      .write (~read_select[b]),
      .addr  (bank_address),
      .wdata ({1'b0, head_beat[79], head_beat[77:48]}),
      .rdata (normal_rdata)
    );

    // read registers beside the macros
    icp_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (read_select_q[b] | rst),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      point_held <= point_rdata[48:0];
      normal_held <= normal_rdata[30:0];
    end

    assign point_capture[b] = point_held;
    assign normal_capture[b] = normal_held;
  end

  // slot test at the read
  logic       read_hit;
  logic [9:0] read_slot_column;
  logic [7:0] slot_complete;
  logic       hit_q1;
  logic       hit_q2;
  logic       capture_valid;

  for (genvar s = 0; s < 8; s++) begin : g_slot_complete
    assign slot_complete[s] = slot_count[s][7];
  end

  assign read_slot_column = slot_column[read_column[2:0]];
  assign read_hit = (read_slot_column == read_column) & slot_complete[read_column[2:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select_q <= '0;
      bank_select <= '0;
      capture_valid <= 1'b0;
    end else begin
      read_select_q <= read_select;
      bank_select <= read_select_q;
      capture_valid <= |read_select_q;
    end
  end

  always_ff @(posedge clk) begin
    hit_q1 <= read_hit;
    hit_q2 <= hit_q1;
  end

  // bank mux
  logic [48:0] point_mux;
  logic [30:0] normal_mux;
  logic        pixel_clk;

  always_comb begin
    point_mux = '0;
    normal_mux = '0;
    for (int b = 0; b < 4; b++) begin
      point_mux = point_mux | (point_capture[b] & {49{bank_select[b]}});
      normal_mux = normal_mux | (normal_capture[b] & {31{bank_select[b]}});
    end
  end

  icp_clock_gate u_pixel_gate (
    .clk        (clk),
    .enable     (capture_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    read_point <= point_mux[47:0];
    read_point_valid <= point_mux[48];
    read_normal <= normal_mux[29:0];
    read_normal_valid <= normal_mux[30];
    read_slot_hit <= hit_q2;
  end

endmodule
