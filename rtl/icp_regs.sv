module icp_regs #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_cfg_core,
  input  logic                    scan_en,

  input  logic                    req_cfg,
  input  logic                    we_cfg,
  input  logic [9:0]              addr_cfg,
  input  logic [31:0]             wdata_cfg,
  output logic                    ack_core,
  output logic [31:0]             rdata_core,

  output logic                    normal_enable,
  output logic                    pass_start,
  output logic                    pass_active,
  input  logic                    ref_done,
  input  logic                    points_done,

  output logic signed [8:0][15:0] rotation,
  output logic signed [2:0][17:0] translation,
  output logic [31:0]             gate,
  output logic signed [9:0]       yaw_columns,

  output logic                    beam_we,
  output logic [6:0]              beam_index,
  output logic [15:0]             beam_wdata,
  output logic [6:0]              beam_rindex,
  input  logic [15:0]             beam_rdata,

  output logic [4:0]              sum_index,
  input  logic [51:0]             sum_value
);

  localparam logic [31:0] BLOCK_ID = 32'h4943_5001;

  // request from clk_cfg
  logic        req_seen;
  logic        access_busy;
  logic [1:0]  access_step;
  logic        access_take;
  logic        perform;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_clk;
  logic        rdata_clk;
  logic [31:0] read_value;

  icp_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d  (req_cfg),
    .q  (req_seen)
  );

  // The handshake survives a core reset, so no request is acknowledged twice.
  // An access is performed in its third cycle, which leaves two cycles for the
  // read ports of u_proj and u_neq, and is started again if rst cuts it short.
  assign access_take = req_seen & ~ack_core & ~access_busy & ~rst;
  assign perform = access_busy & (access_step == 2'd2) & ~rst;

  always_ff @(posedge clk) begin
    if (rst_cfg_core) begin
      access_busy <= 1'b0;
      access_step <= '0;
      ack_core <= 1'b0;
    end else begin
      if (access_take) begin
        access_busy <= 1'b1;
        access_step <= '0;
      end else if (rst || perform) begin
        access_busy <= 1'b0;
      end else if (access_busy) begin
        access_step <= access_step + 2'd1;
      end
      if (perform) begin
        ack_core <= 1'b1;
      end else if (!req_seen) begin
        ack_core <= 1'b0;
      end
    end
  end

  icp_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (access_take | rst_cfg_core),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= we_cfg;
    access_addr <= addr_cfg;
    access_wdata <= wdata_cfg;
  end

  // read data held for clk_cfg
  icp_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (perform | rst_cfg_core),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (access_we) begin
      rdata_core <= '0;
    end else begin
      rdata_core <= read_value;
    end
  end

  // address decode
  logic        write_strobe;
  logic        command_write;
  logic        start_request;
  logic        start_fire;
  logic        beam_write;
  logic [13:0] shadow_write;
  logic        in_shadow;
  logic [3:0]  shadow_slot;
  logic        in_sums;
  logic        in_beams;

  assign write_strobe = perform & access_we;
  assign command_write = write_strobe & (access_addr == 10'h003);
  assign start_request = command_write & access_wdata[0];
  assign start_fire = start_request & ~pass_active;
  assign beam_write = write_strobe & in_beams;
  assign in_shadow = (access_addr >= 10'h008) & (access_addr <= 10'h015);
  assign shadow_slot = 4'(access_addr - 10'h008);
  assign in_sums = (access_addr >= 10'h040) & (access_addr <= 10'h079);
  assign in_beams = access_addr[9:7] == 3'b100;

  for (genvar k = 0; k < 14; k++) begin : g_shadow_decode
    assign shadow_write[k] = write_strobe & in_shadow & (shadow_slot == 4'(k));
  end

  // shadow set, each register on its own gated clock
  logic [8:0][15:0] rotation_shadow;
  logic [2:0][17:0] translation_shadow;
  logic [31:0]      gate_shadow;
  logic [9:0]       yaw_shadow;
  logic [31:0]      shadow_data;

  assign shadow_data = rst ? 32'd0 : access_wdata;

  for (genvar k = 0; k < 9; k++) begin : g_rotation
    logic shadow_clk;
    logic [15:0] value;

    icp_clock_gate u_gate (
      .clk        (clk),
      .enable     (shadow_write[k] | rst),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      value <= shadow_data[15:0];
    end

    assign rotation_shadow[k] = value;
  end

  for (genvar k = 0; k < 3; k++) begin : g_translation
    logic shadow_clk;
    logic [17:0] value;

    icp_clock_gate u_gate (
      .clk        (clk),
      .enable     (shadow_write[9 + k] | rst),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      value <= shadow_data[17:0];
    end

    assign translation_shadow[k] = value;
  end

  logic gate_clk;
  logic yaw_clk;

  icp_clock_gate u_limit_gate (
    .clk        (clk),
    .enable     (shadow_write[12] | rst),
    .test_enable(scan_en),
    .gated_clk  (gate_clk)
  );

  always_ff @(posedge gate_clk) begin
    gate_shadow <= shadow_data;
  end

  icp_clock_gate u_yaw_gate (
    .clk        (clk),
    .enable     (shadow_write[13] | rst),
    .test_enable(scan_en),
    .gated_clk  (yaw_clk)
  );

  always_ff @(posedge yaw_clk) begin
    yaw_shadow <= shadow_data[9:0];
  end

  // active set, copied at START
  logic active_clk;

  icp_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (start_fire | rst),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    rotation <= rotation_shadow;
    translation <= translation_shadow;
    gate <= gate_shadow;
    yaw_columns <= yaw_shadow;
  end

  // control, status and pass
  logic pass_done;
  logic error;

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_enable <= 1'b1;
      pass_start <= 1'b0;
      pass_active <= 1'b0;
      pass_done <= 1'b0;
      error <= 1'b0;
      beam_we <= 1'b0;
    end else begin
      if (write_strobe && access_addr == 10'h002) begin
        normal_enable <= access_wdata[0];
      end
      pass_start <= start_fire;
      if (start_fire) begin
        pass_active <= 1'b1;
        pass_done <= 1'b0;
      end else if (pass_active && !pass_start && ref_done && points_done) begin
        pass_active <= 1'b0;
        pass_done <= 1'b1;
      end
      if ((start_request || beam_write) && pass_active) begin
        error <= 1'b1;
      end else if (write_strobe && access_addr == 10'h004 && access_wdata[2]) begin
        error <= 1'b0;
      end
      beam_we <= beam_write & ~pass_active;
    end
  end

  assign beam_index = access_addr[6:0];
  assign beam_wdata = access_wdata[15:0];
  assign beam_rindex = access_addr[6:0];
  assign sum_index = access_addr[5:1];

  // read mux
  logic [13:0][31:0] shadow_words;
  logic [31:0]       shadow_read;
  logic [31:0]       sum_read;

  for (genvar k = 0; k < 9; k++) begin : g_rotation_word
    assign shadow_words[k] = {{16{rotation_shadow[k][15]}}, rotation_shadow[k]};
  end

  for (genvar k = 0; k < 3; k++) begin : g_translation_word
    assign shadow_words[9 + k] = {{14{translation_shadow[k][17]}}, translation_shadow[k]};
  end

  assign shadow_words[12] = gate_shadow;
  assign shadow_words[13] = {{22{yaw_shadow[9]}}, yaw_shadow};
  assign shadow_read = shadow_words[shadow_slot];

  assign sum_read = access_addr[0] ? {{12{sum_value[51]}}, sum_value[51:32]} : sum_value[31:0];

  always_comb begin
    if (in_shadow) begin
      read_value = shadow_read;
    end else if (in_sums) begin
      read_value = sum_read;
    end else if (in_beams) begin
      read_value = {{16{beam_rdata[15]}}, beam_rdata};
    end else begin
      case (access_addr)
        10'h000: read_value = BLOCK_ID;
        10'h001: read_value = {28'd0, 4'(NUM_ENGINES)};
        10'h002: read_value = {31'd0, normal_enable};
        10'h004: read_value = {29'd0, error, pass_done, pass_active};
        default: read_value = '0;
      endcase
    end
  end

endmodule
