module icp_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              reduce_enable,
  input  logic                              sum_enable,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 2;
  localparam int P_WIDTH = A_WIDTH + B_WIDTH;

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  logic                 reduce_clk;
  logic                 sum_clk;
  logic [B_WIDTH+1:0]   b_extended;
  logic [DIGITS-1:0]    negate;
  logic [P_WIDTH-1:0]   tree [LEVELS+1][ROWS];
  logic [P_WIDTH-1:0]   sum_row;
  logic [P_WIDTH-1:0]   carry_row;

  icp_clock_gate u_reduce_gate (
    .clk        (clk),
    .enable     (reduce_enable | rst),
    .test_enable(scan_en),
    .gated_clk  (reduce_clk)
  );

  icp_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_enable | rst),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  // radix-4 booth rows
  // Each row carries its sign inverted, so one constant replaces the sign
  // extension of every row. The +1 of a negated row rides in the free low
  // bits of the next row, and the last one gets a row of its own.
  always_comb begin
    b_extended = {b[B_WIDTH-1], b, 1'b0};
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end
    for (int k = 0; k < DIGITS; k++) begin
      logic [2:0]       code;
      logic [A_WIDTH:0] magnitude;

      code = b_extended[2*k +: 3];
      negate[k] = code[2] & ~(code[1] & code[0]);
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[A_WIDTH-1], a};
        3'b011, 3'b100:                 magnitude = {a, 1'b0};
        default:                        magnitude = '0;
      endcase
      magnitude = magnitude ^ {(A_WIDTH + 1){negate[k]}};
      tree[0][k] = P_WIDTH'({~magnitude[A_WIDTH], magnitude[A_WIDTH-1:0]}) << (2 * k);
      if (k > 0) begin
        tree[0][k][2*k-2] = negate[k-1];
      end
    end
    tree[0][DIGITS][2*DIGITS-2] = negate[DIGITS-1];
    for (int k = 0; k < DIGITS; k++) begin
      tree[0][DIGITS+1] = tree[0][DIGITS+1] - (P_WIDTH'(1) << (A_WIDTH + 2 * k));
    end

    // carry-save reduction to two rows
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        logic [P_WIDTH-1:0] x;
        logic [P_WIDTH-1:0] y;
        logic [P_WIDTH-1:0] z;

        x = tree[level][3*group];
        y = tree[level][3*group+1];
        z = tree[level][3*group+2];
        tree[level+1][2*group] = x ^ y ^ z;
        tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int rest = 0; rest < rows_after(level) % 3; rest++) begin
        tree[level+1][2*(rows_after(level)/3)+rest] = tree[level][3*(rows_after(level)/3)+rest];
      end
    end
  end

  always_ff @(posedge reduce_clk) begin
    sum_row <= tree[LEVELS][0];
    carry_row <= tree[LEVELS][1];
  end

  always_ff @(posedge sum_clk) begin
    product <= sum_row + carry_row;
  end

endmodule
