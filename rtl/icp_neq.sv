module icp_neq (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    pass_start,
  input  logic                    assoc_valid,
  output logic                    assoc_ready,
  input  logic                    assoc_match,
  input  logic signed [2:0][17:0] assoc_q,
  input  logic signed [2:0][17:0] assoc_d,
  input  logic signed [2:0][9:0]  assoc_n,
  input  logic                    assoc_last,
  output logic                    points_done,
  input  logic [4:0]              sum_index,
  output logic signed [51:0]      sum_value
);

  localparam int LAST_STAGE = 13;
  localparam int SUMS = 29;
  localparam int GROUPS = 7;
  localparam int WIDE = 3;
  localparam int LOW_BITS = 26;
  localparam int HIGH_BITS = 26;
  localparam int PRODUCT_BITS = 36;
  localparam logic signed [17:0] TERM_MAX = 18'sd131071;

  // product schedule by group and slot
  // Terms 0 to 2 are the normal, 3 to 5 the cross product and 6 is e. Groups
  // 3 to 6 always take a normal component as b, so they are 18 x 10.
  localparam int OPERAND_A [GROUPS][4] = '{
    '{3, 3, 3, 3},
    '{4, 4, 4, 5},
    '{5, 6, 6, 6},
    '{0, 1, 2, 3},
    '{4, 5, 1, 2},
    '{3, 4, 5, 2},
    '{3, 4, 5, 6}
  };
  localparam int OPERAND_B [GROUPS][4] = '{
    '{3, 4, 5, 6},
    '{4, 5, 6, 5},
    '{6, 6, 0, 1},
    '{0, 0, 0, 0},
    '{0, 0, 1, 1},
    '{1, 1, 1, 2},
    '{2, 2, 2, 2}
  };
  localparam int SUM_SLOT [GROUPS][4] = '{
    '{15, 16, 17, 24},
    '{18, 19, 25, 20},
    '{26, 27, 21, 22},
    '{0, 1, 2, 3},
    '{4, 5, 6, 7},
    '{8, 9, 10, 11},
    '{12, 13, 14, 23}
  };

  logic                    accept;
  logic [1:0]              wait_count;
  logic [LAST_STAGE:1]     token;
  logic [LAST_STAGE:1]     last_token;
  logic                    clear;

  logic                    input_clk;
  logic signed [17:0]      point_q [3];
  logic signed [17:0]      offset_d [3];
  logic signed [9:0]       normal [3];

  logic signed [17:0]      cross_a [3];
  logic signed [9:0]       cross_b [3];
  logic signed [27:0]      cross_product [3];

  logic                    residual_clk;
  logic                    saturate_clk;
  logic                    cross_clk;
  logic                    jacobian_clk;
  logic signed [25:0]      residual_rounded;
  logic signed [25:0]      residual_raw;
  logic signed [17:0]      residual;
  logic signed [9:0]       normal_hold [3];
  logic signed [27:0]      cross_plus [3];
  logic signed [20:0]      cross_rounded [3];
  logic signed [20:0]      cross_raw [3];
  logic signed [17:0]      term [7];

  logic signed [17:0]      group_a [GROUPS];
  logic signed [17:0]      group_b [GROUPS];
  logic signed [PRODUCT_BITS-1:0] group_product [GROUPS];

  logic                    carry_clk;
  logic [LOW_BITS:0]       low_sum [GROUPS];
  logic [LOW_BITS-1:0]     low_next [GROUPS];
  logic [HIGH_BITS-1:0]    high_next [GROUPS];
  logic                    low_carry [GROUPS];
  logic [PRODUCT_BITS-LOW_BITS-1:0] product_high [GROUPS];
  logic [LOW_BITS-1:0]     acc_low [GROUPS][4];
  logic [HIGH_BITS-1:0]    acc_high [GROUPS][4];
  logic [LOW_BITS-1:0]     count_low;
  logic [LOW_BITS-1:0]     count_read;
  logic [HIGH_BITS-1:0]    count_high;
  logic                    count_carry;
  logic [51:0]             sums [SUMS];
  logic [SUMS-1:0]         read_select;
  logic [51:0]             read_value;

  // one point every four cycles
  assign accept = assoc_valid & assoc_ready;
  assign clear = pass_start | rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      assoc_ready <= 1'b0;
      token <= '0;
      last_token <= '0;
    end else begin
      if (accept) begin
        wait_count <= 2'd3;
        assoc_ready <= 1'b0;
      end else begin
        if (wait_count != 2'd0) begin
          wait_count <= wait_count - 2'd1;
        end
        assoc_ready <= wait_count <= 2'd1;
      end
      token <= {token[LAST_STAGE-1:1], accept & assoc_match};
      last_token <= {last_token[LAST_STAGE-1:1], accept & assoc_last};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      points_done <= 1'b0;
    end else if (last_token[LAST_STAGE]) begin
      points_done <= 1'b1;
    end
  end

  // input registers
  icp_clock_gate u_input_gate (
    .clk        (clk),
    .enable     ((accept & assoc_match) | rst),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      point_q[axis] <= assoc_q[axis];
      offset_d[axis] <= assoc_d[axis];
      normal[axis] <= assoc_n[axis];
    end
  end

  // residual and cross product, slots 1 to 3
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (token[1]) begin
        cross_a[axis] = offset_d[axis];
        cross_b[axis] = normal[axis];
      end else if (token[2]) begin
        cross_a[axis] = point_q[(axis + 1) % 3];
        cross_b[axis] = normal[(axis + 2) % 3];
      end else begin
        cross_a[axis] = point_q[(axis + 2) % 3];
        cross_b[axis] = normal[(axis + 1) % 3];
      end
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_cross
    icp_multiplier #(
      .A_WIDTH(18),
      .B_WIDTH(10)
    ) u_multiplier (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .reduce_enable(|token[3:1]),
      .sum_enable   (|token[4:2]),
      .a            (cross_a[axis]),
      .b            (cross_b[axis]),
      .product      (cross_product[axis])
    );
  end

  // residual rounding
  assign residual_rounded = 26'((30'(cross_product[0]) + 30'(cross_product[1]) + 30'(cross_product[2]) + 30'sd8) >>> 4);

  icp_clock_gate u_residual_gate (
    .clk        (clk),
    .enable     (token[3] | rst),
    .test_enable(scan_en),
    .gated_clk  (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_raw <= residual_rounded;
    normal_hold <= normal;
  end

  // residual saturation
  icp_clock_gate u_saturate_gate (
    .clk        (clk),
    .enable     (token[4] | rst),
    .test_enable(scan_en),
    .gated_clk  (saturate_clk)
  );

  always_ff @(posedge saturate_clk) begin
    if (residual_raw > 26'(TERM_MAX)) begin
      residual <= TERM_MAX;
    end else if (residual_raw < -26'(TERM_MAX)) begin
      residual <= -TERM_MAX;
    end else begin
      residual <= residual_raw[17:0];
    end
    cross_plus <= cross_product;
  end

  // cross product rounding
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      cross_rounded[axis] = 21'((29'(cross_plus[axis]) - 29'(cross_product[axis]) + 29'sd128) >>> 8);
    end
  end

  icp_clock_gate u_cross_gate (
    .clk        (clk),
    .enable     (token[5] | rst),
    .test_enable(scan_en),
    .gated_clk  (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      cross_raw[axis] <= cross_rounded[axis];
    end
  end

  // jacobian and residual, held for the four product slots
  icp_clock_gate u_jacobian_gate (
    .clk        (clk),
    .enable     (token[6] | rst),
    .test_enable(scan_en),
    .gated_clk  (jacobian_clk)
  );

  always_ff @(posedge jacobian_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      term[axis] <= 18'(normal_hold[axis]);
      if (cross_raw[axis] > 21'(TERM_MAX)) begin
        term[axis + 3] <= TERM_MAX;
      end else if (cross_raw[axis] < -21'(TERM_MAX)) begin
        term[axis + 3] <= -TERM_MAX;
      end else begin
        term[axis + 3] <= cross_raw[axis][17:0];
      end
    end
    term[6] <= residual;
  end

  // product operands, slots 7 to 10
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_a[group] = '0;
      group_b[group] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (token[7 + slot]) begin
          group_a[group] = term[OPERAND_A[group][slot]];
          group_b[group] = term[OPERAND_B[group][slot]];
        end
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_product
    if (group < WIDE) begin : g_wide
      icp_multiplier #(
        .A_WIDTH(18),
        .B_WIDTH(18)
      ) u_multiplier (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .reduce_enable(|token[10:7]),
        .sum_enable   (|token[11:8]),
        .a            (group_a[group]),
        .b            (group_b[group]),
        .product      (group_product[group])
      );
    end else begin : g_narrow
      logic signed [27:0] narrow_product;

      icp_multiplier #(
        .A_WIDTH(18),
        .B_WIDTH(10)
      ) u_multiplier (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .reduce_enable(|token[10:7]),
        .sum_enable   (|token[11:8]),
        .a            (group_a[group]),
        .b            (group_b[group][9:0]),
        .product      (narrow_product)
      );

      assign group_product[group] = PRODUCT_BITS'(narrow_product);
    end
  end

  // low half of the accumulation, slots 9 to 12
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [LOW_BITS-1:0] low_current;
      logic [HIGH_BITS-1:0] high_current;

      low_current = '0;
      high_current = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (token[9 + slot]) begin
          low_current = acc_low[group][slot];
        end
        if (token[10 + slot]) begin
          high_current = acc_high[group][slot];
        end
      end
      low_sum[group] = {1'b0, low_current} + {1'b0, group_product[group][LOW_BITS-1:0]};
      high_next[group] = high_current + {{(HIGH_BITS - PRODUCT_BITS + LOW_BITS){product_high[group][PRODUCT_BITS-LOW_BITS-1]}}, product_high[group]} + HIGH_BITS'(low_carry[group]);
      low_next[group] = clear ? '0 : low_sum[group][LOW_BITS-1:0];
      if (clear) begin
        high_next[group] = '0;
      end
    end
  end

  icp_clock_gate u_carry_gate (
    .clk        (clk),
    .enable     ((|token[12:9]) | rst),
    .test_enable(scan_en),
    .gated_clk  (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      low_carry[group] <= low_sum[group][LOW_BITS];
      product_high[group] <= group_product[group][PRODUCT_BITS-1:LOW_BITS];
    end
  end

  // accumulators, each gated on its own slot
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic                 low_clk;
      logic                 high_clk;
      logic [LOW_BITS-1:0]  low_value;
      logic [LOW_BITS-1:0]  low_read;
      logic [HIGH_BITS-1:0] high_value;

      icp_clock_gate u_low_gate (
        .clk        (clk),
        .enable     (token[9 + slot] | clear),
        .test_enable(scan_en),
        .gated_clk  (low_clk)
      );

      icp_clock_gate u_high_gate (
        .clk        (clk),
        .enable     (token[10 + slot] | clear),
        .test_enable(scan_en),
        .gated_clk  (high_clk)
      );

      always_ff @(posedge low_clk) begin
        low_value <= low_next[group];
      end

      // The read port takes the low half from a copy loaded with the high
      // half, because the high half adds the carry a cycle later and a live
      // read must not pair a new low half with an old high half.
      always_ff @(posedge high_clk) begin
        high_value <= high_next[group];
        low_read <= clear ? '0 : low_value;
      end

      assign acc_low[group][slot] = low_value;
      assign acc_high[group][slot] = high_value;
      assign sums[SUM_SLOT[group][slot]] = {high_value, low_read};
    end
  end

  // match count, read in step with its high half like the sums
  always_ff @(posedge clk) begin
    if (clear) begin
      count_low <= '0;
      count_read <= '0;
      count_high <= '0;
    end else begin
      if (token[9]) begin
        count_low <= count_low + LOW_BITS'(1);
      end
      if (token[10]) begin
        count_high <= count_high + HIGH_BITS'(count_carry);
        count_read <= count_low;
      end
    end
    count_carry <= &count_low;
  end

  assign sums[SUMS-1] = {count_high, count_read};

  // read port
  // The index is decoded into a one-hot register first, so that the read
  // becomes a flat and-or of the sums instead of a binary mux tree. u_regs
  // samples the value two cycles after it sets the index.
  always_ff @(posedge clk) begin
    for (int index = 0; index < SUMS; index++) begin
      read_select[index] <= sum_index == 5'(index);
    end
  end

  always_comb begin
    read_value = '0;
    for (int index = 0; index < SUMS; index++) begin
      read_value = read_value | (sums[index] & {52{read_select[index]}});
    end
  end

  always_ff @(posedge clk) begin
    sum_value <= read_value;
  end

endmodule
