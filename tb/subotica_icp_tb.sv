module subotica_icp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_ENGINES     = 10'h001;
  localparam logic [9:0] ADDR_CONTROL     = 10'h002;
  localparam logic [9:0] ADDR_COMMAND     = 10'h003;
  localparam logic [9:0] ADDR_STATUS      = 10'h004;
  localparam logic [9:0] ADDR_GATE        = 10'h014;
  localparam logic [9:0] ADDR_YAW         = 10'h015;
  localparam logic [9:0] ADDR_SUM         = 10'h040;
  localparam logic [9:0] ADDR_BEAM        = 10'h200;
  localparam logic [31:0] ID_VALUE        = 32'h4943_5001;

  localparam int NUM_SUMS = 29;

  // vector storage
  localparam int MAX_PASSES = 64;
  localparam int MAX_META   = 3 + 4 * MAX_PASSES;
  localparam int MAX_SETUP  = 1024;
  localparam int MAX_REGS   = 4096;
  localparam int MAX_POINTS = 32768;
  localparam int MAX_REF    = 32768;
  localparam int MAX_SUMVEC = NUM_SUMS * MAX_PASSES;
  localparam int MAX_NRM    = 16384;

  // time limits in cycles
  localparam int CFG_TIMEOUT    = 400;
  localparam int STREAM_TIMEOUT = 60000;
  localparam int STALL_CYCLES   = 400;
  localparam int PASS_POLLS     = 1500;
  localparam real WATCHDOG_NS   = 2.5e5;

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
  logic [63:0]  s_pt_tdata;
  logic         s_pt_tdest;
  logic         s_pt_tvalid;
  logic         s_pt_tlast;
  logic         s_pt_tready;
  logic [127:0] s_ref_tdata;
  logic         s_ref_tvalid;
  logic         s_ref_tlast;
  logic         s_ref_tready;
  logic [127:0] m_nrm_tdata;
  logic         m_nrm_tvalid;
  logic         m_nrm_tlast;
  logic         m_nrm_tready;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  subotica_icp dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .s_pt_tdata   (s_pt_tdata),
    .s_pt_tdest   (s_pt_tdest),
    .s_pt_tvalid  (s_pt_tvalid),
    .s_pt_tlast   (s_pt_tlast),
    .s_pt_tready  (s_pt_tready),
    .s_ref_tdata  (s_ref_tdata),
    .s_ref_tvalid (s_ref_tvalid),
    .s_ref_tlast  (s_ref_tlast),
    .s_ref_tready (s_ref_tready),
    .m_nrm_tdata  (m_nrm_tdata),
    .m_nrm_tvalid (m_nrm_tvalid),
    .m_nrm_tlast  (m_nrm_tlast),
    .m_nrm_tready (m_nrm_tready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic checks_on;
  int   port_failures;

  icp_tb_port_checks u_checks (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .enable       (checks_on),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .s_pt_tready  (s_pt_tready),
    .s_ref_tready (s_ref_tready),
    .m_nrm_tdata  (m_nrm_tdata),
    .m_nrm_tvalid (m_nrm_tvalid),
    .m_nrm_tlast  (m_nrm_tlast),
    .m_nrm_tready (m_nrm_tready),
    .test_mode    (test_mode),
    .scan_out     (scan_out),
    .failures     (port_failures)
  );

  real   period_ns;
  string test_name;
  string test_list;
  int    seed;
  int    errors;
  int    engines;

  // clocks
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8888;
    #0.2;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_cfg = 1'b0;
    #1.37;
    forever #2.5 clk_cfg = ~clk_cfg;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog expired at %0t", $realtime);
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %0t: %s", $realtime, message);
    if (errors >= 30) begin
      $display("BENCH FAIL: stopped after %0d failed checks", errors);
      $finish;
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  logic [31:0] rng_pt;
  logic [31:0] rng_ref;
  logic [31:0] rng_nrm;
  logic [31:0] rng_cfg;

  // case vectors
  logic [31:0]  meta_mem  [MAX_META];
  logic [43:0]  setup_mem [MAX_SETUP];
  logic [43:0]  regs_mem  [MAX_REGS];
  logic [67:0]  pt_mem    [MAX_POINTS];
  logic [131:0] ref_mem   [MAX_REF];
  logic [51:0]  sums_mem  [MAX_SUMVEC];
  logic [131:0] nrm_mem   [MAX_NRM];

  int n_setup;
  int n_passes;
  int n_nrm;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_file(input string path, input int words, output bit ok);
    ok = 1;
    if (words == 0) return;
    if (!file_exists(path)) begin
      fail($sformatf("vector file %s is missing", path));
      ok = 0;
    end
  endtask

  task automatic load_case(input string name, output bit ok);
    string dir;
    bit    found;
    int    total_regs;
    int    total_points;
    int    total_ref;
    int    total_sums;

    dir = {"tests/cases/", name, "/"};
    ok = 0;
    if (!file_exists({dir, "meta.hex"})) begin
      fail($sformatf("case %s: %smeta.hex is missing", name, dir));
      return;
    end
    $readmemh({dir, "meta.hex"}, meta_mem);
    n_setup = int'(meta_mem[0]);
    n_passes = int'(meta_mem[1]);
    n_nrm = int'(meta_mem[2]);
    if (n_passes > MAX_PASSES || n_setup > MAX_SETUP || n_nrm > MAX_NRM) begin
      fail($sformatf("case %s: meta.hex sizes exceed the bench's arrays", name));
      return;
    end
    total_regs = 0;
    total_points = 0;
    total_ref = 0;
    total_sums = 0;
    for (int k = 0; k < n_passes; k++) begin
      total_regs += int'(meta_mem[3 + 4 * k]);
      total_points += int'(meta_mem[4 + 4 * k]);
      total_ref += int'(meta_mem[5 + 4 * k]);
      if (meta_mem[6 + 4 * k] != 0) total_sums += NUM_SUMS;
    end
    if (total_regs > MAX_REGS || total_points > MAX_POINTS || total_ref > MAX_REF) begin
      fail($sformatf("case %s: vector counts exceed the bench's arrays", name));
      return;
    end

    ok = 1;
    load_file({dir, "setup.hex"}, n_setup, found);
    if (found && n_setup > 0) $readmemh({dir, "setup.hex"}, setup_mem);
    ok &= found;
    load_file({dir, "regs.hex"}, total_regs, found);
    if (found && total_regs > 0) $readmemh({dir, "regs.hex"}, regs_mem);
    ok &= found;
    load_file({dir, "points.hex"}, total_points, found);
    if (found && total_points > 0) $readmemh({dir, "points.hex"}, pt_mem);
    ok &= found;
    load_file({dir, "ref.hex"}, total_ref, found);
    if (found && total_ref > 0) $readmemh({dir, "ref.hex"}, ref_mem);
    ok &= found;
    load_file({dir, "sums.hex"}, total_sums, found);
    if (found && total_sums > 0) $readmemh({dir, "sums.hex"}, sums_mem);
    ok &= found;
    load_file({dir, "nrm.hex"}, n_nrm, found);
    if (found && n_nrm > 0) $readmemh({dir, "nrm.hex"}, nrm_mem);
    ok &= found;
    $display("case %s: %0d setup writes, %0d segments, %0d points, %0d reference beats, %0d output beats",
             name, n_setup, n_passes, total_points, total_ref, n_nrm);
  endtask

  // register port master
  realtime cfg_ready_time;
  realtime cfg_ack_time;
  realtime cfg_req_time;
  bit      cfg_ack_seen;
  bit      cfg_req_dropped;
  int      cfg_restarts;

  bit          cfg_cmd_valid = 1'b0;
  bit          cfg_cmd_write;
  logic [9:0]  cfg_cmd_addr;
  logic [31:0] cfg_cmd_wdata;
  int          cfg_cmd_hold;
  logic [31:0] cfg_cmd_rdata;

  // one process performs every access, because Verilator inlines a task at each call
  // and the model would grow with every call site
  initial begin : register_master
    int waited;
    bit done;

    forever begin
      wait (cfg_cmd_valid);
      done = 0;
      cfg_cmd_rdata = '0;
      while (!done) begin
        if ($realtime != cfg_ready_time) @(negedge clk_cfg);
        while (rst_cfg_n !== 1'b1) @(negedge clk_cfg);
        rng_cfg = xorshift(rng_cfg);
        cfg_we = cfg_cmd_write;
        cfg_addr = cfg_cmd_addr;
        cfg_wdata = cfg_cmd_write ? cfg_cmd_wdata : rng_cfg;
        cfg_req = 1'b1;
        cfg_req_time = $realtime;
        cfg_ack_seen = 0;
        cfg_req_dropped = 0;

        // request phase
        waited = 0;
        do begin
          @(negedge clk_cfg);
          waited++;
        end while (rst_cfg_n === 1'b1 && cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
        if (rst_cfg_n !== 1'b1) begin
          cfg_req = 1'b0;
          while (rst_cfg_n !== 1'b1) @(negedge clk_cfg);
          cfg_ready_time = $realtime;
          cfg_restarts++;
          continue;
        end
        if (cfg_ack !== 1'b1) begin
          fail($sformatf("%s of 0x%03h: no cfg_ack within %0d clk_cfg cycles",
                         cfg_cmd_write ? "write" : "read", cfg_cmd_addr, CFG_TIMEOUT));
          cfg_req = 1'b0;
          repeat (CFG_TIMEOUT) @(negedge clk_cfg);
          cfg_ready_time = $realtime;
          break;
        end
        // a request needs at least two clk_cfg cycles to cross both ways, so an earlier
        // acknowledge is left over from an earlier request
        if (waited < 2) begin
          fail($sformatf("%s of 0x%03h: cfg_ack seen %0d clk_cfg cycle after cfg_req rose",
                         cfg_cmd_write ? "write" : "read", cfg_cmd_addr, waited));
        end
        cfg_ack_time = $realtime;
        cfg_ack_seen = 1;
        cfg_cmd_rdata = cfg_rdata;
        if (cfg_cmd_write && cfg_rdata !== '0) begin
          fail($sformatf("write of 0x%03h: cfg_rdata %h, expected zero after a write", cfg_cmd_addr, cfg_rdata));
        end

        // optional hold of the request
        for (int i = 0; i < cfg_cmd_hold && rst_cfg_n === 1'b1; i++) @(negedge clk_cfg);

        // release phase
        rng_cfg = xorshift(rng_cfg);
        cfg_req = 1'b0;
        cfg_we = rng_cfg[0];
        cfg_addr = rng_cfg[10:1];
        cfg_wdata = xorshift(rng_cfg);
        cfg_req_dropped = 1;
        waited = 0;
        do begin
          @(negedge clk_cfg);
          waited++;
        end while (rst_cfg_n === 1'b1 && cfg_ack !== 1'b0 && waited < CFG_TIMEOUT);
        if (rst_cfg_n === 1'b1 && cfg_ack !== 1'b0) begin
          fail($sformatf("%s of 0x%03h: cfg_ack still high %0d clk_cfg cycles after cfg_req fell",
                         cfg_cmd_write ? "write" : "read", cfg_cmd_addr, CFG_TIMEOUT));
        end
        while (rst_cfg_n !== 1'b1) @(negedge clk_cfg);
        cfg_ready_time = $realtime;
        done = 1;
      end
      cfg_cmd_valid = 1'b0;
    end
  end

  task automatic cfg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int hold = 0);
    cfg_cmd_write = write;
    cfg_cmd_addr = addr;
    cfg_cmd_wdata = wdata;
    cfg_cmd_hold = hold;
    cfg_ack_seen = 0;
    cfg_req_dropped = 0;
    cfg_cmd_valid = 1'b1;
    wait (!cfg_cmd_valid);
    rdata = cfg_cmd_rdata;
  endtask

  task automatic cfg_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic cfg_read(input logic [9:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, '0, data);
  endtask

  task automatic cfg_expect(input logic [9:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    cfg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: read 0x%03h gave %h, expected %h", what, addr, data, expected));
    end
  endtask

  // stream drivers
  bit stream_abort;
  int pt_stop_after;
  bit pt_stopping;
  bit pt_stopped;
  int t1_cycle [MAX_POINTS];
  int t1_count;
  int pt_taken;
  int ref_taken;
  int dest1_taken;
  bit pt_take;
  bit ref_take;

  bit pt_cmd_valid = 1'b0;
  int pt_cmd_first;
  int pt_cmd_count;
  bit pt_cmd_paced;
  bit pt_cmd_gaps;
  bit pt_cmd_measure;

  initial begin : point_stream
    int  index;
    bit  presented;
    int  tokens;
    int  credit;
    int  spacing;
    int  cycle;
    int  stalled;
    int  stop_count;

    forever begin
      wait (pt_cmd_valid);
      // inputs change at falling edges only, so a beat is taken at the rising edge
      // after a falling edge that saw tvalid and tready both high
      index = pt_cmd_first;
      presented = 0;
      tokens = 8;
      credit = 0;
      spacing = (160 + engines - 1) / engines;
      cycle = 0;
      stalled = 0;
      stop_count = 0;
      pt_stopping = 0;
      pt_stopped = 0;
      while (index < pt_cmd_first + pt_cmd_count) begin
        @(negedge clk_core);
        cycle++;
        if (stream_abort) break;
        if (pt_cmd_paced && tokens < 8) begin
          credit++;
          if (credit >= spacing) begin
            credit = 0;
            tokens++;
          end
        end
        if (presented && pt_take) begin
          if (pt_cmd_measure && pt_mem[index][64] && t1_count < MAX_POINTS) begin
            t1_cycle[t1_count] = cycle;
            t1_count++;
          end
            if (pt_mem[index][64]) dest1_taken++;
          index++;
          pt_taken++;
          presented = 0;
          stalled = 0;
        end else if (presented) begin
          stalled++;
          if (stalled > STREAM_TIMEOUT) begin
            fail($sformatf("s_pt beat %0d not taken within %0d cycles", index, STREAM_TIMEOUT));
            break;
          end
        end
        // A DMA engine that gives up on a stalled frame keeps its offered beat
        // valid. The stall counts once s_pt_tready has stayed low for longer
        // than an engine takes for a normal.
        if (pt_stop_after > 0 && !pt_stopping) begin
          stop_count = s_pt_tready !== 1'b1 ? stop_count + 1 : 0;
          if (stop_count >= STALL_CYCLES + pt_stop_after) pt_stopping = 1;
        end
        if (pt_stopping && !presented) begin
          pt_stopped = 1;
          break;
        end
        if (!presented) begin
          rng_pt = xorshift(rng_pt);
          if (index < pt_cmd_first + pt_cmd_count && !(pt_cmd_gaps && rng_pt[1:0] == 2'd0)
              && !(pt_cmd_paced && !pt_mem[index][64] && tokens == 0)) begin
            s_pt_tdata = pt_mem[index][63:0];
            s_pt_tdest = pt_mem[index][64];
            s_pt_tlast = pt_mem[index][65];
            s_pt_tvalid = 1'b1;
            presented = 1;
            if (pt_cmd_paced && !pt_mem[index][64]) tokens--;
          end else begin
            s_pt_tdata = {rng_pt, xorshift(rng_pt)};
            s_pt_tdest = rng_pt[7];
            s_pt_tlast = rng_pt[9];
            s_pt_tvalid = 1'b0;
          end
        end
        pt_take = presented && s_pt_tready === 1'b1;
      end
      s_pt_tvalid = 1'b0;
      pt_take = 0;
      pt_cmd_valid = 1'b0;
    end
  end

  task automatic drive_points(input int first, input int count, input bit paced, input bit gaps,
                              input bit measure);
    pt_cmd_first = first;
    pt_cmd_count = count;
    pt_cmd_paced = paced;
    pt_cmd_gaps = gaps;
    pt_cmd_measure = measure;
    pt_cmd_valid = 1'b1;
    wait (!pt_cmd_valid);
  endtask

  bit ref_cmd_valid = 1'b0;
  int ref_cmd_first;
  int ref_cmd_count;
  bit ref_cmd_gaps;

  initial begin : reference_stream
    int  index;
    bit  presented;
    int  stalled;

    forever begin
      wait (ref_cmd_valid);
      index = ref_cmd_first;
      presented = 0;
      stalled = 0;
      while (index < ref_cmd_first + ref_cmd_count) begin
        @(negedge clk_core);
        if (stream_abort) break;
        if (presented && ref_take) begin
          index++;
          ref_taken++;
          presented = 0;
          stalled = 0;
        end else if (presented) begin
          stalled++;
          if (stalled > STREAM_TIMEOUT) begin
            fail($sformatf("s_ref beat %0d not taken within %0d cycles", index, STREAM_TIMEOUT));
            break;
          end
        end
        if (!presented) begin
          rng_ref = xorshift(rng_ref);
          if (index < ref_cmd_first + ref_cmd_count && !(ref_cmd_gaps && rng_ref[1:0] == 2'd0)) begin
            s_ref_tdata = ref_mem[index][127:0];
            s_ref_tlast = ref_mem[index][128];
            s_ref_tvalid = 1'b1;
            presented = 1;
          end else begin
            s_ref_tdata = {4{rng_ref}};
            s_ref_tlast = rng_ref[5];
            s_ref_tvalid = 1'b0;
          end
        end
        ref_take = presented && s_ref_tready === 1'b1;
      end
      s_ref_tvalid = 1'b0;
      ref_take = 0;
      ref_cmd_valid = 1'b0;
    end
  end

  task automatic drive_ref(input int first, input int count, input bit gaps);
    ref_cmd_first = first;
    ref_cmd_count = count;
    ref_cmd_gaps = gaps;
    ref_cmd_valid = 1'b1;
    wait (!ref_cmd_valid);
  endtask

  // output monitor
  int nrm_seen;
  int nrm_limit;
  bit nrm_hold;
  bit nrm_record;
  int rec_count;
  logic [128:0] rec_mem [MAX_NRM];
  int mon_cycle;
  bit nrm_random_ready;
  int out_cycle [MAX_NRM];
  bit out_normal [MAX_NRM];

  always @(posedge clk_core) begin
    mon_cycle++;
    if (nrm_record && m_nrm_tvalid === 1'b1 && m_nrm_tready === 1'b1) begin
      if (rec_count < MAX_NRM) rec_mem[rec_count] = {m_nrm_tlast, m_nrm_tdata};
      rec_count++;
    end else if (checks_on && m_nrm_tvalid === 1'b1 && m_nrm_tready === 1'b1) begin
      if (nrm_seen >= nrm_limit) begin
        fail($sformatf("unexpected m_nrm beat %0d (tlast %b, data %h), only %0d expected",
                       nrm_seen, m_nrm_tlast, m_nrm_tdata, nrm_limit));
      end else if ({m_nrm_tlast, m_nrm_tdata} !== nrm_mem[nrm_seen][128:0]) begin
        fail($sformatf("m_nrm beat %0d: got tlast %b data %h, expected tlast %b data %h",
                       nrm_seen, m_nrm_tlast, m_nrm_tdata, nrm_mem[nrm_seen][128], nrm_mem[nrm_seen][127:0]));
      end
      if (nrm_seen < MAX_NRM) begin
        out_cycle[nrm_seen] = mon_cycle;
        out_normal[nrm_seen] = m_nrm_tdata[79];
      end
      nrm_seen++;
    end
    rng_nrm = xorshift(rng_nrm);
    m_nrm_tready <= nrm_hold ? 1'b0 : nrm_random_ready ? (rng_nrm[1:0] != 2'd0) : 1'b1;
  end

  task automatic expect_outputs(input int count);
    nrm_seen = 0;
    nrm_limit = count;
  endtask

  task automatic wait_outputs(input string what);
    int idle;
    int last_seen;

    idle = 0;
    last_seen = nrm_seen;
    while (nrm_seen < nrm_limit && idle < STREAM_TIMEOUT) begin
      @(posedge clk_core);
      if (nrm_seen != last_seen) begin
        idle = 0;
        last_seen = nrm_seen;
      end else begin
        idle++;
      end
    end
    if (nrm_seen < nrm_limit) begin
      fail($sformatf("%s: only %0d of %0d m_nrm beats arrived", what, nrm_seen, nrm_limit));
    end
    repeat (300) @(posedge clk_core);
  endtask

  // resets
  task automatic core_reset_assert();
    #0.31;
    rst_core_n = 1'b0;
    stream_abort = 1;
  endtask

  task automatic core_reset_release();
    #0.27;
    rst_core_n = 1'b1;
    stream_abort = 0;
  endtask

  task automatic cfg_reset_pulse(input int cycles);
    #1.1;
    rst_cfg_n = 1'b0;
    repeat (cycles) @(posedge clk_cfg);
    #0.9;
    rst_cfg_n = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (12) @(posedge clk_cfg);
    #0.33;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (6) @(posedge clk_cfg);
    checks_on = 1;
  endtask

  // pass control
  task automatic check_status(input logic [2:0] expected, input string what);
    logic [31:0] status;
    cfg_read(ADDR_STATUS, status);
    if (status !== {29'd0, expected}) begin
      fail($sformatf("%s: STATUS %h, expected ERROR %b PASS_DONE %b PASS_ACTIVE %b",
                     what, status, expected[2], expected[1], expected[0]));
    end
  endtask

  task automatic wait_pass_end(input string what);
    logic [31:0] status;
    int polls;

    polls = 0;
    do begin
      cfg_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] === 1'b1 && polls < PASS_POLLS);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: PASS_ACTIVE still set after %0d STATUS reads", what, polls));
    end
  endtask

  task automatic check_sums(input int base, input string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [51:0] expected;

    for (int k = 0; k < NUM_SUMS; k++) begin
      expected = sums_mem[base + k];
      cfg_read(ADDR_SUM + 10'(2 * k), low);
      cfg_read(ADDR_SUM + 10'(2 * k + 1), high);
      if (low !== expected[31:0] || high !== {{12{expected[51]}}, expected[51:32]}) begin
        fail($sformatf("%s: SUM%0d reads %h_%h, expected %h_%h", what, k, high, low,
                       {{12{expected[51]}}, expected[51:32]}, expected[31:0]));
      end
    end
  endtask

  task automatic check_sums_zero(input string what);
    logic [31:0] value;
    for (int k = 0; k < 2 * NUM_SUMS; k++) begin
      cfg_read(ADDR_SUM + 10'(k), value);
      if (value !== '0) fail($sformatf("%s: register 0x%03h reads %h, expected 0", what, ADDR_SUM + 10'(k), value));
    end
  endtask

  logic [31:0] refused_gate;
  bit          streams_done;
  bit          pass_running;
  bit          traffic_reset;
  bit          cfg_noise;
  bit          start_early;
  bit          stray_last;

  // register reads and register port resets while the streams run
  task automatic register_noise(input string what);
    logic [31:0] value;
    int reads;

    reads = 0;
    fork
      while (!streams_done) begin
        cfg_read(ADDR_ID, value);
        reads++;
        if (value !== ID_VALUE) fail($sformatf("%s: ID read %0d during register port resets gave %h", what, reads, value));
      end
      while (!streams_done) begin
        repeat (170) @(posedge clk_core);
        if (!streams_done) cfg_reset_pulse(9);
      end
    join
    $display("%s: %0d ID reads, %0d restarted by a register port reset", what, reads, cfg_restarts);
  endtask

  // live sum reads
  // Every point of a live_sums pass adds the same terms, so each word read
  // must be that word of i times the last sum over the match count, for some
  // i up to the count.
  bit live_reads;

  task automatic live_sum_reads(input string what, input int sum_base);
    logic [31:0] value;
    logic [63:0] step;
    logic [63:0] total;
    logic [51:0] held;
    logic [31:0] word;
    longint      count;
    int          k;
    bit          high;
    bit          found;
    int          reads;
    int          misses;

    reads = 0;
    misses = 0;
    count = longint'(sums_mem[sum_base + NUM_SUMS - 1]);
    if (count == 0) begin
      fail($sformatf("%s: live_sums case has no matches", what));
      return;
    end
    while (!streams_done) begin
      rng_cfg = xorshift(rng_cfg);
      k = int'(rng_cfg[12:0]) % NUM_SUMS;
      high = rng_cfg[20];
      cfg_read(ADDR_SUM + 10'(2 * k) + 10'(high), value);
      reads++;
      total = {{12{sums_mem[sum_base + k][51]}}, sums_mem[sum_base + k]};
      step = 64'($signed(total) / count);
      if ($signed(step) * count != $signed(total)) begin
        fail($sformatf("%s: SUM%0d of the case is not a multiple of the match count", what, k));
        return;
      end
      found = 0;
      for (longint i = 0; i <= count && !found; i++) begin
        held = 52'($signed(step) * i);
        word = high ? {{12{held[51]}}, held[51:32]} : held[31:0];
        found = value === word;
      end
      if (!found) begin
        misses++;
        fail($sformatf("%s: live read %0d of SUM%0d_%s gave %h, which is no word of a value the sum held",
                       what, reads, k, high ? "HI" : "LO", value));
      end
    end
    if (reads < 50) fail($sformatf("%s: only %0d live sum reads during the pass", what, reads));
    $display("%s: %0d live sum reads, %0d of them no word of a value the sum held", what, reads, misses);
  endtask

  // writes during a pass must be refused
  task automatic refused_writes(input string what);
    logic [31:0] status;
    logic [31:0] old_beam;
    logic [31:0] old_gate;

    repeat (64) @(posedge clk_core);
    cfg_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("%s: pass ended before the writes during the pass could be made", what));
      return;
    end
    cfg_read(ADDR_BEAM + 10'd64, old_beam);
    cfg_read(ADDR_GATE, old_gate);

    cfg_write(ADDR_BEAM + 10'd64, 32'h0000_8000);
    cfg_read(ADDR_STATUS, status);
    if (status[2:0] !== 3'b101) begin
      fail($sformatf("%s: STATUS %h after a BEAM64 write during the pass, expected ERROR and PASS_ACTIVE", what, status));
    end
    cfg_expect(ADDR_BEAM + 10'd64, old_beam, {what, ": BEAM64 written during the pass"});
    cfg_write(ADDR_STATUS, 32'h0000_0004);
    check_status(3'b001, {what, ": ERROR cleared during the pass"});

    cfg_write(ADDR_COMMAND, 32'h0000_0001);
    cfg_read(ADDR_STATUS, status);
    if (status[2:0] !== 3'b101) begin
      fail($sformatf("%s: STATUS %h after START during the pass, expected ERROR and PASS_ACTIVE", what, status));
    end

    // shadow write during the pass, put back after it
    cfg_write(ADDR_GATE, 32'h0000_0000);
    cfg_expect(ADDR_GATE, 32'h0000_0000, {what, ": GATE shadow write during the pass"});
    cfg_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("%s: pass ended during the writes, so their lack of effect is not shown", what));
    end
    refused_gate = old_gate;
  endtask

  int normal_first;
  int normal_count;
  int corr_first;

  task automatic write_registers(input bit setup, input int reg_base, input int n_regs);
    if (setup) begin
      for (int i = 0; i < n_setup; i++) cfg_write(setup_mem[i][41:32], setup_mem[i][31:0]);
    end
    for (int i = 0; i < n_regs; i++) cfg_write(regs_mem[reg_base + i][41:32], regs_mem[reg_base + i][31:0]);
  endtask

  task automatic run_pass(input int pass_index, input int pt_base, input int n_points, input int ref_base,
                          input int n_ref, input int sum_base, input int reg_base, input int n_regs,
                          input bit gaps, input bit refuse, input bit measure, input bit early);
    string what;
    int ref_before;
    int dest1_before;

    what = $sformatf("pass %0d", pass_index);
    if (!early) begin
      write_registers(1'b0, reg_base, n_regs);
      cfg_write(ADDR_COMMAND, 32'h0000_0001);
      check_status(3'b001, {what, ": after START"});
    end
    t1_count = 0;
    streams_done = 0;
    pass_running = 1;
    ref_before = ref_taken;
    dest1_before = dest1_taken;
    fork
      begin
        fork
          drive_points(pt_base, n_points, 1'b1, gaps, measure);
          drive_ref(ref_base, n_ref, gaps);
        join
        streams_done = 1;
      end
      begin
        // both streams offered before START must wait for it
        if (early) begin
          if (start_early) begin
            check_core_reset_state("registers after a core reset in mid-pass");
            write_registers(1'b1, reg_base, n_regs);
          end else begin
            write_registers(1'b0, reg_base, n_regs);
          end
          repeat (400) @(posedge clk_core);
          if (ref_taken != ref_before) begin
            fail($sformatf("%s: %0d reference beats taken before START", what, ref_taken - ref_before));
          end
          if (dest1_taken - dest1_before > 10) begin
            fail($sformatf("%s: %0d tdest 1 beats taken before START, more than the queue and skid buffer hold",
                           what, dest1_taken - dest1_before));
          end
          $display("%s: %0d tdest 1 beats taken before START", what, dest1_taken - dest1_before);
          cfg_write(ADDR_COMMAND, 32'h0000_0001);
          check_status(3'b001, {what, ": after START with both streams waiting"});
        end
        if (refuse) refused_writes(what);
        if (cfg_noise) register_noise(what);
        if (live_reads) live_sum_reads(what, sum_base);
      end
    join
    pass_running = 0;
    if (traffic_reset) return;
    wait_pass_end(what);
    check_status({refuse, 2'b10}, {what, ": at the end"});
    check_sums(sum_base, what);
    if (refuse) begin
      cfg_write(ADDR_STATUS, 32'h0000_0003);
      check_status(3'b110, {what, ": ERROR after a write of 0 to it"});
      cfg_write(ADDR_STATUS, 32'hffff_fffc);
      check_status(3'b010, {what, ": ERROR after a write of 1 to it"});
      cfg_expect(ADDR_GATE, 32'h0000_0000, {what, ": GATE shadow after the pass"});
      cfg_write(ADDR_GATE, refused_gate);
    end
  endtask

  task automatic run_case_body(input string name, input bit gaps, input bit refuse, input bit measure);
    int  pt_base;
    int  ref_base;
    int  reg_base;
    int  sum_base;
    int  dest0_before;
    bit  refuse_next;
    bit  ok;
    int  n_regs;
    int  n_points;
    int  n_ref;
    bit  has_pass;

    load_case(name, ok);
    if (!ok) return;
    expect_outputs(n_nrm);
    nrm_random_ready = gaps;

    // tlast on a tdest 0 beat other than beam 127 must be ignored
    if (stray_last) begin
      dest0_before = 0;
      for (int i = 0; i < MAX_POINTS && dest0_before < n_nrm; i++) begin
        if (!pt_mem[i][64]) begin
          if (dest0_before % 128 != 127 && dest0_before % 173 == 100) pt_mem[i][65] = 1'b1;
          dest0_before++;
        end
      end
    end
    normal_count = 0;
    corr_first = -1;

    if (!start_early) write_registers(1'b1, 0, 0);

    pt_base = 0;
    ref_base = 0;
    reg_base = 0;
    sum_base = 0;
    dest0_before = 0;
    refuse_next = refuse;
    for (int k = 0; k < n_passes; k++) begin
      n_regs = int'(meta_mem[3 + 4 * k]);
      n_points = int'(meta_mem[4 + 4 * k]);
      n_ref = int'(meta_mem[5 + 4 * k]);
      has_pass = meta_mem[6 + 4 * k] != 0;
      if (traffic_reset) return;
      if (has_pass) begin
        run_pass(k, pt_base, n_points, ref_base, n_ref, sum_base, reg_base, n_regs, gaps, refuse_next,
                 measure && corr_first < 0, (refuse && sum_base > 0) || (start_early && sum_base == 0));
        if (measure && corr_first < 0) corr_first = pt_base;
        refuse_next = 0;
        sum_base += NUM_SUMS;
      end else begin
        write_registers(1'b0, reg_base, n_regs);
        if (n_ref != 0) fail($sformatf("case %s: segment %0d without START has reference beats", name, k));
        drive_points(pt_base, n_points, 1'b0, gaps, 1'b0);
        if (measure && normal_count == 0) begin
          normal_first = dest0_before;
          normal_count = n_points;
        end
      end
      for (int i = 0; i < n_points; i++) begin
        if (!pt_mem[pt_base + i][64]) dest0_before++;
      end
      pt_base += n_points;
      ref_base += n_ref;
      reg_base += n_regs;
    end
    if (traffic_reset) return;
    wait_outputs({"case ", name});
  endtask

  string case_cmd_name;
  bit    case_cmd_valid = 1'b0;
  bit    case_cmd_gaps;
  bit    case_cmd_refuse;
  bit    case_cmd_measure;

  initial begin : case_runner
    forever begin
      wait (case_cmd_valid);
      run_case_body(case_cmd_name, case_cmd_gaps, case_cmd_refuse, case_cmd_measure);
      case_cmd_valid = 1'b0;
    end
  end

  task automatic run_case(input string name, input bit gaps, input bit refuse, input bit measure);
    case_cmd_name = name;
    case_cmd_gaps = gaps;
    case_cmd_refuse = refuse;
    case_cmd_measure = measure;
    case_cmd_valid = 1'b1;
    wait (!case_cmd_valid);
  endtask

  // throughput
  task automatic report_workload();
    int   low;
    int   high;
    int   normals;
    real  value;
    logic [31:0] count;

    // normals: outputs completed by the first segment alone, after its first column
    low = normal_first + 128;
    high = normal_first + normal_count - 130;
    normals = 0;
    for (int i = low + 1; i <= high; i++) begin
      if (out_normal[i]) normals++;
    end
    if (normal_count == 0 || high - low < 64 || normals == 0) begin
      fail("workload: no normal-path segment long enough to measure normal_cycles");
    end else begin
      value = real'(out_cycle[high] - out_cycle[low]) / real'(normals);
      $display("FIGURE normal_cycles %0.3f", value);
    end

    // correspondences: tdest 1 beats taken after the first two columns
    low = t1_count > 512 ? 256 : t1_count / 4;
    high = t1_count - 1;
    if (corr_first < 0 || high - low < 64) begin
      fail("workload: no pass long enough to measure corr_cycles");
    end else begin
      value = real'(t1_cycle[high] - t1_cycle[low]) / real'(high - low);
      $display("FIGURE corr_cycles %0.3f", value);
    end

    cfg_read(ADDR_ENGINES, count);
    $display("FIGURE engines %0d", count);
  endtask

  task automatic read_engines();
    logic [31:0] value;
    cfg_read(ADDR_ENGINES, value);
    engines = int'(value[3:0]);
    if (value[31:4] !== '0 || engines < 3 || engines > 6) begin
      fail($sformatf("ENGINES reads %h, expected 3 to 6 in bits 3:0", value));
      engines = 4;
    end
  endtask

  // register map
  function automatic bit listed(input int address);
    return address <= 4 || (address >= 8 && address <= 'h15) || (address >= 'h40 && address <= 'h79)
           || (address >= 'h200 && address <= 'h27f);
  endfunction

  function automatic bit read_write(input int address);
    return address == 2 || (address >= 8 && address <= 'h15) || (address >= 'h200 && address <= 'h27f);
  endfunction

  function automatic logic [31:0] reset_value(input int address);
    case (address)
      0: return ID_VALUE;
      1: return 32'(engines);
      2: return 32'd1;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] stored_value(input int address, input logic [31:0] data);
    if (address == 2) return {31'd0, data[0]};
    if (address >= 8 && address <= 'h10) return {{16{data[15]}}, data[15:0]};
    if (address >= 'h11 && address <= 'h13) return {{14{data[17]}}, data[17:0]};
    if (address == 'h15) return {{22{data[9]}}, data[9:0]};
    if (address >= 'h200) return {{16{data[15]}}, data[15:0]};
    return data;
  endfunction

  task automatic check_reset_values(input string what, input bit selected [1024]);
    logic [31:0] value;
    for (int address = 0; address < 1024; address++) begin
      if (selected[address]) begin
        cfg_read(10'(address), value);
        if (value !== reset_value(address)) begin
          fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, value, reset_value(address)));
        end
      end
    end
  endtask

  // NORMAL_ENABLE cleared in mid-frame and between frames
  task automatic wait_record_idle(input int idle_cycles);
    int idle;
    int last;

    idle = 0;
    last = rec_count;
    while (idle < idle_cycles) begin
      @(posedge clk_core);
      if (rec_count != last) begin
        idle = 0;
        last = rec_count;
      end else begin
        idle++;
      end
    end
  endtask

  task automatic test_abandon();
    bit ok;
    int frame_a;
    int frame_b;
    int frame_c;
    int taken_a;
    int leftover;
    int whole;
    int pause;

    load_case("abandon", ok);
    if (!ok) return;
    frame_a = int'(meta_mem[4]);
    frame_b = int'(meta_mem[8]);
    frame_c = int'(meta_mem[12]);
    if (n_passes != 4 || int'(meta_mem[16]) != frame_b || n_nrm != frame_a + 2 * frame_b + frame_c) begin
      fail("abandon: case does not hold frames A, B, C and B");
      return;
    end
    write_registers(1'b1, 0, 0);
    rec_count = 0;
    nrm_record = 1;
    nrm_hold = 1;

    // frame A until the block stalls, then given up part way
    rng_cfg = xorshift(rng_cfg);
    pt_stop_after = 20 + int'(rng_cfg[15:0]) % 51;
    taken_a = pt_taken;
    fork
      drive_points(0, frame_a, 1'b0, 1'b0, 1'b0);
    join_none
    wait (pt_cmd_valid);
    wait (pt_stopping || !pt_cmd_valid);
    if (!pt_stopping) begin
      fail("abandon: frame A was taken whole, so no frame was abandoned");
      return;
    end

    // the beat still offered is dropped once NORMAL_ENABLE is clear
    cfg_write(ADDR_CONTROL, 32'h0000_0000);
    nrm_hold = 0;
    wait (!pt_cmd_valid);
    taken_a = pt_taken - taken_a;
    pt_stop_after = 0;
    if (!pt_stopped) fail("abandon: frame A's offered beat was not taken after NORMAL_ENABLE was cleared");
    rng_cfg = xorshift(rng_cfg);
    pause = 200 + int'(rng_cfg[15:0]) % 801;
    repeat (pause) @(posedge clk_core);
    cfg_write(ADDR_CONTROL, 32'h0000_0001);
    $display("abandon: frame A stopped after %0d of %0d beats, NORMAL_ENABLE clear for %0d cycles",
             taken_a, frame_a, pause);

    // frames B and C whole
    drive_points(frame_a, frame_b + frame_c, 1'b0, 1'b0, 1'b0);
    wait_record_idle(3000);

    // cleared between frames, the next frame's beats wait for it
    cfg_write(ADDR_CONTROL, 32'h0000_0000);
    fork
      drive_points(frame_a + frame_b + frame_c, frame_b, 1'b0, 1'b0, 1'b0);
      begin
        repeat (300) @(posedge clk_core);
        if (s_pt_tready !== 1'b0) fail("abandon: s_pt_tready high with NORMAL_ENABLE clear between frames");
        cfg_write(ADDR_CONTROL, 32'h0000_0001);
      end
    join
    wait_record_idle(3000);
    nrm_record = 0;

    // outputs: a prefix of A, then B, C and B exactly
    whole = 2 * frame_b + frame_c;
    leftover = rec_count - whole;
    $display("abandon: %0d outputs, %0d of them from frame A", rec_count, leftover);
    if (leftover < 0 || leftover > taken_a || rec_count > MAX_NRM) begin
      fail($sformatf("abandon: %0d outputs, expected %0d from frames B, C and B after at most %0d from A",
                     rec_count, whole, taken_a));
      return;
    end
    for (int i = 0; i < leftover; i++) begin
      if (rec_mem[i] !== {1'b0, nrm_mem[i][127:0]}) begin
        fail($sformatf("abandon: output %0d of frame A: got tlast %b data %h, expected tlast 0 data %h",
                       i, rec_mem[i][128], rec_mem[i][127:0], nrm_mem[i][127:0]));
      end
    end
    for (int i = 0; i < whole; i++) begin
      if (rec_mem[leftover + i] !== nrm_mem[frame_a + i][128:0]) begin
        fail($sformatf("abandon: output %0d after frame A: got tlast %b data %h, expected tlast %b data %h",
                       i, rec_mem[leftover + i][128], rec_mem[leftover + i][127:0],
                       nrm_mem[frame_a + i][128], nrm_mem[frame_a + i][127:0]));
      end
    end
  endtask

  // Outputs recorded since rec_count was cleared: a prefix of the abandoned
  // frame whose normals start at nrm_mem[first_gone], without tlast, then the
  // normals nrm_mem[first_whole] to nrm_mem[first_whole + whole - 1] exactly.
  task automatic check_after_abandon(input string what, input int first_gone, input int gone,
                                     input int first_whole, input int whole);
    int leftover;

    leftover = rec_count - whole;
    $display("%s: %0d outputs, %0d of them from the abandoned frame", what, rec_count, leftover);
    if (leftover < 0 || leftover >= gone || rec_count > MAX_NRM) begin
      fail($sformatf("%s: %0d outputs, expected %0d whole after fewer than %0d from the abandoned frame",
                     what, rec_count, whole, gone));
      return;
    end
    for (int i = 0; i < leftover; i++) begin
      if (rec_mem[i] !== {1'b0, nrm_mem[first_gone + i][127:0]}) begin
        fail($sformatf("%s: output %0d of the abandoned frame: got tlast %b data %h, expected tlast 0 data %h",
                       what, i, rec_mem[i][128], rec_mem[i][127:0], nrm_mem[first_gone + i][127:0]));
      end
    end
    for (int i = 0; i < whole; i++) begin
      if (rec_mem[leftover + i] !== nrm_mem[first_whole + i][128:0]) begin
        fail($sformatf("%s: output %0d after the abandoned frame: got tlast %b data %h, expected tlast %b data %h",
                       what, i, rec_mem[leftover + i][128], rec_mem[leftover + i][127:0],
                       nrm_mem[first_whole + i][128], nrm_mem[first_whole + i][127:0]));
      end
    end
  endtask

  // NORMAL_ENABLE cleared after the port has taken frame A's tlast beat, while
  // A's last beats and outputs still wait in the block (interface manual,
  // registers): A is abandoned, and frame B, offered from the cycle after the
  // clear, waits in the tdest 0 queue and comes out whole, as does C.
  task automatic test_abandon_ended();
    bit ok;
    int frame_a;
    int frame_b;
    int frame_c;
    int pause;
    int pulses;
    bit a_done;

    load_case("abandon", ok);
    if (!ok) return;
    frame_a = int'(meta_mem[4]);
    frame_b = int'(meta_mem[8]);
    frame_c = int'(meta_mem[12]);
    if (n_passes != 4 || n_nrm != frame_a + 2 * frame_b + frame_c) begin
      fail("abandon_ended: case does not hold frames A, B, C and B");
      return;
    end
    write_registers(1'b1, 0, 0);
    rec_count = 0;
    nrm_record = 1;
    nrm_hold = 1;

    // frame A whole; m_nrm_tready is raised for one cycle each time the port
    // has stopped for 24 cycles, and stays low once A's beats are all taken
    a_done = 0;
    pulses = 0;
    fork
      begin
        drive_points(0, frame_a, 1'b0, 1'b0, 1'b0);
        a_done = 1;
      end
      begin
        int stopped;
        stopped = 0;
        while (!a_done) begin
          @(negedge clk_core);
          stopped = s_pt_tready !== 1'b1 ? stopped + 1 : 0;
          if (stopped >= 24 && !a_done) begin
            nrm_hold = 0;
            @(negedge clk_core);
            nrm_hold = 1;
            stopped = 0;
            pulses++;
          end
        end
      end
    join
    repeat (20) @(posedge clk_core);
    $display("abandon_ended: frame A taken whole, %0d of its %0d outputs taken, %0d pulses of m_nrm_tready",
             rec_count, frame_a, pulses);
    if (rec_count >= frame_a) begin
      fail("abandon_ended: frame A's outputs were all taken before the clear, so nothing was abandoned");
      return;
    end

    // clear; B is offered from the cycle after the write and waits
    cfg_write(ADDR_CONTROL, 32'h0000_0000);
    nrm_hold = 0;
    rng_cfg = xorshift(rng_cfg);
    pause = 200 + int'(rng_cfg[15:0]) % 801;
    fork
      drive_points(frame_a, frame_b, 1'b0, 1'b0, 1'b0);
      begin
        repeat (pause) @(posedge clk_core);
        cfg_write(ADDR_CONTROL, 32'h0000_0001);
      end
    join
    drive_points(frame_a + frame_b, frame_c, 1'b0, 1'b0, 1'b0);
    wait_record_idle(3000);
    nrm_record = 0;
    check_after_abandon("abandon_ended", 0, frame_a, frame_a, frame_b + frame_c);
  endtask

  // NORMAL_ENABLE cleared while frame Z, taken whole at the port, is flushed
  // through the engines and the port has taken the first beats of frame A:
  // A is abandoned with Z, its waiting beats and its offered beat are dropped,
  // and frame B after the set comes out whole.
  task automatic test_abandon_flush();
    bit ok;
    int frame_a;
    int frame_z;
    int frame_y;
    int base_y;
    int taken_before;
    int taken_y;
    int pause;

    load_case("abandon", ok);
    if (!ok) return;
    frame_a = int'(meta_mem[4]);
    frame_z = int'(meta_mem[8]);
    frame_y = int'(meta_mem[12]);
    if (n_passes != 4 || n_nrm != frame_a + 2 * frame_z + frame_y) begin
      fail("abandon_flush: case does not hold frames A, B, C and B");
      return;
    end
    // Z is the case's frame B, the frame taken in part is its frame C, and the
    // frame after the set is its second frame B
    base_y = frame_a + frame_z;
    write_registers(1'b1, 0, 0);
    rec_count = 0;
    nrm_record = 1;
    nrm_hold = 0;

    // Z and the next frame back to back; the DMA engine stops once the port
    // has stayed stopped for longer than a normal takes, keeping its beat offered
    pt_stop_after = 1;
    taken_before = pt_taken;
    fork
      drive_points(frame_a, frame_z + frame_y, 1'b0, 1'b0, 1'b0);
    join_none
    wait (pt_cmd_valid);
    wait (pt_stopping || !pt_cmd_valid);
    if (!pt_stopping) begin
      fail("abandon_flush: the port took both frames whole, so no frame was abandoned");
      pt_stop_after = 0;
      return;
    end
    taken_y = pt_taken - taken_before - frame_z;
    $display("abandon_flush: the port stopped after all of Z and %0d beats of the next frame, %0d of Z's %0d outputs taken",
             taken_y, rec_count, frame_z);
    if (taken_y < 1 || taken_y >= frame_y) begin
      fail($sformatf("abandon_flush: the port stopped after %0d beats of the next frame, not part way", taken_y));
    end
    if (rec_count >= frame_z) fail("abandon_flush: Z's outputs were all taken before the clear");

    // the offered beat is taken and dropped once NORMAL_ENABLE is clear
    cfg_write(ADDR_CONTROL, 32'h0000_0000);
    wait (!pt_cmd_valid);
    pt_stop_after = 0;
    if (!pt_stopped) fail("abandon_flush: the offered beat was not taken after NORMAL_ENABLE was cleared");
    rng_cfg = xorshift(rng_cfg);
    pause = 200 + int'(rng_cfg[15:0]) % 801;
    repeat (pause) @(posedge clk_core);
    cfg_write(ADDR_CONTROL, 32'h0000_0001);

    drive_points(base_y + frame_y, frame_z, 1'b0, 1'b0, 1'b0);
    wait_record_idle(3000);
    nrm_record = 0;
    check_after_abandon("abandon_flush", frame_a, frame_z, base_y + frame_y, frame_z);
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] old_beam;
    logic [31:0] written [1024];
    bit          probe [1024];
    int          anchors [15] = '{'h000, 'h001, 'h002, 'h003, 'h004, 'h008, 'h010, 'h011, 'h013, 'h014, 'h015,
                                  'h040, 'h079, 'h200, 'h27f};
    int          gap_ends [8] = '{'h005, 'h007, 'h016, 'h03f, 'h07a, 'h1ff, 'h280, 'h3ff};
    bit          ok;

    // unlisted addresses one bit away from the ends of every listed range, and the ends of the gaps
    probe = '{default: 1'b0};
    foreach (anchors[i]) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        probe[anchors[i] ^ (1 << bit_index)] = 1'b1;
      end
    end
    foreach (gap_ends[i]) probe[gap_ends[i]] = 1'b1;
    for (int address = 0; address < 1024; address++) begin
      if (listed(address)) probe[address] = 1'b1;
    end

    // reset values
    check_reset_values("after reset", probe);

    // every writable register with both signs, then writes to read-only and unlisted
    // addresses, which must change nothing
    pattern = 32'h3c5a_96e1;
    for (int round = 0; round < 2; round++) begin
      for (int address = 0; address < 1024; address++) begin
        if (read_write(address) && (round == 0 || address < 'h208)) begin
          pattern = xorshift(pattern ^ 32'(address));
          written[address] = round == 0 ? pattern : ~written[address];
          cfg_write(10'(address), written[address]);
        end
      end
      for (int address = 0; address < 1024; address++) begin
        if (round == 0 && probe[address] && !read_write(address) && address != 3 && address != 4) begin
          pattern = xorshift(pattern);
          cfg_write(10'(address), address[0] ? 32'hffff_ffff : pattern);
        end
      end
      for (int address = 0; address < 1024; address++) begin
        if (probe[address] && (round == 0 || address < 'h208)) begin
          cfg_read(10'(address), value);
          if (read_write(address)) begin
            if (value !== stored_value(address, written[address])) begin
              fail($sformatf("0x%03h written with %h reads %h, expected %h", address, written[address], value,
                             stored_value(address, written[address])));
            end
          end else if (value !== reset_value(address)) begin
            fail($sformatf("0x%03h reads %h after writes to other addresses, expected %h", address, value,
                           reset_value(address)));
          end
        end
      end
    end

    // COMMAND without bit 0 and STATUS writes do nothing
    cfg_write(ADDR_CONTROL, 32'h0000_0001);
    cfg_write(ADDR_COMMAND, 32'hffff_fffe);
    check_status(3'b000, "COMMAND written without bit 0");
    cfg_write(ADDR_STATUS, 32'hffff_ffff);
    check_status(3'b000, "STATUS written with ones");
    cfg_expect(ADDR_COMMAND, 32'h0, "COMMAND");

    // refused writes in a pass, W1C
    cfg_write(ADDR_COMMAND, 32'h0000_0001);
    check_status(3'b001, "START");
    cfg_expect(ADDR_COMMAND, 32'h0, "COMMAND after START");
    cfg_read(ADDR_BEAM + 10'd5, old_beam);
    cfg_write(ADDR_BEAM + 10'd5, ~old_beam);
    check_status(3'b101, "BEAM5 written during a pass");
    cfg_expect(ADDR_BEAM + 10'd5, old_beam, "BEAM5 written during a pass");
    cfg_write(ADDR_STATUS, 32'h0000_0003);
    check_status(3'b101, "STATUS written with 3 during a pass");
    cfg_write(ADDR_STATUS, 32'h0000_0004);
    check_status(3'b001, "STATUS written with 4 during a pass");
    cfg_write(ADDR_COMMAND, 32'h0000_0001);
    check_status(3'b101, "START during a pass");
    cfg_write(ADDR_YAW, 32'h0000_0155);
    cfg_expect(ADDR_YAW, 32'h0000_0155, "YAW_COLUMNS written during a pass");

    // end the pass with one point without return and one reference beat
    pt_mem[0] = {4'b0011, 15'h1234, 1'b0, 48'h0001_0002_0003};
    ref_mem[0] = {4'b0001, 128'h0};
    fork
      drive_points(0, 1, 1'b0, 1'b0, 1'b0);
      drive_ref(0, 1, 1'b0);
    join
    wait_pass_end("pass of one point");
    check_status(3'b110, "after the pass of one point");
    check_sums_zero("after the pass of one point");
    cfg_write(ADDR_STATUS, 32'h0000_0004);
    check_status(3'b010, "ERROR cleared after the pass");

    // NORMAL_ENABLE abandons the frame in progress
    load_case("normals", ok);
    if (!ok) return;
    if (int'(meta_mem[4]) < 200) begin
      fail("normals case too short for the NORMAL_ENABLE check");
      return;
    end
    expect_outputs(200 - 129);
    drive_points(0, 200, 1'b0, 1'b0, 1'b0);
    wait_outputs("first 200 beats of a frame");
    cfg_write(ADDR_CONTROL, 32'h0000_0000);
    cfg_expect(ADDR_CONTROL, 32'h0000_0000, "CONTROL cleared");
    repeat (100) @(posedge clk_core);
    cfg_write(ADDR_CONTROL, 32'h0000_0001);
    run_case("normals", 1'b0, 1'b0, 1'b0);

    // in test mode the reset port drives the synchronized reset directly
    cfg_write(ADDR_GATE, 32'h1234_5678);
    @(negedge clk_core);
    if (s_pt_tready !== 1'b1) fail("test mode: s_pt_tready low while idle, so the reset path cannot be shown");
    test_mode = 1'b1;
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    @(posedge clk_core);
    @(negedge clk_core);
    if (s_pt_tready !== 1'b0) fail("test mode: s_pt_tready still high one edge after rst_core_n fell");
    repeat (10) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    begin
      int waited;
      waited = 0;
      @(negedge clk_core);
      while (s_pt_tready !== 1'b1 && waited < 64) begin
        @(negedge clk_core);
        waited++;
      end
      if (s_pt_tready !== 1'b1) fail("test mode: s_pt_tready still low 64 edges after rst_core_n rose");
    end
    cfg_expect(ADDR_GATE, 32'h0, "GATE after a reset in test mode");

    // Every unit leaves reset when rst_core_n rises in test mode, so a whole
    // case gives the model's outputs there too. The edges case passes both
    // paths, a correspondence pass and jobs for every engine.
    run_case("edges", 1'b0, 1'b0, 1'b0);

    // the register port in test mode, and its reset there
    cfg_write(ADDR_YAW, 32'h0000_0323);
    cfg_expect(ADDR_YAW, 32'hffff_ff23, "YAW_COLUMNS written in test mode");
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (8) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    cfg_ready_time = $realtime;
    cfg_expect(ADDR_YAW, 32'hffff_ff23, "YAW_COLUMNS read in the first cycle after a register port reset in test mode");
    test_mode = 1'b0;
    repeat (4) @(posedge clk_cfg);
  endtask

  localparam int PHASE_BEFORE = 0;
  localparam int PHASE_DELAY  = 1;
  localparam int PHASE_ACK    = 2;
  localparam int PHASE_DONE   = 3;
  localparam int PHASE_IDLE   = 4;

  int trial;
  int outcome_before;
  int outcome_after;

  // step 0 raises the request in reset, steps 1 to 23 sweep the delay, then the later phases
  function automatic int trial_phase(input int step);
    if (step == 0) return PHASE_BEFORE;
    if (step <= 23) return PHASE_DELAY;
    if (step <= 25) return PHASE_ACK;
    if (step == 26) return PHASE_DONE;
    return PHASE_IDLE;
  endfunction

  function automatic int trial_delay(input int step);
    if (step >= 1 && step <= 23) return 2 * (step - 1);
    return step == 25 ? 1 : 0;
  endfunction

  function automatic string phase_name(input int phase, input int delay);
    case (phase)
      PHASE_BEFORE: return "request raised in reset";
      PHASE_DELAY:  return $sformatf("reset %0d clk_core cycles after the request", delay);
      PHASE_ACK:    return $sformatf("reset when the acknowledge is seen (%s)", delay != 0 ? "long" : "short");
      PHASE_DONE:   return "reset after the request falls";
      default:      return "reset between accesses";
    endcase
  endfunction

  // core reset against one phase of a write of GATE or a read of CONTROL
  task automatic core_trial(input bit write, input int phase, input int delay);
    string       what;
    logic [31:0] value;
    logic [31:0] got;
    realtime     assert_time;
    realtime     release_time;
    bit          early;
    bit          late;

    trial++;
    what = $sformatf("core reset trial %0d, %s, %s", trial, write ? "write" : "read", phase_name(phase, delay));
    value = {16'hc0de, 16'(trial)};
    got = '0;
    if (!write) cfg_write(ADDR_CONTROL, 32'h0);
    assert_time = 0.0;
    release_time = 0.0;
    early = 0;
    late = 0;

    case (phase)
      PHASE_BEFORE: begin
        @(posedge clk_core);
        core_reset_assert();
        assert_time = $realtime;
        repeat (6) @(posedge clk_core);
        fork
          cfg_access(write, write ? ADDR_GATE : ADDR_CONTROL, value, got);
          begin
            repeat (24) @(posedge clk_core);
            core_reset_release();
            release_time = $realtime;
          end
        join
        if (cfg_ack_time < release_time) fail({what, ": cfg_ack rose while rst_core_n was low"});
        late = 1;
      end
      PHASE_DELAY: begin
        fork
          cfg_access(write, write ? ADDR_GATE : ADDR_CONTROL, value, got);
          begin
            @(posedge clk_core);
            while (cfg_req !== 1'b1) @(posedge clk_core);
            repeat (delay) @(posedge clk_core);
            core_reset_assert();
            assert_time = $realtime;
            repeat (10) @(posedge clk_core);
            core_reset_release();
          end
        join
        early = cfg_ack_time < assert_time && cfg_ack_time > cfg_req_time;
      end
      PHASE_ACK: begin
        fork
          cfg_access(write, write ? ADDR_GATE : ADDR_CONTROL, value, got, 8);
          begin
            @(posedge clk_core);
            while (!cfg_ack_seen) @(posedge clk_core);
            core_reset_assert();
            repeat (delay != 0 ? 70 : 10) @(posedge clk_core);
            core_reset_release();
          end
        join
        early = 1;
      end
      PHASE_DONE: begin
        fork
          cfg_access(write, write ? ADDR_GATE : ADDR_CONTROL, value, got);
          begin
            @(posedge clk_core);
            while (!cfg_req_dropped) @(posedge clk_core);
            core_reset_assert();
            repeat (10) @(posedge clk_core);
            core_reset_release();
          end
        join
        early = 1;
      end
      default: begin
        cfg_access(write, write ? ADDR_GATE : ADDR_CONTROL, value, got);
        @(posedge clk_cfg);
        core_reset_assert();
        repeat (4) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_core_n = 1'b1;
        stream_abort = 0;
        cfg_ready_time = $realtime;
        if (write) begin
          cfg_write(ADDR_YAW, 32'hffff_fe01);
          cfg_expect(ADDR_YAW, 32'hffff_fe01, {what, ": YAW_COLUMNS written in the first cycle after reset"});
        end else begin
          cfg_expect(ADDR_ID, ID_VALUE, {what, ": ID read in the first cycle after reset"});
        end
        early = 1;
      end
    endcase
    repeat (4) @(posedge clk_cfg);

    if (write) begin
      cfg_read(ADDR_GATE, got);
      if (got === value) outcome_after++;
      else outcome_before++;
      if (early && got !== 32'h0) fail($sformatf("%s: GATE reads %h, the write before the reset was not undone", what, got));
      if (late && got !== value) fail($sformatf("%s: GATE reads %h, the write waiting in reset was not performed", what, got));
      if (got !== 32'h0 && got !== value) fail($sformatf("%s: GATE reads %h, expected %h or 0", what, got, value));
    end else begin
      if (got === 32'h1) outcome_after++;
      else outcome_before++;
      if (early && got !== 32'h0) fail($sformatf("%s: CONTROL read gave %h, expected the value before the reset, 0", what, got));
      if (late && got !== 32'h1) fail($sformatf("%s: CONTROL read gave %h, expected its reset value, 1", what, got));
      if (got !== 32'h0 && got !== 32'h1) fail($sformatf("%s: CONTROL read gave %h", what, got));
    end
  endtask

  // register port reset against one phase of a write or read of GATE
  task automatic cfg_trial(input bit write, input int phase, input int delay);
    string       what;
    logic [31:0] value;
    logic [31:0] prior;
    logic [31:0] got;

    trial++;
    what = $sformatf("register port reset trial %0d, %s, %s", trial, write ? "write" : "read", phase_name(phase, delay));
    value = {16'h5eed, 16'(trial)};
    prior = {16'ha11e, 16'(trial)};
    got = '0;
    cfg_write(ADDR_GATE, prior);

    case (phase)
      PHASE_BEFORE: begin
        @(posedge clk_cfg);
        #1.1;
        rst_cfg_n = 1'b0;
        repeat (10) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        cfg_ready_time = $realtime;
        cfg_access(write, ADDR_GATE, value, got);
      end
      PHASE_DELAY: begin
        fork
          cfg_access(write, ADDR_GATE, value, got);
          begin
            @(posedge clk_core);
            while (cfg_req !== 1'b1) @(posedge clk_core);
            repeat (delay) @(posedge clk_core);
            cfg_reset_pulse(10);
          end
        join
      end
      PHASE_ACK: begin
        fork
          cfg_access(write, ADDR_GATE, value, got, 8);
          begin
            @(posedge clk_core);
            while (!cfg_ack_seen) @(posedge clk_core);
            cfg_reset_pulse(10);
          end
        join
      end
      PHASE_DONE: begin
        fork
          cfg_access(write, ADDR_GATE, value, got);
          begin
            @(posedge clk_core);
            while (!cfg_req_dropped) @(posedge clk_core);
            cfg_reset_pulse(10);
          end
        join
      end
      default: begin
        cfg_access(write, ADDR_GATE, value, got);
        @(posedge clk_cfg);
        #1.1;
        rst_cfg_n = 1'b0;
        repeat (10) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        cfg_ready_time = $realtime;
        if (write) begin
          cfg_write(ADDR_YAW, 32'h0000_01fe);
          cfg_expect(ADDR_YAW, 32'h0000_01fe, {what, ": YAW_COLUMNS written in the first cycle after reset"});
        end else begin
          cfg_expect(ADDR_ID, ID_VALUE, {what, ": ID read in the first cycle after reset"});
        end
      end
    endcase
    repeat (4) @(posedge clk_cfg);

    if (!write && got !== prior) fail($sformatf("%s: GATE read gave %h, expected %h", what, got, prior));
    cfg_expect(ADDR_GATE, write ? value : prior, {what, ": GATE afterwards"});
  endtask

  task automatic check_core_reset_state(input string what);
    bit selected [1024];
    for (int address = 0; address < 1024; address++) selected[address] = listed(address);
    check_reset_values(what, selected);
  endtask

  task automatic test_reset_core();
    int mark;

    trial = 0;
    outcome_before = 0;
    outcome_after = 0;
    for (int write = 0; write < 2; write++) begin
      for (int step = 0; step < 28; step++) begin
        core_trial(write[0], trial_phase(step), trial_delay(step));
      end
    end
    $display("%0d core reset trials: %0d accesses performed before the reset, %0d after it",
             trial, outcome_before, outcome_after);

    // reset in mid-pass with both streams running
    traffic_reset = 0;
    fork
      run_case("gaps", 1'b0, 1'b0, 1'b0);
      begin
        while (!pass_running) @(posedge clk_core);
        mark = pt_taken + int'(meta_mem[4 + 4 * (n_passes - 1)]) / 2;
        while (pass_running && pt_taken < mark) @(posedge clk_core);
        if (!pass_running) fail("reset in mid-pass: the pass ended before the reset");
        traffic_reset = 1;
        core_reset_assert();
        repeat (6) @(posedge clk_core);
        nrm_limit = nrm_seen;
        repeat (8) @(posedge clk_core);
        core_reset_release();
      end
    join
    traffic_reset = 0;

    // both streams again from the first cycle after the reset, START after the register checks
    start_early = 1;
    run_case("gaps", 1'b0, 1'b0, 1'b0);
    start_early = 0;
    stray_last = 0;
  endtask

  task automatic test_reset_cfg();
    trial = 0;
    for (int write = 0; write < 2; write++) begin
      for (int step = 0; step < 28; step++) begin
        if (step != 25) cfg_trial(write[0], trial_phase(step), trial_delay(step));
      end
    end

    // register port resets while a pass and the normal path run
    cfg_restarts = 0;
    cfg_noise = 1;
    run_case("gaps", 1'b0, 1'b0, 1'b0);
    cfg_noise = 0;
    start_early = 0;
    if (cfg_restarts == 0) fail("no register access was cut by a register port reset during the pass");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload", "normals", "self_match", "yaw_wrap", "saturation", "two_passes", "gaps", "edges": begin
        stray_last = name == "normals";
        run_case(name, name == "gaps", name == "two_passes", name == "workload");
        if (name == "workload") report_workload();
      end
      "live_sums": begin
        stray_last = 0;
        live_reads = 1;
        run_case("live_sums", 1'b0, 1'b0, 1'b0);
        live_reads = 0;
      end
      "abandon": test_abandon();
      "abandon_ended": test_abandon_ended();
      "abandon_flush": test_abandon_flush();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "regs": test_regs();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    errors = 0;
    engines = 4;
    checks_on = 0;
    stream_abort = 0;
    cfg_ready_time = -1.0;
    cfg_ack_time = 0.0;
    cfg_req_time = 0.0;
    cfg_ack_seen = 0;
    cfg_req_dropped = 0;
    cfg_restarts = 0;
    nrm_seen = 0;
    nrm_limit = 0;
    mon_cycle = 0;
    nrm_random_ready = 0;
    t1_count = 0;
    pt_taken = 0;
    ref_taken = 0;
    dest1_taken = 0;
    pt_take = 0;
    ref_take = 0;
    normal_first = 0;
    normal_count = 0;
    corr_first = -1;
    refused_gate = '0;
    streams_done = 0;
    pass_running = 0;
    traffic_reset = 0;
    cfg_noise = 0;

    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    s_pt_tdata = '0;
    s_pt_tdest = 1'b0;
    s_pt_tvalid = 1'b0;
    s_pt_tlast = 1'b0;
    s_ref_tdata = '0;
    s_ref_tvalid = 1'b0;
    s_ref_tlast = 1'b0;
    m_nrm_tready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_pt = 32'h1234_5678 ^ seed;
    rng_ref = 32'h9abc_def1 ^ (seed * 7);
    rng_nrm = 32'h0f1e_2d3c ^ (seed * 13);
    rng_cfg = 32'h5a5a_1234 ^ (seed * 31);
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, seed %0d", test_name, seed);

    power_on_reset();
    read_engines();

    // a run can hold several tests, separated by commas, one after the other
    test_list = {test_name, ","};
    while (test_list.len() > 0) begin
      int comma;
      string name;

      comma = 0;
      while (test_list[comma] != ",") comma++;
      name = test_list.substr(0, comma - 1);
      test_list = test_list.substr(comma + 1, test_list.len() - 1);
      run_test(name);
    end

    repeat (20) @(posedge clk_cfg);
    if (errors == 0 && port_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks and %0d port rule violations in test %s", errors, port_failures, test_name);
    end
    $finish;
  end

endmodule
