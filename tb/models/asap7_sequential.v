`timescale 1ns / 1ps

// These replace the kit's models of the scan flip-flops and clock gates, whose
// outputs change with no delay. In a zero-delay netlist a flip-flop behind more
// clock buffers or a clock gate sees its edge some delta cycles later, and
// would then take the new SI of the stage before it, so QN changes 20 ps after
// the edge here. An unknown clock edge gives an unknown QN unless the data
// agrees.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  wire next = ~(SE ? SI : D);

  always @(posedge CLK)
    QN <= #0.02 (CLK === 1'b1 || QN === next) ? next : 1'bx;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  wire next = ~(SE ? SI : D);

  always @(posedge CLK)
    QN <= #0.02 (CLK === 1'b1 || QN === next) ? next : 1'bx;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  wire next = ~(SE ? SI : D);

  always @(posedge CLK)
    QN <= #0.02 (CLK === 1'b1 || QN === next) ? next : 1'bx;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  wire next = ~(SE ? SI : D);

  always @(posedge CLK)
    QN <= #0.02 (CLK === 1'b1 || QN === next) ? next : 1'bx;
endmodule

// clock gates
module asap7_clock_gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1 && enable !== (ENA | SE))
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (GCLK, ENA, SE, CLK);
endmodule
