module icp_proj_cordic_unit #(
  parameter int WIDTH = 20,
  parameter int FIRST_STEP = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic                    load,
  input  logic signed [WIDTH-1:0] load_x,
  input  logic signed [WIDTH-1:0] load_y,
  input  logic [15:0]             load_angle,
  input  logic [3:0]              step_select,
  output logic [15:0]             angle,
  output logic signed [WIDTH-1:0] step_x,
  output logic signed [WIDTH-1:0] step_y,
  output logic [15:0]             step_angle
);

  localparam logic [15:0] ATAN [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  logic                    unit_clk;
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic [15:0]             angle_step;
  logic                    negative;
  logic                    positive;

  icp_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable | rst),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // shift and angle by one-hot step
  always_comb begin
    x_shifted = '0;
    y_shifted = '0;
    angle_step = '0;
    for (int k = 0; k < 4; k++) begin
      if (step_select[k]) begin
        x_shifted = x >>> (FIRST_STEP + k);
        y_shifted = y >>> (FIRST_STEP + k);
        angle_step = ATAN[FIRST_STEP+k];
      end
    end
  end

  // rotate toward y = 0, subtracting by inversion and carry in
  assign negative = y[WIDTH-1];
  assign positive = ~negative;
  assign step_x = x + (y_shifted ^ {WIDTH{negative}}) + WIDTH'(negative);
  assign step_y = y + (x_shifted ^ {WIDTH{positive}}) + WIDTH'(positive);
  assign step_angle = angle + (angle_step ^ {16{negative}}) + 16'(negative);

  always_ff @(posedge unit_clk) begin
    if (load) begin
      x <= load_x;
      y <= load_y;
      angle <= load_angle;
    end else begin
      x <= step_x;
      y <= step_y;
      angle <= step_angle;
    end
  end

endmodule
