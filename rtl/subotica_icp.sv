module subotica_icp #(
  parameter int NUM_ENGINES = 3
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  output logic [127:0] m_nrm_tdata,
  output logic         m_nrm_tvalid,
  output logic         m_nrm_tlast,
  input  logic         m_nrm_tready,

  input  logic [63:0]  s_pt_tdata,
  input  logic         s_pt_tdest,
  input  logic         s_pt_tvalid,
  input  logic         s_pt_tlast,
  output logic         s_pt_tready,

  input  logic [127:0] s_ref_tdata,
  input  logic         s_ref_tvalid,
  input  logic         s_ref_tlast,
  output logic         s_ref_tready
);

  // reset synchronizers
  logic rst_core_n_sync;
  logic rst_cfg_n_sync;
  logic rst_cfg_core_n_sync;
  logic rst_cfg;
  logic rst_cfg_core;

  icp_sync u_rst_core_sync (
    .clk(clk_core),
    .d  (rst_core_n),
    .q  (rst_core_n_sync)
  );

  icp_sync u_rst_cfg_sync (
    .clk(clk_cfg),
    .d  (rst_cfg_n),
    .q  (rst_cfg_n_sync)
  );

  icp_sync u_rst_cfg_core_sync (
    .clk(clk_core),
    .d  (rst_cfg_n),
    .q  (rst_cfg_core_n_sync)
  );

  // scan controls the resets from the ports in test mode
  assign rst_cfg = test_mode ? !rst_cfg_n : !rst_cfg_n_sync;
  assign rst_cfg_core = test_mode ? !rst_cfg_n : !rst_cfg_core_n_sync;

  // Reset distribution. Each unit takes the synchronized core reset from a
  // register of its own, one cycle after the synchronizer, so that no reset
  // net spans the die and the reset term of every clock-gate enable starts at
  // a register inside its unit. All the registers load the same value on the
  // same edge, so every unit enters and leaves reset on the same cycle. The
  // keep attribute stops synthesis from merging the equal registers. In test
  // mode the port drives each unit's reset directly.
  localparam int RST_PT_IN   = 0;
  localparam int RST_WINDOW  = 1;
  localparam int RST_COLLECT = 2;
  localparam int RST_REGS    = 3;
  localparam int RST_PROJ    = 4;
  localparam int RST_BAND    = 5;
  localparam int RST_ASSOC   = 6;
  localparam int RST_NEQ     = 7;
  localparam int RST_ENGINE  = 8;
  localparam int RST_UNITS   = RST_ENGINE + NUM_ENGINES;

  logic [RST_UNITS-1:0] rst_unit_q;
  logic [RST_UNITS-1:0] rst_unit;

  for (genvar unit = 0; unit < RST_UNITS; unit++) begin : g_rst_unit
    (* keep *)
    always_ff @(posedge clk_core) begin
      rst_unit_q[unit] <= !rst_core_n_sync;
    end

    assign rst_unit[unit] = test_mode ? !rst_core_n : rst_unit_q[unit];
  end

  // chains are stitched on the placed database
  assign scan_out = '0;

  // point queues
  logic        normal_enable;
  logic        q0_valid;
  logic        q0_ready;
  logic [63:0] q0_data;
  logic        q0_last;
  logic        q1_valid;
  logic        q1_ready;
  logic [63:0] q1_data;
  logic        q1_last;

  icp_pt_in u_pt_in (
    .clk        (clk_core),
    .rst        (rst_unit[RST_PT_IN]),
    .scan_en    (scan_en),
    .s_pt_tdata (s_pt_tdata),
    .s_pt_tdest (s_pt_tdest),
    .s_pt_tvalid(s_pt_tvalid),
    .s_pt_tlast (s_pt_tlast),
    .s_pt_tready(s_pt_tready),
    .q0_valid   (q0_valid),
    .q0_ready   (q0_ready),
    .normal_enable(normal_enable),
    .q0_data    (q0_data),
    .q0_last    (q0_last),
    .q1_valid   (q1_valid),
    .q1_ready   (q1_ready),
    .q1_data    (q1_data),
    .q1_last    (q1_last)
  );

  // normal path
  logic [NUM_ENGINES-1:0]                   job_load;
  logic signed [5:0][25:0]                  job_a;
  logic [NUM_ENGINES-1:0]                   job_ready;
  logic                                     meta_valid;
  logic                                     meta_ready;
  logic [63:0]                              meta_point;
  logic [6:0]                               meta_beam;
  logic [9:0]                               meta_column;
  logic                                     meta_normal;
  logic                                     meta_last;
  logic [NUM_ENGINES-1:0]                   result_valid;
  logic [NUM_ENGINES-1:0]                   result_ready;
  logic signed [NUM_ENGINES-1:0][2:0][23:0] result_v;

  icp_window #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_window (
    .clk          (clk_core),
    .rst          (rst_unit[RST_WINDOW]),
    .scan_en      (scan_en),
    .normal_enable(normal_enable),
    .q0_valid     (q0_valid),
    .q0_ready     (q0_ready),
    .q0_data      (q0_data),
    .q0_last      (q0_last),
    .job_load     (job_load),
    .job_a        (job_a),
    .job_ready    (job_ready),
    .meta_valid   (meta_valid),
    .meta_ready   (meta_ready),
    .meta_point   (meta_point),
    .meta_beam    (meta_beam),
    .meta_column  (meta_column),
    .meta_normal  (meta_normal),
    .meta_last    (meta_last)
  );

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    icp_engine u_engine (
      .clk         (clk_core),
      .rst         (rst_unit[RST_ENGINE + engine]),
      .scan_en     (scan_en),
      .job_load    (job_load[engine]),
      .job_a       (job_a),
      .job_ready   (job_ready[engine]),
      .result_valid(result_valid[engine]),
      .result_ready(result_ready[engine]),
      .result_v    (result_v[engine])
    );
  end

  icp_collect #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_collect (
    .clk         (clk_core),
    .rst         (rst_unit[RST_COLLECT]),
    .scan_en     (scan_en),
    .meta_valid  (meta_valid),
    .meta_ready  (meta_ready),
    .meta_point  (meta_point),
    .meta_beam   (meta_beam),
    .meta_column (meta_column),
    .meta_normal (meta_normal),
    .meta_last   (meta_last),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_v    (result_v),
    .m_nrm_tdata (m_nrm_tdata),
    .m_nrm_tvalid(m_nrm_tvalid),
    .m_nrm_tlast (m_nrm_tlast),
    .m_nrm_tready(m_nrm_tready)
  );

  // register file and pass control
  logic                    req_cfg;
  logic                    we_cfg;
  logic [9:0]              addr_cfg;
  logic [31:0]             wdata_cfg;
  logic                    ack_core;
  logic [31:0]             rdata_core;
  logic                    pass_start;
  logic                    pass_active;
  logic                    ref_done;
  logic                    points_done;
  logic signed [8:0][15:0] rotation;
  logic signed [2:0][17:0] translation;
  logic [31:0]             gate;
  logic signed [9:0]       yaw_columns;
  logic                    beam_we;
  logic [6:0]              beam_index;
  logic [15:0]             beam_wdata;
  logic [6:0]              beam_rindex;
  logic [15:0]             beam_rdata;
  logic [4:0]              sum_index;
  logic signed [51:0]      sum_value;

  icp_cfg_port u_cfg_port (
    .clk_cfg   (clk_cfg),
    .rst_cfg   (rst_cfg),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .req_cfg   (req_cfg),
    .we_cfg    (we_cfg),
    .addr_cfg  (addr_cfg),
    .wdata_cfg (wdata_cfg),
    .ack_core  (ack_core),
    .rdata_core(rdata_core)
  );

  icp_regs #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_regs (
    .clk          (clk_core),
    .rst          (rst_unit[RST_REGS]),
    .rst_cfg_core (rst_cfg_core),
    .scan_en      (scan_en),
    .req_cfg      (req_cfg),
    .we_cfg       (we_cfg),
    .addr_cfg     (addr_cfg),
    .wdata_cfg    (wdata_cfg),
    .ack_core     (ack_core),
    .rdata_core   (rdata_core),
    .normal_enable(normal_enable),
    .pass_start   (pass_start),
    .pass_active  (pass_active),
    .ref_done     (ref_done),
    .points_done  (points_done),
    .rotation     (rotation),
    .translation  (translation),
    .gate         (gate),
    .yaw_columns  (yaw_columns),
    .beam_we      (beam_we),
    .beam_index   (beam_index),
    .beam_wdata   (beam_wdata),
    .beam_rindex  (beam_rindex),
    .beam_rdata   (beam_rdata),
    .sum_index    (sum_index),
    .sum_value    (sum_value)
  );

  // projection
  logic                    proj_valid;
  logic                    proj_ready;
  logic signed [2:0][17:0] proj_q;
  logic [9:0]              proj_column;
  logic [6:0]              proj_beam;
  logic                    proj_return;
  logic                    proj_last;

  icp_proj u_proj (
    .clk        (clk_core),
    .rst        (rst_unit[RST_PROJ]),
    .scan_en    (scan_en),
    .q1_valid   (q1_valid),
    .q1_ready   (q1_ready),
    .q1_data    (q1_data),
    .q1_last    (q1_last),
    .pass_start (pass_start),
    .pass_active(pass_active),
    .rotation   (rotation),
    .translation(translation),
    .beam_we    (beam_we),
    .beam_index (beam_index),
    .beam_wdata (beam_wdata),
    .beam_rindex(beam_rindex),
    .beam_rdata (beam_rdata),
    .proj_valid (proj_valid),
    .proj_ready (proj_ready),
    .proj_q     (proj_q),
    .proj_column(proj_column),
    .proj_beam  (proj_beam),
    .proj_return(proj_return),
    .proj_last  (proj_last)
  );

  // reference band and association
  logic [9:0]              band_centre;
  logic                    points_read;
  logic                    band_ready;
  logic                    read_enable;
  logic [6:0]              read_beam;
  logic [9:0]              read_column;
  logic signed [2:0][15:0] read_point;
  logic                    read_point_valid;
  logic signed [2:0][9:0]  read_normal;
  logic                    read_normal_valid;
  logic                    read_slot_hit;

  icp_band u_band (
    .clk              (clk_core),
    .rst              (rst_unit[RST_BAND]),
    .scan_en          (scan_en),
    .pass_start       (pass_start),
    .pass_active      (pass_active),
    .s_ref_tdata      (s_ref_tdata),
    .s_ref_tvalid     (s_ref_tvalid),
    .s_ref_tlast      (s_ref_tlast),
    .s_ref_tready     (s_ref_tready),
    .band_centre      (band_centre),
    .points_read      (points_read),
    .band_ready       (band_ready),
    .ref_done         (ref_done),
    .read_enable      (read_enable),
    .read_beam        (read_beam),
    .read_column      (read_column),
    .read_point       (read_point),
    .read_point_valid (read_point_valid),
    .read_normal      (read_normal),
    .read_normal_valid(read_normal_valid),
    .read_slot_hit    (read_slot_hit)
  );

  logic                    assoc_valid;
  logic                    assoc_ready;
  logic                    assoc_match;
  logic signed [2:0][17:0] assoc_q;
  logic signed [2:0][17:0] assoc_d;
  logic signed [2:0][9:0]  assoc_n;
  logic                    assoc_last;

  icp_assoc u_assoc (
    .clk              (clk_core),
    .rst              (rst_unit[RST_ASSOC]),
    .scan_en          (scan_en),
    .pass_start       (pass_start),
    .proj_valid       (proj_valid),
    .proj_ready       (proj_ready),
    .proj_q           (proj_q),
    .proj_column      (proj_column),
    .proj_beam        (proj_beam),
    .proj_return      (proj_return),
    .proj_last        (proj_last),
    .yaw_columns      (yaw_columns),
    .gate             (gate),
    .band_centre      (band_centre),
    .points_read      (points_read),
    .band_ready       (band_ready),
    .read_enable      (read_enable),
    .read_beam        (read_beam),
    .read_column      (read_column),
    .read_point       (read_point),
    .read_point_valid (read_point_valid),
    .read_normal      (read_normal),
    .read_normal_valid(read_normal_valid),
    .read_slot_hit    (read_slot_hit),
    .assoc_valid      (assoc_valid),
    .assoc_ready      (assoc_ready),
    .assoc_match      (assoc_match),
    .assoc_q          (assoc_q),
    .assoc_d          (assoc_d),
    .assoc_n          (assoc_n),
    .assoc_last       (assoc_last)
  );

  // normal equations
  icp_neq u_neq (
    .clk        (clk_core),
    .rst        (rst_unit[RST_NEQ]),
    .scan_en    (scan_en),
    .pass_start (pass_start),
    .assoc_valid(assoc_valid),
    .assoc_ready(assoc_ready),
    .assoc_match(assoc_match),
    .assoc_q    (assoc_q),
    .assoc_d    (assoc_d),
    .assoc_n    (assoc_n),
    .assoc_last (assoc_last),
    .points_done(points_done),
    .sum_index  (sum_index),
    .sum_value  (sum_value)
  );

endmodule
