module icp_cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        req_cfg,
  output logic        we_cfg,
  output logic [9:0]  addr_cfg,
  output logic [31:0] wdata_cfg,
  input  logic        ack_core,
  input  logic [31:0] rdata_core
);

  logic ack_seen;

  // request and its fields, held by the master until cfg_ack
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      req_cfg <= 1'b0;
    end else begin
      req_cfg <= cfg_req;
    end
  end

  always_ff @(posedge clk_cfg) begin
    we_cfg <= cfg_we;
    addr_cfg <= cfg_addr;
    wdata_cfg <= cfg_wdata;
  end

  // acknowledge from clk_core
  icp_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk_cfg),
    .d  (ack_core),
    .q  (ack_seen)
  );

  // rdata_core is held in clk_core from before ack_core rises
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= ack_seen;
      if (ack_seen && !cfg_ack) begin
        cfg_rdata <= rdata_core;
      end
    end
  end

endmodule
