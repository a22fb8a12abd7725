// ============================================================================
// qar_tb.sv
// Self-checking bench of the reconciler top level
// ============================================================================

module qar_tb;

  import qar_ref_pkg::*;
  import qar_tb_flow_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam longint CFG_HALF_PS     = 5000;
  localparam longint CFG_PHASE_PS    = 2300;
  localparam longint EDGE_LIMIT      = 40000;
  localparam longint LONG_EDGE_LIMIT = 280000;
  localparam int     HOST_TIMEOUT    = 80;
  localparam longint SCAN_RAISE_PS   = 60;
  localparam longint SCAN_SETTLE_PS  = 60;
  localparam int     SCAN_DENSE      = 32;
  localparam int     SCAN_EVERY      = 16;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         ev_valid;
  logic [111:0] ev_data;
  logic         pos_valid;
  logic [159:0] pos_data;
  logic         leg_valid;
  logic [111:0] leg_data;
  logic         leg_ready;
  logic         exc_valid;
  logic [63:0]  exc_data;
  logic         exc_ready;
  logic         csr_req;
  logic         csr_we;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  qar_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .ev_valid  (ev_valid),
    .ev_data   (ev_data),
    .pos_valid (pos_valid),
    .pos_data  (pos_data),
    .leg_valid (leg_valid),
    .leg_data  (leg_data),
    .leg_ready (leg_ready),
    .exc_valid (exc_valid),
    .exc_data  (exc_data),
    .exc_ready (exc_ready),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    bit     ev_valid;
    event_t ev;
    bit     leg_valid;
    leg_t   leg;
    bit     rst_low;
    bit     measure;
    bit     engine;
  } cycle_t;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    int          hold;
    int          cfg_reset_after;
  } access_t;

  typedef enum int {
    HOST_IDLE,
    HOST_RAISE,
    HOST_WAIT_ACK,
    HOST_HOLD,
    HOST_WAIT_DROP,
    HOST_RESET,
    HOST_RECOVER
  } host_state_t;

  string         test_name;
  bit            long_run;
  bit            failed;
  int            events_pushed;
  real           period_ns;
  longint        clk_high_ps;
  longint        clk_low_ps;

  qar_scoreboard board;
  qar_random     line_random;
  cycle_t        script [$];
  leg_t          offers [$];
  int            exc_ready_percent;
  bit            garbage_when_idle;

  longint        edge_count;
  int            clk_rises;
  bit            level_history [3];
  bit            reset_history [3];
  bit            last_exc_valid;
  bit            last_exc_ready;
  logic [63:0]   last_exc_data;
  int            core_resets;
  int            record_resets;

  update_t       seen_updates [$];
  logic [63:0]   seen_records [$];
  longint        window_edges;
  longint        window_events;
  longint        window_legs;
  int            reads_checked;
  int            leg_stall_edges;
  int            exc_stall_edges;

  logic [31:0]   next_seq;
  logic [25:0]   next_match;
  int            flow_slice;

  access_t       csr_plan [$];
  host_state_t   host_state;
  access_t       host_access;
  int            host_cycles;
  logic [31:0]   host_rdata;
  int            csr_done_count;
  logic [31:0]   csr_result;
  int            cfg_reset_edges;
  bit            cfg_reset_acted;

  logic [255:0]  taken_versions [2048];
  int            engine_events;
  int            engine_holds;

  int            scan_checks;
  int            scan_skips;
  int            scan_errors;
  int            scan_updates;
  int            scan_wait;

  // ==========================================================================
  // Failure
  // ==========================================================================

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL test=%s edge %0d time %0t: %s", test_name, edge_count, $time, message);
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : clock_core
    longint period_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps   = longint'(period_ns * 1000.0 + 0.5);
    clk_high_ps = period_ps / 2;
    clk_low_ps  = period_ps - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin : clock_cfg
    cfg_clk = 1'b0;
    #(CFG_PHASE_PS * 1ps);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF_PS * 1ps);
      cfg_clk = 1'b0;
      #(CFG_HALF_PS * 1ps);
    end
  end

  // ==========================================================================
  // Core side driver and checker
  // ==========================================================================

  always @(posedge clk) begin : start_count
    if (clk_rises < 2) clk_rises++;
  end

  // Inputs change and outputs are sampled at the falling edge, so each call
  // of the scoreboard sees exactly what the next rising edge samples.
  always @(negedge clk) begin : core_driver
    cycle_t entry;
    edge_t  port;
    string  error;
    bit     level;

    port.pos_valid = pos_valid;
    port.pos_data  = pos_data;
    port.leg_ready = leg_ready;
    port.exc_valid = exc_valid;
    port.exc_data  = exc_data;

    // Back-pressure holds the offered record
    if (last_exc_valid && !last_exc_ready && !reset_history[0]) begin
      if (!exc_valid || exc_data != last_exc_data)
        fail($sformatf("exception record changed under back-pressure: was %h, now valid=%0d data=%h",
                       last_exc_data, exc_valid, exc_data));
    end

    if (script.size() != 0) begin
      entry = script.pop_front();
    end else begin
      entry.ev_valid  = 1'b0;
      entry.ev        = '0;
      entry.leg_valid = 1'b0;
      entry.leg       = '0;
      entry.rst_low   = 1'b0;
      entry.measure   = 1'b0;
      entry.engine    = 1'b0;
    end
    if (entry.ev_valid && entry.engine && !engine_order(entry.ev)) begin
      script.push_front(entry);
      entry = empty_cycle();
      engine_holds++;
    end
    if (entry.leg_valid) offers.push_back(entry.leg);

    level = !entry.rst_low;
    rst_n = level;

    ev_valid = entry.ev_valid;
    if (entry.ev_valid) ev_data = entry.ev;
    else if (garbage_when_idle) ev_data = {line_random.next(), line_random.next(), line_random.next(), 16'(line_random.next())};
    else ev_data = '0;

    leg_valid = offers.size() != 0;
    if (leg_valid) leg_data = offers[0];
    else if (garbage_when_idle) leg_data = {line_random.next(), line_random.next(), line_random.next(), 16'(line_random.next())};
    else leg_data = '0;

    exc_ready = line_random.below(100) < exc_ready_percent;

    port.edge_number   = edge_count;
    port.reset         = !(level && level_history[0] && level_history[1]);
    port.reset_before  = reset_history[0];
    port.reset_before2 = reset_history[1];
    port.ev_valid      = ev_valid;
    port.ev_data       = event_t'(ev_data);
    port.leg_taken     = leg_valid && leg_ready;
    port.leg_data      = leg_t'(leg_data);
    port.exc_ready     = exc_ready;

    // Outputs are judged from the second rising edge after rst_n falls. At
    // time zero rst_n is low with no falling edge, so a random start can
    // leave the synchronizer high through the first rising edge.
    port.judge = clk_rises >= 2 && !(reset_history[0] && !reset_history[1]);

    if (port.reset && !reset_history[0]) begin
      core_resets++;
      if (exc_data != '0) record_resets++;
    end

    if (entry.measure) begin
      window_edges++;
      if (ev_valid && !port.reset) window_events++;
      if (port.leg_taken && !port.reset) window_legs++;
      if (!leg_ready) fail("leg_ready low under the sustained workload");
    end

    error = board.step(port);
    if (error != "") fail(error);

    if (port.judge && pos_valid) seen_updates.push_back(update_t'(pos_data));
    if (port.judge && exc_valid && exc_ready && !port.reset_before) seen_records.push_back(exc_data);
    if (port.leg_taken) begin
      taken_versions[offers[0].series][offers[0].version] = 1'b1;
      void'(offers.pop_front());
    end
    if (port.judge && !port.reset_before && leg_valid && !leg_ready) leg_stall_edges++;
    if (port.judge && exc_valid && !exc_ready) exc_stall_edges++;

    last_exc_valid   = exc_valid;
    last_exc_ready   = exc_ready;
    last_exc_data    = exc_data;
    level_history[1] = level_history[0];
    level_history[0] = level;
    reset_history[2] = reset_history[1];
    reset_history[1] = reset_history[0];
    reset_history[0] = port.reset;

    edge_count++;
    if (edge_count > (long_run ? LONG_EDGE_LIMIT : EDGE_LIMIT)) fail("watchdog: edge limit reached");
  end

  // ==========================================================================
  // Engine order (COVER_R3_1)
  // ==========================================================================

  // The generator plays the quoting engine, which sends a leg to the exchange
  // only after the registration port has taken it. An event of the generator
  // whose registration is still offered waits, as its leg would. One whose
  // registration was never offered breaks the rule of section 5.8.
  function automatic bit engine_order(event_t event_word);
    if (taken_versions[event_word.series][event_word.version]) begin
      engine_events++;
      return 1'b1;
    end
    foreach (offers[i])
      if (offers[i].series == event_word.series && offers[i].version == event_word.version) return 1'b0;
    fail($sformatf("COVER_R3_1: generator event before its registration handshake: %s",
                   event_text(event_word)));
    return 1'b1;
  endfunction

  // ==========================================================================
  // Scan enable pulses
  // ==========================================================================

  // scan_en is also the shift enable of every chain flop and the test enable
  // of every clock gate, so a pulse stays inside the low phase of clk and
  // clear of every cfg_clk edge by one settle time. The settle times leave
  // room for the delays of a gate-level netlist.

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  // Edges of cfg_clk, from its generator: the first at CFG_PHASE_PS, then
  // one every CFG_HALF_PS
  function automatic bit cfg_edge_within(longint from_ps, longint to_ps);
    longint next_ps;
    if (from_ps <= CFG_PHASE_PS) next_ps = CFG_PHASE_PS;
    else next_ps = CFG_PHASE_PS + (from_ps - CFG_PHASE_PS + CFG_HALF_PS - 1) / CFG_HALF_PS * CFG_HALF_PS;
    return next_ps <= to_ps;
  endfunction

  // The first SCAN_DENSE updates are each pulsed, then every SCAN_EVERY-th,
  // so that the short runs get a few dozen checks too. A skipped pulse moves
  // to the next update.
  always @(negedge clk) begin : scan_pulse
    bit           updated;
    longint       start_ps;
    logic         held_valid;
    logic [159:0] held_data;
    string        error;

    // Past the core driver's sample
    #(SCAN_RAISE_PS * 1ps);
    updated = seen_updates.size() != scan_updates;
    if (updated) begin
      scan_updates = seen_updates.size();
      scan_wait++;
    end

    if (updated && scan_wait >= (scan_checks < SCAN_DENSE ? 1 : SCAN_EVERY)) begin
      start_ps = now_ps();
      if (SCAN_RAISE_PS + 3 * SCAN_SETTLE_PS > clk_low_ps
          || cfg_edge_within(start_ps - SCAN_SETTLE_PS, start_ps + 2 * SCAN_SETTLE_PS)) begin
        scan_skips++;
      end else begin
        held_valid = pos_valid;
        held_data  = pos_data;
        error      = "";

        // Outputs held low
        scan_en = 1'b1;
        #(SCAN_SETTLE_PS * 1ps);
        if (pos_valid !== 1'b0 || pos_data !== '0)
          error = $sformatf("pos_valid=%b pos_data=%h with scan_en high, expected 0", pos_valid, pos_data);

        // Update back
        scan_en = 1'b0;
        #(SCAN_SETTLE_PS * 1ps);
        if (pos_valid !== held_valid || pos_data !== held_data)
          error = {error, error != "" ? "; " : "",
                   $sformatf("pos_valid=%b pos_data=%h after scan_en fell, was %b %h",
                             pos_valid, pos_data, held_valid, held_data)};

        scan_checks++;
        scan_wait = 0;
        if (error != "") begin
          scan_errors++;
          fail($sformatf("scan_en pulse %0d: %s", scan_checks, error));
        end
      end
    end
  end

  // No clock edge may see scan_en high
  always @(posedge clk) begin : scan_clk_guard
    if (scan_en === 1'b1) fail("scan_en high at a rising edge of clk");
  end

  // Both edges are named, as Verilator takes a bare @(cfg_clk) for
  // combinational logic on what the block reads.
  always @(posedge cfg_clk or negedge cfg_clk) begin : scan_cfg_guard
    if (scan_en === 1'b1) fail("scan_en high at an edge of cfg_clk");
  end

  // ==========================================================================
  // Register port host
  // ==========================================================================

  // csr_ack and csr_rdata are judged from the second rising edge of cfg_clk
  // after cfg_rst_n falls
  always @(posedge cfg_clk) begin : cfg_reset_monitor
    if (cfg_reset_edges >= 0) cfg_reset_edges++;
    if (cfg_reset_edges == 2) begin
      cfg_reset_acted = 1'b1;
      cfg_reset_edges = -1;
    end
  end

  always @(negedge cfg_clk) begin : host
    string error;
    host_cycles++;

    if (cfg_reset_acted && (csr_ack || csr_rdata != 32'd0))
      fail($sformatf("csr_ack=%0d csr_rdata=%h after a register port reset", csr_ack, csr_rdata));

    case (host_state)
      HOST_IDLE: begin
        if (csr_ack) fail("csr_ack high with no request");
        if (garbage_when_idle) begin
          csr_we    = line_random.below(2) == 1;
          csr_addr  = 16'(line_random.next());
          csr_wdata = line_random.next();
        end
        if (csr_plan.size() != 0) begin
          host_access = csr_plan.pop_front();
          csr_we      = host_access.write;
          csr_addr    = host_access.address;
          csr_wdata   = host_access.data;
          host_state  = HOST_RAISE;
          host_cycles = 0;
        end
      end

      HOST_RAISE: begin
        csr_req         = 1'b1;
        cfg_reset_acted = 1'b0;
        board.access_begin(host_access.write, host_access.address, host_access.data);
        host_state  = HOST_WAIT_ACK;
        host_cycles = 0;
      end

      HOST_WAIT_ACK: begin
        if (host_access.cfg_reset_after >= 0 && host_cycles > host_access.cfg_reset_after) begin
          cfg_rst_n       = 1'b0;
          cfg_reset_edges = 0;
          csr_req         = 1'b0;
          board.access_abandon(60);
          host_state  = HOST_RESET;
          host_cycles = 0;
        end else if (csr_ack) begin
          host_rdata = csr_rdata;
          if (host_access.write && csr_rdata != 32'd0)
            fail($sformatf("write acknowledged with csr_rdata=%h", csr_rdata));
          error = board.access_end(host_access.write, csr_rdata);
          if (error != "") fail(error);
          if (!host_access.write) reads_checked++;
          host_state  = HOST_HOLD;
          host_cycles = 0;
        end else if (host_cycles > HOST_TIMEOUT) begin
          fail($sformatf("csr_ack did not rise for address %h", host_access.address));
        end
      end

      HOST_HOLD: begin
        if (!csr_ack) fail("csr_ack fell while csr_req was high");
        if (csr_rdata != host_rdata)
          fail($sformatf("csr_rdata changed from %h to %h while csr_ack was high", host_rdata, csr_rdata));
        if (host_cycles > host_access.hold) begin
          csr_req     = 1'b0;
          host_state  = HOST_WAIT_DROP;
          host_cycles = 0;
        end
      end

      HOST_WAIT_DROP: begin
        if (!csr_ack) begin
          csr_result = host_rdata;
          csr_done_count++;
          host_state = HOST_IDLE;
        end else if (csr_rdata != host_rdata) begin
          fail($sformatf("csr_rdata changed from %h to %h while csr_ack was high", host_rdata, csr_rdata));
        end else if (host_cycles > 20) begin
          fail("csr_ack did not fall after csr_req fell");
        end
      end

      HOST_RESET: begin
        if (host_cycles >= 3) begin
          cfg_rst_n   = 1'b1;
          host_state  = HOST_RECOVER;
          host_cycles = 0;
        end
      end

      default: begin
        if (host_cycles >= 5) begin
          csr_result = 32'd0;
          csr_done_count++;
          host_state = HOST_IDLE;
        end
      end
    endcase
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic logic [10:0] series_at(int slice, int index);
    return {3'(slice), 8'(index)};
  endfunction

  function automatic logic [31:0] take_seq();
    logic [31:0] seq;
    seq      = next_seq;
    next_seq = next_seq + 32'd1;
    return seq;
  endfunction

  function automatic logic [25:0] take_match();
    next_match = next_match + 26'd1;
    return next_match;
  endfunction

  // Ack and reject carry random side, qty and price, which must only be copied
  function automatic event_t ack_of(logic [10:0] series, logic [7:0] version);
    return make_event(KIND_ACK, series, version, take_seq(), line_random.below(2) == 1,
                      16'(line_random.next()), 16'(line_random.next()), take_match());
  endfunction

  function automatic event_t reject_of(logic [10:0] series, logic [7:0] version);
    return make_event(KIND_REJECT, series, version, take_seq(), line_random.below(2) == 1,
                      16'(line_random.next()), 16'(line_random.next()), take_match());
  endfunction

  function automatic event_t fill_of(logic [10:0] series, logic [7:0] version, logic side,
                                     logic [15:0] qty, logic [15:0] price);
    return make_event(KIND_FILL, series, version, take_seq(), side, qty, price, take_match());
  endfunction

  function automatic event_t cancel_of(logic [10:0] series, logic [7:0] version, logic side,
                                       logic [15:0] qty);
    return make_event(KIND_CANCEL, series, version, take_seq(), side, qty,
                      16'(line_random.next()), take_match());
  endfunction

  function automatic event_t with_seq(event_t event_word, logic [31:0] seq);
    event_word.seq = seq;
    return event_word;
  endfunction

  function automatic leg_t leg_of(logic [10:0] series, logic [7:0] version,
                                  logic [15:0] bid_size, logic [15:0] ask_size);
    return make_leg(series, version, 16'(line_random.between(100, 60000)), bid_size,
                    16'(line_random.between(100, 60000)), ask_size, 29'(line_random.next()));
  endfunction

  function automatic cycle_t empty_cycle();
    cycle_t entry;
    entry.ev_valid  = 1'b0;
    entry.ev        = '0;
    entry.leg_valid = 1'b0;
    entry.leg       = '0;
    entry.rst_low   = 1'b0;
    entry.measure   = 1'b0;
    entry.engine    = 1'b0;
    return entry;
  endfunction

  task automatic send(event_t event_word);
    cycle_t entry;
    entry          = empty_cycle();
    entry.ev_valid = 1'b1;
    entry.ev       = event_word;
    script.push_back(entry);
    events_pushed++;
  endtask

  task automatic offer(leg_t leg);
    cycle_t entry;
    entry           = empty_cycle();
    entry.leg_valid = 1'b1;
    entry.leg       = leg;
    script.push_back(entry);
  endtask

  task automatic send_and_offer(event_t event_word, leg_t leg);
    cycle_t entry;
    entry           = empty_cycle();
    entry.ev_valid  = 1'b1;
    entry.ev        = event_word;
    entry.leg_valid = 1'b1;
    entry.leg       = leg;
    script.push_back(entry);
    events_pushed++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) script.push_back(empty_cycle());
  endtask

  task automatic hold_reset(int cycles);
    cycle_t entry;
    entry         = empty_cycle();
    entry.rst_low = 1'b1;
    repeat (cycles) script.push_back(entry);
  endtask

  task automatic drain_script();
    while (script.size() != 0 || offers.size() != 0) @(negedge clk);
  endtask

  // One-number gap, so that a record stays on exc_data until the next reset
  task automatic gap_record(qar_flow flow);
    next_seq = next_seq + 32'd2;
    flow_traffic(flow, 4, -1, 1'b0, 0, 100);
    drain_script();
  endtask

  // Every update and record in flight has left
  task automatic settle();
    drain_script();
    idle(LATENCY + 8);
    drain_script();
  endtask

  // Registration, then an ack once it has been applied
  task automatic open_series(logic [10:0] series, logic [7:0] version,
                             logic [15:0] bid_size, logic [15:0] ask_size);
    offer(leg_of(series, version, bid_size, ask_size));
    idle(4);
    send(ack_of(series, version));
  endtask

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  task automatic csr_post(bit write, logic [15:0] address, logic [31:0] data,
                          int hold = 0, int cfg_reset_after = -1);
    access_t access;
    access.write           = write;
    access.address         = address;
    access.data            = data;
    access.hold            = hold;
    access.cfg_reset_after = cfg_reset_after;
    csr_plan.push_back(access);
  endtask

  task automatic csr_wait();
    while (csr_plan.size() != 0 || host_state != HOST_IDLE) @(negedge cfg_clk);
  endtask

  task automatic csr_read(logic [15:0] address, output logic [31:0] data);
    csr_wait();
    csr_post(1'b0, address, 32'd0);
    csr_wait();
    data = csr_result;
  endtask

  task automatic csr_write(logic [15:0] address, logic [31:0] data);
    csr_wait();
    csr_post(1'b1, address, data);
    csr_wait();
  endtask

  // Known answer on top of the model's check
  task automatic expect_register(logic [15:0] address, logic [31:0] value, string label);
    logic [31:0] data;
    csr_read(address, data);
    if (data != value) fail($sformatf("%s: register %h read %h, expected %h", label, address, data, value));
  endtask

  task automatic read_every_register();
    logic [31:0] data;
    for (int i = 0; i < REGISTERS; i++) csr_read(16'(i * 4), data);
  endtask

  task automatic wait_host(host_state_t state);
    while (host_state != state) @(negedge clk);
  endtask

  // ==========================================================================
  // Known-answer checks on observed traffic
  // ==========================================================================

  task automatic expect_update(int position, logic [2:0] result, logic [1:0] slot,
                               logic [15:0] remaining, string label);
    update_t update;
    if (position >= seen_updates.size()) fail($sformatf("%s: update %0d not seen", label, position));
    update = seen_updates[position];
    if (update.result != result || update.slot != slot || update.remaining != remaining)
      fail($sformatf("%s: expected result=%0d slot=%0d remaining=%0d, got %s",
                     label, result, slot, remaining, update_text(update)));
  endtask

  task automatic expect_state(int position, logic [6:0] state, bit price_differs, bit fresh_record,
                              string label);
    update_t update;
    if (position >= seen_updates.size()) fail($sformatf("%s: update %0d not seen", label, position));
    update = seen_updates[position];
    if (update.state != state || update.price_differs != price_differs || update.fresh_record != fresh_record)
      fail($sformatf("%s: expected state=%b price=%0d new=%0d, got %s",
                     label, state, price_differs, fresh_record, update_text(update)));
  endtask

  task automatic expect_class(int position, logic [1:0] cls, logic [2:0] result, string label);
    update_t update;
    if (position >= seen_updates.size()) fail($sformatf("%s: update %0d not seen", label, position));
    update = seen_updates[position];
    if (update.cls != cls || update.result != result)
      fail($sformatf("%s: expected class=%0d result=%0d, got %s", label, cls, result, update_text(update)));
  endtask

  task automatic expect_fill(int position, logic [15:0] filled, logic [31:0] notional, string label);
    update_t update;
    if (position >= seen_updates.size()) fail($sformatf("%s: update %0d not seen", label, position));
    update = seen_updates[position];
    if (update.filled != filled || update.notional != notional)
      fail($sformatf("%s: expected filled=%0d notional=%0d, got %s", label, filled, notional, update_text(update)));
  endtask

  task automatic expect_record(int position, logic [63:0] value, string label);
    if (position >= seen_records.size()) fail($sformatf("%s: record %0d not seen", label, position));
    if (seen_records[position] != value)
      fail($sformatf("%s: record %0d is %h, expected %h", label, position, seen_records[position], value));
  endtask

  // ==========================================================================
  // Traffic from the generator
  // ==========================================================================

  // Slices of events and registrations: the registration of a cycle never
  // meets the event of its own cycle or of the next one at dispatch.
  task automatic flow_traffic(qar_flow flow, int cycles, int collide_at, bit measure,
                              int leg_percent, int event_percent);
    int     event_slice;
    int     leg_slice;
    cycle_t entry;
    for (int t = 0; t < cycles; t++) begin
      event_slice = flow_slice;
      flow_slice  = flow.random.below(SLICES);
      if (t == collide_at) begin
        leg_slice = event_slice;
        if (flow_slice == leg_slice) flow_slice = (flow_slice + 1) % SLICES;
      end else begin
        do leg_slice = flow.random.below(SLICES);
        while (leg_slice == event_slice || leg_slice == flow_slice);
      end
      entry         = empty_cycle();
      entry.measure = measure;
      if (flow.random.percent(event_percent) && flow.has_series(event_slice)) begin
        entry.ev_valid = 1'b1;
        entry.ev       = flow.exchange_event(event_slice, take_seq());
        entry.engine   = 1'b1;
        events_pushed++;
      end
      if (flow.random.percent(leg_percent)) begin
        entry.leg_valid = 1'b1;
        entry.leg       = flow.registration(leg_slice);
      end
      script.push_back(entry);
    end
  endtask

  // ==========================================================================
  // Interleaved plans, one series per lane
  // ==========================================================================

  localparam int LANES = 2 * SLICES;
  localparam int LATER = 127;
  localparam int PART  = 0;
  localparam int SMALL = 1;
  localparam int OVER  = 2;

  cycle_t plan [LANES][$];

  task automatic plan_event(int lane, event_t event_word);
    cycle_t entry;
    entry          = empty_cycle();
    entry.ev_valid = 1'b1;
    entry.ev       = event_word;
    plan[lane].push_back(entry);
  endtask

  task automatic plan_leg(int lane, leg_t leg);
    cycle_t entry;
    entry           = empty_cycle();
    entry.leg_valid = 1'b1;
    entry.leg       = leg;
    plan[lane].push_back(entry);
  endtask

  // Lanes take turns, so a registration is dispatched long before the next
  // entry of its lane. Sequence numbers are given in send order.
  task automatic run_plans();
    cycle_t entry;
    int     longest;
    longest = 0;
    foreach (plan[lane]) if (plan[lane].size() > longest) longest = plan[lane].size();
    for (int i = 0; i < longest; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry = (i < plan[lane].size()) ? plan[lane][i] : empty_cycle();
        if (entry.ev_valid) begin
          entry.ev.seq = take_seq();
          events_pushed++;
        end
        script.push_back(entry);
      end
    end
    foreach (plan[lane]) plan[lane].delete();
  endtask

  function automatic leg_t wide_leg(logic [10:0] series, logic [7:0] version);
    return make_leg(series, version, 16'(line_random.next()), 16'(line_random.next()),
                    16'(line_random.next()), 16'(line_random.next()), 29'(line_random.next()));
  endfunction

  function automatic logic [15:0] wide_qty();
    return 16'(line_random.next()) >> line_random.below(12);
  endfunction

  // Quoted price on a side, or one bit away from it
  function automatic logic [15:0] near_price(leg_t quote, logic side);
    logic [15:0] quoted;
    quoted = side ? quote.ask_price : quote.bid_price;
    if (line_random.percent(50)) return quoted;
    return quoted ^ (16'd1 << line_random.below(16));
  endfunction

  function automatic event_t planned(logic [1:0] kind, logic [10:0] series, logic [7:0] version,
                                     logic side, logic [15:0] qty, logic [15:0] price);
    return make_event(kind, series, version, 32'd0, side, qty, price, take_match());
  endfunction

  function automatic event_t planned_ack(logic [1:0] kind, logic [10:0] series, logic [7:0] version);
    return planned(kind, series, version, line_random.below(2) == 1, 16'(line_random.next()),
                   16'(line_random.next()));
  endfunction

  // Fill or cancel on a registered version: a part of its size, a small
  // amount, or more than it can hold
  task automatic plan_draw(int lane, leg_t quote, logic side, int amount, bit fill);
    logic [15:0] size;
    logic [15:0] qty;
    size = side ? quote.ask_size : quote.bid_size;
    case (amount)
      PART:    qty = size / 16'd4 + 16'd1;
      SMALL:   qty = 16'(line_random.between(1, 16));
      default: qty = 16'hFFFF - 16'(line_random.below(256));
    endcase
    plan_event(lane, planned(fill ? KIND_FILL : KIND_CANCEL, quote.series, quote.version, side, qty,
                             fill ? near_price(quote, side) : 16'(line_random.next())));
  endtask

  // Every record rule on one fresh series. Versions are given as offsets
  // from the lane's base version, and the second part starts at LATER.
  logic [10:0] lane_series [LANES];
  logic [7:0]  lane_base   [LANES];
  leg_t        lane_quote  [LANES][256];

  function automatic leg_t quote_at(int lane, int offset);
    return lane_quote[lane][8'(lane_base[lane] + 8'(offset))];
  endfunction

  task automatic rule_leg(int lane, int offset);
    plan_leg(lane, quote_at(lane, offset));
  endtask

  task automatic rule_draw(int lane, int offset, logic side, int amount, bit fill);
    plan_draw(lane, quote_at(lane, offset), side, amount, fill);
  endtask

  task automatic rule_answer(int lane, logic [1:0] kind, int offset);
    plan_event(lane, planned_ack(kind, lane_series[lane], quote_at(lane, offset).version));
  endtask

  // Fill or cancel of any size with any price, for claims and deficits
  task automatic rule_claim(int lane, logic [1:0] kind, int offset, logic side);
    plan_event(lane, planned(kind, lane_series[lane], quote_at(lane, offset).version, side, wide_qty(),
                             16'(line_random.next())));
  endtask

  task automatic plan_record_rules(int lane, logic [10:0] series, logic [7:0] base);
    lane_series[lane] = series;
    lane_base[lane]   = base;
    for (int v = 0; v < 256; v++) lane_quote[lane][v] = wide_leg(series, 8'(v));
    lane_quote[lane][8'(base + 8'(LATER + 6))].bid_size[15]  = 1'b1;
    lane_quote[lane][8'(base + 8'(LATER + 8))].ask_size[15]  = 1'b1;
    lane_quote[lane][8'(base + 8'(LATER + 43))].ask_size[15] = 1'b1;

    // REPL ahead of an empty LIVE, then LIVE and REPL exactly 128 apart
    rule_leg(lane, 0);
    rule_leg(lane, -2);
    rule_answer(lane, KIND_ACK, -2);
    rule_leg(lane, 126);
    rule_draw(lane, 126, 1'b0, SMALL, 1'b1);
    rule_answer(lane, KIND_ACK, 0);
    rule_draw(lane, 126, 1'b1, SMALL, 1'b1);
    rule_draw(lane, -2, 1'b0, SMALL, 1'b1);
    rule_answer(lane, KIND_ACK, 126);
    rule_answer(lane, KIND_REJECT, 0);

    // Draws and overdraws on LIVE, PEND and REPL, both sides
    rule_leg(lane, LATER);
    rule_answer(lane, KIND_ACK, LATER);
    rule_draw(lane, LATER, 1'b0, PART, 1'b1);
    rule_draw(lane, LATER, 1'b1, PART, 1'b0);
    rule_draw(lane, LATER, 1'b0, OVER, 1'b1);
    rule_leg(lane, LATER + 2);
    rule_draw(lane, LATER + 2, 1'b1, PART, 1'b1);
    rule_draw(lane, LATER + 2, 1'b0, PART, 1'b0);
    rule_draw(lane, LATER + 2, 1'b1, OVER, 1'b0);
    rule_leg(lane, LATER + 4);
    rule_draw(lane, LATER + 2, 1'b0, PART, 1'b1);
    rule_draw(lane, LATER + 2, 1'b0, OVER, 1'b1);
    rule_draw(lane, LATER + 2, 1'b1, OVER, 1'b1);
    rule_draw(lane, LATER, 1'b1, OVER, 1'b1);
    rule_draw(lane, LATER + 4, 1'b0, OVER, 1'b0);
    rule_draw(lane, LATER + 4, 1'b1, PART, 1'b1);
    rule_answer(lane, KIND_ACK, LATER + 4);
    rule_draw(lane, LATER + 4, 1'b1, SMALL, 1'b1);
    rule_draw(lane, LATER + 4, 1'b1, OVER, 1'b1);

    // Claims of LIVE and REPL with deficits on both sides, then their
    // registrations with large sizes
    rule_claim(lane, KIND_FILL, LATER + 6, 1'b0);
    rule_claim(lane, KIND_CANCEL, LATER + 6, 1'b1);
    rule_claim(lane, KIND_FILL, LATER + 6, 1'b0);
    rule_claim(lane, KIND_FILL, LATER + 8, 1'b1);
    rule_claim(lane, KIND_FILL, LATER + 8, 1'b0);
    rule_claim(lane, KIND_CANCEL, LATER + 6, 1'b1);
    rule_claim(lane, KIND_FILL, LATER + 6, 1'b0);
    rule_answer(lane, KIND_ACK, LATER + 6);
    rule_leg(lane, LATER + 6);
    rule_leg(lane, LATER + 8);
    rule_draw(lane, LATER + 6, 1'b0, SMALL, 1'b1);
    rule_draw(lane, LATER + 6, 1'b1, SMALL, 1'b1);
    rule_draw(lane, LATER + 8, 1'b0, SMALL, 1'b1);
    rule_draw(lane, LATER + 8, 1'b1, SMALL, 1'b1);

    // Late registrations against an older, a newer and a REPL 128 away
    rule_leg(lane, LATER + 5);
    rule_draw(lane, LATER + 5, 1'b0, SMALL, 1'b1);
    rule_leg(lane, LATER + 7);
    rule_draw(lane, LATER + 7, 1'b1, SMALL, 1'b1);
    rule_draw(lane, LATER + 6, 1'b0, SMALL, 1'b1);
    rule_leg(lane, LATER + 135);
    rule_draw(lane, LATER + 135, 1'b0, SMALL, 1'b1);
    rule_leg(lane, LATER + 14);
    rule_leg(lane, LATER + 11);
    rule_answer(lane, KIND_ACK, LATER + 11);
    rule_draw(lane, LATER + 8, 1'b1, SMALL, 1'b1);
    rule_draw(lane, LATER + 11, 1'b0, SMALL, 1'b1);
    rule_answer(lane, KIND_ACK, LATER + 8);

    // Reject claims, an ack of one, and repl_by set and cleared in turn
    rule_answer(lane, KIND_REJECT, LATER + 16);
    rule_answer(lane, KIND_REJECT, LATER + 16);
    rule_answer(lane, KIND_ACK, LATER + 16);
    rule_claim(lane, KIND_FILL, LATER + 16, 1'b1);
    rule_leg(lane, LATER + 16);
    rule_draw(lane, LATER + 16, 1'b1, SMALL, 1'b1);
    rule_draw(lane, LATER + 16, 1'b0, SMALL, 1'b1);
    rule_leg(lane, LATER + 18);
    rule_leg(lane, LATER + 20);
    rule_leg(lane, LATER + 19);
    rule_leg(lane, LATER + 22);
    rule_leg(lane, LATER + 17);
    rule_draw(lane, LATER + 20, 1'b0, SMALL, 1'b1);
    rule_answer(lane, KIND_REJECT, LATER + 20);
    rule_leg(lane, LATER + 24);
    rule_answer(lane, KIND_ACK, LATER + 22);
    rule_leg(lane, LATER + 26);
    rule_claim(lane, KIND_FILL, LATER + 28, 1'b0);
    rule_answer(lane, KIND_REJECT, LATER + 30);
    rule_leg(lane, LATER + 30);
    rule_answer(lane, KIND_REJECT, LATER + 32);
    rule_leg(lane, LATER + 34);
    rule_answer(lane, KIND_ACK, LATER + 34);
    rule_leg(lane, LATER + 28);
    rule_draw(lane, LATER + 28, 1'b1, SMALL, 1'b1);
    rule_answer(lane, KIND_REJECT, LATER + 36);
    rule_claim(lane, KIND_CANCEL, LATER + 38, 1'b1);
    rule_draw(lane, LATER + 34, 1'b0, SMALL, 1'b1);
    rule_answer(lane, KIND_REJECT, LATER + 39);
    rule_claim(lane, KIND_FILL, LATER + 39, 1'b0);

    // Claims past a reject claim, and late fills that claim REPL
    rule_answer(lane, KIND_REJECT, LATER + 42);
    rule_answer(lane, KIND_ACK, LATER + 40);
    rule_answer(lane, KIND_ACK, LATER + 42);
    rule_leg(lane, LATER + 44);
    rule_answer(lane, KIND_ACK, LATER + 44);
    rule_claim(lane, KIND_FILL, LATER + 43, 1'b1);
    rule_claim(lane, KIND_CANCEL, LATER + 43, 1'b0);
    rule_claim(lane, KIND_FILL, LATER + 41, 1'b0);
    rule_leg(lane, LATER + 43);
    rule_draw(lane, LATER + 43, 1'b0, SMALL, 1'b1);
    rule_draw(lane, LATER + 43, 1'b1, SMALL, 1'b1);
    rule_claim(lane, KIND_FILL, LATER + 46, 1'b0);
    rule_claim(lane, KIND_CANCEL, LATER + 45, 1'b1);
    rule_claim(lane, KIND_FILL, LATER + 45 + 128, 1'b1);
  endtask

  // ==========================================================================
  // Run 1: sustained workload
  // ==========================================================================

  task automatic test_workload();
    qar_flow flow;
    real     events_per_cycle;
    real     legs_per_cycle;
    logic [31:0] data;
    flow = new(32'h0BAD_CAFE, 3);

    // Warm-up holds the one same-slice collision, and the window follows
    // without a gap, so one registration waits throughout the window.
    flow_traffic(flow, 300, 150, 1'b0, 100, 100);
    flow_traffic(flow, 2400, -1, 1'b1, 100, 100);
    while (window_edges < 100) @(negedge clk);
    if (board.primary().leg_queue.size() != 1)
      fail($sformatf("after the collision %0d registrations wait, expected 1",
                     board.primary().leg_queue.size()));

    // Reads in flight during the window
    csr_post(1'b0, 16'h0010, 32'd0);
    csr_post(1'b0, 16'h0014, 32'd0);
    csr_post(1'b0, 16'h000C, 32'd0);
    drain_script();
    settle();

    events_per_cycle = real'(window_events) / real'(window_edges);
    legs_per_cycle   = real'(window_legs) / real'(window_edges);
    $display("FIGURE events_per_cycle %0.4f", events_per_cycle);
    $display("FIGURE legs_per_cycle %0.4f", legs_per_cycle);
    $display("window %0d cycles, %0d events, %0d registrations", window_edges, window_events, window_legs);

    csr_read(16'h0010, data);
    if (data != 32'(events_pushed)) fail($sformatf("EVENTS read %0d, expected %0d", data, events_pushed));
    csr_read(16'h0014, data);
    if (data != 32'd2700) fail($sformatf("LEGS read %0d, expected 2700", data));
  endtask

  // ==========================================================================
  // Run 2: back-to-back events, both banks, forwarding
  // ==========================================================================

  task automatic test_backtoback();
    logic [10:0] even_series;
    logic [10:0] odd_series;
    logic [10:0] near_series;
    int          mark;
    even_series = series_at(2, 8'h10);
    odd_series  = series_at(2, 8'h11);
    near_series = series_at(2, 8'h12);

    open_series(even_series, 8'd1, 16'd1000, 16'd2000);
    open_series(odd_series, 8'd7, 16'd3000, 16'd4000);
    open_series(near_series, 8'd250, 16'd500, 16'd600);
    settle();

    // One series every cycle, even bank then odd bank
    mark = events_pushed;
    for (int i = 0; i < 12; i++) send(fill_of(even_series, 8'd1, 1'b0, 16'd7, 16'd100));
    for (int i = 0; i < 12; i++) send(fill_of(odd_series, 8'd7, 1'b1, 16'd9, 16'd100));
    settle();
    for (int i = 0; i < 12; i++) begin
      expect_update(mark + i, RESULT_APPLIED, SLOT_LIVE, 16'(1000 - 7 * (i + 1)), "even bank back-to-back");
      expect_update(mark + 12 + i, RESULT_APPLIED, SLOT_LIVE, 16'(4000 - 9 * (i + 1)), "odd bank back-to-back");
    end

    // Alternating banks and words of one slice
    for (int i = 0; i < 16; i++) begin
      send(fill_of(even_series, 8'd1, i[0], 16'(i + 1), 16'(i + 300)));
      send(cancel_of(odd_series, 8'd7, !i[0], 16'(2 * i + 1)));
      if (i % 4 == 0) send(fill_of(near_series, 8'd250, 1'b1, 16'd3, 16'd999));
    end
    settle();

    // Registration, ack and fills of one series in alternate cycles
    mark = events_pushed;
    for (int v = 2; v < 10; v++) begin
      offer(leg_of(even_series, 8'(v), 16'(100 * v), 16'(50 * v)));
      send(ack_of(even_series, 8'(v)));
      offer(leg_of(odd_series, 8'(v + 6), 16'(70 * v), 16'(90 * v)));
      send(fill_of(even_series, 8'(v), 1'b0, 16'(v), 16'd1000));
      send(ack_of(odd_series, 8'(v + 6)));
      send(fill_of(odd_series, 8'(v + 6), 1'b1, 16'(v), 16'd1000));
    end
    settle();
    for (int v = 2; v < 10; v++) begin
      expect_update(mark + 4 * (v - 2) + 1, RESULT_APPLIED, SLOT_LIVE, 16'(100 * v - v), "fill right after its ack");
    end

    // Registration and event of one slice in one cycle, then events of that
    // slice in every cycle, which hold the registration back
    mark = events_pushed;
    send_and_offer(fill_of(even_series, 8'd9, 1'b1, 16'd5, 16'd10), leg_of(even_series, 8'd10, 16'd800, 16'd900));
    send(ack_of(even_series, 8'd10));
    send(fill_of(even_series, 8'd10, 1'b1, 16'd100, 16'd10));
    send(fill_of(even_series, 8'd10, 1'b1, 16'd100, 16'd10));
    send(fill_of(even_series, 8'd9, 1'b1, 16'd1, 16'd10));
    settle();
    send(fill_of(even_series, 8'd10, 1'b1, 16'd1, 16'd10));
    settle();
    expect_update(mark + 1, RESULT_CLAIMED, SLOT_NONE, 16'd0, "ack ahead of a registration held by its slice");
    expect_update(mark + 3, RESULT_CLAIMED, SLOT_LIVE, 16'd0, "second fill ahead of the registration");
    expect_update(mark + 4, RESULT_APPLIED, SLOT_REPL, 16'(450 - 5 - 1), "fill of the replaced version");
    expect_update(mark + 5, RESULT_APPLIED, SLOT_LIVE, 16'd699, "fill after the registration met its claim");
  endtask

  // ==========================================================================
  // Run 3: out-of-order acks, DR-01
  // ==========================================================================

  // Registration with prices and sizes derived from its version
  function automatic leg_t priced_leg(logic [10:0] series, logic [7:0] version);
    return make_leg(series, version, 16'(1000 + version), 16'(10 * version),
                    16'(2000 + version), 16'(10 * version + 100), 29'(version));
  endfunction

  task automatic test_acks();
    logic [10:0] series;
    logic [10:0] tight;
    logic [10:0] late [8];
    int          mark;
    series = series_at(1, 8'h24);
    tight  = series_at(5, 8'h25);

    // LIVE v1, registrations v2 then v3, ack v3 before ack v2, fill of 10 on v2
    series = series_at(1, 8'h64);
    open_series(series, 8'd1, 16'd500, 16'd600);
    offer(make_leg(series, 8'd2, 16'd2001, 16'd700, 16'd2002, 16'd800, 29'd2));
    idle(4);
    offer(make_leg(series, 8'd3, 16'd3001, 16'd900, 16'd3002, 16'd1000, 29'd3));
    settle();
    mark = events_pushed;
    send(make_event(KIND_ACK, series, 8'd3, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    idle(2);
    send(make_event(KIND_ACK, series, 8'd2, take_seq(), 1'b1, 16'd0, 16'd0, take_match()));
    idle(2);
    send(fill_of(series, 8'd2, 1'b0, 16'd10, 16'd2001));
    send(fill_of(series, 8'd3, 1'b1, 16'd10, 16'd3002));
    send(fill_of(series, 8'd1, 1'b0, 16'd10, 16'd1001));
    settle();
    expect_update(mark, RESULT_APPLIED, SLOT_PEND, 16'd900, "DR-01 ack v3");
    expect_update(mark + 1, RESULT_STALE, SLOT_REPL, 16'd800, "DR-01 ack v2");
    expect_update(mark + 2, RESULT_APPLIED, SLOT_REPL, 16'd690, "DR-01 fill 10 on v2");
    expect_fill(mark + 2, 16'd10, 32'd20010, "DR-01 fill 10 on v2");
    expect_update(mark + 3, RESULT_APPLIED, SLOT_LIVE, 16'd990, "fill on v3 after DR-01");
    expect_update(mark + 4, RESULT_NOMATCH, SLOT_NONE, 16'd0, "fill on v1 after it left");

    // The same with every event back-to-back behind its registrations
    offer(make_leg(tight, 8'd1, 16'd11, 16'd500, 16'd12, 16'd600, 29'd5));
    idle(4);
    send(make_event(KIND_ACK, tight, 8'd1, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    offer(make_leg(tight, 8'd2, 16'd21, 16'd700, 16'd22, 16'd800, 29'd6));
    offer(make_leg(tight, 8'd3, 16'd31, 16'd900, 16'd32, 16'd1000, 29'd7));
    idle(1);
    mark = events_pushed;
    send(make_event(KIND_ACK, tight, 8'd3, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(make_event(KIND_ACK, tight, 8'd2, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(fill_of(tight, 8'd2, 1'b0, 16'd10, 16'd21));
    send(fill_of(tight, 8'd2, 1'b0, 16'd10, 16'd21));
    settle();
    expect_update(mark, RESULT_APPLIED, SLOT_PEND, 16'd900, "back-to-back ack v3");
    expect_update(mark + 1, RESULT_STALE, SLOT_REPL, 16'd700, "back-to-back ack v2");
    expect_update(mark + 2, RESULT_APPLIED, SLOT_REPL, 16'd690, "back-to-back fill on v2");
    expect_update(mark + 3, RESULT_APPLIED, SLOT_REPL, 16'd680, "second back-to-back fill on v2");

    // Rejects against PEND and REPL, and a reject claim cleared by its registration
    series = series_at(3, 8'h05);
    open_series(series, 8'd40, 16'd10, 16'd20);
    offer(leg_of(series, 8'd41, 16'd30, 16'd40));
    idle(3);
    offer(leg_of(series, 8'd42, 16'd50, 16'd60));
    settle();
    mark = events_pushed;
    send(reject_of(series, 8'd41));
    send(reject_of(series, 8'd42));
    send(reject_of(series, 8'd44));
    send(reject_of(series, 8'd40));
    settle();
    offer(leg_of(series, 8'd44, 16'd70, 16'd80));
    settle();
    send(ack_of(series, 8'd43));
    send(fill_of(series, 8'd40, 1'b0, 16'd1, 16'd5));
    settle();
    expect_update(mark, RESULT_APPLIED, SLOT_REPL, 16'd0, "reject of the replaced version");
    expect_update(mark + 1, RESULT_APPLIED, SLOT_PEND, 16'd0, "reject of PEND");
    expect_class(mark + 2, CLASS_FRESH, RESULT_CLAIMED, "reject before its registration");
    expect_update(mark + 3, RESULT_STALE, SLOT_LIVE, seen_updates[mark + 3].side ? 16'd20 : 16'd10,
                  "reject of LIVE");
    expect_update(mark + 4, RESULT_CLAIMED, SLOT_NONE, 16'd0, "ack claim after the reject claim left");
    expect_update(mark + 5, RESULT_APPLIED, SLOT_REPL, 16'd9, "fill on the version that the claim displaced");

    // Swap with an empty LIVE, LIVE and REPL 128 apart, an ack of a reject
    // claim, and the state, price and new bits
    series = series_at(2, 8'h5B);
    offer(make_leg(series, 8'd200, 16'd1000, 16'd50, 16'd2000, 16'd60, 29'd1));
    idle(3);
    offer(make_leg(series, 8'd198, 16'd1100, 16'd70, 16'd2100, 16'd80, 29'd2));
    idle(3);
    mark = events_pushed;
    send(make_event(KIND_ACK, series, 8'd198, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    offer(make_leg(series, 8'd70, 16'd1200, 16'd90, 16'd2200, 16'd100, 29'd3));
    idle(3);
    send(make_event(KIND_ACK, series, 8'd200, take_seq(), 1'b1, 16'd0, 16'd0, take_match()));
    send(fill_of(series, 8'd70, 1'b0, 16'd10, 16'd1200));
    send(fill_of(series, 8'd198, 1'b0, 16'd1, 16'd5));
    send(make_event(KIND_REJECT, series, 8'd71, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(make_event(KIND_ACK, series, 8'd71, take_seq(), 1'b1, 16'd0, 16'd0, take_match()));
    offer(make_leg(series, 8'd71, 16'd1300, 16'd500, 16'd2300, 16'd600, 29'd4));
    idle(3);
    send(fill_of(series, 8'd71, 1'b1, 16'd5, 16'd2301));
    send(fill_of(series, 8'd70, 1'b1, 16'd100, 16'd2200));
    send(fill_of(series, 8'd70, 1'b1, 16'd1, 16'd2200));
    offer(make_leg(series, 8'd72, 16'd1400, 16'd700, 16'd2400, 16'd800, 29'd5));
    idle(3);
    offer(make_leg(series, 8'd74, 16'd1500, 16'd900, 16'd2500, 16'd1000, 29'd6));
    idle(3);
    send(fill_of(series, 8'd72, 1'b0, 16'd1, 16'd1400));
    send(fill_of(series_at(2, 8'h5D), 8'd9, 1'b0, 16'd4, 16'd9));
    send(fill_of(series_at(2, 8'h5D), 8'd9, 1'b0, 16'd4, 16'd9));
    settle();
    expect_update(mark, RESULT_APPLIED, SLOT_REPL, 16'd70, "swap with an empty LIVE");
    expect_state(mark, 7'b000_0011, 1'b0, 1'b0, "swap with an empty LIVE");
    expect_update(mark + 1, RESULT_APPLIED, SLOT_PEND, 16'd60, "ack of PEND with REPL 128 from LIVE");
    expect_state(mark + 1, 7'b000_0101, 1'b0, 1'b0, "ack of PEND with REPL 128 from LIVE");
    expect_update(mark + 2, RESULT_APPLIED, SLOT_REPL, 16'd80, "fill on the REPL kept at 128 apart");
    expect_state(mark + 2, 7'b000_0101, 1'b0, 1'b0, "fill at the quoted price");
    expect_update(mark + 3, RESULT_NOMATCH, SLOT_NONE, 16'd0, "fill on the LIVE that left");
    expect_update(mark + 4, RESULT_CLAIMED, SLOT_NONE, 16'd0, "reject claim");
    expect_state(mark + 4, 7'b100_0111, 1'b0, 1'b0, "reject claim");
    expect_update(mark + 5, RESULT_CLAIMED, SLOT_NONE, 16'd0, "ack of a reject claim");
    expect_state(mark + 5, 7'b001_0101, 1'b0, 1'b0, "ack of a reject claim");
    expect_update(mark + 6, RESULT_APPLIED, SLOT_LIVE, 16'd595, "fill after the registration met the claim");
    expect_state(mark + 6, 7'b000_0101, 1'b1, 1'b0, "fill one away from the quoted price");
    expect_update(mark + 7, RESULT_APPLIED, SLOT_REPL, 16'd0, "fill of the whole size in REPL");
    expect_update(mark + 8, RESULT_OVERFILL, SLOT_REPL, 16'd0, "overfill in REPL");
    expect_state(mark + 8, 7'b000_0101, 1'b0, 1'b0, "overfill at the quoted price");
    expect_update(mark + 9, RESULT_APPLIED, SLOT_REPL, 16'd699, "fill on the version displaced by PEND");
    expect_state(mark + 9, 7'b000_1111, 1'b0, 1'b0, "repl_by set");
    expect_update(mark + 10, RESULT_CLAIMED, SLOT_NONE, 16'd0, "first event of a series");
    expect_state(mark + 10, 7'b001_0001, 1'b0, 1'b1, "first event of a series");
    expect_state(mark + 11, 7'b001_0001, 1'b0, 1'b0, "second event of a series");

    // Claims past a reject claim, and a late fill that claims REPL
    mark = events_pushed;
    send(make_event(KIND_REJECT, series, 8'd76, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(make_event(KIND_ACK, series, 8'd75, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    series = series_at(2, 8'h5F);
    offer(make_leg(series, 8'd10, 16'd1600, 16'd110, 16'd2600, 16'd120, 29'd7));
    idle(3);
    send(make_event(KIND_ACK, series, 8'd10, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    offer(make_leg(series, 8'd14, 16'd1700, 16'd130, 16'd2700, 16'd140, 29'd8));
    idle(3);
    send(fill_of(series, 8'd12, 1'b1, 16'd7, 16'd1));
    send(cancel_of(series, 8'd12, 1'b1, 16'd3));
    send(fill_of(series, 8'd11, 1'b1, 16'd2, 16'd1));
    offer(make_leg(series, 8'd12, 16'd1800, 16'd150, 16'd2800, 16'd160, 29'd9));
    idle(3);
    send(fill_of(series, 8'd12, 1'b1, 16'd1, 16'd2800));
    settle();
    expect_update(mark, RESULT_CLAIMED, SLOT_NONE, 16'd0, "reject claim that displaces PEND");
    expect_state(mark, 7'b100_1111, 1'b0, 1'b0, "reject claim that displaces PEND");
    expect_update(mark + 1, RESULT_CLAIMED, SLOT_NONE, 16'd0, "claim below a reject claim");
    expect_state(mark + 1, 7'b101_0111, 1'b0, 1'b0, "claim below a reject claim");
    expect_update(mark + 3, RESULT_CLAIMED, SLOT_NONE, 16'd0, "late fill claims REPL");
    expect_state(mark + 3, 7'b010_0111, 1'b0, 1'b0, "late fill claims REPL");
    expect_update(mark + 4, RESULT_CLAIMED, SLOT_REPL, 16'd0, "cancel on a claimed REPL");
    expect_update(mark + 5, RESULT_NOMATCH, SLOT_NONE, 16'd0, "fill older than a claimed REPL");
    expect_update(mark + 6, RESULT_APPLIED, SLOT_REPL, 16'd149, "fill after the registration met the REPL claim");
    expect_state(mark + 6, 7'b000_0111, 1'b0, 1'b0, "fill after the registration met the REPL claim");

    // A fill naming the version of a reject claim in PEND matches no slot,
    // and the reject claim does not count against a claim
    series = series_at(2, 8'h5B);
    mark   = events_pushed;
    send(fill_of(series, 8'd76, 1'b0, 16'd5, 16'd1));
    settle();
    expect_update(mark, RESULT_CLAIMED, SLOT_NONE, 16'd0, "fill on a reject claim");
    expect_state(mark, 7'b011_0101, 1'b0, 1'b0, "fill on a reject claim");

    // Late arrivals against REPL empty (series 0, 4), REPL older than LIVE
    // (1, 5), REPL newer than LIVE (2, 6) and LIVE empty (3, 7)
    for (int i = 0; i < 8; i++) late[i] = series_at(7, 8'(8'h30 + 2 * i));
    for (int i = 0; i < 8; i += 4) begin
      offer(priced_leg(late[i], 8'd10));
      offer(priced_leg(late[i + 1], 8'd25));
      offer(priced_leg(late[i + 2], 8'd40));
      offer(priced_leg(late[i + 3], 8'd50));
      settle();
      send(make_event(KIND_ACK, late[i], 8'd10, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
      send(make_event(KIND_ACK, late[i + 1], 8'd25, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
      send(make_event(KIND_ACK, late[i + 2], 8'd40, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
      settle();
      offer(priced_leg(late[i], 8'd14));
      offer(priced_leg(late[i + 1], 8'd30));
      offer(priced_leg(late[i + 2], 8'd41));
      offer(priced_leg(late[i + 3], 8'd52));
      settle();
      send(make_event(KIND_ACK, late[i + 1], 8'd30, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
      offer(priced_leg(late[i + 2], 8'd43));
      settle();
    end

    // Late registrations
    offer(priced_leg(late[0], 8'd12));
    offer(priced_leg(late[1], 8'd27));
    offer(priced_leg(late[2], 8'd42));
    offer(priced_leg(late[3], 8'd51));
    settle();
    mark = events_pushed;
    send(fill_of(late[0], 8'd12, 1'b0, 16'd5, 16'd1012));
    send(fill_of(late[1], 8'd27, 1'b1, 16'd7, 16'd2027));
    send(fill_of(late[1], 8'd25, 1'b0, 16'd1, 16'd1025));
    send(fill_of(late[2], 8'd41, 1'b0, 16'd3, 16'd1041));
    send(fill_of(late[2], 8'd42, 1'b0, 16'd3, 16'd1042));
    send(make_event(KIND_ACK, late[2], 8'd41, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(fill_of(late[3], 8'd50, 1'b1, 16'd4, 16'd2050));
    send(fill_of(late[3], 8'd51, 1'b1, 16'd4, 16'd2051));
    settle();
    expect_update(mark, RESULT_APPLIED, SLOT_REPL, 16'd115, "late registration into an empty REPL");
    expect_state(mark, 7'b000_0111, 1'b0, 1'b0, "late registration into an empty REPL");
    expect_update(mark + 1, RESULT_APPLIED, SLOT_REPL, 16'd363, "late registration over a REPL older than LIVE");
    expect_state(mark + 1, 7'b000_0101, 1'b0, 1'b0, "late registration over a REPL older than LIVE");
    expect_update(mark + 2, RESULT_NOMATCH, SLOT_NONE, 16'd0, "fill on the REPL that the registration replaced");
    expect_update(mark + 3, RESULT_APPLIED, SLOT_REPL, 16'd407, "REPL newer than LIVE kept");
    expect_state(mark + 3, 7'b000_1111, 1'b0, 1'b0, "REPL newer than LIVE kept");
    expect_update(mark + 4, RESULT_NOMATCH, SLOT_NONE, 16'd0, "registration dropped by a REPL newer than LIVE");
    expect_state(mark + 4, 7'b000_1111, 1'b0, 1'b0, "registration dropped by a REPL newer than LIVE");
    expect_fill(mark + 4, 16'd3, 32'd3126, "registration dropped by a REPL newer than LIVE");
    expect_update(mark + 5, RESULT_APPLIED, SLOT_REPL, 16'd407, "ack of the REPL that was kept");
    expect_state(mark + 5, 7'b000_0111, 1'b0, 1'b0, "ack of the REPL that was kept");
    expect_update(mark + 6, RESULT_APPLIED, SLOT_REPL, 16'd596, "REPL kept while LIVE is empty");
    expect_state(mark + 6, 7'b000_1110, 1'b0, 1'b0, "REPL kept while LIVE is empty");
    expect_update(mark + 7, RESULT_NOMATCH, SLOT_NONE, 16'd0, "registration dropped while LIVE is empty");
    expect_state(mark + 7, 7'b000_1110, 1'b0, 1'b0, "registration dropped while LIVE is empty");

    // Late fills and cancels, then the registrations of the REPL claims
    mark = events_pushed;
    send(cancel_of(late[4], 8'd12, 1'b1, 16'd9));
    send(fill_of(late[5], 8'd27, 1'b0, 16'd6, 16'd77));
    send(fill_of(late[5], 8'd25, 1'b0, 16'd1, 16'd1025));
    send(fill_of(late[6], 8'd42, 1'b1, 16'd5, 16'd2042));
    send(cancel_of(late[6], 8'd42, 1'b0, 16'd5));
    send(fill_of(late[6], 8'd41, 1'b1, 16'd1, 16'd2041));
    send(cancel_of(late[7], 8'd51, 1'b0, 16'd8));
    send(fill_of(late[7], 8'd51, 1'b1, 16'd8, 16'd2051));
    send(fill_of(late[7], 8'd50, 1'b0, 16'd1, 16'd1050));
    settle();
    offer(priced_leg(late[4], 8'd12));
    offer(priced_leg(late[5], 8'd27));
    settle();
    send(fill_of(late[4], 8'd12, 1'b1, 16'd1, 16'd2012));
    send(fill_of(late[5], 8'd27, 1'b0, 16'd2, 16'd1027));
    settle();
    expect_update(mark, RESULT_CLAIMED, SLOT_NONE, 16'd0, "late cancel claims an empty REPL");
    expect_state(mark, 7'b010_0111, 1'b0, 1'b0, "late cancel claims an empty REPL");
    expect_fill(mark, 16'd0, 32'd0, "late cancel claims an empty REPL");
    expect_update(mark + 1, RESULT_CLAIMED, SLOT_NONE, 16'd0, "late fill claims a REPL older than LIVE");
    expect_state(mark + 1, 7'b010_0101, 1'b0, 1'b0, "late fill claims a REPL older than LIVE");
    expect_fill(mark + 1, 16'd6, 32'd462, "late fill claims a REPL older than LIVE");
    expect_update(mark + 2, RESULT_NOMATCH, SLOT_NONE, 16'd0, "fill on the REPL that the claim replaced");
    expect_update(mark + 3, RESULT_NOMATCH, SLOT_NONE, 16'd0, "late fill against a REPL newer than LIVE");
    expect_state(mark + 3, 7'b000_1111, 1'b0, 1'b0, "late fill against a REPL newer than LIVE");
    expect_fill(mark + 3, 16'd5, 32'd10210, "late fill against a REPL newer than LIVE");
    expect_update(mark + 4, RESULT_NOMATCH, SLOT_NONE, 16'd0, "late cancel against a REPL newer than LIVE");
    expect_state(mark + 4, 7'b000_1111, 1'b0, 1'b0, "late cancel against a REPL newer than LIVE");
    expect_update(mark + 5, RESULT_APPLIED, SLOT_REPL, 16'd509, "REPL newer than LIVE left as it was");
    expect_update(mark + 6, RESULT_NOMATCH, SLOT_NONE, 16'd0, "late cancel while LIVE is empty");
    expect_state(mark + 6, 7'b000_1110, 1'b0, 1'b0, "late cancel while LIVE is empty");
    expect_update(mark + 7, RESULT_NOMATCH, SLOT_NONE, 16'd0, "late fill while LIVE is empty");
    expect_state(mark + 7, 7'b000_1110, 1'b0, 1'b0, "late fill while LIVE is empty");
    expect_fill(mark + 7, 16'd8, 32'd16408, "late fill while LIVE is empty");
    expect_update(mark + 8, RESULT_APPLIED, SLOT_REPL, 16'd499, "REPL left as it was while LIVE is empty");
    expect_update(mark + 9, RESULT_APPLIED, SLOT_REPL, 16'd210, "ask after the registration met the cancel claim");
    expect_state(mark + 9, 7'b000_0111, 1'b0, 1'b0, "ask after the registration met the cancel claim");
    expect_update(mark + 10, RESULT_APPLIED, SLOT_REPL, 16'd262, "bid after the registration met the fill claim");
    expect_state(mark + 10, 7'b000_0101, 1'b0, 1'b0, "bid after the registration met the fill claim");
  endtask

  // ==========================================================================
  // Run 3, second part: remembered rejects, LOST and REJECT_LOST
  // ==========================================================================

  function automatic event_t bid_event(logic [1:0] kind, logic [10:0] series, logic [7:0] version);
    return make_event(kind, series, version, take_seq(), 1'b0, 16'd0, 16'd0, take_match());
  endfunction

  // Registration whose prices are its version plus 1000 and 2000
  function automatic leg_t sized_leg(logic [10:0] series, logic [7:0] version,
                                     logic [15:0] bid_size, logic [15:0] ask_size);
    return make_leg(series, version, 16'(1000 + version), bid_size, 16'(2000 + version), ask_size,
                    29'(version));
  endfunction

  // Outcomes are listed first and checked in one loop, which keeps the
  // bench's generated code and its build time small
  typedef struct {
    int          position;
    logic [2:0]  result;
    logic [1:0]  slot;
    logic [15:0] remaining;
    logic [6:0]  state;
    string       label;
  } outcome_t;

  outcome_t outcomes [$];

  task automatic expect_outcome(int position, logic [2:0] result, logic [1:0] slot, logic [15:0] remaining,
                                logic [6:0] state, string label);
    outcomes.push_back('{position, result, slot, remaining, state, label});
  endtask

  task automatic check_outcomes();
    update_t update;
    foreach (outcomes[i]) begin
      expect_update(outcomes[i].position, outcomes[i].result, outcomes[i].slot, outcomes[i].remaining,
                    outcomes[i].label);
      update = seen_updates[outcomes[i].position];
      expect_state(outcomes[i].position, outcomes[i].state, update.price_differs, update.fresh_record,
                   outcomes[i].label);
    end
    outcomes.delete();
  endtask

  // Reject of v10, 70 below the claim v80, then a GAP gap_after cycles later
  task automatic lost_against_gap(logic [10:0] series, logic [10:0] witness, int gap_after,
                                  output event_t lost, output logic [31:0] gap_first);
    lost = reject_of(series, 8'd10);
    send(lost);
    idle(gap_after - 1);
    gap_first = next_seq;
    next_seq  = next_seq + 32'd1;
    send(bid_event(KIND_ACK, witness, 8'd1));
    settle();
  endtask

  task automatic test_rejects();
    logic [10:0] series;
    logic [10:0] witness;
    int          mark;
    int          record_mark;
    event_t      lost [3];
    event_t      again;
    event_t      twin;
    logic [31:0] gap_first [3];
    logic [31:0] drops;

    // Three rejects ahead of their registrations, all three dropped
    series = series_at(3, 8'h91);
    offer(sized_leg(series, 8'd10, 16'd300, 16'd400));
    idle(4);
    send(bid_event(KIND_ACK, series, 8'd10));
    settle();
    mark = events_pushed;
    send(reject_of(series, 8'd11));
    send(reject_of(series, 8'd12));
    send(reject_of(series, 8'd13));
    settle();
    offer(sized_leg(series, 8'd11, 16'd110, 16'd111));
    offer(sized_leg(series, 8'd12, 16'd120, 16'd121));
    offer(sized_leg(series, 8'd13, 16'd130, 16'd131));
    settle();
    send(fill_of(series, 8'd10, 1'b0, 16'd5, 16'd1010));
    send(fill_of(series, 8'd11, 1'b1, 16'd6, 16'd7));
    settle();
    for (int i = 0; i < 3; i++) expect_outcome(mark + i, RESULT_CLAIMED, SLOT_NONE, 16'd0, 7'b100_0011, "reject in a row");
    expect_outcome(mark + 3, RESULT_APPLIED, SLOT_LIVE, 16'd295, 7'b000_0001, "LIVE alone after the rejected registrations");
    expect_state(mark + 3, 7'b000_0001, 1'b0, 1'b0, "LIVE alone after the rejected registrations");
    expect_outcome(mark + 4, RESULT_CLAIMED, SLOT_NONE, 16'd0, 7'b001_0101, "fill of a rejected version claims LIVE");

    // Rejects of older versions below a reject claim
    series = series_at(4, 8'h92);
    offer(sized_leg(series, 8'd20, 16'd200, 16'd250));
    idle(4);
    send(bid_event(KIND_ACK, series, 8'd20));
    settle();
    mark = events_pushed;
    send(reject_of(series, 8'd25));
    send(reject_of(series, 8'd23));
    send(reject_of(series, 8'd21));
    send(reject_of(series, 8'd24));
    send(reject_of(series, 8'd23));
    send(reject_of(series, 8'd25));
    settle();
    for (int v = 21; v <= 25; v++) offer(sized_leg(series, 8'(v), 16'(10 * v), 16'(10 * v + 5)));
    settle();
    send(bid_event(KIND_ACK, series, 8'd22));
    send(fill_of(series, 8'd20, 1'b0, 16'd10, 16'd1020));
    settle();
    for (int i = 0; i < 5; i++) expect_outcome(mark + i, RESULT_CLAIMED, SLOT_NONE, 16'd0, 7'b100_0011, "older reject remembered");
    expect_outcome(mark + 5, RESULT_STALE, SLOT_PEND, 16'd0, 7'b100_0011, "repeated reject of the claim");
    expect_outcome(mark + 6, RESULT_APPLIED, SLOT_REPL, 16'd220, 7'b000_0101, "ack of the one version not rejected");
    expect_outcome(mark + 7, RESULT_APPLIED, SLOT_REPL, 16'd190, 7'b000_0101, "fill of the version it replaced");

    // Reject 64 and 65 below a claim, across the wrap
    series = series_at(5, 8'h93);
    offer(sized_leg(series, 8'd200, 16'd100, 16'd100));
    idle(4);
    send(bid_event(KIND_ACK, series, 8'd200));
    settle();
    mark        = events_pushed;
    record_mark = seen_records.size();
    send(reject_of(series, 8'd30));
    send(reject_of(series, 8'd222));
    lost[0] = reject_of(series, 8'd221);
    send(lost[0]);
    settle();
    offer(sized_leg(series, 8'd222, 16'd300, 16'd310));
    offer(sized_leg(series, 8'd221, 16'd400, 16'd410));
    settle();
    send(fill_of(series, 8'd221, 1'b0, 16'd4, 16'd1221));
    settle();
    expect_outcome(mark, RESULT_CLAIMED, SLOT_NONE, 16'd0, 7'b100_0011, "reject claim past the wrap");
    expect_outcome(mark + 1, RESULT_CLAIMED, SLOT_NONE, 16'd0, 7'b100_0011, "reject 64 below the claim");
    expect_outcome(mark + 2, RESULT_LOST, SLOT_NONE, 16'd0, 7'b100_0011, "reject 65 below the claim");
    expect_outcome(mark + 3, RESULT_APPLIED, SLOT_REPL, 16'd396, 7'b100_0111, "lost version took REPL");
    expect_record(record_mark, lost_record(lost[0]), "REJECT_LOST of the reject 65 below");

    // Claim moved up by 64 and by 65, across the wrap
    series = series_at(6, 8'h94);
    mark        = events_pushed;
    record_mark = seen_records.size();
    send(reject_of(series, 8'd250));
    send(reject_of(series, 8'd58));
    settle();
    offer(sized_leg(series, 8'd250, 16'd500, 16'd510));
    settle();
    lost[1] = reject_of(series, 8'd123);
    send(lost[1]);
    settle();
    offer(sized_leg(series, 8'd58, 16'd580, 16'd590));
    offer(sized_leg(series, 8'd123, 16'd600, 16'd610));
    settle();
    send(bid_event(KIND_ACK, series, 8'd58));
    settle();
    expect_outcome(mark, RESULT_CLAIMED, SLOT_NONE, 16'd0, 7'b100_0010, "first reject claim");
    expect_state(mark, 7'b100_0010, 1'b0, 1'b1, "first reject claim");
    expect_outcome(mark + 1, RESULT_CLAIMED, SLOT_NONE, 16'd0, 7'b100_0010, "claim moved up by 64");
    expect_outcome(mark + 2, RESULT_LOST, SLOT_NONE, 16'd0, 7'b100_0010, "claim moved up by 65");
    expect_outcome(mark + 3, RESULT_APPLIED, SLOT_REPL, 16'd580, 7'b000_0001, "ack of the lost claim's version");
    expect_record(record_mark, lost_record(lost[1]), "REJECT_LOST of the move by 65");

    // Remembered rejects that reach bit 63 and then fall past it
    series = series_at(7, 8'h95);
    mark        = events_pushed;
    record_mark = seen_records.size();
    send(reject_of(series, 8'd100));
    send(reject_of(series, 8'd99));
    send(reject_of(series, 8'd163));
    lost[2] = reject_of(series, 8'd164);
    send(lost[2]);
    settle();
    offer(sized_leg(series, 8'd99, 16'd990, 16'd995));
    offer(sized_leg(series, 8'd100, 16'd1000, 16'd1005));
    offer(sized_leg(series, 8'd163, 16'd1630, 16'd1635));
    offer(sized_leg(series, 8'd164, 16'd1640, 16'd1645));
    settle();
    send(fill_of(series, 8'd99, 1'b1, 16'd5, 16'd2099));
    settle();
    for (int i = 0; i < 3; i++) expect_outcome(mark + i, RESULT_CLAIMED, SLOT_NONE, 16'd0, 7'b100_0010, "mask filled to bit 63");
    expect_outcome(mark + 3, RESULT_LOST, SLOT_NONE, 16'd0, 7'b100_0010, "bit 63 shifted out");
    expect_outcome(mark + 4, RESULT_APPLIED, SLOT_REPL, 16'd990, 7'b000_0100, "shifted-out version took REPL");
    expect_state(mark + 4, 7'b000_0100, 1'b0, 1'b0, "shifted-out version took REPL");
    expect_record(record_mark, lost_record(lost[2]), "REJECT_LOST of the shift past bit 63");

    // REJECT_LOST against GAP records 7, 8 and 9 cycles later
    series  = series_at(1, 8'h96);
    witness = series_at(0, 8'h97);
    send(reject_of(series, 8'd80));
    offer(sized_leg(witness, 8'd1, 16'd10, 16'd10));
    idle(4);
    send(bid_event(KIND_ACK, witness, 8'd1));
    settle();
    csr_read(16'h0024, drops);
    mark        = events_pushed;
    record_mark = seen_records.size();
    for (int i = 0; i < 3; i++) lost_against_gap(series, witness, 7 + i, lost[i], gap_first[i]);
    again = reject_of(series, 8'd10);
    twin  = reject_of(series, 8'd9);
    send(again);
    send(twin);
    settle();
    for (int i = 0; i < 3; i++) expect_outcome(mark + 2 * i, RESULT_LOST, SLOT_NONE, 16'd0, 7'b100_0010, "reject 70 below the claim");
    expect_outcome(mark + 6, RESULT_LOST, SLOT_NONE, 16'd0, 7'b100_0010, "same reject again");
    expect_outcome(mark + 7, RESULT_LOST, SLOT_NONE, 16'd0, 7'b100_0010, "lost reject right behind");
    expect_record(record_mark, range_record(EXC_GAP, gap_first[0], 32'd1), "GAP made ahead of REJECT_LOST");
    expect_record(record_mark + 1, lost_record(lost[0]), "REJECT_LOST behind a GAP");
    expect_record(record_mark + 2, range_record(EXC_GAP, gap_first[1], 32'd1), "GAP made with REJECT_LOST");
    expect_record(record_mark + 3, lost_record(lost[2]), "REJECT_LOST ahead of a GAP");
    expect_record(record_mark + 4, range_record(EXC_GAP, gap_first[2], 32'd1), "GAP made after REJECT_LOST");
    expect_record(record_mark + 5, lost_record(again), "REJECT_LOST of the same reject again");
    expect_record(record_mark + 6, lost_record(twin), "REJECT_LOST in the next cycle");
    expect_register(16'h0024, drops + 32'd1, "EXC_DROPS after REJECT_LOST lost to a GAP");

    // Ack of a reject claim: LIVE claim with deficit 0, settled by its registration
    series = series_at(2, 8'h98);
    offer(sized_leg(series, 8'd2, 16'd300, 16'd400));
    idle(4);
    send(bid_event(KIND_ACK, series, 8'd2));
    settle();
    mark = events_pushed;
    send(reject_of(series, 8'd60));
    send(reject_of(series, 8'd43));
    send(reject_of(series, 8'd42));
    send(reject_of(series, 8'd11));
    settle();
    offer(sized_leg(series, 8'd43, 16'd430, 16'd435));
    settle();
    send(bid_event(KIND_ACK, series, 8'd60));
    send(fill_of(series, 8'd60, 1'b0, 16'd7, 16'd3));
    settle();
    offer(sized_leg(series, 8'd60, 16'd900, 16'd1000));
    settle();
    send(fill_of(series, 8'd60, 1'b1, 16'd10, 16'd2060));
    send(fill_of(series, 8'd60, 1'b0, 16'd3, 16'd1060));
    send(fill_of(series, 8'd2, 1'b0, 16'd1, 16'd1002));
    settle();
    for (int i = 0; i < 4; i++) expect_outcome(mark + i, RESULT_CLAIMED, SLOT_NONE, 16'd0, 7'b100_0011, "rejects into the mask");
    expect_outcome(mark + 4, RESULT_CLAIMED, SLOT_NONE, 16'd0, 7'b001_0101, "ack of the reject claim");
    expect_outcome(mark + 5, RESULT_CLAIMED, SLOT_LIVE, 16'd0, 7'b001_0101, "fill on the claim made by the ack");
    expect_fill(mark + 5, 16'd7, 32'd21, "fill on the claim made by the ack");
    expect_outcome(mark + 6, RESULT_APPLIED, SLOT_LIVE, 16'd990, 7'b000_0101, "ask settled from a deficit of 0");
    expect_state(mark + 6, 7'b000_0101, 1'b0, 1'b0, "ask settled from a deficit of 0");
    expect_outcome(mark + 7, RESULT_APPLIED, SLOT_LIVE, 16'd890, 7'b000_0101, "bid settled from the fill's deficit");
    expect_outcome(mark + 8, RESULT_APPLIED, SLOT_REPL, 16'd299, 7'b000_0101, "old LIVE kept in REPL");

    check_outcomes();

    mask_sweep();
  endtask

  // COVER_R3_4, mask sweep: a claim v100 remembers one reject at bit i, and
  // a new claim moves it to bit 64 (LOST) on one series and to bit 63
  // (CLAIMED) on another. Every bit of the mask leaves in its own case.
  task automatic mask_sweep();
    logic [10:0] series;
    int          mark;
    int          record_mark;
    event_t      lost [64];
    mark        = events_pushed;
    record_mark = seen_records.size();
    for (int i = 0; i < 64; i++) begin
      series = series_at(6, 8'(8'h40 + i));
      send(reject_of(series, 8'd100));
      send(reject_of(series, 8'(99 - i)));
      lost[i] = reject_of(series, 8'(100 + 64 - i));
      send(lost[i]);
      idle(1);
      if (i < 63) begin
        series = series_at(7, 8'(8'h40 + i));
        send(reject_of(series, 8'd100));
        send(reject_of(series, 8'(99 - i)));
        send(reject_of(series, 8'(100 + 63 - i)));
        idle(1);
      end
    end
    settle();
    for (int i = 0; i < 64; i++) begin
      expect_outcome(mark + 6 * i + 1, RESULT_CLAIMED, SLOT_NONE, 16'd0, 7'b100_0010,
                     $sformatf("COVER_R3_4 sweep reject at bit %0d", i));
      expect_outcome(mark + 6 * i + 2, RESULT_LOST, SLOT_NONE, 16'd0, 7'b100_0010,
                     $sformatf("COVER_R3_4 sweep bit %0d moved to 64", i));
      if (i < 63)
        expect_outcome(mark + 6 * i + 5, RESULT_CLAIMED, SLOT_NONE, 16'd0, 7'b100_0010,
                       $sformatf("COVER_R3_4 sweep bit %0d moved to 63", i));
      expect_record(record_mark + i, lost_record(lost[i]), $sformatf("COVER_R3_4 sweep REJECT_LOST of bit %0d", i));
    end
    check_outcomes();
  endtask

  // ==========================================================================
  // Run 4: replaced versions, overfills, cancels, claims
  // ==========================================================================

  task automatic test_replaced();
    logic [10:0] series;
    logic [10:0] other;
    logic [10:0] second;
    int          mark;

    // Fills against replaced versions, overfills and cancels
    series = series_at(3, 8'h40);
    offer(make_leg(series, 8'd1, 16'd11, 16'd100, 16'd12, 16'd200, 29'd1));
    idle(4);
    mark = events_pushed;
    send(make_event(KIND_ACK, series, 8'd1, take_seq(), 1'b1, 16'd0, 16'd0, take_match()));
    offer(make_leg(series, 8'd2, 16'd21, 16'd300, 16'd22, 16'd400, 29'd2));
    idle(4);
    send(make_event(KIND_ACK, series, 8'd2, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(fill_of(series, 8'd1, 1'b1, 16'd50, 16'd12));
    send(fill_of(series, 8'd1, 1'b1, 16'd200, 16'd12));
    send(fill_of(series, 8'd2, 1'b0, 16'd300, 16'd21));
    send(fill_of(series, 8'd2, 1'b0, 16'd1, 16'd21));
    send(cancel_of(series, 8'd2, 1'b1, 16'd100));
    offer(make_leg(series, 8'd3, 16'd31, 16'd1000, 16'd32, 16'd1000, 29'd3));
    idle(4);
    send(fill_of(series, 8'd3, 1'b0, 16'd10, 16'd31));
    send(make_event(KIND_ACK, series, 8'd3, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(fill_of(series, 8'd1, 1'b0, 16'd7, 16'd65535));
    send(make_event(KIND_ACK, series, 8'd1, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(make_event(KIND_ACK, series, 8'd2, take_seq(), 1'b1, 16'd0, 16'd0, take_match()));
    send(cancel_of(series, 8'd3, 1'b1, 16'd1001));
    settle();
    expect_update(mark, RESULT_APPLIED, SLOT_PEND, 16'd200, "ack v1");
    expect_update(mark + 1, RESULT_APPLIED, SLOT_PEND, 16'd300, "ack v2");
    expect_update(mark + 2, RESULT_APPLIED, SLOT_REPL, 16'd150, "fill on replaced v1");
    expect_update(mark + 3, RESULT_OVERFILL, SLOT_REPL, 16'd0, "overfill on replaced v1");
    expect_update(mark + 4, RESULT_APPLIED, SLOT_LIVE, 16'd0, "fill of the whole size");
    expect_update(mark + 5, RESULT_OVERFILL, SLOT_LIVE, 16'd0, "fill on an empty size");
    expect_update(mark + 6, RESULT_APPLIED, SLOT_LIVE, 16'd300, "cancel");
    expect_fill(mark + 6, 16'd0, 32'd0, "cancel");
    expect_update(mark + 7, RESULT_APPLIED, SLOT_PEND, 16'd990, "fill on PEND before its ack");
    expect_update(mark + 8, RESULT_APPLIED, SLOT_PEND, 16'd990, "ack v3");
    expect_update(mark + 9, RESULT_NOMATCH, SLOT_NONE, 16'd0, "fill on a version that left");
    expect_fill(mark + 9, 16'd7, 32'd458745, "notional of a fill that matched nothing");
    expect_update(mark + 10, RESULT_STALE, SLOT_NONE, 16'd0, "ack older than LIVE");
    expect_update(mark + 11, RESULT_STALE, SLOT_REPL, 16'd300, "ack of REPL older than LIVE");
    expect_update(mark + 12, RESULT_OVERFILL, SLOT_LIVE, 16'd0, "cancel larger than the size");

    // Claims with a saturating deficit
    series = series_at(0, 8'hFE);
    mark   = events_pushed;
    send(fill_of(series, 8'd9, 1'b0, 16'd40000, 16'd3));
    send(fill_of(series, 8'd9, 1'b0, 16'd40000, 16'd3));
    send(make_event(KIND_ACK, series, 8'd9, take_seq(), 1'b1, 16'd0, 16'd0, take_match()));
    settle();
    offer(make_leg(series, 8'd9, 16'd91, 16'd60000, 16'd92, 16'd500, 29'd9));
    settle();
    send(fill_of(series, 8'd9, 1'b1, 16'd100, 16'd92));
    send(fill_of(series, 8'd9, 1'b0, 16'd1, 16'd91));
    settle();
    expect_update(mark, RESULT_CLAIMED, SLOT_NONE, 16'd0, "fill claim");
    expect_update(mark + 1, RESULT_CLAIMED, SLOT_LIVE, 16'd0, "fill on a claimed LIVE");
    expect_update(mark + 2, RESULT_STALE, SLOT_LIVE, 16'd0, "ack of a claimed LIVE");
    expect_update(mark + 3, RESULT_APPLIED, SLOT_LIVE, 16'd400, "ask after the registration");
    expect_update(mark + 4, RESULT_OVERFILL, SLOT_LIVE, 16'd0, "bid left at 0 by a saturated deficit");

    // R2-2 (Quote Acknowledgment Reconciler: Design Review, section 2)
    series = series_at(6, 8'h33);
    offer(make_leg(series, 8'd2, 16'd21, 16'd200, 16'd22, 16'd210, 29'd2));
    idle(3);
    offer(make_leg(series, 8'd3, 16'd31, 16'd300, 16'd32, 16'd310, 29'd3));
    idle(3);
    offer(make_leg(series, 8'd4, 16'd41, 16'd400, 16'd42, 16'd410, 29'd4));
    settle();
    mark = events_pushed;
    send(make_event(KIND_ACK, series, 8'd2, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(fill_of(series, 8'd2, 1'b0, 16'd10, 16'd777));
    send(make_event(KIND_ACK, series, 8'd3, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(fill_of(series, 8'd3, 1'b1, 16'd10, 16'd32));
    send(make_event(KIND_ACK, series, 8'd4, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    settle();
    expect_update(mark, RESULT_NOMATCH, SLOT_NONE, 16'd0, "R2-2 ack 2");
    expect_update(mark + 1, RESULT_NOMATCH, SLOT_NONE, 16'd0, "R2-2 fill 10 on v2");
    expect_fill(mark + 1, 16'd10, 32'd7770, "R2-2 notional from the event's price");
    expect_update(mark + 2, RESULT_APPLIED, SLOT_REPL, 16'd300, "R2-2 ack 3");
    expect_update(mark + 3, RESULT_APPLIED, SLOT_LIVE, 16'd300, "R2-2 fill on v3");
    expect_update(mark + 4, RESULT_APPLIED, SLOT_PEND, 16'd400, "R2-2 ack 4");

    // R2-3 (Quote Acknowledgment Reconciler: Design Review, section 2)
    // Ack and fills overtake a registration held back by its slice
    series = series_at(4, 8'h07);
    other  = series_at(4, 8'h88);
    second = series_at(4, 8'h09);
    open_series(other, 8'd1, 16'd60000, 16'd60000);
    settle();
    mark = events_pushed;
    send_and_offer(fill_of(other, 8'd1, 1'b0, 16'd1, 16'd5),
                   make_leg(series, 8'd5, 16'd51, 16'd1000, 16'd52, 16'd2000, 29'd5));
    send(make_event(KIND_ACK, series, 8'd5, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(fill_of(series, 8'd5, 1'b0, 16'd30, 16'd51));
    send(fill_of(series, 8'd5, 1'b1, 16'd70, 16'd52));
    for (int i = 0; i < 9; i++) send(fill_of(other, 8'd1, i[0], 16'd2, 16'd5));
    send(fill_of(series_at(0, 8'h01), 8'd1, 1'b0, 16'd1, 16'd1));
    idle(2);
    send(fill_of(series, 8'd5, 1'b0, 16'd5, 16'd51));
    send(fill_of(series, 8'd5, 1'b1, 16'd1, 16'd52));
    settle();
    expect_update(mark + 1, RESULT_CLAIMED, SLOT_NONE, 16'd0, "R2-3 ack before its registration");
    expect_update(mark + 2, RESULT_CLAIMED, SLOT_LIVE, 16'd0, "R2-3 bid fill before its registration");
    expect_update(mark + 3, RESULT_CLAIMED, SLOT_LIVE, 16'd0, "R2-3 ask fill before its registration");
    expect_update(mark + 14, RESULT_APPLIED, SLOT_LIVE, 16'd965, "R2-3 bid size after the registration");
    expect_update(mark + 15, RESULT_APPLIED, SLOT_LIVE, 16'd1929, "R2-3 ask size after the registration");

    // Two registrations overtaken, leaving a claimed REPL
    mark = events_pushed;
    send_and_offer(fill_of(other, 8'd1, 1'b0, 16'd1, 16'd5),
                   make_leg(second, 8'd6, 16'd61, 16'd600, 16'd62, 16'd650, 29'd6));
    send_and_offer(make_event(KIND_ACK, second, 8'd6, take_seq(), 1'b0, 16'd0, 16'd0, take_match()),
                   make_leg(second, 8'd7, 16'd71, 16'd700, 16'd72, 16'd750, 29'd7));
    send(fill_of(second, 8'd6, 1'b0, 16'd11, 16'd61));
    send(make_event(KIND_ACK, second, 8'd7, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(fill_of(second, 8'd6, 1'b1, 16'd22, 16'd62));
    send(fill_of(second, 8'd7, 1'b0, 16'd33, 16'd71));
    for (int i = 0; i < 4; i++) send(fill_of(other, 8'd1, 1'b1, 16'd3, 16'd5));
    idle(4);
    send(fill_of(second, 8'd6, 1'b0, 16'd1, 16'd61));
    send(fill_of(second, 8'd6, 1'b1, 16'd1, 16'd62));
    send(fill_of(second, 8'd7, 1'b0, 16'd1, 16'd71));
    settle();
    expect_update(mark + 1, RESULT_CLAIMED, SLOT_NONE, 16'd0, "claim of v6");
    expect_update(mark + 2, RESULT_CLAIMED, SLOT_LIVE, 16'd0, "fill on claimed v6");
    expect_update(mark + 3, RESULT_CLAIMED, SLOT_NONE, 16'd0, "claim of v7");
    expect_update(mark + 4, RESULT_CLAIMED, SLOT_REPL, 16'd0, "fill on claimed v6 in REPL");
    expect_update(mark + 5, RESULT_CLAIMED, SLOT_LIVE, 16'd0, "fill on claimed v7");
    expect_update(mark + 10, RESULT_APPLIED, SLOT_REPL, 16'd588, "v6 bid after its registration");
    expect_update(mark + 11, RESULT_APPLIED, SLOT_REPL, 16'd627, "v6 ask after its registration");
    expect_update(mark + 12, RESULT_APPLIED, SLOT_LIVE, 16'd666, "v7 bid after its registration");

    // Every record rule on both banks of every slice
    for (int lane = 0; lane < LANES; lane++)
      plan_record_rules(lane, series_at(lane % SLICES, {4'h6, 3'(lane % SLICES), 1'(lane / SLICES)}),
                        8'(line_random.next()));
    run_plans();
    settle();
  endtask

  // ==========================================================================
  // Run 5: gaps, late events, repeats, the range table
  // ==========================================================================

  task automatic test_gaps();
    logic [10:0] series;
    logic [10:0] witness;
    int          mark;
    int          record_mark;
    logic [31:0] data;
    series  = series_at(5, 8'h31);
    witness = series_at(6, 8'h02);
    exc_ready_percent = 60;

    // First event loads the expected number
    next_seq = 32'd90;
    open_series(series, 8'd1, 16'd5000, 16'd5000);
    for (int i = 0; i < 10; i++) send(fill_of(series, 8'd1, 1'b0, 16'd1, 16'd1));
    settle();
    expect_register(16'h0008, 32'd101, "expected number after seq 100");

    // DR-09
    mark        = events_pushed;
    record_mark = seen_records.size();
    send(with_seq(fill_of(series, 8'd1, 1'b0, 16'd2, 16'd7), 32'd102));
    send(with_seq(fill_of(series, 8'd1, 1'b0, 16'd3, 16'd7), 32'd101));
    send(with_seq(fill_of(series, 8'd1, 1'b0, 16'd4, 16'd7), 32'd101));
    send(with_seq(fill_of(series, 8'd1, 1'b0, 16'd5, 16'd7), 32'd102));
    send(with_seq(fill_of(series, 8'd1, 1'b0, 16'd6, 16'd7), 32'd103));
    settle();
    expect_class(mark, CLASS_FRESH, RESULT_APPLIED, "DR-09 seq 102");
    expect_class(mark + 1, CLASS_LATE, RESULT_APPLIED, "DR-09 late seq 101");
    expect_class(mark + 2, CLASS_REPEAT, RESULT_DUPLICATE, "DR-09 repeated 101");
    expect_class(mark + 3, CLASS_REPEAT, RESULT_DUPLICATE, "DR-09 repeated 102");
    expect_class(mark + 4, CLASS_FRESH, RESULT_APPLIED, "DR-09 seq 103");
    expect_fill(mark + 2, 16'd0, 32'd0, "duplicate fill");
    expect_record(record_mark, range_record(EXC_GAP, 32'd101, 32'd1), "DR-09 gap record");

    // R2-1 (Quote Acknowledgment Reconciler: Design Review, section 2)
    csr_write(16'h0008, 32'd1000);
    open_series(witness, 8'd3, 16'd100, 16'd100);
    settle();
    mark        = events_pushed;
    record_mark = seen_records.size();
    send(with_seq(fill_of(witness, 8'd3, 1'b1, 16'd1, 16'd9), 32'd1100));
    send(with_seq(fill_of(witness, 8'd3, 1'b1, 16'd1, 16'd9), 32'd1010));
    send(with_seq(fill_of(witness, 8'd3, 1'b1, 16'd1, 16'd9), 32'd1010));
    settle();
    expect_class(mark, CLASS_FRESH, RESULT_APPLIED, "R2-1 seq 1100");
    expect_class(mark + 1, CLASS_LATE, RESULT_APPLIED, "R2-1 late 1010");
    expect_class(mark + 2, CLASS_REPEAT, RESULT_DUPLICATE, "R2-1 repeated 1010");
    expect_record(record_mark, range_record(EXC_GAP, 32'd1000, 32'd100), "R2-1 gap record");
    expect_register(16'h000C, 32'h0000_0021, "two ranges after the split");

    // Range ends and splits
    next_seq = 32'd1101;
    send(with_seq(ack_of(series, 8'd1), 32'd1000));
    send(with_seq(ack_of(series, 8'd1), 32'd1099));
    send(with_seq(ack_of(series, 8'd1), 32'd1011));
    send(with_seq(ack_of(series, 8'd1), 32'd1009));
    settle();
    expect_register(16'h000C, 32'h0000_0021, "two ranges after moving their ends");

    // Fill the table with single-number gaps, then overflow it
    mark        = events_pushed;
    record_mark = seen_records.size();
    for (int i = 0; i < 16; i++) send(with_seq(ack_of(series, 8'd1), 32'(1102 + 2 * i)));
    settle();
    expect_register(16'h000C, 32'h0000_0101, "sixteen ranges held");
    for (int i = 0; i < 14; i++)
      expect_record(record_mark + i, range_record(EXC_GAP, 32'(1101 + 2 * i), 32'd1), "gap into the table");
    expect_record(record_mark + 14, range_record(EXC_GAP_UNTRACKED, 32'd1129, 32'd1), "gap with the table full");
    expect_record(record_mark + 15, range_record(EXC_GAP_UNTRACKED, 32'd1131, 32'd1), "gap with the table full");

    // Split with the table full, then with a free entry
    record_mark = seen_records.size();
    mark        = events_pushed;
    send(with_seq(fill_of(witness, 8'd3, 1'b0, 16'd1, 16'd9), 32'd1050));
    send(with_seq(fill_of(witness, 8'd3, 1'b0, 16'd1, 16'd9), 32'd1060));
    send(with_seq(fill_of(witness, 8'd3, 1'b0, 16'd1, 16'd9), 32'd1129));
    send(with_seq(fill_of(witness, 8'd3, 1'b0, 16'd1, 16'd9), 32'd1101));
    send(with_seq(fill_of(witness, 8'd3, 1'b0, 16'd1, 16'd9), 32'd1030));
    send(with_seq(fill_of(witness, 8'd3, 1'b0, 16'd1, 16'd9), 32'd1040));
    send(with_seq(fill_of(witness, 8'd3, 1'b0, 16'd1, 16'd9), 32'd1020));
    settle();
    expect_class(mark, CLASS_LATE, RESULT_APPLIED, "split with the table full");
    expect_class(mark + 1, CLASS_REPEAT, RESULT_DUPLICATE, "number of an abandoned part");
    expect_class(mark + 2, CLASS_REPEAT, RESULT_APPLIED, "untracked number above the last applied");
    expect_class(mark + 3, CLASS_LATE, RESULT_APPLIED, "single-number range");
    expect_class(mark + 4, CLASS_LATE, RESULT_APPLIED, "split into the freed entry");
    expect_class(mark + 5, CLASS_LATE, RESULT_APPLIED, "split of the upper part with the table full");
    expect_class(mark + 6, CLASS_LATE, RESULT_APPLIED, "split with the table full again");
    expect_record(record_mark, range_record(EXC_RANGE_LOST, 32'd1051, 32'd48), "abandoned upper part");
    expect_record(record_mark + 1, range_record(EXC_RANGE_LOST, 32'd1041, 32'd9), "second abandoned part");
    expect_record(record_mark + 2, range_record(EXC_RANGE_LOST, 32'd1021, 32'd9), "third abandoned part");

    // Saturated count and a number half the space away
    csr_write(16'h0008, 32'h0000_0100);
    expect_register(16'h000C, 32'h0000_0001, "SEQ_EXPECT frees the ranges");
    mark        = events_pushed;
    record_mark = seen_records.size();
    send(with_seq(ack_of(series, 8'd1), 32'h4000_0100));
    send(with_seq(ack_of(series, 8'd1), 32'h2000_0000));
    send(with_seq(ack_of(series, 8'd1), 32'hC000_0101));
    send(with_seq(ack_of(series, 8'd1), 32'h4000_0101));
    send(with_seq(ack_of(series, 8'd1), 32'h0000_0100));
    send(with_seq(ack_of(series, 8'd1), 32'h4000_00FF));
    settle();
    expect_record(record_mark, range_record(EXC_GAP, 32'h0000_0100, 32'h4000_0000), "saturated count");
    if (seen_records[record_mark][63:36] != COUNT_MAX) fail("gap count did not saturate");
    expect_class(mark, CLASS_FRESH, RESULT_STALE, "event above a long gap");
    expect_class(mark + 1, CLASS_LATE, RESULT_STALE, "late inside a long range");
    expect_class(mark + 2, CLASS_REPEAT, RESULT_DUPLICATE, "number half the space above");
    expect_class(mark + 3, CLASS_FRESH, RESULT_STALE, "expected number");
    expect_class(mark + 4, CLASS_LATE, RESULT_STALE, "first number of a range");
    expect_class(mark + 5, CLASS_LATE, RESULT_STALE, "last number of a range");
    expect_register(16'h000C, 32'h0000_0021, "ranges after the long gap");
    csr_read(16'h0018, data);
    csr_read(16'h001C, data);
    csr_read(16'h0020, data);

    // Full table across the number space: both ends of every entry, then
    // splits with the table full and with free entries
    range_table(32'h0F1E_2D3C);
    range_table(32'h5A69_7887);
    range_table(32'hA5B4_C3D2);
    range_table(32'hF0E1_D2C3);
  endtask

  task automatic range_table(logic [31:0] start);
    logic [31:0] first [RANGES];
    logic [31:0] last  [RANGES];
    logic [31:0] seq;
    logic [10:0] series [RANGES];
    logic [31:0] data;

    csr_write(16'h0008, start);
    seq = start;
    for (int k = 0; k < RANGES; k++) begin
      series[k] = series_at(k % SLICES, 8'(8'hD0 + k));
      first[k]  = seq;
      last[k]   = seq + (k[0] ? 32'd7 + (line_random.next() >> 6) : 32'd2);
      seq       = last[k] + 32'd1;
      send(with_seq(ack_of(series[k], 8'd1), seq));
      seq = seq + 32'd1;
    end
    settle();
    expect_register(16'h000C, 32'h0000_0101, "sixteen ranges across the number space");

    for (int k = 0; k < RANGES; k++) begin
      send(with_seq(ack_of(series[k], 8'd1), last[k]));
      send(with_seq(ack_of(series[k], 8'd1), first[k]));
      send(with_seq(ack_of(series[k], 8'd1), last[k]));
    end
    for (int k = 1; k < RANGES; k += 2)
      send(with_seq(ack_of(series[k], 8'd1), last[k] - 32'd2 - ((last[k] - first[k]) >> 1)));
    for (int k = 0; k < RANGES; k += 2)
      send(with_seq(ack_of(series[k], 8'd1), first[k] + 32'd1));
    settle();
    expect_register(16'h000C, 32'h0000_0081, "ranges after the table-full splits");
    for (int k = 1; k < RANGES; k += 2)
      send(with_seq(ack_of(series[k], 8'd1), first[k] + 32'd2));
    for (int k = 0; k < RANGES; k++)
      send(with_seq(ack_of(series[k], 8'd1), first[k] + 32'd1));
    settle();
    csr_read(16'h000C, data);
  endtask

  // ==========================================================================
  // Run 6: expected number preset near the wrap, DR-06
  // ==========================================================================

  task automatic test_wrap();
    logic [10:0] quiet;
    logic [10:0] far;
    logic [10:0] busy;
    int          mark;
    quiet = series_at(7, 8'h80);
    far   = series_at(7, 8'h81);
    busy  = series_at(2, 8'h44);

    csr_write(16'h0008, 32'hFFFF_FE00);
    expect_register(16'h0008, 32'hFFFF_FE00, "SEQ_EXPECT preset");
    expect_register(16'h000C, 32'h0000_0001, "expected number valid after the preset");
    next_seq = 32'hFFFF_FE00;
    open_series(quiet, 8'd1, 16'd9000, 16'd9000);
    open_series(busy, 8'd1, 16'd60000, 16'd60000);
    settle();

    // Busy series crosses the wrap with a gap that straddles it
    while (next_seq != 32'hFFFF_FFF0) send(fill_of(busy, 8'd1, next_seq[0], 16'd1, 16'd3));
    next_seq = 32'h0000_0010;
    send(fill_of(busy, 8'd1, 1'b0, 16'd1, 16'd3));
    mark = events_pushed;
    send(with_seq(fill_of(busy, 8'd1, 1'b0, 16'd1, 16'd3), 32'hFFFF_FFFF));
    send(with_seq(fill_of(busy, 8'd1, 1'b0, 16'd1, 16'd3), 32'h0000_0000));
    send(with_seq(fill_of(busy, 8'd1, 1'b0, 16'd1, 16'd3), 32'h0000_000F));
    send(with_seq(fill_of(busy, 8'd1, 1'b0, 16'd1, 16'd3), 32'hFFFF_FFF0));
    send(with_seq(fill_of(busy, 8'd1, 1'b0, 16'd1, 16'd3), 32'hFFFF_FFF0));
    for (int i = 0; i < 40; i++) send(fill_of(busy, 8'd1, 1'b1, 16'd1, 16'd3));
    send(fill_of(quiet, 8'd1, 1'b0, 16'd10, 16'd3));
    send(with_seq(fill_of(quiet, 8'd1, 1'b0, 16'd10, 16'd3), 32'hFFFF_FE01));
    settle();
    expect_class(mark, CLASS_LATE, RESULT_APPLIED, "late number before the wrap");
    expect_class(mark + 1, CLASS_LATE, RESULT_APPLIED, "late number after the wrap");
    expect_class(mark + 2, CLASS_LATE, RESULT_APPLIED, "last late number");
    expect_class(mark + 3, CLASS_LATE, RESULT_APPLIED, "first late number");
    expect_class(mark + 4, CLASS_REPEAT, RESULT_DUPLICATE, "repeat across the wrap");
    expect_class(mark + 45, CLASS_FRESH, RESULT_APPLIED, "quiet series after the wrap");
    expect_update(mark + 45, RESULT_APPLIED, SLOT_LIVE, 16'd8990, "quiet series after the wrap");
    expect_class(mark + 46, CLASS_REPEAT, RESULT_DUPLICATE, "old number of the quiet series");

    // A series quiet for more than half the number space
    open_series(far, 8'd1, 16'd7000, 16'd7000);
    settle();
    csr_write(16'h0008, next_seq + 32'h8000_0010);
    next_seq = next_seq + 32'h8000_0010;
    mark = events_pushed;
    send(fill_of(far, 8'd1, 1'b1, 16'd100, 16'd3));
    send(fill_of(far, 8'd1, 1'b1, 16'd100, 16'd3));
    settle();
    expect_class(mark, CLASS_FRESH, RESULT_APPLIED, "fresh event half the space after the last");
    expect_update(mark + 1, RESULT_APPLIED, SLOT_LIVE, 16'd6800, "second fresh event");

    // Expected number runs over the wrap from the top
    csr_write(16'h0008, 32'hFFFF_FFFE);
    next_seq = 32'hFFFF_FFFE;
    for (int i = 0; i < 6; i++) send(fill_of(busy, 8'd1, 1'b0, 16'd1, 16'd3));
    settle();
    expect_register(16'h0008, 32'h0000_0004, "expected number after the wrap");
  endtask

  // ==========================================================================
  // Run 7: full exception queue
  // ==========================================================================

  task automatic test_excfull();
    logic [10:0] series;
    int          record_mark;
    series = series_at(1, 8'h77);
    open_series(series, 8'd1, 16'd100, 16'd100);
    settle();

    exc_ready_percent = 0;
    csr_write(16'h0008, 32'd5000);
    next_seq = 32'd5000;
    for (int i = 0; i < 21; i++) send(with_seq(ack_of(series, 8'd1), 32'(5000 + 2 * i)));
    settle();
    idle(40);
    drain_script();
    expect_register(16'h000C, 32'h0010_0101, "STATUS with the queue full");
    expect_register(16'h0024, 32'd4, "EXC_DROPS with the queue full");
    expect_register(16'h0018, 32'd20, "GAPS with the queue full");

    // Drain in order under back-pressure
    record_mark       = seen_records.size();
    exc_ready_percent = 40;
    idle(120);
    settle();
    for (int i = 0; i < 16; i++)
      expect_record(record_mark + i, range_record(EXC_GAP, 32'(5001 + 2 * i), 32'd1), "drained record");
    expect_register(16'h000C, 32'h0000_0101, "STATUS after the drain");

    // Exactly sixteen untracked gaps fit, the seventeenth is dropped
    exc_ready_percent = 0;
    next_seq = 32'd5041;
    for (int i = 0; i < 17; i++) send(with_seq(ack_of(series, 8'd1), 32'(5043 + 3 * i)));
    settle();
    idle(30);
    drain_script();
    expect_register(16'h000C, 32'h0010_0101, "STATUS full of untracked gaps");
    expect_register(16'h0024, 32'd5, "EXC_DROPS after the second fill");
    record_mark       = seen_records.size();
    exc_ready_percent = 70;
    idle(80);
    settle();
    for (int i = 0; i < 16; i++)
      expect_record(record_mark + i, range_record(EXC_GAP_UNTRACKED, 32'(5041 + 3 * i), 32'd2), "untracked gap");

    // Counters past 256, LEGS aside
    exc_ready_percent = 0;
    csr_write(16'h0008, 32'd20000);
    for (int i = 0; i < 300; i++) send(with_seq(fill_of(series, 8'd1, i[0], 16'hFFFF, 16'(i)), 32'(20001 + 2 * i)));
    for (int i = 0; i < 300; i++) send(with_seq(fill_of(series, 8'd1, i[0], 16'd1, 16'(i)), 32'(20000 + 2 * i)));
    settle();
    csr_write(16'h0008, 32'd30000);
    send(with_seq(ack_of(series, 8'd1), 32'd31000));
    for (int i = 0; i < 300; i++) send(with_seq(ack_of(series, 8'd1), 32'(30999 - i)));
    settle();
    read_every_register();
    exc_ready_percent = 100;
    settle();
  endtask

  // ==========================================================================
  // Run 8: core reset in mid-traffic
  // ==========================================================================

  task automatic test_core_reset();
    qar_flow     flow;
    logic [10:0] series;
    int          mark;
    int          after_reset;
    logic [31:0] data;
    cycle_t      entry;
    flow   = new(32'h00C0_FFEE, 17);
    series = series_at(3, 8'hC3);

    // Session above 2^31 (R2-4)
    csr_write(16'h0008, 32'h9000_0000);
    next_seq = 32'h9000_0000;
    open_series(series, 8'd1, 16'd400, 16'd400);
    flow_traffic(flow, 200, 60, 1'b0, 70, 100);
    next_seq = next_seq + 32'd3;
    flow_traffic(flow, 100, -1, 1'b0, 70, 100);
    drain_script();

    // Reset with traffic on every port: events ignored in reset, a
    // registration offered from before edge R, a read raised just before
    flow_traffic(flow, 40, -1, 1'b0, 70, 100);
    csr_post(1'b0, 16'h0010, 32'd0);
    for (int i = 0; i < 5; i++) begin
      entry           = empty_cycle();
      entry.rst_low   = 1'b1;
      entry.ev_valid  = 1'b1;
      entry.ev        = flow.exchange_event(i % SLICES, take_seq());
      entry.leg_valid = (i == 4);
      entry.leg       = make_leg(series, 8'd2, 16'd21, 16'd800, 16'd22, 16'd900, 29'd2);
      script.push_back(entry);
    end
    for (int i = 0; i < 2; i++) begin
      entry          = empty_cycle();
      entry.ev_valid = 1'b1;
      entry.ev       = flow.exchange_event(i, take_seq());
      script.push_back(entry);
    end

    // First event at edge R, on a record that the reset emptied
    next_seq = 32'h0000_0010;
    send(fill_of(series, 8'd1, 1'b0, 16'd5, 16'd77));
    for (int i = 0; i < 4; i++) send(flow.exchange_event(i == 3 ? 4 : i, take_seq()));
    send(make_event(KIND_ACK, series, 8'd2, take_seq(), 1'b0, 16'd0, 16'd0, take_match()));
    send(fill_of(series, 8'd2, 1'b1, 16'd5, 16'd77));
    after_reset = 7;
    flow_traffic(flow, 100, -1, 1'b0, 70, 100);
    after_reset = after_reset + 100;
    while (script.size() > after_reset) @(negedge clk);
    mark = seen_updates.size();
    csr_wait();
    settle();
    expect_class(mark, CLASS_FRESH, RESULT_CLAIMED, "first event after reset, at edge R");
    expect_update(mark + 5, RESULT_APPLIED, SLOT_PEND, 16'd800, "registration offered through the reset");
    expect_update(mark + 6, RESULT_APPLIED, SLOT_LIVE, 16'd895, "fill after the reset");
    if (seen_updates[mark].seq != 32'h0000_0010) fail("first update after reset is not the event at edge R");

    // Register requests raised while the core is in reset
    gap_record(flow);
    flow_traffic(flow, 30, -1, 1'b0, 70, 100);
    hold_reset(40);
    flow_traffic(flow, 60, -1, 1'b0, 70, 100);
    while (script.size() != 0 && !script[0].rst_low) @(negedge clk);
    csr_post(1'b0, 16'h0014, 32'd0);
    csr_post(1'b1, 16'h0008, 32'h0000_7000);
    csr_wait();
    drain_script();
    next_seq = 32'h0000_7000;
    flow_traffic(flow, 60, -1, 1'b0, 70, 100);
    settle();

    // One-cycle pulse
    gap_record(flow);
    flow_traffic(flow, 40, -1, 1'b0, 70, 100);
    hold_reset(1);
    flow_traffic(flow, 60, -1, 1'b0, 70, 100);
    settle();
    csr_read(16'h0008, data);
    csr_read(16'h000C, data);
    if (!data[0]) fail("expected number not valid after the events that followed the reset");
  endtask

  // ==========================================================================
  // Run 9: resets during register accesses, DR-08
  // ==========================================================================

  task automatic test_csr_reset();
    qar_flow flow;
    int      delays [6] = '{0, 3, 7, 12, 20, 30};
    flow = new(32'h5EED_0009, 41);
    next_seq = 32'h0001_0000;
    flow_traffic(flow, 80, -1, 1'b0, 60, 100);
    drain_script();

    // Core reset at several points of a read and of a write
    foreach (delays[i]) begin
      gap_record(flow);
      csr_post(1'b0, 16'h0010, 32'd0);
      wait_host(HOST_WAIT_ACK);
      flow_traffic(flow, delays[i], -1, 1'b0, 60, 100);
      hold_reset(3);
      flow_traffic(flow, 60, -1, 1'b0, 60, 100);
      csr_wait();
      drain_script();

      gap_record(flow);
      csr_post(1'b1, 16'h0008, next_seq + 32'd40);
      wait_host(HOST_WAIT_ACK);
      flow_traffic(flow, delays[i], -1, 1'b0, 60, 100);
      hold_reset(2 + i);
      flow_traffic(flow, 80, -1, 1'b0, 60, 100);
      csr_wait();
      drain_script();
    end

    // Acknowledge held high through a core reset
    gap_record(flow);
    csr_post(1'b0, 16'h0014, 32'd0, 6);
    wait_host(HOST_HOLD);
    flow_traffic(flow, 5, -1, 1'b0, 60, 100);
    hold_reset(4);
    flow_traffic(flow, 60, -1, 1'b0, 60, 100);
    csr_wait();
    drain_script();

    // Register port reset alone, with a read and then a write in flight
    flow_traffic(flow, 400, -1, 1'b0, 60, 100);
    csr_post(1'b0, 16'h0010, 32'd0, 0, 1);
    csr_post(1'b0, 16'h0010, 32'd0);
    for (int after = 0; after < 4; after++) begin
      csr_post(1'b1, 16'h0008, next_seq + 32'd100 + 32'(after * 300), 0, after);
      csr_post(1'b0, 16'h0008, 32'd0);
    end
    csr_post(1'b1, 16'h0004, 32'd1, 0, 0);
    csr_wait();
    drain_script();
    settle();
    read_every_register();
  endtask

  // ==========================================================================
  // Run 10: register map
  // ==========================================================================

  task automatic test_regmap();
    qar_flow     flow;
    logic [31:0] data;
    logic [15:0] unmapped [10] = '{16'h0030, 16'h0034, 16'h003C, 16'h0040, 16'h0100,
                                   16'h1008, 16'h4010, 16'h8004, 16'hFFFC, 16'h0FF0};
    flow = new(32'h0000_F00D, 77);

    expect_register(16'h0000, ID_BASE + SLICES, "ID");
    expect_register(16'h0003, ID_BASE + SLICES, "ID with address bits 1:0 set");
    expect_register(16'h0004, 32'd0, "CONTROL");
    expect_register(16'h0008, 32'd0, "SEQ_EXPECT after reset");
    expect_register(16'h000C, 32'd0, "STATUS after reset");
    for (int i = 4; i < REGISTERS; i++) expect_register(16'(i * 4), 32'd0, "counter after reset");

    // Every counter and status field away from 0
    next_seq = 32'd200;
    exc_ready_percent = 0;
    open_series(series_at(0, 8'h10), 8'd1, 16'd50, 16'd50);
    settle();
    send(with_seq(fill_of(series_at(0, 8'h10), 8'd1, 1'b0, 16'd60, 16'd1), 32'd205));
    send(with_seq(fill_of(series_at(0, 8'h10), 8'd1, 1'b0, 16'd1, 16'd1), 32'd203));
    send(with_seq(fill_of(series_at(0, 8'h10), 8'd1, 1'b0, 16'd1, 16'd1), 32'd205));
    send(with_seq(fill_of(series_at(0, 8'h10), 8'd1, 1'b0, 16'd1, 16'd1), 32'd210));
    settle();
    for (int i = 0; i < REGISTERS; i++) csr_read(16'(i * 4 + 1), data);
    expect_register(16'h000C, 32'h0002_0031, "STATUS with ranges and records");
    exc_ready_percent = 100;
    settle();

    // Unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      csr_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'd0, "unmapped address");
    end
    csr_write(16'h0010, 32'h1234_5678);
    csr_write(16'h0000, 32'h0);
    csr_write(16'h000C, 32'h0);
    expect_register(16'h0000, ID_BASE + SLICES, "ID after a write");
    read_every_register();

    // CONTROL bit 0 alone clears
    csr_write(16'h0004, 32'hFFFF_FFFE);
    read_every_register();
    csr_write(16'h0007, 32'h0000_0001);
    read_every_register();
    expect_register(16'h0010, 32'd0, "EVENTS after CONTROL clear");

    // CONTROL clear while every cycle counts an event and a registration
    flow_traffic(flow, 120, -1, 1'b0, 100, 100);
    csr_post(1'b1, 16'h0004, 32'd1);
    flow_traffic(flow, 60, -1, 1'b0, 100, 100);
    csr_wait();
    drain_script();
    settle();
    read_every_register();

    // SEQ_EXPECT write against an event in every cycle
    send(with_seq(ack_of(series_at(0, 8'h10), 8'd1), next_seq + 32'd5));
    next_seq = next_seq + 32'd6;
    flow_traffic(flow, 40, -1, 1'b0, 0, 100);
    csr_post(1'b1, 16'h0008, next_seq + 32'd30);
    flow_traffic(flow, 100, -1, 1'b0, 0, 100);
    csr_wait();
    drain_script();
    settle();
    read_every_register();

    // Reads while traffic runs
    flow_traffic(flow, 300, -1, 1'b0, 80, 100);
    for (int i = 0; i < REGISTERS; i++) csr_post(1'b0, 16'(i * 4), 32'd0);
    drain_script();
    csr_wait();
    settle();
    read_every_register();
  endtask

  // ==========================================================================
  // Run 11: back-to-back results of different slices, DR-03
  // ==========================================================================

  task automatic test_merge();
    logic [10:0] series [SLICES];
    int          order [SLICES] = '{0, 4, 1, 5, 2, 6, 3, 7};
    qar_flow     flow;
    int          slice;
    flow = new(32'h00DE_0003, 5);
    for (int s = 0; s < SLICES; s++) begin
      series[s] = series_at(s, 8'(s * 29 + 3));
      open_series(series[s], 8'(s + 1), 16'd60000, 16'd60000);
    end
    settle();

    // Every slice in turn, columns in turn, and both rows of each column
    for (int round = 0; round < 6; round++)
      for (int s = 0; s < SLICES; s++)
        send(fill_of(series[s], 8'(s + 1), s[0], 16'(round * 8 + s + 1), 16'(1000 * s + round + 1)));
    for (int round = 0; round < 6; round++)
      foreach (order[i]) send(fill_of(series[order[i]], 8'(order[i] + 1), 1'b1, 16'(i + 2), 16'(777 + i)));
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 10; i++) begin
        slice = i[0] ? c + 4 : c;
        send(fill_of(series[slice], 8'(slice + 1), i[1], 16'(i + 5), 16'hFFFF));
      end
    settle();

    // Random slice each cycle, with a claim, a stale ack or a cancel between fills
    for (int i = 0; i < 400; i++) begin
      slice = flow.random.below(SLICES);
      case (flow.random.below(6))
        0:       send(cancel_of(series[slice], 8'(slice + 1), flow.random.below(2) == 1, 16'(flow.random.between(1, 40))));
        1:       send(ack_of(series[slice], 8'(slice + 1)));
        2:       send(fill_of(series_at(slice, 8'hF0), 8'(i), 1'b0, 16'(i), 16'(i * 3)));
        default: send(fill_of(series[slice], 8'(slice + 1), flow.random.below(2) == 1,
                              16'(flow.random.between(1, 60)), 16'(flow.random.next())));
      endcase
    end
    settle();
    flow_traffic(flow, 500, -1, 1'b0, 80, 100);
    settle();
  endtask

  // ==========================================================================
  // Run 12: random mix with stalls on every interface
  // ==========================================================================

  task automatic test_stress();
    qar_flow     flow;
    cycle_t      entry;
    logic [31:0] skipped [$];
    logic [31:0] recent [$];
    logic [31:0] seq;
    int          slice;
    int          choice;
    bit          hot;
    flow = new(32'h0057_2E55, 101);
    flow.early_ack_percent    = 8;
    flow.early_reject_percent = 8;
    exc_ready_percent = 75;
    garbage_when_idle = 1'b1;
    next_seq = 32'h7FFF_FF00;

    for (int t = 0; t < 2600; t++) begin
      entry = empty_cycle();
      hot   = t >= 900 && t < 1000;
      slice = hot ? 6 : flow.random.below(SLICES);
      if ((hot || flow.random.percent(85)) && flow.has_series(slice)) begin
        choice = flow.random.below(100);
        if (choice < 4) begin
          next_seq = next_seq + 32'(flow.random.between(1, 4));
          for (logic [31:0] s = next_seq - 4; s != next_seq; s++) if (flow.random.percent(50)) skipped.push_back(s);
          seq = take_seq();
        end else if (choice < 8 && skipped.size() != 0) begin
          seq = skipped[flow.random.below(skipped.size())];
        end else if (choice < 11 && recent.size() != 0) begin
          seq = recent[flow.random.below(recent.size())];
        end else begin
          seq = take_seq();
        end
        recent.push_back(seq);
        if (recent.size() > 40) void'(recent.pop_front());
        entry.ev_valid = 1'b1;
        entry.ev       = flow.exchange_event(slice, seq);
        entry.engine   = 1'b1;
        events_pushed++;
      end
      if (hot || flow.random.percent(60)) begin
        entry.leg_valid = 1'b1;
        entry.leg       = flow.registration(hot ? 6 : (flow.random.percent(30) && entry.ev_valid
                                                       ? int'(entry.ev.series[10:8])
                                                       : flow.random.below(SLICES)));
      end
      script.push_back(entry);
      if (t % 500 == 250) begin
        drain_script();
        csr_post(1'b0, 16'(flow.random.below(REGISTERS) * 4), 32'd0);
        csr_post(1'b0, 16'h000C, 32'd0);
      end
      if (t == 1500) begin
        drain_script();
        csr_post(1'b1, 16'h0008, next_seq + 32'd3);
      end
    end
    drain_script();
    csr_wait();
    settle();
  endtask

  // ==========================================================================
  // Dropped records counted past 2^18
  // ==========================================================================

  // The drop count starts again from zero behind a core reset, which the
  // bench's limit of twelve runs makes cheaper than a run of its own
  task automatic restart_core();
    exc_ready_percent = 100;
    drain_script();
    settle();
    hold_reset(6);
    idle(6);
    drain_script();
    csr_wait();
  endtask

  localparam int DROPS_MIDDLE = 'h2_0010;
  localparam int DROPS_BELOW  = 'h3_FFF0;
  localparam int DROPS_ABOVE  = 'h4_0050;

  // One-number gap ahead of every event, so each event makes a record
  task automatic gap_events(logic [10:0] series, int count);
    repeat (count) begin
      next_seq = next_seq + 32'd1;
      send(ack_of(series, 8'd1));
    end
  endtask

  // EXC_DROPS read while the next events are still dropped
  task automatic drops_in_flight(logic [10:0] series, int count, logic [31:0] low, logic [31:0] high);
    drain_script();
    csr_post(1'b0, 16'h0024, 32'd0);
    gap_events(series, count);
    csr_wait();
    if (csr_result < low || csr_result > high)
      fail($sformatf("EXC_DROPS read %h during traffic, expected %h to %h", csr_result, low, high));
  endtask

  // With every slice present, the sequence check is the only source of
  // records, so one drop per cycle is the fastest the counter can climb.
  task automatic test_drops();
    logic [10:0] series;
    series = series_at(4, 8'h2C);

    // Queue held full: sixteen records wait and every later one is dropped
    exc_ready_percent = 0;
    csr_write(16'h0008, 32'h0040_0000);
    next_seq = 32'h0040_0000;

    // Past the carry into bit 17
    gap_events(series, EXC_DEPTH + DROPS_MIDDLE);
    drops_in_flight(series, DROPS_BELOW - DROPS_MIDDLE, 32'h0002_0000, 32'(DROPS_BELOW));

    // Just below the carry into bit 18
    settle();
    expect_register(16'h0024, 32'(DROPS_BELOW), "EXC_DROPS below the carry into bit 18");

    // Past the carry into bit 18
    gap_events(series, 32);
    drops_in_flight(series, DROPS_ABOVE - DROPS_BELOW - 32, 32'h0004_0000, 32'(DROPS_ABOVE));
    settle();
    expect_register(16'h0024, 32'(DROPS_ABOVE), "EXC_DROPS past the carry into bit 18");
    expect_register(16'h0018, 32'(EXC_DEPTH + DROPS_ABOVE), "GAPS past the carry into bit 18");
  endtask

  // ==========================================================================
  // Sequence of a run
  // ==========================================================================

  initial begin : main
    logic [31:0] data;
    int          reject_claims;
    int          lost_updates;
    int          lost_records;

    failed            = 1'b0;
    events_pushed     = 0;
    reject_claims     = 0;
    lost_updates      = 0;
    lost_records      = 0;
    board             = new();
    line_random       = new(32'h2545_F491);
    exc_ready_percent = 100;
    garbage_when_idle = 1'b0;
    edge_count        = 1;
    clk_rises         = 0;
    foreach (level_history[i]) level_history[i] = 1'b0;
    foreach (reset_history[i]) reset_history[i] = 1'b1;
    last_exc_valid    = 1'b0;
    last_exc_ready    = 1'b0;
    last_exc_data     = '0;
    core_resets       = 0;
    record_resets     = 0;
    window_edges      = 0;
    window_events     = 0;
    window_legs       = 0;
    reads_checked     = 0;
    leg_stall_edges   = 0;
    exc_stall_edges   = 0;
    next_seq          = 32'd1;
    next_match        = 26'd0;
    flow_slice        = 0;
    host_state        = HOST_RESET;
    host_cycles       = 0;
    host_rdata        = 32'd0;
    csr_done_count    = 0;
    csr_result        = 32'd0;
    cfg_reset_edges   = 0;
    cfg_reset_acted   = 1'b0;
    scan_checks       = 0;
    scan_skips        = 0;
    scan_errors       = 0;
    scan_updates      = 0;
    scan_wait         = 0;
    engine_events     = 0;
    engine_holds      = 0;
    foreach (taken_versions[i]) taken_versions[i] = '0;
    host_access       = '{write: 1'b0, address: 16'd0, data: 32'd0, hold: 0, cfg_reset_after: -1};

    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    ev_valid  = 1'b0;
    ev_data   = '0;
    leg_valid = 1'b0;
    leg_data  = '0;
    exc_ready = 1'b0;
    csr_req   = 1'b0;
    csr_we    = 1'b0;
    csr_addr  = '0;
    csr_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    long_run = test_name == "excfull";

    hold_reset(6);
    idle(6);
    drain_script();
    csr_wait();
    $display("run %s, clk period %0.3f ns, cfg_clk period 10 ns", test_name, period_ns);

    case (test_name)
      "workload":   test_workload();
      "backtoback": test_backtoback();
      "acks":       begin
        test_acks();
        test_rejects();
      end
      "replaced":   test_replaced();
      "gaps":       test_gaps();
      "wrap":       test_wrap();
      "excfull":    begin
        test_excfull();
        restart_core();
        test_drops();
      end
      "core_reset": test_core_reset();
      "csr_reset":  test_csr_reset();
      "regmap":     test_regmap();
      "merge":      test_merge();
      "stress":     test_stress();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // Everything delivered, and the counters read at rest
    exc_ready_percent = 100;
    garbage_when_idle = 1'b0;
    drain_script();
    csr_wait();
    settle();
    idle(30);
    drain_script();
    if (board.primary().exc_queue.size() != 0)
      fail($sformatf("%0d exception records never left", board.primary().exc_queue.size()));
    read_every_register();
    csr_read(16'h000C, data);
    if (data[20:16] != 5'd0) fail("STATUS shows records queued at the end");
    if (seen_updates.size() != 0 && scan_checks == 0) fail("updates were seen but no scan_en pulse was checked");

    $display("checked %0d updates, %0d exception records, %0d reads over %0d cycles",
             seen_updates.size(), seen_records.size(), reads_checked, edge_count);
    foreach (seen_updates[i]) begin
      if (seen_updates[i].kind == KIND_REJECT && seen_updates[i].result == RESULT_CLAIMED) reject_claims++;
      if (seen_updates[i].result == RESULT_LOST) lost_updates++;
    end
    foreach (seen_records[i]) if (seen_records[i][3:0] == EXC_REJECT_LOST) lost_records++;
    $display("%0d rejects claimed or remembered, %0d updates LOST, %0d REJECT_LOST records",
             reject_claims, lost_updates, lost_records);
    $display("leg_ready low against an offer %0d cycles, exc_ready low against a record %0d cycles, at most %0d hypotheses",
             leg_stall_edges, exc_stall_edges, board.most_hypotheses);
    $display("%0d core resets after the first, %0d of them with a record on exc_data", core_resets, record_resets);
    $display("scan_en pulses: %0d checked, %0d skipped, %0d errors",
             scan_checks, scan_skips, scan_errors);
    $display("COVER_R3_1: %0d generator events after their registration handshake, %0d held for one",
             engine_events, engine_holds);
    $display("BENCH PASS");
    $finish;
  end

  // Simulated time limit on top of the edge limit. The excfull run counts
  // drops past 2^18, so it alone gets the longer limits.
  initial begin : watchdog
    #(60us);
    if (long_run) #(260us);
    fail("watchdog: time limit reached");
  end

endmodule
