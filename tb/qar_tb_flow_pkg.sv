// ============================================================================
// qar_tb_flow_pkg.sv
// Quote traffic generator for the reconciler bench
// ============================================================================

package qar_tb_flow_pkg;

  import qar_ref_pkg::*;

  localparam int SERIES_PER_SLICE = 8;
  localparam int PENDING_MAX      = 3;
  localparam int OWED_MAX         = 4;

  // --------------------------------------------------------------------------
  // Fixed-seed generator
  // --------------------------------------------------------------------------

  class qar_random;

    logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 32'd0) ? 32'h1234_5678 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Exchange side of a set of series
  // --------------------------------------------------------------------------

  // The generator plays the quoting engine and the exchange. Most fills are
  // at the quoted price, so that the price bit of the update stays
  // informative, and sizes and prices reach every bit.
  class qar_flow;

    qar_random   random;
    logic [10:0] series_of [SLICES][SERIES_PER_SLICE];
    logic [7:0]  newest    [SLICES][SERIES_PER_SLICE];
    bit          started   [SLICES][SERIES_PER_SLICE];
    logic [7:0]  pending   [SLICES][SERIES_PER_SLICE][PENDING_MAX];
    int          pending_count [SLICES][SERIES_PER_SLICE];
    logic [7:0]  acked     [SLICES][SERIES_PER_SLICE];
    bit          has_acked [SLICES][SERIES_PER_SLICE];
    logic [7:0]  older     [SLICES][SERIES_PER_SLICE];
    bit          has_older [SLICES][SERIES_PER_SLICE];
    logic [255:0] rejected [SLICES][SERIES_PER_SLICE];
    logic [255:0] registered [SLICES][SERIES_PER_SLICE];
    logic [15:0] quoted_bid [SLICES][SERIES_PER_SLICE][256];
    logic [15:0] quoted_ask [SLICES][SERIES_PER_SLICE][256];
    int          owed_index   [SLICES][$];
    logic [7:0]  owed_version [SLICES][$];
    int          burst_left   [SLICES];
    logic [25:0] match_next;
    int          early_ack_percent;
    int          early_reject_percent;
    int          jump_percent;
    bit          break_rules;

    function new(logic [31:0] seed, int series_base);
      int index;
      random               = new(seed);
      match_next           = 26'd1;
      early_ack_percent    = 3;
      early_reject_percent = 3;
      jump_percent         = 15;
      break_rules          = $test$plusargs("break_engine_rules");
      for (int s = 0; s < SLICES; s++) begin
        owed_index[s].delete();
        owed_version[s].delete();
        burst_left[s] = 0;
        for (int i = 0; i < SERIES_PER_SLICE; i++) begin
          // Spread the series over both banks and many words
          index = (series_base + i * 37 + s * 11) % RECORDS;
          series_of[s][i]     = {3'(s), 8'(index)};
          newest[s][i]        = 8'(random.between(1, 200));
          started[s][i]       = 1'b0;
          pending_count[s][i] = 0;
          acked[s][i]         = 8'd0;
          has_acked[s][i]     = 1'b0;
          older[s][i]         = 8'd0;
          has_older[s][i]     = 1'b0;
          rejected[s][i]      = '0;
          registered[s][i]    = '0;
          for (int p = 0; p < PENDING_MAX; p++) pending[s][i][p] = 8'd0;
          for (int v = 0; v < 256; v++) begin
            quoted_bid[s][i][v] = 16'd0;
            quoted_ask[s][i][v] = 16'd0;
          end
        end
      end
    endfunction

    function logic [15:0] price();
      if (random.percent(20)) return 16'(random.next());
      return 16'(random.between(100, 60000));
    endfunction

    function logic [15:0] size();
      if (random.percent(20)) return 16'(random.next());
      return 16'(random.between(50, 3000));
    endfunction

    // Quoted price, one bit away from it, or any price
    function logic [15:0] fill_price(logic [15:0] quoted);
      int choice;
      choice = random.below(100);
      if (choice < 55) return quoted;
      if (choice < 80) return quoted ^ (16'd1 << random.below(16));
      return 16'(random.next());
    endfunction

    function void add_pending(int s, int i, logic [7:0] version);
      if (pending_count[s][i] == PENDING_MAX) begin
        for (int p = 1; p < PENDING_MAX; p++) pending[s][i][p - 1] = pending[s][i][p];
        pending_count[s][i]--;
      end
      pending[s][i][pending_count[s][i]] = version;
      pending_count[s][i]++;
    endfunction

    function void drop_pending(int s, int i, int position);
      for (int p = position + 1; p < pending_count[s][i]; p++) pending[s][i][p - 1] = pending[s][i][p];
      pending_count[s][i]--;
    endfunction

    function void mark_acked(int s, int i, logic [7:0] version);
      if (has_acked[s][i] && acked[s][i] != version) begin
        older[s][i]     = acked[s][i];
        has_older[s][i] = 1'b1;
      end
      acked[s][i]     = version;
      has_acked[s][i] = 1'b1;
    endfunction

    // Registration of the next version of a series in the slice
    function leg_t registration(int s);
      int         i;
      logic [7:0] version;
      leg_t       leg;
      if (owed_index[s].size() != 0 && burst_left[s] == 0) begin
        i       = owed_index[s].pop_front();
        version = owed_version[s].pop_front();
      end else begin
        // A burst of rejects holds its registrations back
        do i = random.below(SERIES_PER_SLICE);
        while (owed_index[s].size() != 0 && i == owed_index[s][0]);
        version = newest[s][i] + 8'd1;
        newest[s][i]  = version;
        started[s][i] = 1'b1;
        add_pending(s, i, version);
      end
      leg = make_leg(series_of[s][i], version, price(), size(), price(), size(),
                     29'(random.next()));
      registered[s][i][version] = 1'b1;
      quoted_bid[s][i][version] = leg.bid_price;
      quoted_ask[s][i][version] = leg.ask_price;
      return leg;
    endfunction

    // Registrations owed in a slice are all of series i, and there is room
    function bit may_owe(int s, int i);
      if (owed_index[s].size() == 0) return 1'b1;
      return owed_index[s].size() < OWED_MAX && owed_index[s][$] == i;
    endfunction

    function void owe(int s, int i, logic [7:0] version);
      newest[s][i] = version;
      owed_index[s].push_back(i);
      owed_version[s].push_back(version);
    endfunction

    // The engine keeps two limits (specification, section 5.8): a leg goes
    // to the exchange only once registered, and each version steps by 1.
    // +break_engine_rules sets break_rules, a bad input for COVER_R3_1 in
    // which acks and rejects overtake their registrations and rejects jump
    // up to 72 versions ahead.
    function bit has_series(int s);
      if (break_rules) return 1'b1;
      for (int i = 0; i < SERIES_PER_SLICE; i++) if (started[s][i]) return 1'b1;
      return 1'b0;
    endfunction

    // One exchange event for a series in the slice
    function event_t exchange_event(int s, logic [31:0] seq);
      int         i;
      int         choice;
      int         position;
      logic [1:0] kind;
      logic [7:0] version;
      logic [15:0] qty;
      logic        side;
      i       = random.below(SERIES_PER_SLICE);
      choice  = random.below(100);
      if (!break_rules) begin
        for (int step = 0; step < SERIES_PER_SLICE && !started[s][i]; step++) i = (i + 1) % SERIES_PER_SLICE;
      end
      if (burst_left[s] != 0 && !may_owe(s, owed_index[s][0])) burst_left[s] = 0;
      if (burst_left[s] != 0) begin
        i      = owed_index[s][0];
        choice = early_ack_percent;
      end
      kind    = KIND_ACK;
      version = newest[s][i];
      qty     = 16'(random.between(1, 400));

      if (break_rules && owed_index[s].size() == 0 && started[s][i] && choice < early_ack_percent) begin
        // Ack that overtakes its own registration
        version = newest[s][i] + 8'd1;
        owe(s, i, version);
        mark_acked(s, i, version);
        kind = random.percent(50) ? KIND_ACK : KIND_FILL;
      end else if (break_rules && may_owe(s, i) && started[s][i] && choice >= early_ack_percent
                   && choice < early_ack_percent + early_reject_percent) begin
        // Reject that overtakes its registration, now and then far ahead
        version = newest[s][i] + 8'd1;
        if (random.percent(jump_percent)) version = newest[s][i] + 8'(random.between(56, 72));
        owe(s, i, version);
        kind = KIND_REJECT;
        rejected[s][i][version] = 1'b1;
        if (burst_left[s] != 0) burst_left[s]--;
        else if (random.percent(50)) burst_left[s] = random.between(1, OWED_MAX - 1);
      end else if (pending_count[s][i] != 0 && choice < 40) begin
        position = (random.percent(15)) ? pending_count[s][i] - 1 : 0;
        version  = pending[s][i][position];
        drop_pending(s, i, position);
        if (random.percent(12)) begin
          kind = KIND_REJECT;
          rejected[s][i][version] = 1'b1;
        end else begin
          kind = KIND_ACK;
          mark_acked(s, i, version);
        end
      end else if (has_acked[s][i] && choice < 88) begin
        version = acked[s][i];
        if (has_older[s][i] && random.percent(15)) version = older[s][i];
        kind = (choice < 74) ? KIND_FILL : KIND_CANCEL;
        if (random.percent(5)) qty = 16'(random.between(2000, 9000));
        else if (random.percent(3)) qty = 16'(random.next());
      end else if (has_acked[s][i] && choice < 94) begin
        version = has_older[s][i] ? older[s][i] : acked[s][i];
        kind    = KIND_ACK;
      end else if (random.percent(30)) begin
        // Reject of an old version, near the edge of the reject window
        version = newest[s][i] - 8'(random.between(1, 80));
        kind    = KIND_REJECT;
      end else begin
        version = newest[s][i] - 8'(random.between(4, 20));
        kind    = random.percent(50) ? KIND_ACK : KIND_FILL;
      end

      // Only registered versions reach the exchange
      if (!break_rules && !registered[s][i][version]) version = newest[s][i];

      // A rejected version is now and then acked or filled after all
      if (rejected[s][i][version] && kind != KIND_REJECT && random.percent(80)) kind = KIND_REJECT;
      match_next = match_next + 26'd1;
      side = random.below(2) == 1;
      return make_event(kind, series_of[s][i], version, seq, side, qty,
                        fill_price(side ? quoted_ask[s][i][version] : quoted_bid[s][i][version]),
                        match_next);
    endfunction

  endclass

endpackage
