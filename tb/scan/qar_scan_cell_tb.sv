// ============================================================================
// qar_scan_cell_tb.sv
// Own sequential cell models against the kit's
// ============================================================================

`timescale 1ns/1ps

// The kit's models are compiled under the suffix KIT. Clock, data and the
// asynchronous controls change in separate steps, because the kit's models
// have no delay and a simultaneous change would only show the race. Inputs
// start unknown and are set after time 0, so that every model sees them
// change.
module qar_scan_cell_tb;

  localparam int CELLS = 24;
  localparam int STEPS = 20000;

  logic clk;
  logic d;
  logic se;
  logic si;
  logic ena;
  logic resetn;
  logic setn;

  wire [CELLS-1:0] own;
  wire [CELLS-1:0] kit;

  // Cells under test
  SDFHx1_ASAP7_75t_R        own_sdfhx1       (.QN(own[0]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_KIT      kit_sdfhx1       (.QN(kit[0]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_R        own_sdfhx2       (.QN(own[1]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_KIT      kit_sdfhx2       (.QN(kit[1]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_R        own_sdfhx3       (.QN(own[2]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_KIT      kit_sdfhx3       (.QN(kit[2]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_R        own_sdfhx4       (.QN(own[3]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_KIT      kit_sdfhx4       (.QN(kit[3]), .D(d), .SE(se), .SI(si), .CLK(clk));
  DFFHQNx1_ASAP7_75t_R      own_dffhqnx1     (.QN(own[4]), .D(d), .CLK(clk));
  DFFHQNx1_ASAP7_75t_KIT    kit_dffhqnx1     (.QN(kit[4]), .D(d), .CLK(clk));
  DFFHQNx2_ASAP7_75t_R      own_dffhqnx2     (.QN(own[5]), .D(d), .CLK(clk));
  DFFHQNx2_ASAP7_75t_KIT    kit_dffhqnx2     (.QN(kit[5]), .D(d), .CLK(clk));
  DFFHQNx3_ASAP7_75t_R      own_dffhqnx3     (.QN(own[6]), .D(d), .CLK(clk));
  DFFHQNx3_ASAP7_75t_KIT    kit_dffhqnx3     (.QN(kit[6]), .D(d), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_R   own_dffasrhqnx1  (.QN(own[7]), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_KIT kit_dffasrhqnx1  (.QN(kit[7]), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));
  DLLx1_ASAP7_75t_R         own_dllx1        (.Q(own[8]), .D(d), .CLK(clk));
  DLLx1_ASAP7_75t_KIT       kit_dllx1        (.Q(kit[8]), .D(d), .CLK(clk));
  DLLx2_ASAP7_75t_R         own_dllx2        (.Q(own[9]), .D(d), .CLK(clk));
  DLLx2_ASAP7_75t_KIT       kit_dllx2        (.Q(kit[9]), .D(d), .CLK(clk));
  DLLx3_ASAP7_75t_R         own_dllx3        (.Q(own[10]), .D(d), .CLK(clk));
  DLLx3_ASAP7_75t_KIT       kit_dllx3        (.Q(kit[10]), .D(d), .CLK(clk));
  DHLx1_ASAP7_75t_R         own_dhlx1        (.Q(own[11]), .D(d), .CLK(clk));
  DHLx1_ASAP7_75t_KIT       kit_dhlx1        (.Q(kit[11]), .D(d), .CLK(clk));
  DHLx2_ASAP7_75t_R         own_dhlx2        (.Q(own[12]), .D(d), .CLK(clk));
  DHLx2_ASAP7_75t_KIT       kit_dhlx2        (.Q(kit[12]), .D(d), .CLK(clk));
  DHLx3_ASAP7_75t_R         own_dhlx3        (.Q(own[13]), .D(d), .CLK(clk));
  DHLx3_ASAP7_75t_KIT       kit_dhlx3        (.Q(kit[13]), .D(d), .CLK(clk));
  ICGx1_ASAP7_75t_R         own_icgx1        (.GCLK(own[14]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx1_ASAP7_75t_KIT       kit_icgx1        (.GCLK(kit[14]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx2_ASAP7_75t_R         own_icgx2        (.GCLK(own[15]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx2_ASAP7_75t_KIT       kit_icgx2        (.GCLK(kit[15]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx2p67DC_ASAP7_75t_R    own_icgx2p67dc   (.GCLK(own[16]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx2p67DC_ASAP7_75t_KIT  kit_icgx2p67dc   (.GCLK(kit[16]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx3_ASAP7_75t_R         own_icgx3        (.GCLK(own[17]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx3_ASAP7_75t_KIT       kit_icgx3        (.GCLK(kit[17]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx4DC_ASAP7_75t_R       own_icgx4dc      (.GCLK(own[18]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx4DC_ASAP7_75t_KIT     kit_icgx4dc      (.GCLK(kit[18]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx4_ASAP7_75t_R         own_icgx4        (.GCLK(own[19]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx4_ASAP7_75t_KIT       kit_icgx4        (.GCLK(kit[19]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx5_ASAP7_75t_R         own_icgx5        (.GCLK(own[20]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx5_ASAP7_75t_KIT       kit_icgx5        (.GCLK(kit[20]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx5p33DC_ASAP7_75t_R    own_icgx5p33dc   (.GCLK(own[21]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx5p33DC_ASAP7_75t_KIT  kit_icgx5p33dc   (.GCLK(kit[21]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx6p67DC_ASAP7_75t_R    own_icgx6p67dc   (.GCLK(own[22]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx6p67DC_ASAP7_75t_KIT  kit_icgx6p67dc   (.GCLK(kit[22]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx8DC_ASAP7_75t_R       own_icgx8dc      (.GCLK(own[23]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx8DC_ASAP7_75t_KIT     kit_icgx8dc      (.GCLK(kit[23]), .ENA(ena), .SE(se), .CLK(clk));

  // Names for the report
  string names [CELLS] = '{
    "SDFHx1",
    "SDFHx2",
    "SDFHx3",
    "SDFHx4",
    "DFFHQNx1",
    "DFFHQNx2",
    "DFFHQNx3",
    "DFFASRHQNx1",
    "DLLx1",
    "DLLx2",
    "DLLx3",
    "DHLx1",
    "DHLx2",
    "DHLx3",
    "ICGx1",
    "ICGx2",
    "ICGx2p67DC",
    "ICGx3",
    "ICGx4DC",
    "ICGx4",
    "ICGx5",
    "ICGx5p33DC",
    "ICGx6p67DC",
    "ICGx8DC"
  };

  int mismatches = 0;
  int choice;

  task automatic compare(input int step);
    for (int index = 0; index < CELLS; index++) begin
      if (own[index] !== kit[index]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("error: %s differs at step %0d: own %b, kit %b (clk %b d %b se %b si %b ena %b resetn %b setn %b)",
                   names[index], step, own[index], kit[index], clk, d, se, si, ena, resetn, setn);
        end
      end
    end
  endtask

  // Stimulus
  initial begin
    #1;
    clk = 1'b0;
    d = 1'b0;
    se = 1'b0;
    si = 1'b0;
    ena = 1'b0;
    resetn = 1'b1;
    setn = 1'b1;
    #1;

    for (int step = 0; step < STEPS; step++) begin
      choice = $urandom_range(9);
      if (choice < 4) begin
        clk = ~clk;
      end else if (choice < 9) begin
        d = $urandom_range(1);
        se = $urandom_range(1);
        si = $urandom_range(1);
        ena = $urandom_range(1);
      end else begin
        resetn = $urandom_range(3) != 0;
        setn = $urandom_range(3) != 0;
      end
      #1;
      compare(step);
    end

    if (mismatches == 0) begin
      $display("cell models: %0d cells agree with the kit over %0d steps", CELLS, STEPS);
    end else begin
      $display("error: cell models: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
