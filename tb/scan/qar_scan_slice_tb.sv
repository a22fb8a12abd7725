// ============================================================================
// qar_scan_slice_tb.sv
// Scan shift bench of the slice netlist
// ============================================================================

`timescale 1ns/1ps

module qar_scan_slice_tb;

  logic         clk;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         res_valid;
  logic [159:0] res_data;

  qar_scan_shifter #(
    .CHAINS (8)
  ) u_shifter (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs are held at 0 and the reset inactive
  qar_slice u_slice (
    .clk          (clk),
    .rst_n        (1'b1),
    .op_ev_valid  (1'b0),
    .op_ev_data   ('0),
    .op_leg_valid (1'b0),
    .op_leg_data  ('0),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
