// ============================================================================
// qar_scan_shifter.sv
// Scan shift driver and checker for every chain
// ============================================================================

`timescale 1ns/1ps

module qar_scan_shifter #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime     PERIOD = 10.0;
  localparam int unsigned SEED   = 32'h2545_f491;

  int                max_length;
  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] inverting;
  logic [CHAINS-1:0] found;
  logic [CHAINS-1:0] word;
  int unsigned       state [CHAINS];
  int                length [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                errors;
  int                random_start;
  int                random_cycles;
  int                longest;
  int                source;
  logic              expected;

  function automatic int unsigned next_state(input int unsigned value);
    int unsigned mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    return mixed ^ (mixed << 5);
  endfunction

  // One shift cycle
  // The clock falls at the start of the cycle. Scan inputs change 1 ns later
  // and scan outputs are sampled 2.5 ns later, before the rising edge, so the
  // sample of cycle n shows the bit driven in cycle n - length.
  task automatic shift(input logic [CHAINS-1:0] bits);
    #1.0;
    scan_in = bits;
    driven.push_back(bits);
    #1.5;
    seen = scan_out;
    #2.5;
    clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
  endtask

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    errors = 0;
    if (!$value$plusargs("max_length=%d", max_length) || max_length < 1) begin
      $display("error: no +max_length=N given");
      $finish;
    end
    #(PERIOD);

    // Flush
    // Zeros fill every chain, so each output settles at its inversion.
    repeat (max_length + 2) begin
      shift('0);
    end
    inverting = seen;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (seen[chain] !== 1'b0 && seen[chain] !== 1'b1) begin
        $display("error: chain %0d: scan_out is %b after a flush of %0d cycles", chain, seen[chain], max_length + 2);
        errors++;
      end
    end

    // Length by a step of ones
    found = '0;
    for (int cycle = 0; cycle <= max_length + 1 && found != '1; cycle++) begin
      shift('1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!found[chain] && seen[chain] !== inverting[chain]) begin
          found[chain] = 1'b1;
          length[chain] = cycle;
          if (seen[chain] !== ~inverting[chain]) begin
            $display("error: chain %0d: scan_out is %b after the step", chain, seen[chain]);
            errors++;
          end
        end
      end
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!found[chain]) begin
        $display("error: chain %0d: the step never reached scan_out within %0d cycles", chain, max_length + 2);
        errors++;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Pseudo-random pattern
    // Each chain has its own sequence, so that crossed chains disagree. The
    // pattern runs three lengths, so that at least two lengths of its bits
    // arrive at scan_out.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = next_state(SEED + 32'h9e37_79b9 * (chain + 1));
    end
    random_start = driven.size();
    random_cycles = 3 * longest + 16;
    for (int cycle = 0; cycle < random_cycles; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        bits[chain] = state[chain][16];
      end
      shift(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!found[chain]) begin
          continue;
        end
        source = random_start + cycle - length[chain];
        if (source < random_start) begin
          continue;
        end
        word = driven[source];
        expected = word[chain] ^ inverting[chain];
        compared[chain]++;
        if (seen[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("error: chain %0d: bit %0d of the pattern arrived as %b, expected %b",
                     chain, source - random_start, seen[chain], expected);
          end
        end
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (found[chain] && compared[chain] < 2 * length[chain]) begin
        $display("error: chain %0d: only %0d bits compared for length %0d", chain, compared[chain], length[chain]);
        errors++;
      end
      if (mismatches[chain] > 0) begin
        $display("error: chain %0d: %0d of %0d bits differ", chain, mismatches[chain], compared[chain]);
        errors++;
      end
      $display("chain %0d length %0d inverting %0d compared %0d mismatches %0d",
               chain, length[chain], inverting[chain], compared[chain], mismatches[chain]);
    end
    $display("scan shift done: %0d chains, %0d cycles, %0d errors", CHAINS, driven.size(), errors);
    $finish;
  end

endmodule
