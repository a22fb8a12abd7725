// ============================================================================
// qar_scan_cells.v
// Sequential ASAP7 cells for the scan shift bench
// ============================================================================

`timescale 1ns/1ps

// The kit's sequential models exist in the R flavor only, and their outputs
// change through user primitives in the same pass as the clock. In a
// simulation built by Verilator, a flop on a deeper branch of the clock tree
// then took the new value of the flop before it, and two chains of the routed
// slice measured short. These flops and latches use nonblocking assignments,
// which take effect after every buffer of the clock tree has settled. Clock
// gates stay combinational, because they are part of the clock tree.

// ----------------------------------------------------------------------------
// Scan flip-flops, rising edge
// ----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= (CLK === 1'b1) ? ~(SE ? SI : D) : 1'bx;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= (CLK === 1'b1) ? ~(SE ? SI : D) : 1'bx;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= (CLK === 1'b1) ? ~(SE ? SI : D) : 1'bx;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= (CLK === 1'b1) ? ~(SE ? SI : D) : 1'bx;
endmodule

// ----------------------------------------------------------------------------
// Flip-flops, rising edge
// ----------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= (CLK === 1'b1) ? ~D : 1'bx;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= (CLK === 1'b1) ? ~D : 1'bx;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= (CLK === 1'b1) ? ~D : 1'bx;
endmodule

// Both controls low give QN = 0, as in the kit's model. The controls are
// watched on every change, because releasing one of them can hand the
// output to the other.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK)
    if (RESETN === 1'b1 && SETN === 1'b1)
      QN <= (CLK === 1'b1) ? ~D : 1'bx;

  always @(RESETN or SETN)
    if (SETN === 1'b0)
      QN <= 1'b0;
    else if (RESETN === 1'b0)
      QN <= 1'b1;
    else if (RESETN !== 1'b1 || SETN !== 1'b1)
      QN <= 1'bx;
endmodule

// ----------------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------------

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (CLK === 1'b0)
      Q <= D;
    else if (CLK !== 1'b1)
      Q <= 1'bx;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (CLK === 1'b0)
      Q <= D;
    else if (CLK !== 1'b1)
      Q <= 1'bx;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (CLK === 1'b0)
      Q <= D;
    else if (CLK !== 1'b1)
      Q <= 1'bx;
endmodule

module DHLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (CLK === 1'b1)
      Q <= D;
    else if (CLK !== 1'b0)
      Q <= 1'bx;
endmodule

module DHLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (CLK === 1'b1)
      Q <= D;
    else if (CLK !== 1'b0)
      Q <= 1'bx;
endmodule

module DHLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (CLK === 1'b1)
      Q <= D;
    else if (CLK !== 1'b0)
      Q <= 1'bx;
endmodule

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1)
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1)
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1)
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1)
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1)
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1)
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1)
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1)
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1)
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1)
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule
