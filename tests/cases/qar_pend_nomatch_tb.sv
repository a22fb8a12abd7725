// ============================================================================
// qar_pend_nomatch_tb.sv
// Directed bench: NOMATCH events leave a PEND reject claim
// ============================================================================

module qar_pend_nomatch_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // Every series sits in slice 5, so that the flood of the other two series
  // holds the registration of v204 in the queue
  localparam logic [10:0] SERIES_ACK    = {3'd5, 8'h10};
  localparam logic [10:0] SERIES_FILL   = {3'd5, 8'h20};
  localparam logic [10:0] SERIES_CANCEL = {3'd5, 8'h30};
  localparam logic [10:0] FLOOD_A       = {3'd5, 8'h41};
  localparam logic [10:0] FLOOD_B       = {3'd5, 8'h42};

  // Versions. FAR lies exactly 128 below CLAIM, so once REPL holds FAR,
  // CLAIM is no longer newer than every slot.
  localparam int         HISTORY_LAST = 192;
  localparam logic [7:0] DISPLACED    = 8'd196;
  localparam logic [7:0] DISPLACING   = 8'd200;
  localparam logic [7:0] CLAIM        = 8'd204;
  localparam logic [7:0] FAR          = 8'd76;

  // Cycles of the series' own events in the flood, one flood event apart
  localparam int REJECT_CYCLE = 2;
  localparam int FAR_CYCLE    = 4;
  localparam int HELD_CYCLE   = 6;
  localparam int REPEAT_CYCLE = 8;
  localparam int FLOOD_CYCLES = 10;

  // Prices and quantities
  localparam logic [15:0] BID_PRICE = 16'd100;
  localparam logic [15:0] ASK_PRICE = 16'd102;
  localparam logic [15:0] SIZE      = 16'd100;
  localparam logic [15:0] FAR_QTY   = 16'd10;
  localparam logic [15:0] HELD_QTY  = 16'd5;
  localparam logic [15:0] PROBE_QTY = 16'd1;

  // State field of the update: pend_reject, repl_claim, live_claim,
  // repl_by, repl_valid, pend_valid, live_valid
  localparam logic [6:0] STATE_LIVE         = 7'b000_0001;
  localparam logic [6:0] STATE_LIVE_REPL    = 7'b000_0101;
  localparam logic [6:0] STATE_REPL_BY      = 7'b000_1011;
  localparam logic [6:0] STATE_REJECT       = 7'b100_0011;
  localparam logic [6:0] STATE_REJECT_CLAIM = 7'b110_0111;
  localparam logic [6:0] STATE_REPL_CLAIM   = 7'b010_0101;

  qar_case_driver driver ();

  int seq;

  // ==========================================================================
  // Words
  // ==========================================================================

  function automatic logic [111:0] leg(logic [10:0] series, logic [7:0] version);
    return driver.leg_fields(series, version, BID_PRICE, SIZE, ASK_PRICE, SIZE, 29'(version));
  endfunction

  // Each event takes the next sequence number, also as its match identifier
  function automatic logic [111:0] next_event(logic [1:0] kind, logic [10:0] series,
                                              logic [7:0] version, logic side,
                                              logic [15:0] qty, logic [15:0] price);
    seq++;
    return driver.event_fields(kind, series, version, 32'(seq), side, qty, price, 26'(seq));
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      driver.KIND_ACK:    return "ack";
      driver.KIND_REJECT: return "reject";
      driver.KIND_FILL:   return "fill";
      default:            return "cancel";
    endcase
  endfunction

  // ==========================================================================
  // Steps
  // ==========================================================================

  // One event, checked once its update is out
  task automatic settle(logic [111:0] word, logic [2:0] result, logic [1:0] slot,
                        logic [15:0] remaining, logic [6:0] state, string label);
    int position;
    position = driver.sent.size();
    driver.send_event(word);
    driver.wait_updates(position + 1, label);
    driver.check_update(position, driver.CLASS_FRESH, result, slot, remaining, state,
                        1'b0, 1'b0, label);
  endtask

  task automatic settle_live(logic [10:0] series, string name);
    driver.register_leg(leg(series, 8'd0), $sformatf("%s registration v0", name));
    settle(next_event(driver.KIND_ACK, series, 8'd0, 1'b0, 16'd0, 16'd0),
           driver.RESULT_APPLIED, driver.SLOT_PEND, SIZE, STATE_LIVE, $sformatf("%s ack v0", name));
  endtask

  // LIVE v192 with PEND and REPL empty
  task automatic history(logic [10:0] series, string name);
    for (int version = 0; version <= HISTORY_LAST; version += 4) begin
      driver.register_leg(leg(series, 8'(version)), $sformatf("%s registration v%0d", name, version));
      settle(next_event(driver.KIND_ACK, series, 8'(version), 1'b0, 16'd0, 16'd0),
             driver.RESULT_APPLIED, driver.SLOT_PEND, SIZE,
             version == 0 ? STATE_LIVE : STATE_LIVE_REPL, $sformatf("%s ack v%0d", name, version));
    end

    driver.register_leg(leg(series, DISPLACED), $sformatf("%s registration v%0d", name, DISPLACED));
    driver.register_leg(leg(series, DISPLACING), $sformatf("%s registration v%0d", name, DISPLACING));
    settle(next_event(driver.KIND_REJECT, series, DISPLACED, 1'b0, 16'd0, 16'd0),
           driver.RESULT_APPLIED, driver.SLOT_REPL, 16'd0, STATE_REPL_BY,
           $sformatf("%s reject v%0d in REPL", name, DISPLACED));
    settle(next_event(driver.KIND_REJECT, series, DISPLACING, 1'b0, 16'd0, 16'd0),
           driver.RESULT_APPLIED, driver.SLOT_PEND, 16'd0, STATE_LIVE,
           $sformatf("%s reject v%0d in PEND", name, DISPLACING));
  endtask

  // The held event names the reject claim's version
  function automatic logic [111:0] held_event(logic [1:0] kind, logic [10:0] series);
    case (kind)
      driver.KIND_ACK:  return next_event(kind, series, CLAIM, 1'b0, 16'd0, 16'd0);
      driver.KIND_FILL: return next_event(kind, series, CLAIM, 1'b0, HELD_QTY, BID_PRICE);
      default:          return next_event(kind, series, CLAIM, 1'b0, HELD_QTY, 16'd0);
    endcase
  endfunction

  // The registration of v204 is offered with the first flood event and waits
  // in the queue until the flood stops
  task automatic held_claim(logic [10:0] series, logic [1:0] kind, string name);
    logic [111:0] word;
    logic [10:0]  flood;
    int           start;
    bit           taken;

    start = driver.sent.size();
    flood = FLOOD_A;
    for (int cycle = 0; cycle < FLOOD_CYCLES; cycle++) begin
      case (cycle)
        REJECT_CYCLE: word = next_event(driver.KIND_REJECT, series, CLAIM, 1'b0, 16'd0, 16'd0);
        FAR_CYCLE:    word = next_event(driver.KIND_FILL, series, FAR, 1'b1, FAR_QTY, ASK_PRICE);
        HELD_CYCLE:   word = held_event(kind, series);
        REPEAT_CYCLE: word = next_event(driver.KIND_REJECT, series, CLAIM, 1'b0, 16'd0, 16'd0);
        default: begin
          word  = next_event(driver.KIND_ACK, flood, 8'd0, 1'b0, 16'd0, 16'd0);
          flood = flood == FLOOD_A ? FLOOD_B : FLOOD_A;
        end
      endcase
      driver.drive_cycle(1'b1, word, cycle == 0, leg(series, CLAIM), taken);

      // A reject must not reach the port before its registration is taken
      if (cycle == 0 && !taken)
        driver.fail($sformatf("%s: registration v%0d not taken at its first offer", name, CLAIM));
    end
    driver.drive_cycle(1'b0, '0, 1'b0, '0, taken);
    driver.wait_updates(driver.sent.size(), name);

    // Flood acks
    for (int cycle = 0; cycle < FLOOD_CYCLES; cycle++)
      if (!(cycle inside {REJECT_CYCLE, FAR_CYCLE, HELD_CYCLE, REPEAT_CYCLE}))
        driver.check_update(start + cycle, driver.CLASS_FRESH, driver.RESULT_STALE, driver.SLOT_LIVE,
                            SIZE, STATE_LIVE, 1'b0, 1'b0, $sformatf("%s flood ack", name));

    // Events of the series
    driver.check_update(start + REJECT_CYCLE, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE,
                        16'd0, STATE_REJECT, 1'b0, 1'b0,
                        $sformatf("%s reject v%0d ahead of its registration", name, CLAIM));
    driver.check_update(start + FAR_CYCLE, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE,
                        16'd0, STATE_REJECT_CLAIM, 1'b0, 1'b0,
                        $sformatf("%s fill v%0d claims the free REPL", name, FAR));
    driver.check_update(start + HELD_CYCLE, driver.CLASS_FRESH, driver.RESULT_NOMATCH, driver.SLOT_NONE,
                        16'd0, STATE_REJECT_CLAIM, 1'b0, 1'b0,
                        $sformatf("%s %s v%0d of the PEND reject claim", name, kind_name(kind), CLAIM));
    driver.check_update(start + REPEAT_CYCLE, driver.CLASS_FRESH, driver.RESULT_STALE, driver.SLOT_PEND,
                        16'd0, STATE_REJECT_CLAIM, 1'b0, 1'b0,
                        $sformatf("%s second reject v%0d", name, CLAIM));
  endtask

  // The registration of v204 drops the reject claim; LIVE and the REPL
  // claim are as they were
  task automatic probe(logic [10:0] series, string name);
    driver.idle(driver.SETTLE);
    settle(next_event(driver.KIND_FILL, series, FAR, 1'b1, PROBE_QTY, ASK_PRICE),
           driver.RESULT_CLAIMED, driver.SLOT_REPL, 16'd0, STATE_REPL_CLAIM,
           $sformatf("%s probe of the REPL claim v%0d", name, FAR));
    settle(next_event(driver.KIND_FILL, series, 8'(HISTORY_LAST), 1'b0, PROBE_QTY, BID_PRICE),
           driver.RESULT_APPLIED, driver.SLOT_LIVE, SIZE - PROBE_QTY, STATE_REPL_CLAIM,
           $sformatf("%s probe of LIVE v%0d", name, HISTORY_LAST));
  endtask

  task automatic run(logic [10:0] series, logic [1:0] kind);
    string name;
    name = $sformatf("pend_nomatch %s", kind_name(kind));
    history(series, name);
    held_claim(series, kind, name);
    probe(series, name);
  endtask

  // ==========================================================================
  // Ack, fill and cancel, each on a series of its own
  // ==========================================================================

  initial begin : main
    driver.start();
    seq = 0;

    settle_live(FLOOD_A, "pend_nomatch flood A");
    settle_live(FLOOD_B, "pend_nomatch flood B");

    run(SERIES_ACK, driver.KIND_ACK);
    run(SERIES_FILL, driver.KIND_FILL);
    run(SERIES_CANCEL, driver.KIND_CANCEL);

    if (driver.updates.size() != driver.sent.size())
      driver.mismatch($sformatf("%0d position updates for %0d events", driver.updates.size(), driver.sent.size()));
    if (driver.records.size() != 0)
      driver.mismatch($sformatf("%0d exception records, none expected, the first %h",
                                driver.records.size(), driver.records[0]));
    driver.verdict("pend_nomatch");
  end

endmodule
