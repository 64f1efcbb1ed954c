module icp_window #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          normal_enable,
  input  logic                          q0_valid,
  output logic                          q0_ready,
  input  logic [63:0]                   q0_data,
  input  logic                          q0_last,
  output logic [NUM_ENGINES-1:0]        job_load,
  output logic signed [5:0][25:0]       job_a,
  input  logic [NUM_ENGINES-1:0]        job_ready,
  output logic                          meta_valid,
  input  logic                          meta_ready,
  output logic [63:0]                   meta_point,
  output logic [6:0]                    meta_beam,
  output logic [9:0]                    meta_column,
  output logic                          meta_normal,
  output logic                          meta_last
);

  localparam int ENGINE_BITS = (NUM_ENGINES > 1) ? $clog2(NUM_ENGINES) : 1;

  // Datapath registers that load in one phase of the slot, or in every cycle the slot advances,
  // sit behind a clock gate per stage instead of hold multiplexers.
  localparam int STAGE_BEAT    = 0;
  localparam int STAGE_SLICE   = 1;
  localparam int STAGE_WRITE   = 2;
  localparam int STAGE_WINDOW  = 3;
  localparam int STAGE_HISTORY = 4;
  localparam int STAGE_COV     = 5;
  localparam int STAGE_ADVANCE = 8;
  localparam int STAGES        = 9;

  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  // carry-save reduction of up to 16 rows to two, modulo 2^38
  function automatic logic [1:0][37:0] reduce(input logic [15:0][37:0] rows, input int count);
    logic [15:0][37:0] level;
    logic [15:0][37:0] next;
    int                size;
    int                groups;
    level = rows;
    size  = count;
    for (int depth = 0; depth < 6; depth++) begin
      if (size > 2) begin
        next   = '0;
        groups = size / 3;
        for (int g = 0; g < 5; g++) begin
          if (g < groups) begin
            next[2*g]   = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
            next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2]) | (level[3*g+1] & level[3*g+2])) << 1;
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (r < size - 3 * groups) begin
            next[2*groups+r] = level[3*groups+r];
          end
        end
        size  = 2 * groups + (size - 3 * groups);
        level = next;
      end
    end
    return level[1:0];
  endfunction

  // Radix-4 booth rows of a times b (or minus a times b), modulo 2^38, with the negation
  // carries of every digit gathered in one more row. b has 2 * digits bits.
  function automatic logic [15:0][37:0] booth_rows(input logic signed [19:0] a,
                                                   input logic signed [19:0] b,
                                                   input int digits,
                                                   input logic negate);
    logic [15:0][37:0] rows;
    logic [37:0]       a_wide;
    logic [37:0]       magnitude;
    logic [37:0]       carries;
    logic [20:0]       b_bits;
    logic [2:0]        group;
    logic              negative;
    rows    = '0;
    carries = '0;
    a_wide  = 38'(a);
    b_bits  = {b, 1'b0};
    for (int j = 0; j < 10; j++) begin
      if (j < digits) begin
        group = b_bits[2*j +: 3];
        case (group)
          3'b001, 3'b010, 3'b101, 3'b110: magnitude = a_wide;
          3'b011, 3'b100:                 magnitude = a_wide << 1;
          default:                        magnitude = '0;
        endcase
        negative       = group[2] ^ negate;
        rows[j]        = (magnitude ^ {38{negative}}) << (2 * j);
        carries[2 * j] = negative;
      end
    end
    rows[digits] = carries;
    return rows;
  endfunction

  // frame position
  typedef enum logic [1:0] {
    PHASE_START,
    PHASE_READ,
    PHASE_WRITE,
    PHASE_DISPATCH
  } phase_t;

  phase_t     phase;
  logic       advance;
  logic       start;
  logic       accept;
  logic       flushing;
  logic [7:0] flush_count;
  logic [6:0] beam;
  logic [9:0] column;
  logic       column_ge1;
  logic       column_ge2;

  // slot in flight, stage 1 (beat)
  logic        beat_valid;
  logic        beat_real;
  logic [63:0] beat_point;
  logic        beat_point_ok;
  logic [6:0]  beat_beam;
  logic [9:0]  beat_column;
  logic        beat_ge1;
  logic        beat_ge2;
  logic        beat_emit;
  logic        beat_last;

  assign start  = (phase == PHASE_START) && normal_enable && (flushing || q0_valid);
  assign accept = (phase == PHASE_START) && normal_enable && !flushing && q0_valid;

  assign q0_ready = (phase == PHASE_START) && normal_enable && !flushing;

  always_ff @(posedge clk) begin
    if (rst || !normal_enable) begin
      phase <= PHASE_START;
    end else if (advance) begin
      phase <= phase_t'(phase + 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !normal_enable) begin
      flushing    <= 1'b0;
      flush_count <= '0;
      beam        <= '0;
      column      <= '0;
      column_ge1  <= 1'b0;
      column_ge2  <= 1'b0;
    end else if (start) begin
      if (beam == 7'd127) begin
        column     <= column + 10'd1;
        column_ge1 <= 1'b1;
        column_ge2 <= column_ge1;
      end
      beam <= beam + 7'd1;

      if (accept && beam == 7'd127 && q0_last) begin
        flushing    <= 1'b1;
        flush_count <= '0;
      end

      if (flushing) begin
        flush_count <= flush_count + 8'd1;
        if (flush_count == 8'd128) begin
          flushing   <= 1'b0;
          beam       <= '0;
          column     <= '0;
          column_ge1 <= 1'b0;
          column_ge2 <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !normal_enable) begin
      beat_valid <= 1'b0;
    end else if (phase == PHASE_START) begin
      beat_valid <= start;
    end
  end

  always_ff @(posedge stage_clk[STAGE_BEAT]) begin
    begin
      beat_real     <= !flushing;
      beat_point    <= q0_data;
      beat_point_ok <= !flushing && q0_data[48];
      beat_beam     <= beam;
      beat_column   <= column;
      beat_ge1      <= column_ge1;
      beat_ge2      <= column_ge2;
      beat_emit     <= column_ge2 || (column_ge1 && beam != 7'd0);
      beat_last     <= flushing && flush_count == 8'd128;
    end
  end

  // line buffer: read c-1, read c-2, write c over c-2
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_rdata;
  logic [63:0] ram_q;

  always_comb begin
    ram_enable = 1'b0;
    ram_write  = 1'b0;
    ram_addr   = {beat_column[0], beat_beam};
    case (phase)
      PHASE_START: begin
        ram_enable = start;
        ram_addr   = {~column[0], beam};
      end
      PHASE_READ: begin
        ram_enable = beat_valid;
      end
      PHASE_WRITE: begin
        ram_enable = beat_valid && beat_real;
        ram_write  = 1'b1;
      end
      default: begin
        ram_enable = 1'b0;
      end
    endcase
  end

  icp_sram_256x64 u_line_ram (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (beat_point),
    .rdata (ram_rdata)
  );

  always_ff @(posedge stage_clk[STAGE_ADVANCE]) begin
    ram_q <= ram_rdata;
  end

  // products of one point per cycle: c at read, c-1 at write, c-2 at dispatch
  logic [47:0]        mult_point;
  logic               mult_ok;
  logic signed [15:0] mult_x;
  logic signed [15:0] mult_y;
  logic signed [15:0] mult_z;
  logic [5:0][1:0][33:0] mult_q;
  logic [2:0][15:0]   point_q;
  logic               point_ok_q;

  always_comb begin
    case (phase)
      PHASE_READ: begin
        mult_point = beat_point[47:0];
        mult_ok    = beat_point_ok;
      end
      PHASE_WRITE: begin
        mult_point = ram_q[47:0];
        mult_ok    = ram_q[48] && beat_ge1;
      end
      default: begin
        mult_point = ram_q[47:0];
        mult_ok    = ram_q[48] && beat_ge2;
      end
    endcase
  end

  // 16 x 16 product in carry-save form, modulo 2^34
  function automatic logic [1:0][33:0] product(input logic signed [15:0] a, input logic signed [15:0] b);
    logic [1:0][37:0] pair;
    pair = reduce(booth_rows(20'(a), 20'(b), 8, 1'b0), 9);
    return {pair[1][33:0], pair[0][33:0]};
  endfunction

  assign mult_x = mult_ok ? mult_point[15:0] : '0;
  assign mult_y = mult_ok ? mult_point[31:16] : '0;
  assign mult_z = mult_ok ? mult_point[47:32] : '0;

  always_ff @(posedge stage_clk[STAGE_ADVANCE]) begin
    mult_q[0]  <= product(mult_x, mult_x);
    mult_q[1]  <= product(mult_y, mult_y);
    mult_q[2]  <= product(mult_z, mult_z);
    mult_q[3]  <= product(mult_x, mult_y);
    mult_q[4]  <= product(mult_x, mult_z);
    mult_q[5]  <= product(mult_y, mult_z);
    point_q[0] <= mult_x;
    point_q[1] <= mult_y;
    point_q[2] <= mult_z;
    point_ok_q <= mult_ok;
  end

  // slice sums over the three columns of one beam
  logic [1:0]                slice_count;
  logic signed [2:0][17:0]   slice_first;
  logic signed [5:0][33:0]   slice_second;
  logic [63:0]               slice_middle;
  logic                      slice_middle_ok;
  logic                      slice_init;
  logic                      slice_add;

  assign slice_init = (phase == PHASE_WRITE);
  assign slice_add  = (phase == PHASE_DISPATCH) || (phase == PHASE_START);

  always_ff @(posedge stage_clk[STAGE_SLICE]) begin
    begin
      slice_count <= (slice_init ? 2'd0 : slice_count) + {1'b0, point_ok_q};
      for (int i = 0; i < 3; i++) begin
        slice_first[i] <= (slice_init ? 18'sd0 : slice_first[i]) + 18'(signed'(point_q[i]));
      end
      for (int i = 0; i < 6; i++) begin
        slice_second[i] <= (slice_init ? 34'sd0 : slice_second[i]) + 34'(mult_q[i][0]) + 34'(mult_q[i][1]);
      end
    end
  end

  always_ff @(posedge stage_clk[STAGE_WRITE]) begin
    slice_middle    <= ram_q;
    slice_middle_ok <= ram_q[48] && beat_ge1;
  end

  // slot stage 2, from the write phase to the next read phase
  logic       info_valid;
  logic [6:0] info_beam;
  logic [9:0] info_column;
  logic       info_emit;
  logic       info_last;

  always_ff @(posedge clk) begin
    if (rst || !normal_enable) begin
      info_valid <= 1'b0;
    end else if (advance && phase == PHASE_DISPATCH) begin
      info_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && phase == PHASE_DISPATCH) begin
      info_beam   <= beat_beam;
      info_column <= beat_column;
      info_emit   <= beat_emit;
      info_last   <= beat_last;
    end
  end

  // window sums from the last two slices and this one
  logic [1:0]              history_count [2];
  logic signed [2:0][17:0] history_first [2];
  logic signed [5:0][33:0] history_second [2];
  logic [63:0]             history_middle [2];
  logic                    history_middle_ok [2];

  logic                    window_valid;
  logic                    window_last;
  logic [3:0]              window_count;
  logic signed [2:0][19:0] window_first;
  logic signed [5:0][34:0] window_second;
  logic [63:0]             window_point;
  logic                    window_point_ok;
  logic [6:0]              window_beam;
  logic [9:0]              window_column;
  logic                    window_stage;
  logic                    use_older;
  logic                    use_current;

  assign window_stage = advance && (phase == PHASE_READ);
  assign use_older    = (info_beam != 7'd1);
  assign use_current  = (info_beam != 7'd0);

  always_ff @(posedge clk) begin
    if (rst || !normal_enable) begin
      window_valid <= 1'b0;
    end else if (window_stage) begin
      window_valid <= info_valid && info_emit;
    end
  end

  always_ff @(posedge stage_clk[STAGE_WINDOW]) begin
    begin
      window_count <= 4'(history_count[0])
                    + (use_older ? 4'(history_count[1]) : 4'd0)
                    + (use_current ? 4'(slice_count) : 4'd0);
      for (int i = 0; i < 3; i++) begin
        window_first[i] <= 20'(signed'(history_first[0][i]))
                         + (use_older ? 20'(signed'(history_first[1][i])) : 20'sd0)
                         + (use_current ? 20'(signed'(slice_first[i])) : 20'sd0);
      end
      for (int i = 0; i < 6; i++) begin
        window_second[i] <= 35'(signed'(history_second[0][i]))
                          + (use_older ? 35'(signed'(history_second[1][i])) : 35'sd0)
                          + (use_current ? 35'(signed'(slice_second[i])) : 35'sd0);
      end
      window_point    <= history_middle[0];
      window_point_ok <= history_middle_ok[0];
      window_beam     <= info_beam - 7'd1;
      window_column   <= info_column - (use_current ? 10'd1 : 10'd2);
      window_last     <= info_last;
    end
  end

  always_ff @(posedge stage_clk[STAGE_HISTORY]) begin
    begin
      history_count[1]     <= history_count[0];
      history_first[1]     <= history_first[0];
      history_second[1]    <= history_second[0];
      history_middle[1]    <= history_middle[0];
      history_middle_ok[1] <= history_middle_ok[0];
      history_count[0]     <= slice_count;
      history_first[0]     <= slice_first;
      history_second[0]    <= slice_second;
      history_middle[0]    <= slice_middle;
      history_middle_ok[0] <= slice_middle_ok;
    end
  end

  // covariance C = n S2 - S1 S1^T, two terms per cycle over three cycles
  logic [1:0]              term_step;
  logic [1:0]              term_step_q;
  logic                    term_busy_q;
  logic [1:0][1:0][37:0]   term_q;
  logic signed [5:0][37:0] cov;

  always_comb begin
    case (phase)
      PHASE_WRITE:    term_step = 2'd0;
      PHASE_DISPATCH: term_step = 2'd1;
      default:        term_step = 2'd2;
    endcase
  end

  for (genvar u = 0; u < 2; u++) begin : g_term
    // unit 0 forms c00, c22, c02 and unit 1 forms c11, c01, c12
    logic signed [19:0] first_i;
    logic signed [19:0] first_j;
    logic signed [34:0] second;
    logic [15:0][37:0]  rows;
    logic [15:0][37:0]  cross_rows;

    always_comb begin
      case (term_step)
        2'd0: begin
          first_i = window_first[u];
          first_j = window_first[u];
          second  = window_second[u];
        end
        2'd1: begin
          first_i = window_first[(u == 0) ? 2 : 0];
          first_j = window_first[(u == 0) ? 2 : 1];
          second  = window_second[(u == 0) ? 2 : 3];
        end
        default: begin
          first_i = window_first[(u == 0) ? 0 : 1];
          first_j = window_first[2];
          second  = window_second[(u == 0) ? 4 : 5];
        end
      endcase
    end

    // n S2 in four rows, minus S1i S1j in booth rows
    assign cross_rows = booth_rows(first_i, first_j, 10, 1'b1);

    always_comb begin
      rows = '0;
      for (int k = 0; k < 4; k++) begin
        rows[k] = window_count[k] ? (38'(second) << k) : '0;
      end
      for (int k = 0; k < 11; k++) begin
        rows[4+k] = cross_rows[k];
      end
    end

    always_ff @(posedge stage_clk[STAGE_ADVANCE]) begin
      term_q[u] <= reduce(rows, 15);
    end
  end

  always_ff @(posedge stage_clk[STAGE_ADVANCE]) begin
    term_step_q <= term_step;
    term_busy_q <= (phase != PHASE_READ);
  end

  for (genvar k = 0; k < 3; k++) begin : g_cov
    logic signed [1:0][37:0] pair;

    always_ff @(posedge stage_clk[STAGE_COV + k]) begin
      pair[0] <= term_q[0][0] + term_q[0][1];
      pair[1] <= term_q[1][0] + term_q[1][1];
    end

    assign cov[2*k]   = pair[0];
    assign cov[2*k+1] = pair[1];
  end

  // window meta follows the terms
  logic        term_valid;
  logic        term_last;
  logic        term_normal;
  logic [63:0] term_point;
  logic [6:0]  term_beam;
  logic [9:0]  term_column;

  always_ff @(posedge clk) begin
    if (rst || !normal_enable) begin
      term_valid <= 1'b0;
    end else if (advance && phase == PHASE_WRITE) begin
      term_valid <= window_valid;
    end
  end

  always_ff @(posedge stage_clk[STAGE_WRITE]) begin
    begin
      term_last   <= window_last;
      term_normal <= window_point_ok && window_count >= 4'd5;
      term_point  <= window_point;
      term_beam   <= window_beam;
      term_column <= window_column;
    end
  end

  // shift from the trace: least s with T < 2^(22+s)
  logic [38:0] trace;
  logic [4:0]  shift;
  logic [4:0]  shift_next;

  assign trace = 39'(cov[0]) + 39'(cov[1]) + 39'(cov[2]);

  always_comb begin
    shift_next = '0;
    for (int k = 22; k < 39; k++) begin
      if (trace[k]) begin
        shift_next = 5'(k - 21);
      end
    end
  end

  always_ff @(posedge stage_clk[STAGE_WINDOW]) begin
    shift <= shift_next;
  end

  // normalized terms for dispatch
  logic        job_valid;
  logic        job_last;
  logic        job_normal;
  logic [63:0] job_point;
  logic [6:0]  job_beam;
  logic [9:0]  job_column;
  logic        job_stage;
  logic        gated_clk;

  assign job_stage = advance && (phase == PHASE_WRITE);

  always_ff @(posedge clk) begin
    if (rst || !normal_enable) begin
      job_valid <= 1'b0;
    end else if (job_stage) begin
      job_valid <= term_valid;
    end else if (advance && phase == PHASE_DISPATCH) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge stage_clk[STAGE_WRITE]) begin
    begin
      job_last   <= term_last;
      job_normal <= term_normal;
      job_point  <= term_point;
      job_beam   <= term_beam;
      job_column <= term_column;
    end
  end

  // the terms are loaded only once per slot, so their register clock is gated
  icp_clock_gate u_job_gate (
    .clk        (clk),
    .enable     ((phase == PHASE_WRITE) || rst),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // round(c, s) as ((2c >> s) + 1) >> 1, which is c itself for s = 0
  function automatic logic signed [25:0] normalize(input logic signed [37:0] term,
                                                   input logic [4:0] amount);
    logic signed [38:0] doubled;
    logic [26:0]        scaled;
    logic [26:0]        rounded;
    doubled = {term, 1'b0};
    scaled  = 27'(doubled >>> amount);
    rounded = scaled + 27'd1;
    return rounded[26:1];
  endfunction

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 6; i++) begin
      job_a[i] <= normalize(cov[i], shift);
    end
  end

  // dispatch to the engines in turn
  logic [ENGINE_BITS-1:0] engine;
  logic                   engine_ready;
  logic                   dispatch;
  logic [NUM_ENGINES-1:0] dispatch_q;
  logic                   handoff;

  assign engine_ready = job_ready[engine];
  assign meta_valid   = (phase == PHASE_DISPATCH) && job_valid && (!job_normal || engine_ready);
  assign handoff      = meta_valid && meta_ready;
  assign dispatch     = handoff && job_normal;
  assign advance      = !((phase == PHASE_DISPATCH) && job_valid && !handoff);

  assign meta_point  = job_point;
  assign meta_beam   = job_beam;
  assign meta_column = job_column;
  assign meta_normal = job_normal;
  assign meta_last   = job_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine <= '0;
    end else if (dispatch) begin
      engine <= (engine == ENGINE_BITS'(NUM_ENGINES - 1)) ? '0 : engine + 1'b1;
    end
  end

  // the load strobe is held for a second cycle because the engine samples it on its gated clock
  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_q <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        dispatch_q[e] <= dispatch && (engine == ENGINE_BITS'(e));
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      job_load[e] = (dispatch && (engine == ENGINE_BITS'(e))) || dispatch_q[e];
    end
  end

  // stage clock gates
  assign stage_enable[STAGE_BEAT]    = start;
  assign stage_enable[STAGE_SLICE]   = advance && (slice_init || slice_add);
  assign stage_enable[STAGE_WRITE]   = advance && (phase == PHASE_WRITE);
  assign stage_enable[STAGE_WINDOW]  = window_stage;
  assign stage_enable[STAGE_HISTORY] = window_stage && info_valid;
  assign stage_enable[STAGE_ADVANCE] = advance;

  for (genvar k = 0; k < 3; k++) begin : g_cov_enable
    assign stage_enable[STAGE_COV + k] = advance && term_busy_q && (term_step_q == 2'(k));
  end

  for (genvar g = 0; g < STAGES; g++) begin : g_stage_gate
    icp_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[g] || rst),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[g])
    );
  end

endmodule
