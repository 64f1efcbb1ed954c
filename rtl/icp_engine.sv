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
  logic               neg;
  logic signed [2:0][2:0][23:0] v;
  logic [15:0]        select_step;
  logic [15:0]        select_v;
  logic [15:0]        greater_step;
  logic [15:0]        greater_v;
  logic               v_dir;
  logic [1:0]         column;

  logic gated_clk;
  logic gate_enable;

  logic load_cycle;
  logic scale_cycle;
  logic v_step_cycle;
  logic v_scale_cycle;

  // pair (p, q) with r the third index: 0 = (0,1), 1 = (0,2), 2 = (1,2)
  assign pair = (rotation == 4'd0 || rotation == 4'd3 || rotation == 4'd6) ? 2'd0 :
                (rotation == 4'd1 || rotation == 4'd4 || rotation == 4'd7) ? 2'd1 : 2'd2;

  assign load_cycle    = (phase == ROTATE) && (step == 5'd0);
  assign scale_cycle   = (phase == ROTATE) && (step == 5'd16);
  assign v_step_cycle  = (phase == ROTATE) && (step != 5'd0);
  assign v_scale_cycle = (load_cycle && rotation != 4'd0) || (phase == SELECT);

  // Sequencing shares the gated clock with the datapath, so the gated registers read no register of the
  // free-running clock. The job inputs come from the window, which holds them for a second cycle.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase    <= IDLE;
      rotation <= 4'd0;
      step     <= 5'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (job_load) begin
            phase    <= ROTATE;
            rotation <= 4'd0;
            step     <= 5'd0;
          end
        end
        ROTATE: begin
          if (step == 5'd16) begin
            step <= 5'd0;
            if (rotation == 4'd8) begin
              phase <= SELECT;
            end else begin
              rotation <= rotation + 4'd1;
            end
          end else begin
            step <= step + 5'd1;
          end
        end
        SELECT: begin
          phase <= HANDOFF;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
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

  always_ff @(posedge clk) begin
    if (phase == HANDOFF) begin
      result_v[0] <= v[0][column];
      result_v[1] <= v[1][column];
      result_v[2] <= v[2][column];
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

  function automatic logic [25:0] shift26(input logic [25:0] value,
                                          input logic [15:0] select,
                                          input logic [15:0] greater);
    logic [25:0] result;
    int unsigned source;
    int unsigned first;
    result = '0;
    for (int j = 0; j < 26; j++) begin
      first = 16;
      for (int k = 15; k >= 0; k--) begin
        source = j + k;
        if (source < 25) begin
          result[j] = result[j] | (select[k] & value[source]);
        end else begin
          first = k;
        end
      end
      if (first < 16) begin
        result[j] = result[j] | (greater[first] & value[25]);
      end
    end
    return result;
  endfunction

  function automatic logic [23:0] shift24(input logic [23:0] value,
                                          input logic [15:0] select,
                                          input logic [15:0] greater);
    logic [23:0] result;
    int unsigned source;
    int unsigned first;
    result = '0;
    for (int j = 0; j < 24; j++) begin
      first = 16;
      for (int k = 15; k >= 0; k--) begin
        source = j + k;
        if (source < 23) begin
          result[j] = result[j] | (select[k] & value[source]);
        end else begin
          first = k;
        end
      end
      if (first < 16) begin
        result[j] = result[j] | (greater[first] & value[23]);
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

  function automatic logic signed [23:0] scale24(input logic signed [23:0] value);
    logic [45:0] product;
    product = scale_ki(46'(value));
    return product[39:16];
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

  assign u_shift = shift26(u, select_step, greater_step);
  assign w_shift = shift26(w, select_step, greater_step);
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

  // The scaling cycle folds a_pp = round(s + round(+-x * KI2, 16), 1) into one sum, with
  // KI2 = 24167 = 2^15 - 2^13 - 2^9 + 2^7 - 2^5 + 2^3 - 1. A second sum of the complemented
  // products gives a_qq = s - a_pp directly, which keeps both within one adder stage.
  logic [45:0]        x_mag;
  logic [45:0]        s_term;
  logic [45:0]        round_term;
  logic [8:0][45:0]   pp_ops;
  logic [8:0][45:0]   qq_ops;
  logic [45:0]        pp_sum;
  logic [45:0]        qq_sum;
  logic signed [25:0] scale_pp;
  logic signed [25:0] scale_qq;
  logic signed [25:0] scale_pr;
  logic signed [25:0] scale_qr;

  assign x_mag      = neg ? ~46'(x) : 46'(x);
  assign s_term     = 46'(s) << 16;
  assign round_term = neg ? 46'd56934 : 46'd32768;

  assign pp_ops[0] = x_mag << 15;
  assign pp_ops[1] = ~(x_mag << 13);
  assign pp_ops[2] = ~(x_mag << 9);
  assign pp_ops[3] = x_mag << 7;
  assign pp_ops[4] = ~(x_mag << 5);
  assign pp_ops[5] = x_mag << 3;
  assign pp_ops[6] = ~x_mag;
  assign pp_ops[7] = s_term;
  assign pp_ops[8] = round_term + 46'd65540;

  assign qq_ops[0] = ~(x_mag << 15);
  assign qq_ops[1] = x_mag << 13;
  assign qq_ops[2] = x_mag << 9;
  assign qq_ops[3] = ~(x_mag << 7);
  assign qq_ops[4] = x_mag << 5;
  assign qq_ops[5] = ~(x_mag << 3);
  assign qq_ops[6] = x_mag;
  assign qq_ops[7] = s_term;
  assign qq_ops[8] = 46'd65538 - round_term;

  assign pp_sum   = sum9(pp_ops);
  assign qq_sum   = sum9(qq_ops);
  assign scale_pp = pp_sum[42:17];
  assign scale_qq = qq_sum[42:17];
  assign scale_pr = scale26(u);
  assign scale_qr = scale26(w);

  // vectoring state
  always_ff @(posedge gated_clk) begin
    if (load_cycle) begin
      x   <= x_load;
      y   <= y_load;
      u   <= u_load;
      w   <= w_load;
      s   <= 27'(load_pp) + 27'(load_qq);
      neg <= load_neg;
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
      select_v     <= 16'h0001;
      greater_step <= 16'h0003;
      greater_v    <= 16'h0001;
      v_dir       <= load_dir;
      v_pair      <= pair;
    end else begin
      select_step  <= {select_step[14:0], 1'b0};
      select_v     <= select_step;
      greater_step <= {greater_step[14:0], 1'b1};
      greater_v    <= greater_step;
      v_dir       <= y_negative;
    end
  end

  // matrix
  always_ff @(posedge gated_clk) begin
    if (phase == IDLE && job_load) begin
      a00 <= job_a[0];
      a11 <= job_a[1];
      a22 <= job_a[2];
      a01 <= job_a[3];
      a02 <= job_a[4];
      a12 <= job_a[5];
    end else if (scale_cycle) begin
      case (pair)
        2'd0: begin
          a00 <= scale_pp;
          a11 <= scale_qq;
          a01 <= '0;
          a02 <= scale_pr;
          a12 <= scale_qr;
        end
        2'd1: begin
          a00 <= scale_pp;
          a22 <= scale_qq;
          a02 <= '0;
          a01 <= scale_pr;
          a12 <= scale_qr;
        end
        default: begin
          a11 <= scale_pp;
          a22 <= scale_qq;
          a12 <= '0;
          a01 <= scale_pr;
          a02 <= scale_qr;
        end
      endcase
    end
  end

  // eigenvector rows, one cycle behind the vectoring pair
  logic [1:0] col_p;
  logic [1:0] col_q;

  assign col_p = (v_pair == 2'd2) ? 2'd1 : 2'd0;
  assign col_q = (v_pair == 2'd0) ? 2'd1 : 2'd2;

  for (genvar k = 0; k < 3; k++) begin : g_row
    logic signed [23:0] vp;
    logic signed [23:0] vq;
    logic signed [23:0] vp_shift;
    logic signed [23:0] vq_shift;
    logic [24:0]        vp_wide;
    logic [24:0]        vq_wide;
    logic signed [23:0] vp_step;
    logic signed [23:0] vq_step;

    assign vp       = v[k][col_p];
    assign vq       = v[k][col_q];
    assign vp_shift = shift24(vp, select_v, greater_v);
    assign vq_shift = shift24(vq, select_v, greater_v);
    assign vp_wide  = {vp, 1'b1} + {vq_shift ^ {24{v_dir}}, v_dir};
    assign vq_wide  = {vq, 1'b1} + {vp_shift ^ {24{~v_dir}}, ~v_dir};
    assign vp_step  = vp_wide[24:1];
    assign vq_step  = vq_wide[24:1];

    always_ff @(posedge gated_clk) begin
      if (phase == IDLE && job_load) begin
        v[k][0] <= (k == 0) ? ONE : '0;
        v[k][1] <= (k == 1) ? ONE : '0;
        v[k][2] <= (k == 2) ? ONE : '0;
      end else if (v_scale_cycle) begin
        v[k][col_p] <= scale24(vp);
        v[k][col_q] <= scale24(vq);
      end else if (v_step_cycle) begin
        v[k][col_p] <= vp_step;
        v[k][col_q] <= vq_step;
      end
    end
  end

  // smallest diagonal term, lowest index on a tie
  always_ff @(posedge gated_clk) begin
    if (phase == SELECT) begin
      if (a00 <= a11) begin
        column <= (a00 <= a22) ? 2'd0 : 2'd2;
      end else begin
        column <= (a11 <= a22) ? 2'd1 : 2'd2;
      end
    end
  end

endmodule
