module icp_assoc_square (
  input  logic [17:0] value,
  output logic [32:0] sum_row,
  output logic [32:0] carry_row,
  output logic        oversize
);

  function automatic logic [65:0] carry_save(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // a value outside 17 bits squares beyond any gate
  logic        negative;
  logic [15:0] magnitude;

  assign oversize = value[17] ^ value[16];
  assign negative = value[16];
  assign magnitude = value[15:0] ^ {16{negative}};

  // (m + s)^2 = m^2 + s (2m + 1) with m the ones' complement magnitude
  logic [16:0][32:0] rows;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (magnitude[i]) begin
        rows[i] = ((33'(magnitude) >> (i + 1)) << (2 * i + 2)) | (33'd1 << (2 * i));
      end else begin
        rows[i] = '0;
      end
    end
    if (negative) begin
      rows[16] = 33'({magnitude, 1'b1});
    end else begin
      rows[16] = '0;
    end
  end

  // carry-save tree, 17 rows to 2
  logic [11:0][32:0] level1;
  logic [7:0][32:0]  level2;
  logic [5:0][32:0]  level3;
  logic [3:0][32:0]  level4;
  logic [2:0][32:0]  level5;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      {level1[2 * k + 1], level1[2 * k]} = carry_save(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];

    for (int k = 0; k < 4; k++) begin
      {level2[2 * k + 1], level2[2 * k]} = carry_save(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
    end

    for (int k = 0; k < 2; k++) begin
      {level3[2 * k + 1], level3[2 * k]} = carry_save(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int k = 0; k < 2; k++) begin
      {level4[2 * k + 1], level4[2 * k]} = carry_save(level3[3 * k], level3[3 * k + 1], level3[3 * k + 2]);
    end

    {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {carry_row, sum_row} = carry_save(level5[0], level5[1], level5[2]);
  end

endmodule
