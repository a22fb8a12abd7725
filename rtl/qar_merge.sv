// ============================================================================
// qar_merge.sv
// Result merge of one column with the westward chain
// ============================================================================

module qar_merge (
  input  logic         clk,

  input  logic         lower_valid,
  input  logic [159:0] lower_data,
  input  logic         upper_valid,
  input  logic [159:0] upper_data,

  input  logic         east_valid,
  input  logic [159:0] east_data,
  output logic         west_valid,
  output logic [159:0] west_data
);

  logic         merge_valid;
  logic [159:0] merge_data;

  // No reset here. The slices clear their outputs one edge after the core
  // reset asserts. When rst_n is low across at least one rising edge of clk,
  // pos_out stays in reset longer than a stale result takes to pass this
  // register. A shorter pulse can let such a result leave after reset.
  always_ff @(posedge clk) begin
    merge_valid <= lower_valid | upper_valid;
    merge_data  <= lower_data | upper_data;
  end

  assign west_valid = merge_valid | east_valid;
  assign west_data  = merge_data | east_data;

endmodule
