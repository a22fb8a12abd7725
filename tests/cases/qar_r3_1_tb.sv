// ============================================================================
// qar_r3_1_tb.sv
// Directed bench COVER_R3_1: reject chains under back-pressure
// ============================================================================

module qar_r3_1_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // Every series sits in slice 0, whose registrations wait while the flood
  // gives it an event in every cycle
  localparam logic [10:0] SERIES_A = {3'd0, 8'h21};
  localparam logic [10:0] SERIES_B = {3'd0, 8'h22};
  localparam logic [10:0] FLOOD    = {3'd0, 8'h40};
  localparam int          STALL    = 30;
  localparam int          LIMIT    = 400;

  qar_case_driver driver ();

  int          seq;
  int          chain_positions [$];
  logic [7:0]  chain_versions [$];
  int          stall_cycles;

  // Offers the chain step by step and rejects each version in the cycle after
  // its handshake. A chain of at most count rejects ends when leg_ready has
  // held the next offer for STALL cycles. The flood then stops, and that
  // offer, taken once the queue drains, is never rejected.
  task automatic chain(logic [10:0] series, int step, int count);
    logic [7:0]  version;
    logic [7:0]  reject_queue [$];
    bit          offering;
    bit          taken;
    bit          stalled;
    bit          flood;
    int          cycles;
    logic [111:0] word;
    version      = 8'd0;
    offering     = 1'b1;
    stalled      = 1'b0;
    stall_cycles = 0;
    cycles       = 0;
    chain_positions.delete();
    chain_versions.delete();
    while (offering || reject_queue.size() != 0) begin
      if (reject_queue.size() != 0) begin
        chain_positions.push_back(driver.sent.size());
        chain_versions.push_back(reject_queue[0]);
        word = driver.series_event(series, driver.KIND_REJECT, reject_queue.pop_front(), 32'(seq));
      end else begin
        word = driver.series_fill(FLOOD, 8'd1, 32'(seq), 16'd1, 16'd9);
      end
      flood = reject_queue.size() != 0 || !stalled;
      if (flood) seq++;
      driver.drive_cycle(flood, word, offering, driver.series_leg(series, version), taken);
      if (offering && !taken) stall_cycles++;
      if (stall_cycles >= STALL) stalled = 1'b1;
      if (taken) begin
        // The version past the chain is registered but never rejected
        if (stalled || chain_versions.size() + reject_queue.size() == count) offering = 1'b0;
        else reject_queue.push_back(version);
        version = version + 8'(step);
      end
      cycles++;
      if (cycles > LIMIT) driver.fail($sformatf("COVER_R3_1: chain of series %0h did not end", series));
    end
    driver.drive_cycle(1'b0, '0, 1'b0, '0, taken);
    driver.idle(driver.SETTLE);
  endtask

  initial begin : main
    logic [63:0]  expected_records [$];
    logic [159:0] update;
    int           probe_a;
    int           probe_b;
    int           positions_a [$];
    int           positions_b [$];
    logic [7:0]   last_a;

    driver.start();
    seq = 1;

    // A: steps of 4, each reject after its handshake. However long the
    // chain grows under back-pressure, no remembered reject is lost.
    chain(SERIES_A, 4, 64);
    if (stall_cycles < STALL)
      driver.fail("COVER_R3_1: leg_ready never held the chain back");
    if (chain_versions.size() < 8)
      driver.fail($sformatf("COVER_R3_1: chain A of %0d rejects is too short", chain_versions.size()));
    positions_a = chain_positions;
    last_a = chain_versions[$] + 8'd4;
    $display("COVER_R3_1: chain A rejected v0 to v%0d in steps of 4, v%0d registered after it",
             chain_versions[$], last_a);
    probe_a = driver.sent.size();
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_ACK, last_a, 32'(seq)));
    seq++;

    // B: steps of 16 break the limit of section 5.8, and reject v80 drops v0
    chain(SERIES_B, 16, 6);
    positions_b = chain_positions;
    probe_b = driver.sent.size();
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_ACK, 8'd96, 32'(seq)));
    seq++;

    driver.show_updates(driver.sent.size());
    foreach (driver.updates[i]) begin
      update = driver.updates[i];
      if (update[2:0] == driver.RESULT_LOST && i != positions_b[5])
        driver.fail($sformatf("COVER_R3_1: update %0d is LOST: %s", i, driver.full_text(update)));
    end
    foreach (positions_a[i])
      driver.expect_update(positions_a[i], driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE,
                           16'd0, 7'b100_0010, 1'b0, i == 0, "COVER_R3_1 A reject ahead of its registration");
    foreach (positions_b[i]) begin
      if (i < 5)
        driver.expect_update(positions_b[i], driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE,
                             16'd0, 7'b100_0010, 1'b0, i == 0, "COVER_R3_1 B reject ahead of its registration");
    end
    driver.expect_update(positions_b[5], driver.CLASS_FRESH, driver.RESULT_LOST, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b0, "COVER_R3_1 B reject v80 drops v0");

    // A ends with REPL empty, B with the dropped v0 in REPL
    driver.expect_update(probe_a, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_PEND,
                         16'(100 + last_a), 7'b000_0001, 1'b0, 1'b0, "COVER_R3_1 A ack past the chain");
    driver.expect_update(probe_b, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_PEND, 16'd196,
                         7'b000_0101, 1'b0, 1'b0, "COVER_R3_1 B ack past the chain");

    expected_records.push_back(driver.lost_record(positions_b[5]));
    driver.expect_records(expected_records, "COVER_R3_1");
    driver.pass();
  end

endmodule
