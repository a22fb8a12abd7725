// ============================================================================
// qar_scan_top_tb.sv
// Scan shift bench of the top-level netlist
// ============================================================================

`timescale 1ns/1ps

module qar_scan_top_tb;

  logic         clk;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic         pos_valid;
  logic [159:0] pos_data;
  logic         leg_ready;
  logic         exc_valid;
  logic [63:0]  exc_data;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  qar_scan_shifter #(
    .CHAINS (12)
  ) u_shifter (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks run together and the resets are held inactive
  qar_top u_top (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_clk   (clk),
    .cfg_rst_n (1'b1),
    .ev_valid  (1'b0),
    .ev_data   ('0),
    .pos_valid (pos_valid),
    .pos_data  (pos_data),
    .leg_valid (1'b0),
    .leg_data  ('0),
    .leg_ready (leg_ready),
    .exc_valid (exc_valid),
    .exc_data  (exc_data),
    .exc_ready (1'b0),
    .csr_req   (1'b0),
    .csr_we    (1'b0),
    .csr_addr  ('0),
    .csr_wdata ('0),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
