module icp_tb_port_checks (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         enable,
  input  logic         cfg_req,
  input  logic         cfg_ack,
  input  logic [31:0]  cfg_rdata,
  input  logic         s_pt_tready,
  input  logic         s_ref_tready,
  input  logic [127:0] m_nrm_tdata,
  input  logic         m_nrm_tvalid,
  input  logic         m_nrm_tlast,
  input  logic         m_nrm_tready,
  input  logic         test_mode,
  input  logic [15:0]  scan_out,
  output int           failures
);

  timeunit 1ns;
  timeprecision 1ps;

  // the synchronized resets lag the ports by two or three edges
  localparam int RESET_SETTLE = 4;

  int core_low_edges;
  int cfg_low_edges;
  int acks_this_request;
  logic ack_before;
  logic request_before;

  initial begin
    failures = 0;
    core_low_edges = 0;
    cfg_low_edges = 0;
    acks_this_request = 0;
    ack_before = 1'b0;
    request_before = 1'b0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (core_low_edges < 1000) core_low_edges <= core_low_edges + 1;
    end else begin
      core_low_edges <= 0;
    end
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      if (cfg_low_edges < 1000) cfg_low_edges <= cfg_low_edges + 1;
    end else begin
      cfg_low_edges <= 0;
    end
  end

  // stream ports in core reset
  core_reset_quiet: assert property (@(posedge clk_core)
      !rst_core_n && core_low_edges >= RESET_SETTLE |-> !s_pt_tready && !s_ref_tready && !m_nrm_tvalid)
    else begin
      $display("BENCH FAIL: %0t: s_pt_tready %b, s_ref_tready %b or m_nrm_tvalid %b high while rst_core_n is low",
               $realtime, s_pt_tready, s_ref_tready, m_nrm_tvalid);
      failures++;
    end

  // output beat held until taken
  nrm_beat_held: assert property (@(posedge clk_core) disable iff (!enable || !rst_core_n)
      m_nrm_tvalid && !m_nrm_tready |=> m_nrm_tvalid && $stable(m_nrm_tdata) && $stable(m_nrm_tlast))
    else begin
      $display("BENCH FAIL: %0t: m_nrm beat dropped or changed before m_nrm_tready", $realtime);
      failures++;
    end

  // register port in cfg reset
  cfg_reset_quiet: assert property (@(posedge clk_cfg)
      !rst_cfg_n && cfg_low_edges >= RESET_SETTLE |-> !cfg_ack)
    else begin
      $display("BENCH FAIL: %0t: cfg_ack high while rst_cfg_n is low", $realtime);
      failures++;
    end

  // acknowledge only for a request
  ack_needs_request: assert property (@(posedge clk_cfg) disable iff (!enable || !rst_cfg_n)
      $rose(cfg_ack) |-> $past(cfg_req))
    else begin
      $display("BENCH FAIL: %0t: cfg_ack rose without cfg_req", $realtime);
      failures++;
    end

  // acknowledge held until the request falls
  ack_held: assert property (@(posedge clk_cfg) disable iff (!enable || !rst_cfg_n)
      cfg_ack && cfg_req |=> cfg_ack)
    else begin
      $display("BENCH FAIL: %0t: cfg_ack fell while cfg_req was still high", $realtime);
      failures++;
    end

  // read data stable while acknowledged
  rdata_held: assert property (@(posedge clk_cfg) disable iff (!enable || !rst_cfg_n)
      cfg_ack && $past(cfg_ack) |-> $stable(cfg_rdata))
    else begin
      $display("BENCH FAIL: %0t: cfg_rdata changed while cfg_ack was high", $realtime);
      failures++;
    end

  // read data taken into clk_cfg only when the acknowledge rises
  rdata_with_ack: assert property (@(posedge clk_cfg) disable iff (!enable || !rst_cfg_n)
      !$stable(cfg_rdata) |-> $rose(cfg_ack))
    else begin
      $display("BENCH FAIL: %0t: cfg_rdata changed without a rising cfg_ack", $realtime);
      failures++;
    end

  // one acknowledge per request
  always @(posedge clk_cfg) begin
    request_before <= cfg_req;
    ack_before <= cfg_ack;
    if (!rst_cfg_n || (cfg_req && !request_before)) begin
      acks_this_request = 0;
    end else if (enable && cfg_ack && !ack_before) begin
      acks_this_request++;
      if (acks_this_request > 1) begin
        $display("BENCH FAIL: %0t: cfg_ack pulsed twice for one request", $realtime);
        failures++;
      end
    end
  end

  // scan outputs in functional mode
  scan_out_low: assert property (@(posedge clk_core) disable iff (!enable)
      !test_mode |-> scan_out == '0)
    else begin
      $display("BENCH FAIL: %0t: scan_out %h not low in functional mode", $realtime, scan_out);
      failures++;
    end

endmodule
