module icp_engine (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    job_load,
  input  logic signed [5:0][25:0] job_a,
  output logic                    job_ready,
  output logic                    result_valid,
  input  logic                    result_ready,
  output logic signed [2:0][23:0] result_v
);

  localparam logic signed [23:0] ONE = 24'sd2097152;

  typedef enum logic [1:0] {
    IDLE,
    ROTATE,
    SELECT,
    HANDOFF
  } phase_t;

  phase_t       phase;
  logic [3:0]   rotation;
  logic [4:0]   step;
  logic [1:0]   pair;
  logic [1:0]   v_pair;

  logic signed [25:0] a00;
  logic signed [25:0] a11;
  logic signed [25:0] a22;
  logic signed [25:0] a01;
  logic signed [25:0] a02;
  logic signed [25:0] a12;
  logic signed [26:0] x;
  logic signed [26:0] y;
  logic signed [25:0] u;
  logic signed [25:0] w;
  logic signed [26:0] s;
  logic signed [2:0][2:0][23:0] v;
  logic [15:0]        select_step;
  logic [15:0]        greater_step;
  logic [3:0]         amount_step;
  logic [3:0]         amount_v;
  logic               v_dir;
  logic [1:0]         column;

  logic gated_clk;
  logic gate_enable;

  logic load_cycle;
  logic scale_cycle;
  logic v_step_cycle;
  logic v_scale_cycle;

  // Sequencing shares the gated clock with the datapath, so the gated registers read no register of the
  // free-running clock. The job inputs come from the window, which holds them for a second cycle.
  // The cycle flags are decoded from the next state and registered, to keep them off the datapath.
  phase_t     phase_next;
  logic [3:0] rotation_next;
  logic [4:0] step_next;
  logic       defer_cycle;
  logic       fix_cycle;

  always_comb begin
    phase_next    = phase;
    rotation_next = rotation;
    step_next     = step;
    case (phase)
      IDLE: begin
        if (job_load) begin
          phase_next    = ROTATE;
          rotation_next = 4'd0;
          step_next     = 5'd0;
        end
      end
      ROTATE: begin
        if (step == 5'd16) begin
          step_next = 5'd0;
          if (rotation == 4'd8) begin
            phase_next = SELECT;
          end else begin
            rotation_next = rotation + 4'd1;
          end
        end else begin
          step_next = step + 5'd1;
        end
      end
      SELECT: begin
        phase_next = HANDOFF;
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase         <= IDLE;
      rotation      <= 4'd0;
      step          <= 5'd0;
      pair          <= 2'd0;
      load_cycle    <= 1'b0;
      scale_cycle   <= 1'b0;
      v_step_cycle  <= 1'b0;
      v_scale_cycle <= 1'b0;
      defer_cycle   <= 1'b0;
      fix_cycle     <= 1'b0;
    end else begin
      phase         <= phase_next;
      rotation      <= rotation_next;
      step          <= step_next;
      pair          <= 2'(rotation_next % 4'd3);
      load_cycle    <= (phase_next == ROTATE) && (step_next == 5'd0);
      scale_cycle   <= (phase_next == ROTATE) && (step_next == 5'd16);
      v_step_cycle  <= (phase_next == ROTATE) && (step_next != 5'd0);
      v_scale_cycle <= ((phase_next == ROTATE) && (step_next == 5'd0) && (rotation_next != 4'd0)) ||
                       (phase_next == SELECT);
      defer_cycle   <= (phase_next == ROTATE) && (step_next == 5'd1) && (rotation_next != 4'd0);
      fix_cycle     <= (phase_next == ROTATE) && (step_next == 5'd0) && (rotation_next != 4'd0);
    end
  end

  // result held on the free-running clock until taken
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (phase == HANDOFF) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  // the result register has its own gate, opened at hand-off
  logic result_clk;

  icp_clock_gate u_result_gate (
    .clk        (clk),
    .enable     ((phase == HANDOFF) || rst),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int k = 0; k < 3; k++) begin
      result_v[k] <= (column == 2'd2) ? unit_out[k][23:0] : v[k][column];
    end
  end

  // a new job needs the previous result out of the way
  assign job_ready = (phase == IDLE) && (!result_valid || result_ready);

  // datapath clock, stopped while idle
  assign gate_enable = (phase != IDLE) || job_load || rst;

  icp_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // one-hot shifters; the sign fill comes from a registered thermometer code
  // (greater[t] = shift step >= t) so that no select decoding sits in the loop
  function automatic logic [26:0] shift27(input logic [26:0] value,
                                          input logic [15:0] select,
                                          input logic [15:0] greater,
                                          input int unsigned scale);
    logic [26:0] result;
    int unsigned source;
    int unsigned first;
    result = '0;
    for (int j = 0; j < 27; j++) begin
      first = 16;
      for (int k = 15; k >= 0; k--) begin
        source = j + scale * k;
        if (source < 26) begin
          result[j] = result[j] | (select[k] & value[source]);
        end else begin
          first = k;
        end
      end
      if (first < 16) begin
        result[j] = result[j] | (greater[first] & value[26]);
      end
    end
    return result;
  endfunction

  // carry-save sum of nine operands
  function automatic logic [45:0] sum9(input logic [8:0][45:0] ops);
    logic [5:0][45:0] level1;
    logic [3:0][45:0] level2;
    logic [2:0][45:0] level3;
    logic [1:0][45:0] level4;
    for (int g = 0; g < 3; g++) begin
      level1[2*g]   = ops[3*g] ^ ops[3*g+1] ^ ops[3*g+2];
      level1[2*g+1] = ((ops[3*g] & ops[3*g+1]) | (ops[3*g] & ops[3*g+2]) | (ops[3*g+1] & ops[3*g+2])) << 1;
    end
    for (int g = 0; g < 2; g++) begin
      level2[2*g]   = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    return level4[0] + level4[1];
  endfunction

  // round(value * KI, 16) with KI = 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1
  function automatic logic [45:0] scale_ki(input logic [45:0] value);
    logic [8:0][45:0] ops;
    ops[0] = value << 15;
    ops[1] = value << 13;
    ops[2] = ~(value << 10);
    ops[3] = ~(value << 7);
    ops[4] = ~(value << 4);
    ops[5] = value << 2;
    ops[6] = value;
    ops[7] = 46'd32771;
    ops[8] = '0;
    return sum9(ops);
  endfunction

  function automatic logic signed [25:0] scale26(input logic signed [25:0] value);
    logic [45:0] product;
    product = scale_ki(46'(value));
    return product[41:16];
  endfunction

  // micro-rotation of the vectoring pair
  logic signed [26:0] x_shift_i;
  logic signed [26:0] x_shift_2i;
  logic signed [26:0] y_shift_i;
  logic signed [26:0] y_shift_2i;
  logic               y_negative;
  logic               y_positive;
  logic signed [26:0] x_op;
  logic signed [26:0] y_op;
  logic signed [26:0] x_sum;
  logic signed [26:0] x_carry;
  logic signed [26:0] y_sum;
  logic signed [26:0] y_carry;
  logic [27:0]        x_wide;
  logic [27:0]        y_wide;
  logic signed [26:0] x_step;
  logic signed [26:0] y_step;

  assign y_negative = y[26];
  assign y_positive = ~y[26];
  assign x_shift_i  = shift27(x, select_step, greater_step, 1);
  assign x_shift_2i = shift27(x, select_step, greater_step, 2);
  assign y_shift_i  = shift27(y, select_step, greater_step, 1);
  assign y_shift_2i = shift27(y, select_step, greater_step, 2);

  // d = +1 when y < 0
  assign x_op = {y_shift_i[25:0] ^ {26{y_negative}}, y_negative};
  assign y_op = {x_shift_i[25:0] ^ {26{y_positive}}, y_positive};

  assign x_sum   = x ^ ~x_shift_2i ^ x_op;
  assign x_carry = {(x[25:0] & ~x_shift_2i[25:0]) | (x[25:0] & x_op[25:0]) | (~x_shift_2i[25:0] & x_op[25:0]), 1'b1};
  assign y_sum   = y ^ ~y_shift_2i ^ y_op;
  assign y_carry = {(y[25:0] & ~y_shift_2i[25:0]) | (y[25:0] & y_op[25:0]) | (~y_shift_2i[25:0] & y_op[25:0]), 1'b1};

  // carry-in enters through an extra low bit
  assign x_wide = {x_sum, 1'b1} + {x_carry, y_negative};
  assign y_wide = {y_sum, 1'b1} + {y_carry, y_positive};
  assign x_step = x_wide[27:1];
  assign y_step = y_wide[27:1];

  // micro-rotation of the other pair
  logic signed [25:0] u_shift;
  logic signed [25:0] w_shift;
  logic [26:0]        u_wide;
  logic [26:0]        w_wide;
  logic signed [25:0] u_step;
  logic signed [25:0] w_step;

  assign u_shift = u >>> amount_step;
  assign w_shift = w >>> amount_step;
  assign u_wide  = {u, 1'b1} + {w_shift ^ {26{y_negative}}, y_negative};
  assign w_wide  = {w, 1'b1} + {u_shift ^ {26{y_positive}}, y_positive};
  assign u_step  = u_wide[26:1];
  assign w_step  = w_wide[26:1];

  // load with micro-rotation 0 merged
  logic signed [25:0] load_pp;
  logic signed [25:0] load_qq;
  logic signed [25:0] load_pq;
  logic signed [25:0] load_pr;
  logic signed [25:0] load_qr;
  logic signed [26:0] diff;
  logic signed [26:0] diff_swap;
  logic signed [25:0] pq_abs;
  logic               load_neg;
  logic               load_dir;
  logic signed [26:0] x_load;
  logic signed [26:0] y_load;
  logic signed [25:0] u_load;
  logic signed [25:0] w_load;
  logic signed [25:0] sum_uw;
  logic signed [25:0] diff_uw;
  logic signed [25:0] diff_wu;

  always_comb begin
    case (pair)
      2'd0: begin
        load_pp = a00;
        load_qq = a11;
        load_pq = a01;
        load_pr = a02;
        load_qr = a12;
      end
      2'd1: begin
        load_pp = a00;
        load_qq = a22;
        load_pq = a02;
        load_pr = a01;
        load_qr = a12;
      end
      default: begin
        load_pp = a11;
        load_qq = a22;
        load_pq = a12;
        load_pr = a01;
        load_qr = a02;
      end
    endcase
  end

  assign diff      = 27'(load_pp) - 27'(load_qq);
  assign diff_swap = 27'(load_qq) - 27'(load_pp);
  assign pq_abs    = load_pq[25] ? -load_pq : load_pq;
  assign load_neg  = diff[26];

  // step 0 turns by d = +1 when the negated y is below zero
  assign load_dir = load_neg ? (load_pq > 0) : load_pq[25];
  assign x_load   = {pq_abs[24:0], 2'b00};
  assign y_load   = (load_dir ^ load_neg) ? {diff[25:0], 1'b0} : {diff_swap[25:0], 1'b0};

  assign sum_uw  = load_pr + load_qr;
  assign diff_uw = load_pr - load_qr;
  assign diff_wu = load_qr - load_pr;
  assign u_load  = load_dir ? diff_uw : sum_uw;
  assign w_load  = load_dir ? sum_uw : diff_wu;

  // The scaling cycle forms one diagonal term in a single sum, with
  // KI2 = 24167 = 2^15 - 2^13 - 2^9 + 2^7 - 2^5 + 2^3 - 1:
  //   a_pp = (2^16 (s + 1) + sx KI2 + c) >> 17 and a_qq = (2^16 s - sx KI2 + c') >> 17,
  // with sx the x of the pair, negated for a pre-negated pair. The other diagonal term is s
  // minus this one, written in the next load cycle. It is the one the next pair does not read:
  // a_qq after (0,1) and (1,2), a_pp after (0,2), so the (0,2) rotation forms a_qq here.
  logic               exact_qq;
  logic               flip;
  logic [45:0]        x_mag;
  logic [45:0]        s_term;
  logic [45:0]        round_term;
  logic [8:0][45:0]   diag_ops;
  logic [45:0]        diag_sum;
  logic signed [25:0] scale_diag;
  logic signed [25:0] scale_pr;
  logic signed [25:0] scale_qr;

  always_ff @(posedge gated_clk) begin
    if (load_cycle) begin
      exact_qq <= (pair == 2'd1);
      flip     <= load_neg ^ (pair == 2'd1);
    end
  end

  assign x_mag      = flip ? ~46'(x) : 46'(x);
  assign s_term     = 46'(s) << 16;
  assign round_term = (flip ? 46'd56934 : 46'd32768) + (exact_qq ? 46'd4 : 46'd65540);

  assign diag_ops[0] = x_mag << 15;
  assign diag_ops[1] = ~(x_mag << 13);
  assign diag_ops[2] = ~(x_mag << 9);
  assign diag_ops[3] = x_mag << 7;
  assign diag_ops[4] = ~(x_mag << 5);
  assign diag_ops[5] = x_mag << 3;
  assign diag_ops[6] = ~x_mag;
  assign diag_ops[7] = s_term;
  assign diag_ops[8] = round_term;

  assign diag_sum   = sum9(diag_ops);
  assign scale_diag = diag_sum[42:17];
  assign scale_pr   = unit_out[0];
  assign scale_qr   = unit_out[1];

  // vectoring state
  always_ff @(posedge gated_clk) begin
    if (load_cycle) begin
      x   <= x_load;
      y   <= y_load;
      u   <= u_load;
      w   <= w_load;
      s   <= 27'(load_pp) + 27'(load_qq);
    end else begin
      x <= x_step;
      y <= y_step;
      u <= u_step;
      w <= w_step;
    end
  end

  // shifter selects and v steering, one cycle ahead
  always_ff @(posedge gated_clk) begin
    if (load_cycle) begin
      select_step  <= 16'h0002;
      greater_step <= 16'h0003;
      amount_step  <= 4'd1;
      amount_v     <= 4'd0;
      v_dir       <= load_dir;
      v_pair      <= pair;
    end else begin
      select_step  <= {select_step[14:0], 1'b0};
      greater_step <= {greater_step[14:0], 1'b1};
      amount_step  <= amount_step + 4'd1;
      amount_v     <= amount_step;
      v_dir       <= y_negative;
    end
  end

  // The matrix terms take a new value only at the job load, in scaling cycles and, for the
  // diagonal term left over, in the next load cycle, so each group has its own clock gate
  // instead of a hold multiplexer.
  logic       job_start;
  logic [3:0] matrix_enable;
  logic [3:0] matrix_clk;

  assign job_start        = (phase == IDLE) && job_load;
  assign matrix_enable[0] = job_start || (scale_cycle && pair == 2'd0) || (fix_cycle && v_pair == 2'd1);
  assign matrix_enable[1] = job_start || (scale_cycle && pair == 2'd2) || (fix_cycle && v_pair == 2'd0);
  assign matrix_enable[2] = job_start || (scale_cycle && pair == 2'd1) || (fix_cycle && v_pair == 2'd2);
  assign matrix_enable[3] = job_start || scale_cycle;

  for (genvar g = 0; g < 4; g++) begin : g_matrix_gate
    icp_clock_gate u_gate (
      .clk        (clk),
      .enable     (matrix_enable[g] || rst),
      .test_enable(scan_en),
      .gated_clk  (matrix_clk[g])
    );
  end

  always_ff @(posedge matrix_clk[0]) begin
    a00 <= (phase == IDLE) ? job_a[0] : scale_cycle ? scale_diag : 26'(s - 27'(a22));
  end

  always_ff @(posedge matrix_clk[1]) begin
    a11 <= (phase == IDLE) ? job_a[1] : scale_cycle ? scale_diag : 26'(s - 27'(a00));
  end

  always_ff @(posedge matrix_clk[2]) begin
    a22 <= (phase == IDLE) ? job_a[2] : scale_cycle ? scale_diag : 26'(s - 27'(a11));
  end

  always_ff @(posedge matrix_clk[3]) begin
    if (phase == IDLE) begin
      a01 <= job_a[3];
      a02 <= job_a[4];
      a12 <= job_a[5];
    end else begin
      case (pair)
        2'd0: begin
          a01 <= '0;
          a02 <= scale_pr;
          a12 <= scale_qr;
        end
        2'd1: begin
          a01 <= scale_pr;
          a02 <= '0;
          a12 <= scale_qr;
        end
        default: begin
          a01 <= scale_pr;
          a02 <= scale_qr;
          a12 <= '0;
        end
      endcase
    end
  end

  // eigenvector rows, one cycle behind the vectoring pair, with one-hot column selects
  logic [2:0] col_p;
  logic [2:0] col_q;

  always_ff @(posedge gated_clk) begin
    if (load_cycle) begin
      col_p <= (pair == 2'd2) ? 3'b010 : 3'b001;
      col_q <= (pair == 2'd0) ? 3'b010 : 3'b100;
    end
  end

  // Three constant scalers serve the rotated pair (u, w) in the scaling cycle and the columns of V
  // in turn: the column shared with the next pair in its load cycle, the other one in the cycle
  // after, and after the last rotation column 1 in the selection cycle and column 2 at hand-off.
  logic [2:0]              scale_select;
  logic [2:0]              shared_column;
  logic [2:0]              deferred_column;
  logic                    scale_next;
  logic                    shared_is_p;
  logic signed [2:0][23:0] row_p_step;
  logic signed [2:0][23:0] row_q_step;
  logic signed [2:0][25:0] unit_in;
  logic signed [2:0][25:0] unit_out;

  // previous pair (0,1): shared 0, (0,2): shared 2, (1,2): shared 1
  assign shared_column   = (v_pair == 2'd0) ? 3'b001 : (v_pair == 2'd1) ? 3'b100 : 3'b010;
  assign deferred_column = (v_pair == 2'd0) ? 3'b010 : (v_pair == 2'd1) ? 3'b001 : 3'b100;

  always_ff @(posedge gated_clk) begin
    scale_select <= scale_cycle ? shared_column : deferred_column;
  end

  // scaler operands are registered a cycle early, from the values the registers are about to take

  assign scale_next  = (phase_next == ROTATE) && (step_next == 5'd16);
  assign shared_is_p = |(shared_column & col_p);

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (scale_next) begin
        unit_in[k] <= (k == 0) ? u_step : (k == 1) ? w_step : '0;
      end else if (scale_cycle) begin
        unit_in[k] <= 26'(signed'(shared_is_p ? row_p_step[k] : row_q_step[k]));
      end else begin
        unit_in[k] <= 26'(signed'(v[k][0] & {24{deferred_column[0]}} |
                                  v[k][1] & {24{deferred_column[1]}} |
                                  v[k][2] & {24{deferred_column[2]}}));
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_unit
    assign unit_out[k] = scale26(unit_in[k]);
  end

  // each column of V has its own clock gate
  logic [2:0] column_enable;
  logic [2:0] column_clk;

  for (genvar c = 0; c < 3; c++) begin : g_column_gate
    assign column_enable[c] = job_start || (v_step_cycle && (col_p[c] || col_q[c])) ||
                              ((v_scale_cycle || defer_cycle) && scale_select[c]);

    icp_clock_gate u_gate (
      .clk        (clk),
      .enable     (column_enable[c] || rst),
      .test_enable(scan_en),
      .gated_clk  (column_clk[c])
    );
  end

  for (genvar k = 0; k < 3; k++) begin : g_row
    logic signed [23:0] vp;
    logic signed [23:0] vq;
    logic signed [23:0] vp_shift;
    logic signed [23:0] vq_shift;
    logic [24:0]        vp_wide;
    logic [24:0]        vq_wide;
    logic signed [23:0] vp_step;
    logic signed [23:0] vq_step;

    always_comb begin
      vp = '0;
      vq = '0;
      for (int c = 0; c < 3; c++) begin
        vp = vp | ({24{col_p[c]}} & v[k][c]);
        vq = vq | ({24{col_q[c]}} & v[k][c]);
      end
    end

    assign vp_shift = vp >>> amount_v;
    assign vq_shift = vq >>> amount_v;
    assign vp_wide  = {vp, 1'b1} + {vq_shift ^ {24{v_dir}}, v_dir};
    assign vq_wide  = {vq, 1'b1} + {vp_shift ^ {24{~v_dir}}, ~v_dir};
    assign vp_step  = vp_wide[24:1];
    assign vq_step  = vq_wide[24:1];

    assign row_p_step[k] = vp_step;
    assign row_q_step[k] = vq_step;

    for (genvar c = 0; c < 3; c++) begin : g_column
      logic signed [23:0] term;

      always_ff @(posedge column_clk[c]) begin
        if (phase == IDLE) begin
          term <= (k == c) ? ONE : '0;
        end else if (v_step_cycle && col_p[c]) begin
          term <= vp_step;
        end else if (v_step_cycle && col_q[c]) begin
          term <= vq_step;
        end else begin
          term <= unit_out[k][23:0];
        end
      end

      assign v[k][c] = term;
    end
  end

  // Smallest diagonal term, lowest index on a tie. After the last rotation, (1,2), a22 is
  // s - a11, so a00 <= a22 becomes a00 + a11 <= s and a11 <= a22 becomes 2 a11 <= s.
  logic signed [27:0] sum_00_11;
  logic signed [27:0] twice_11;
  logic               le_00_11;
  logic               le_00_22;
  logic               le_11_22;

  assign sum_00_11 = 28'(a00) + 28'(a11);
  assign twice_11  = 28'(a11) <<< 1;
  assign le_00_11  = (a00 <= a11);
  assign le_00_22  = (sum_00_11 <= 28'(s));
  assign le_11_22  = (twice_11 <= 28'(s));

  always_ff @(posedge gated_clk) begin
    if (phase == SELECT) begin
      if (le_00_11) begin
        column <= le_00_22 ? 2'd0 : 2'd2;
      end else begin
        column <= le_11_22 ? 2'd1 : 2'd2;
      end
    end
  end

endmodule
