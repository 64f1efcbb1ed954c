module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.8888;
  localparam real CFG_PERIOD_NS  = 5.0;

  // reset length and latency at the ports
  localparam int MIN_RESET_CYCLES = 8;
  localparam int CORE_RESET_EDGES = 4;
  localparam int CFG_RESET_EDGES  = 3;

  localparam logic [9:0]  ADDR_ID  = 10'h000;
  localparam logic [31:0] ID_VALUE = 32'h4943_5001;

  // test frame of two columns, with returns on the first beams only
  localparam int BEAMS        = 128;
  localparam int COLUMNS      = 2;
  localparam int FRAME_BEATS  = BEAMS * COLUMNS;
  localparam int RETURN_BEAMS = 6;

  localparam int IDLE_CYCLES   = 64;
  localparam int ACK_TIMEOUT   = 40;
  localparam int STALL_TIMEOUT = 200;
  localparam int FRAME_TIMEOUT = 6000;
  localparam real WATCHDOG_NS  = 2.0e4;

  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         cfg_req;
  logic         cfg_we;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [127:0] m_nrm_tdata;
  logic         m_nrm_tvalid;
  logic         m_nrm_tlast;
  logic         m_nrm_tready;
  logic [63:0]  s_pt_tdata;
  logic         s_pt_tdest;
  logic         s_pt_tvalid;
  logic         s_pt_tlast;
  logic         s_pt_tready;
  logic [127:0] s_ref_tdata;
  logic         s_ref_tvalid;
  logic         s_ref_tlast;
  logic         s_ref_tready;

  subotica_icp dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .m_nrm_tdata (m_nrm_tdata),
    .m_nrm_tvalid(m_nrm_tvalid),
    .m_nrm_tlast (m_nrm_tlast),
    .m_nrm_tready(m_nrm_tready),
    .s_pt_tdata  (s_pt_tdata),
    .s_pt_tdest  (s_pt_tdest),
    .s_pt_tvalid (s_pt_tvalid),
    .s_pt_tlast  (s_pt_tlast),
    .s_pt_tready (s_pt_tready),
    .s_ref_tdata (s_ref_tdata),
    .s_ref_tvalid(s_ref_tvalid),
    .s_ref_tlast (s_ref_tlast),
    .s_ref_tready(s_ref_tready)
  );

  // clocks
  initial clk_core = 1'b0;
  always #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;

  initial clk_cfg = 1'b0;
  always #(CFG_PERIOD_NS / 2.0) clk_cfg = !clk_cfg;

  int core_edges = 0;
  int cfg_edges = 0;

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge clk_cfg) cfg_edges <= cfg_edges + 1;

  // results
  int failures = 0;

  task automatic report(input string name, input bit ok, input string detail);
    $display("check %-30s %s  %s", name, ok ? "pass" : "FAIL", detail);
    if (!ok) begin
      failures++;
    end
  endtask

  // ports in reset, sampled on the falling edge
  // The last edge after which a port was still away from its reset value is
  // kept, to compare with the latency that the ports are allowed.
  int core_reset_samples = 0;
  int last_bad_edge_pt = 0;
  int last_bad_edge_ref = 0;
  int last_bad_edge_nrm = 0;
  int cfg_reset_samples = 0;
  int last_bad_edge_ack = 0;

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0 && core_edges > 0) begin
      if (core_edges >= CORE_RESET_EDGES) begin
        core_reset_samples++;
      end
      if (s_pt_tready !== 1'b0) begin
        last_bad_edge_pt = core_edges;
      end
      if (s_ref_tready !== 1'b0) begin
        last_bad_edge_ref = core_edges;
      end
      if (m_nrm_tvalid !== 1'b0) begin
        last_bad_edge_nrm = core_edges;
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (rst_cfg_n === 1'b0 && cfg_edges > 0) begin
      if (cfg_edges >= CFG_RESET_EDGES) begin
        cfg_reset_samples++;
      end
      if (cfg_ack !== 1'b0) begin
        last_bad_edge_ack = cfg_edges;
      end
    end
  end

  // unknown control outputs once each reset is released
  // Icarus 13 takes the true branch of if ($isunknown(...)) for known values,
  // so a reduction is used instead.
  function automatic bit is_unknown(input logic [159:0] value);
    return (^value) === 1'bx;
  endfunction

  int core_known_samples = 0;
  int core_unknown = 0;
  string core_unknown_first = "";
  int cfg_known_samples = 0;
  int cfg_unknown = 0;
  string cfg_unknown_first = "";

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      core_known_samples++;
      if (is_unknown({s_pt_tready, s_ref_tready, m_nrm_tvalid, scan_out})
          || (m_nrm_tvalid === 1'b1 && is_unknown(m_nrm_tlast))) begin
        if (core_unknown == 0) begin
          core_unknown_first = $sformatf("edge %0d: s_pt_tready %b s_ref_tready %b m_nrm_tvalid %b m_nrm_tlast %b",
                                         core_edges, s_pt_tready, s_ref_tready, m_nrm_tvalid, m_nrm_tlast);
          core_unknown_first = {core_unknown_first, $sformatf(" scan_out %h", scan_out)};
        end
        core_unknown++;
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (rst_cfg_n === 1'b1) begin
      cfg_known_samples++;
      if (is_unknown(cfg_ack) || (cfg_ack === 1'b1 && is_unknown(cfg_rdata))) begin
        if (cfg_unknown == 0) begin
          cfg_unknown_first = $sformatf("edge %0d: cfg_ack %b cfg_rdata %h", cfg_edges, cfg_ack, cfg_rdata);
        end
        cfg_unknown++;
      end
    end
  end

  // output stream
  int out_beats = 0;
  int out_errors = 0;
  string out_error_first = "";

  // With returns on beams 0 to RETURN_BEAMS - 1 of both columns, the windows
  // of beams 1 to RETURN_BEAMS - 2 hold six valid pixels and give a normal.
  function automatic bit normal_expected(input int index);
    int beam;
    beam = index % BEAMS;
    return beam >= 1 && beam <= RETURN_BEAMS - 2;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && m_nrm_tvalid === 1'b1 && m_nrm_tready === 1'b1) begin
      if (is_unknown({m_nrm_tlast, m_nrm_tdata})
          || m_nrm_tdata[111:97] !== 15'(out_beats)
          || m_nrm_tdata[79] !== normal_expected(out_beats)
          || m_nrm_tlast !== (out_beats == FRAME_BEATS - 1)) begin
        if (out_errors == 0) begin
          out_error_first = $sformatf("beat %0d: tlast %b tag %0d normal_valid %b data %h",
                                      out_beats, m_nrm_tlast, m_nrm_tdata[111:97], m_nrm_tdata[79], m_nrm_tdata);
        end
        out_errors++;
      end
      out_beats++;
    end
  end

  // stimulus
  function automatic logic [63:0] point_word(input int index);
    int beam;
    int column;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    beam = index % BEAMS;
    column = index / BEAMS;
    x = 16'd2500;
    y = 16'(column * 12);
    z = 16'(beam * 4);
    return {15'(index), 1'(beam < RETURN_BEAMS), z, y, x};
  endfunction

  task automatic send_point(input int index, output bit taken);
    int waited;
    @(negedge clk_core);
    s_pt_tvalid = 1'b1;
    s_pt_tdest = 1'b0;
    s_pt_tdata = point_word(index);
    s_pt_tlast = (index == FRAME_BEATS - 1);
    @(posedge clk_core);
    waited = 0;
    while (s_pt_tready !== 1'b1 && waited < STALL_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    taken = (s_pt_tready === 1'b1);
  endtask

  int reset_cycles;
  int ack_cycles;
  int in_beats;
  bit taken;
  logic [31:0] read_value;
  string detail;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = MIN_RESET_CYCLES + 2;
    end
    $display("reset held for %0d cycles of each clock", reset_cycles);

    // both resets from time zero, inputs idle
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    s_pt_tvalid = 1'b0;
    s_pt_tdest = 1'b0;
    s_pt_tlast = 1'b0;
    s_pt_tdata = '0;
    s_ref_tvalid = 1'b0;
    s_ref_tlast = 1'b0;
    s_ref_tdata = '0;
    m_nrm_tready = 1'b1;

    // core reset ends first, then the register port with a read in its first cycle
    fork
      begin
        if (reset_cycles > 0) begin
          repeat (reset_cycles) @(posedge clk_core);
          @(negedge clk_core);
        end
        rst_core_n = 1'b1;
      end
      begin
        if (reset_cycles > 0) begin
          repeat (reset_cycles) @(posedge clk_cfg);
          @(negedge clk_cfg);
        end
        rst_cfg_n = 1'b1;
        cfg_we = 1'b0;
        cfg_addr = ADDR_ID;
        cfg_req = 1'b1;
      end
    join

    detail = $sformatf("not sampled, reset shorter than %0d edges", CORE_RESET_EDGES);
    if (core_reset_samples > 0) begin
      detail = $sformatf("%0d samples, low after edge %0d, %0d, %0d (s_pt_tready, s_ref_tready, m_nrm_tvalid)",
                         core_reset_samples, last_bad_edge_pt + 1, last_bad_edge_ref + 1, last_bad_edge_nrm + 1);
      detail = {detail, $sformatf(", limit %0d", CORE_RESET_EDGES)};
    end
    report("core ports in reset", core_reset_samples > 0 && last_bad_edge_pt < CORE_RESET_EDGES
                                  && last_bad_edge_ref < CORE_RESET_EDGES && last_bad_edge_nrm < CORE_RESET_EDGES,
           detail);

    detail = $sformatf("not sampled, reset shorter than %0d edges", CFG_RESET_EDGES);
    if (cfg_reset_samples > 0) begin
      detail = $sformatf("%0d samples, low after edge %0d, limit %0d", cfg_reset_samples, last_bad_edge_ack + 1,
                         CFG_RESET_EDGES);
    end
    report("cfg_ack in reset", cfg_reset_samples > 0 && last_bad_edge_ack < CFG_RESET_EDGES, detail);

    // read of ID
    ack_cycles = 0;
    while (cfg_ack !== 1'b1 && ack_cycles < ACK_TIMEOUT) begin
      @(posedge clk_cfg);
      ack_cycles++;
    end
    read_value = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0 && ack_cycles < 2 * ACK_TIMEOUT) begin
      @(posedge clk_cfg);
      ack_cycles++;
    end
    report("read of ID after reset", cfg_ack === 1'b0 && read_value === ID_VALUE,
           $sformatf("cfg_rdata %h, handshake done in %0d cycles", read_value, ack_cycles));

    // idle core
    repeat (IDLE_CYCLES) @(posedge clk_core);
    report("s_pt_tready rises", s_pt_tready === 1'b1, $sformatf("s_pt_tready %b", s_pt_tready));
    report("s_ref_tready low without pass", s_ref_tready === 1'b0, $sformatf("s_ref_tready %b", s_ref_tready));

    // one frame through the normal path
    in_beats = 0;
    taken = 1'b1;
    while (in_beats < FRAME_BEATS && taken) begin
      send_point(in_beats, taken);
      in_beats += taken;
    end
    @(negedge clk_core);
    s_pt_tvalid = 1'b0;
    s_pt_tlast = 1'b0;

    if (taken) begin
      for (int cycle = 0; cycle < FRAME_TIMEOUT && out_beats < FRAME_BEATS; cycle++) begin
        @(posedge clk_core);
      end
    end
    repeat (IDLE_CYCLES) @(posedge clk_core);
    if (out_errors == 0) begin
      detail = $sformatf("%0d of %0d beats out, tags in order, tlast on the last", out_beats, FRAME_BEATS);
    end else begin
      detail = $sformatf("%0d of %0d beats out, %0d bad, first %s", out_beats, FRAME_BEATS, out_errors,
                         out_error_first);
    end
    if (!taken) begin
      detail = $sformatf("s_pt_tready stuck at %b after %0d beats in", s_pt_tready, in_beats);
    end
    report("output frame", out_beats == FRAME_BEATS && out_errors == 0, detail);

    // unknowns over the whole run after release
    detail = $sformatf("%0d samples", core_known_samples);
    if (core_unknown > 0) begin
      detail = $sformatf("%0d of %0d samples unknown, first at %s", core_unknown, core_known_samples,
                         core_unknown_first);
    end
    report("core control outputs known", core_unknown == 0 && core_known_samples > 0, detail);

    detail = $sformatf("%0d samples", cfg_known_samples);
    if (cfg_unknown > 0) begin
      detail = $sformatf("%0d of %0d samples unknown, first at %s", cfg_unknown, cfg_known_samples,
                         cfg_unknown_first);
    end
    report("cfg control outputs known", cfg_unknown == 0 && cfg_known_samples > 0, detail);

    if (failures == 0) begin
      $display("RESET X PASS");
      $finish;
    end
    $display("RESET X FAIL (%0d checks)", failures);
    $fatal(1, "reset check failed");
  end

  initial begin
    #(WATCHDOG_NS);
    $display("RESET X FAIL (watchdog at %0.0f ns)", WATCHDOG_NS);
    $fatal(1, "watchdog");
  end

endmodule

// The kit's clock gate, modelled here because the kit ships simulation views
// for its RVT cells only. The latch is open while CLK is low. An unknown
// enable keeps the gate closed, so that a register whose gate ignores the
// reset keeps its unknown start value instead of taking the reset on an
// edge from 0 to x.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK && enable_latch === 1'b1;

endmodule
