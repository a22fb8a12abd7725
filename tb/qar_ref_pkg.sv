// ============================================================================
// qar_ref_pkg.sv
// Reference model of the reconciler at its ports
// ============================================================================

package qar_ref_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int SLICES      = 8;
  localparam int RECORDS     = 256;
  localparam int RANGES      = 16;
  localparam int LEG_DEPTH   = 8;
  localparam int EXC_DEPTH   = 16;
  localparam int LATENCY     = 10;
  localparam int RING        = 16;
  localparam int HISTORY     = 256;
  localparam int REGISTERS   = 12;
  localparam int READ_MARGIN = 12;
  localparam int LEG_LOW_MIN = 3;
  localparam int HYPOTHESES  = 96;

  // Rejected versions below a reject claim that its mask covers
  localparam int REJECT_WINDOW = 64;

  // A REJECT_LOST record competes with the records of the event taken eight
  // cycles after the reject, so it joins them eight dispatch edges later
  localparam int LOST_DELAY    = 8;

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_ACK    = 2'd0;
  localparam logic [1:0] KIND_REJECT = 2'd1;
  localparam logic [1:0] KIND_FILL   = 2'd2;
  localparam logic [1:0] KIND_CANCEL = 2'd3;

  localparam logic [1:0] CLASS_FRESH  = 2'd0;
  localparam logic [1:0] CLASS_LATE   = 2'd1;
  localparam logic [1:0] CLASS_REPEAT = 2'd2;

  localparam logic [1:0] SLOT_NONE = 2'd0;
  localparam logic [1:0] SLOT_LIVE = 2'd1;
  localparam logic [1:0] SLOT_PEND = 2'd2;
  localparam logic [1:0] SLOT_REPL = 2'd3;

  localparam logic [2:0] RESULT_APPLIED   = 3'd0;
  localparam logic [2:0] RESULT_OVERFILL  = 3'd1;
  localparam logic [2:0] RESULT_NOMATCH   = 3'd2;
  localparam logic [2:0] RESULT_STALE     = 3'd3;
  localparam logic [2:0] RESULT_DUPLICATE = 3'd4;
  localparam logic [2:0] RESULT_CLAIMED   = 3'd5;
  localparam logic [2:0] RESULT_LOST      = 3'd6;

  localparam logic [3:0] EXC_GAP            = 4'd1;
  localparam logic [3:0] EXC_GAP_UNTRACKED  = 4'd2;
  localparam logic [3:0] EXC_RANGE_LOST     = 4'd3;
  localparam logic [3:0] EXC_EVENT_NO_SLICE = 4'd4;
  localparam logic [3:0] EXC_LEG_NO_SLICE   = 4'd5;
  localparam logic [3:0] EXC_REJECT_LOST    = 4'd6;

  localparam logic [27:0] COUNT_MAX = 28'hFFF_FFFF;
  localparam logic [31:0] ID_BASE   = 32'h5141_5200;

  // Register word indices
  localparam int REG_ID         = 0;
  localparam int REG_CONTROL    = 1;
  localparam int REG_SEQ_EXPECT = 2;
  localparam int REG_STATUS     = 3;
  localparam int REG_EVENTS     = 4;
  localparam int REG_LEGS       = 5;
  localparam int REG_GAPS       = 6;
  localparam int REG_LATE       = 7;
  localparam int REG_REPEATS    = 8;
  localparam int REG_EXC_DROPS  = 9;
  localparam int REG_DUPLICATES = 10;
  localparam int REG_OVERFILLS  = 11;

  // Counters, in register order from EVENTS
  localparam int COUNTERS       = 8;
  localparam int CNT_EVENTS     = 0;
  localparam int CNT_LEGS       = 1;
  localparam int CNT_GAPS       = 2;
  localparam int CNT_LATE       = 3;
  localparam int CNT_REPEATS    = 4;
  localparam int CNT_EXC_DROPS  = 5;
  localparam int CNT_DUPLICATES = 6;
  localparam int CNT_OVERFILLS  = 7;

  // --------------------------------------------------------------------------
  // Port fields
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [25:0] match_id;
    logic [15:0] price;
    logic [15:0] qty;
    logic        side;
    logic [31:0] seq;
    logic [7:0]  version;
    logic [10:0] series;
    logic [1:0]  kind;
  } event_t;

  typedef struct packed {
    logic [28:0] tag;
    logic [15:0] ask_size;
    logic [15:0] ask_price;
    logic [15:0] bid_size;
    logic [15:0] bid_price;
    logic [7:0]  version;
    logic [10:0] series;
  } leg_t;

  typedef struct packed {
    logic        fresh_record;
    logic [6:0]  state;
    logic [25:0] match_id;
    logic [15:0] remaining;
    logic [31:0] notional;
    logic [15:0] filled;
    logic        side;
    logic [31:0] seq;
    logic [7:0]  version;
    logic [10:0] series;
    logic [1:0]  slot;
    logic [1:0]  cls;
    logic [1:0]  kind;
    logic        price_differs;
    logic [2:0]  result;
  } update_t;

  // --------------------------------------------------------------------------
  // Record
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] ask_size;
    logic [15:0] ask_price;
    logic [15:0] bid_size;
    logic [15:0] bid_price;
    logic [7:0]  version;
  } slot_t;

  typedef struct packed {
    logic        seq_valid;
    logic        pend_reject;
    logic        repl_claim;
    logic        live_claim;
    logic        repl_by;
    logic        repl_valid;
    logic        pend_valid;
    logic        live_valid;
    slot_t       repl;
    slot_t       pend;
    slot_t       live;
    logic [31:0] last_seq;
  } record_t;

  // --------------------------------------------------------------------------
  // Serial arithmetic
  // --------------------------------------------------------------------------

  function automatic bit version_newer(logic [7:0] a, logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference >= 8'd1 && difference <= 8'd127;
  endfunction

  function automatic bit seq_above(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference != 32'd0 && difference < 32'h8000_0000;
  endfunction

  function automatic bit seq_at_or_below(logic [31:0] a, logic [31:0] b);
    return !seq_above(a, b);
  endfunction

  function automatic int ring_index(longint edge_number);
    return int'(((edge_number % RING) + RING) % RING);
  endfunction

  function automatic logic [27:0] saturate_count(logic [31:0] count);
    return (count > {4'd0, COUNT_MAX}) ? COUNT_MAX : count[27:0];
  endfunction

  // --------------------------------------------------------------------------
  // Field builders
  // --------------------------------------------------------------------------

  function automatic event_t make_event(logic [1:0] kind, logic [10:0] series,
                                        logic [7:0] version, logic [31:0] seq,
                                        logic side, logic [15:0] qty,
                                        logic [15:0] price, logic [25:0] match_id);
    event_t event_word;
    event_word.kind     = kind;
    event_word.series   = series;
    event_word.version  = version;
    event_word.seq      = seq;
    event_word.side     = side;
    event_word.qty      = qty;
    event_word.price    = price;
    event_word.match_id = match_id;
    return event_word;
  endfunction

  function automatic leg_t make_leg(logic [10:0] series, logic [7:0] version,
                                    logic [15:0] bid_price, logic [15:0] bid_size,
                                    logic [15:0] ask_price, logic [15:0] ask_size,
                                    logic [28:0] tag);
    leg_t leg;
    leg.series    = series;
    leg.version   = version;
    leg.bid_price = bid_price;
    leg.bid_size  = bid_size;
    leg.ask_price = ask_price;
    leg.ask_size  = ask_size;
    leg.tag       = tag;
    return leg;
  endfunction

  function automatic logic [63:0] range_record(logic [3:0] code, logic [31:0] first,
                                               logic [31:0] count);
    return {saturate_count(count), first, code};
  endfunction

  function automatic logic [63:0] lost_record(event_t event_word);
    return {9'd0, event_word.version, event_word.series, event_word.seq, EXC_REJECT_LOST};
  endfunction

  function automatic string update_text(update_t update);
    return {$sformatf("result=%0d kind=%0d class=%0d slot=%0d series=%0h version=%0d seq=%0h side=%0d ",
                      update.result, update.kind, update.cls, update.slot, update.series,
                      update.version, update.seq, update.side),
            $sformatf("filled=%0d notional=%0d remaining=%0d match=%0h price=%0d state=%b new=%0d",
                      update.filled, update.notional, update.remaining, update.match_id,
                      update.price_differs, update.state, update.fresh_record)};
  endfunction

  function automatic string event_text(event_t event_word);
    return $sformatf("kind=%0d series=%0h version=%0d seq=%0h side=%0d qty=%0d price=%0d",
                     event_word.kind, event_word.series, event_word.version,
                     event_word.seq, event_word.side, event_word.qty, event_word.price);
  endfunction

  // --------------------------------------------------------------------------
  // One clock edge as seen at the ports
  // --------------------------------------------------------------------------

  // Outputs are the values present just before the edge, inputs the values
  // sampled at it. reset marks an edge at which the core is held in reset.
  // judge is clear while the outputs are undefined, which is before the
  // second rising edge after time zero and just after the first edge of a
  // reset.
  typedef struct {
    longint        edge_number;
    bit            judge;
    bit            reset;
    bit            reset_before;
    bit            reset_before2;
    bit            ev_valid;
    event_t        ev_data;
    bit            leg_taken;
    leg_t          leg_data;
    bit            exc_ready;
    bit            pos_valid;
    logic [159:0]  pos_data;
    bit            leg_ready;
    bit            exc_valid;
    logic [63:0]   exc_data;
  } edge_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class qar_ref;

    // Records and sequence check
    record_t     records [SLICES][RECORDS];
    bit          written [SLICES][RECORDS];
    logic [31:0] expect_seq;
    bit          expect_valid;
    bit          range_valid [RANGES];
    logic [31:0] range_first [RANGES];
    logic [31:0] range_last  [RANGES];

    // Pipeline, by edge number modulo RING
    bit          event_ring_valid  [RING];
    event_t      event_ring        [RING];
    bit          leg_ring_valid    [RING];
    leg_t        leg_ring          [RING];
    bit          update_ring_valid [RING];
    update_t     update_ring       [RING];
    bit          lost_ring_valid   [RING];
    logic [63:0] lost_ring         [RING];

    // Queues
    leg_t        leg_queue [$];
    logic [63:0] exc_queue [$];
    int          exc_idle_edges;
    logic [63:0] exc_last_record;

    // Counters as bounds: a CONTROL clear in flight leaves every counter
    // between its value cleared at the latest possible edge (low) and its
    // value not cleared or cleared at the earliest edge (high).
    logic [31:0] counter_low   [COUNTERS];
    logic [31:0] counter_high  [COUNTERS];
    logic [31:0] counter_first [COUNTERS];
    bit          clear_open;
    bit          clear_started;
    longint      clear_from;

    // Register values after each edge, for reads whose edge is not known
    logic [31:0] history_low   [HISTORY][REGISTERS];
    logic [31:0] history_high  [HISTORY][REGISTERS];
    bit          history_valid [HISTORY];

    // Register write under test
    bit          write_done;
    bit          write_now;
    int          write_index;
    logic [31:0] write_data;

    function new();
      clear_core();
      foreach (history_valid[i]) history_valid[i] = 1'b0;
      clear_open    = 1'b0;
      clear_started = 1'b0;
      clear_from    = 0;
      write_done    = 1'b0;
      write_now     = 1'b0;
      write_index   = 0;
      write_data    = 32'd0;
    endfunction

    function qar_ref copy();
      qar_ref twin;
      twin = new this;
      return twin;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void clear_core();
      foreach (records[s, r]) begin
        records[s][r] = '0;
        written[s][r] = 1'b0;
      end
      expect_seq   = 32'd0;
      expect_valid = 1'b0;
      foreach (range_valid[i]) begin
        range_valid[i] = 1'b0;
        range_first[i] = 32'd0;
        range_last[i]  = 32'd0;
      end
      foreach (event_ring_valid[i]) begin
        event_ring_valid[i]  = 1'b0;
        event_ring[i]        = '0;
        leg_ring_valid[i]    = 1'b0;
        leg_ring[i]          = '0;
        update_ring_valid[i] = 1'b0;
        update_ring[i]       = '0;
        lost_ring_valid[i]   = 1'b0;
        lost_ring[i]         = '0;
      end
      leg_queue.delete();
      exc_queue.delete();
      exc_idle_edges   = 0;
      exc_last_record  = '0;
      foreach (counter_low[i]) begin
        counter_low[i]   = 32'd0;
        counter_high[i]  = 32'd0;
        counter_first[i] = 32'd0;
      end
    endfunction

    function void count(int counter);
      counter_low[counter]++;
      counter_high[counter]++;
      counter_first[counter]++;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function int ranges_held();
      int held;
      held = 0;
      foreach (range_valid[i]) if (range_valid[i]) held++;
      return held;
    endfunction

    function logic [31:0] register_low(int index);
      if (index >= REG_EVENTS && index < REG_EVENTS + COUNTERS) return counter_low[index - REG_EVENTS];
      return register_value(index);
    endfunction

    function logic [31:0] register_high(int index);
      if (index >= REG_EVENTS && index < REG_EVENTS + COUNTERS) return counter_high[index - REG_EVENTS];
      return register_value(index);
    endfunction

    function logic [31:0] register_value(int index);
      logic [31:0] status;
      case (index)
        REG_ID:         return ID_BASE + SLICES;
        REG_CONTROL:    return 32'd0;
        REG_SEQ_EXPECT: return expect_seq;
        REG_STATUS: begin
          status        = 32'd0;
          status[0]     = expect_valid;
          status[8:4]   = 5'(ranges_held());
          status[20:16] = 5'(exc_queue.size());
          return status;
        end
        default:        return 32'd0;
      endcase
    endfunction

    // Reset edges stay in the history: a counter may count an edge late, so
    // a read just after edge R can see the cleared value.
    function void record_history(longint edge_number);
      int position;
      position = int'(edge_number % HISTORY);
      history_valid[position] = 1'b1;
      for (int i = 0; i < REGISTERS; i++) begin
        history_low[position][i]  = register_low(i);
        history_high[position][i] = register_high(i);
      end
    endfunction

    // True when the register could hold value at some edge in first..last
    function bit history_has(int index, logic [31:0] value, longint first, longint last);
      int position;
      for (longint e = first; e <= last; e++) begin
        if (e < 0) continue;
        position = int'(e % HISTORY);
        if (history_valid[position] && value >= history_low[position][index]
            && value <= history_high[position][index]) return 1'b1;
      end
      return 1'b0;
    endfunction

    function string history_text(int index, longint first, longint last);
      string       text;
      logic [31:0] previous_low;
      logic [31:0] previous_high;
      bit          started;
      int          position;
      text    = "";
      started = 1'b0;
      for (longint e = first; e <= last; e++) begin
        if (e < 0) continue;
        position = int'(e % HISTORY);
        if (!history_valid[position]) continue;
        if (!started || history_low[position][index] != previous_low
            || history_high[position][index] != previous_high) begin
          if (history_low[position][index] == history_high[position][index])
            text = {text, $sformatf(" %0h", history_low[position][index])};
          else
            text = {text, $sformatf(" %0h..%0h", history_low[position][index], history_high[position][index])};
          previous_low  = history_low[position][index];
          previous_high = history_high[position][index];
          started       = 1'b1;
        end
      end
      return text;
    endfunction

    // CONTROL clear in flight: it can take effect at this edge
    function void clear_candidate();
      foreach (counter_low[i]) begin
        counter_low[i] = 32'd0;
        if (!clear_started) counter_first[i] = 32'd0;
      end
      clear_started = 1'b1;
    endfunction

    // CONTROL clear acknowledged (performed) or abandoned (maybe not)
    function void clear_close(bit performed);
      if (performed && clear_started) foreach (counter_high[i]) counter_high[i] = counter_first[i];
      clear_open    = 1'b0;
      clear_started = 1'b0;
    endfunction

    // Register write at this edge, after the event classified at it
    function void apply_write();
      if (write_index == REG_SEQ_EXPECT) begin
        expect_seq   = write_data;
        expect_valid = 1'b1;
        foreach (range_valid[i]) range_valid[i] = 1'b0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Exception queue
    // ------------------------------------------------------------------------

    function void offer_records(logic [63:0] made [$]);
      foreach (made[i]) begin
        if (i == 0 && exc_queue.size() < EXC_DEPTH) exc_queue.push_back(made[i]);
        else count(CNT_EXC_DROPS);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sequence check
    // ------------------------------------------------------------------------

    function int lowest_free_range();
      foreach (range_valid[i]) if (!range_valid[i]) return i;
      return -1;
    endfunction

    function logic [1:0] classify(logic [31:0] seq, ref logic [63:0] made [$]);
      int entry;
      if (!expect_valid) begin
        expect_seq   = seq + 32'd1;
        expect_valid = 1'b1;
        return CLASS_FRESH;
      end

      if (seq == expect_seq || seq_above(seq, expect_seq)) begin
        if (seq != expect_seq) begin
          count(CNT_GAPS);
          entry = lowest_free_range();
          if (entry >= 0) begin
            range_valid[entry] = 1'b1;
            range_first[entry] = expect_seq;
            range_last[entry]  = seq - 32'd1;
            made.push_back(range_record(EXC_GAP, expect_seq, seq - expect_seq));
          end else begin
            made.push_back(range_record(EXC_GAP_UNTRACKED, expect_seq, seq - expect_seq));
          end
        end
        expect_seq = seq + 32'd1;
        return CLASS_FRESH;
      end

      foreach (range_valid[i]) begin
        if (range_valid[i] && seq_at_or_below(range_first[i], seq)
            && seq_at_or_below(seq, range_last[i])) begin
          count(CNT_LATE);
          if (range_first[i] == range_last[i]) begin
            range_valid[i] = 1'b0;
          end else if (seq == range_first[i]) begin
            range_first[i] = seq + 32'd1;
          end else if (seq == range_last[i]) begin
            range_last[i] = seq - 32'd1;
          end else begin
            entry = lowest_free_range();
            if (entry >= 0) begin
              range_valid[entry] = 1'b1;
              range_first[entry] = seq + 32'd1;
              range_last[entry]  = range_last[i];
            end else begin
              made.push_back(range_record(EXC_RANGE_LOST, seq + 32'd1, range_last[i] - seq));
            end
            range_last[i] = seq - 32'd1;
          end
          return CLASS_LATE;
        end
      end

      count(CNT_REPEATS);
      return CLASS_REPEAT;
    endfunction

    // ------------------------------------------------------------------------
    // Record resolution
    // ------------------------------------------------------------------------

    static function logic [1:0] find_slot(record_t record, logic [7:0] version);
      if (record.live_valid && record.live.version == version) return SLOT_LIVE;
      if (record.pend_valid && record.pend.version == version) return SLOT_PEND;
      if (record.repl_valid && record.repl.version == version) return SLOT_REPL;
      return SLOT_NONE;
    endfunction

    static function bit newer_than_all(record_t record, logic [7:0] version);
      if (record.live_valid && !version_newer(version, record.live.version)) return 1'b0;
      if (record.pend_valid && !version_newer(version, record.pend.version)) return 1'b0;
      if (record.repl_valid && !version_newer(version, record.repl.version)) return 1'b0;
      return 1'b1;
    endfunction

    // The test for a claim leaves out a reject claim in PEND
    static function bit newer_than_held(record_t record, logic [7:0] version);
      if (record.live_valid && !version_newer(version, record.live.version)) return 1'b0;
      if (record.pend_valid && !record.pend_reject && !version_newer(version, record.pend.version)) return 1'b0;
      if (record.repl_valid && !version_newer(version, record.repl.version)) return 1'b0;
      return 1'b1;
    endfunction

    // REPL newer than LIVE; an empty LIVE is taken as older than any version
    static function bit repl_over_live(record_t record);
      return !record.live_valid || version_newer(record.repl.version, record.live.version);
    endfunction

    // REPL is free when empty, or older than both the arriving version and
    // LIVE. With LIVE empty a valid REPL still waits for its ack.
    static function bit repl_free(record_t record, logic [7:0] version);
      if (!record.repl_valid) return 1'b1;
      return record.live_valid && version_newer(version, record.repl.version)
             && version_newer(record.live.version, record.repl.version);
    endfunction

    static function bit holds_reject_claim(record_t record);
      return record.pend_valid && record.pend_reject;
    endfunction

    // How far v lies below a PEND reject claim, 1 to 127, else 0
    static function int below_claim(record_t record, logic [7:0] version);
      logic [7:0] distance;
      if (!holds_reject_claim(record) || !version_newer(record.pend.version, version)) return 0;
      distance = record.pend.version - version;
      return int'(distance);
    endfunction

    // Mask bit i of the reject claim p marks the rejected version p - 1 - i
    static function bit remembered(record_t record, logic [7:0] version);
      logic [63:0] mask;
      int          distance;
      mask     = record.pend[71:8];
      distance = below_claim(record, version);
      return distance >= 1 && distance <= REJECT_WINDOW && mask[distance - 1];
    endfunction

    static function void set_remembered(ref record_t record, input logic [7:0] version, input bit value);
      logic [63:0] mask;
      mask = record.pend[71:8];
      mask[below_claim(record, version) - 1] = value;
      record.pend[71:8] = mask;
    endfunction

    static function logic [15:0] side_size(slot_t slot, logic side);
      return side ? slot.ask_size : slot.bid_size;
    endfunction

    static function logic [15:0] side_price(slot_t slot, logic side);
      return side ? slot.ask_price : slot.bid_price;
    endfunction

    // REPL takes the newer of the old LIVE and the old REPL
    static function void repl_takes_newer(ref record_t record, input record_t old);
      bit take_live;
      if (old.live_valid && old.repl_valid) take_live = version_newer(old.live.version, old.repl.version);
      else take_live = old.live_valid;
      if (take_live) begin
        record.repl       = old.live;
        record.repl_valid = 1'b1;
        record.repl_claim = old.live_claim;
      end else if (old.repl_valid) begin
        record.repl       = old.repl;
        record.repl_valid = 1'b1;
        record.repl_claim = old.repl_claim;
      end else begin
        record.repl       = '0;
        record.repl_valid = 1'b0;
        record.repl_claim = 1'b0;
      end
    endfunction

    static function void empty_pend(ref record_t record);
      record.pend        = '0;
      record.pend_valid  = 1'b0;
      record.pend_reject = 1'b0;
    endfunction

    // Claim by an ack, a fill or a cancel
    static function void claim_live(ref record_t record, input event_t event_word);
      record_t old;
      old = record;
      if (old.pend_valid && !old.pend_reject) begin
        record.repl       = old.pend;
        record.repl_valid = 1'b1;
        record.repl_claim = 1'b0;
      end else begin
        repl_takes_newer(record, old);
      end
      record.repl_by = 1'b0;
      if (!(old.pend_valid && old.pend_reject && version_newer(old.pend.version, event_word.version)))
        empty_pend(record);
      record.live         = '0;
      record.live.version = event_word.version;
      record.live_valid   = 1'b1;
      record.live_claim   = 1'b1;
      if (event_word.kind == KIND_FILL || event_word.kind == KIND_CANCEL) begin
        if (event_word.side) record.live.ask_size = event_word.qty;
        else record.live.bid_size = event_word.qty;
      end
    endfunction

    // Late fill or cancel that claims REPL
    static function void claim_repl(ref record_t record, input event_t event_word);
      record.repl         = '0;
      record.repl.version = event_word.version;
      record.repl_valid   = 1'b1;
      record.repl_claim   = 1'b1;
      record.repl_by      = 1'b0;
      if (event_word.side) record.repl.ask_size = event_word.qty;
      else record.repl.bid_size = event_word.qty;
    endfunction

    function void resolve_ack(ref record_t record, input event_t event_word, ref update_t update);
      record_t    old;
      logic [1:0] slot;
      old  = record;
      slot = find_slot(record, event_word.version);
      // A reject claim in PEND matches no ack, so its version is claimed
      if (slot == SLOT_PEND && old.pend_reject) slot = SLOT_NONE;
      update.slot = slot;
      if (slot == SLOT_PEND) begin
        repl_takes_newer(record, old);
        record.live       = old.pend;
        record.live_valid = 1'b1;
        record.live_claim = 1'b0;
        record.repl_by    = 1'b0;
        empty_pend(record);
        update.result    = RESULT_APPLIED;
      end else if (slot == SLOT_REPL && repl_over_live(old) && !old.repl_claim) begin
        record.live       = old.repl;
        record.live_valid = 1'b1;
        record.live_claim = 1'b0;
        record.repl       = old.live;
        record.repl_valid = old.live_valid;
        record.repl_claim = old.live_claim;
        record.repl_by    = 1'b0;
        update.result    = RESULT_APPLIED;
      end else if (slot == SLOT_LIVE) begin
        update.result    = RESULT_STALE;
      end else if (slot == SLOT_REPL) begin
        update.result    = RESULT_STALE;
      end else if (newer_than_held(old, event_word.version)) begin
        claim_live(record, event_word);
        update.result = RESULT_CLAIMED;
      end else if (old.live_valid && version_newer(old.live.version, event_word.version)) begin
        update.result = RESULT_STALE;
      end else begin
        update.result = RESULT_NOMATCH;
      end
    endfunction

    function void resolve_quantity(ref record_t record, input event_t event_word, ref update_t update);
      record_t     old;
      logic [1:0]  slot;
      logic [15:0] size;
      logic [16:0] deficit;
      bit          claimed;
      old  = record;
      slot = find_slot(record, event_word.version);
      if (slot == SLOT_PEND && old.pend_reject) slot = SLOT_NONE;
      claimed = (slot == SLOT_LIVE && old.live_claim) || (slot == SLOT_REPL && old.repl_claim);

      if (slot != SLOT_NONE && claimed) begin
        size    = (slot == SLOT_LIVE) ? side_size(old.live, event_word.side)
                                      : side_size(old.repl, event_word.side);
        deficit = {1'b0, size} + {1'b0, event_word.qty};
        if (deficit[16]) deficit = 17'h0FFFF;
        if (slot == SLOT_LIVE) begin
          if (event_word.side) record.live.ask_size = deficit[15:0];
          else record.live.bid_size = deficit[15:0];
        end else begin
          if (event_word.side) record.repl.ask_size = deficit[15:0];
          else record.repl.bid_size = deficit[15:0];
        end
        update.slot   = slot;
        update.result = RESULT_CLAIMED;
      end else if (slot != SLOT_NONE) begin
        case (slot)
          SLOT_LIVE: size = side_size(old.live, event_word.side);
          SLOT_PEND: size = side_size(old.pend, event_word.side);
          default:   size = side_size(old.repl, event_word.side);
        endcase
        if (event_word.qty > size) begin
          size          = 16'd0;
          update.result = RESULT_OVERFILL;
        end else begin
          size          = size - event_word.qty;
          update.result = RESULT_APPLIED;
        end
        if (event_word.kind == KIND_FILL) begin
          case (slot)
            SLOT_LIVE: update.price_differs = side_price(old.live, event_word.side) != event_word.price;
            SLOT_PEND: update.price_differs = side_price(old.pend, event_word.side) != event_word.price;
            default:   update.price_differs = side_price(old.repl, event_word.side) != event_word.price;
          endcase
        end
        case (slot)
          SLOT_LIVE: if (event_word.side) record.live.ask_size = size; else record.live.bid_size = size;
          SLOT_PEND: if (event_word.side) record.pend.ask_size = size; else record.pend.bid_size = size;
          default:   if (event_word.side) record.repl.ask_size = size; else record.repl.bid_size = size;
        endcase
        update.slot      = slot;
      end else if (newer_than_held(old, event_word.version)) begin
        claim_live(record, event_word);
        update.result = RESULT_CLAIMED;
      end else if (repl_free(old, event_word.version)) begin
        claim_repl(record, event_word);
        update.result = RESULT_CLAIMED;
      end else begin
        update.result = RESULT_NOMATCH;
      end
    endfunction

    function void resolve_reject(ref record_t record, input event_t event_word, ref update_t update);
      record_t      old;
      logic [1:0]   slot;
      logic [63:0]  mask;
      logic [191:0] carried;
      int           distance;
      old  = record;
      slot = find_slot(record, event_word.version);
      update.slot = slot;
      if (slot == SLOT_PEND && !old.pend_reject) begin
        empty_pend(record);
        record.repl_by = 1'b0;
        update.result  = RESULT_APPLIED;
      end else if (slot == SLOT_REPL && repl_over_live(old) && !old.repl_claim) begin
        record.repl       = '0;
        record.repl_valid = 1'b0;
        record.repl_claim = 1'b0;
        update.result = RESULT_APPLIED;
      end else if (slot != SLOT_NONE) begin
        update.result = RESULT_STALE;
      end else if (newer_than_all(old, event_word.version)) begin
        // Old claim p and its mask move up by v - p; p lands on bit v - p - 1
        mask          = '0;
        update.result = RESULT_CLAIMED;
        if (holds_reject_claim(old)) begin
          distance = int'(8'(event_word.version - old.pend.version));
          carried  = {127'd0, old.pend[71:8], 1'b1} << (distance - 1);
          mask     = carried[63:0];
          if (carried[191:64] != '0) update.result = RESULT_LOST;
        end
        if (old.pend_valid && !old.pend_reject) begin
          record.repl       = old.pend;
          record.repl_valid = 1'b1;
          record.repl_claim = 1'b0;
          record.repl_by    = 1'b1;
        end
        record.pend         = '0;
        record.pend.version = event_word.version;
        record.pend[71:8]   = mask;
        record.pend_valid   = 1'b1;
        record.pend_reject  = 1'b1;
      end else if (old.live_valid && !old.live_claim && version_newer(old.live.version, event_word.version)) begin
        update.result = RESULT_STALE;
      end else if (below_claim(old, event_word.version) != 0) begin
        if (below_claim(old, event_word.version) <= REJECT_WINDOW) begin
          set_remembered(record, event_word.version, 1'b1);
          update.result = RESULT_CLAIMED;
        end else begin
          update.result = RESULT_LOST;
        end
      end else begin
        update.result = RESULT_STALE;
      end
    endfunction

    function update_t apply_event(event_t event_word, logic [1:0] cls);
      update_t  update;
      record_t  record;
      int       slice;
      int       index;
      slice  = int'(event_word.series[10:8]);
      index  = int'(event_word.series[7:0]);
      record = records[slice][index];

      update          = '0;
      update.kind     = event_word.kind;
      update.cls      = cls;
      update.series   = event_word.series;
      update.version  = event_word.version;
      update.seq      = event_word.seq;
      update.side     = event_word.side;
      update.match_id = event_word.match_id;
      update.fresh_record = !written[slice][index];

      if (cls == CLASS_REPEAT && record.seq_valid && seq_at_or_below(event_word.seq, record.last_seq)) begin
        update.result = RESULT_DUPLICATE;
        update.state  = record[254:248];
        return update;
      end

      case (event_word.kind)
        KIND_ACK:    resolve_ack(record, event_word, update);
        KIND_REJECT: resolve_reject(record, event_word, update);
        default:     resolve_quantity(record, event_word, update);
      endcase

      // Remaining is read wherever the named version sits after the update
      case (find_slot(record, event_word.version))
        SLOT_LIVE: if (!record.live_claim) update.remaining = side_size(record.live, event_word.side);
        SLOT_PEND: if (!record.pend_reject) update.remaining = side_size(record.pend, event_word.side);
        SLOT_REPL: if (!record.repl_claim) update.remaining = side_size(record.repl, event_word.side);
        default:   update.remaining = 16'd0;
      endcase

      if (event_word.kind == KIND_FILL) begin
        update.filled   = event_word.qty;
        update.notional = 32'(event_word.qty) * 32'(event_word.price);
      end

      if (!record.seq_valid || seq_above(event_word.seq, record.last_seq)) record.last_seq = event_word.seq;
      record.seq_valid = 1'b1;
      records[slice][index] = record;
      written[slice][index] = 1'b1;
      update.state = record[254:248];
      return update;
    endfunction

    function void apply_leg(leg_t leg);
      record_t    record;
      record_t    old;
      logic [1:0] slot;
      slot_t      incoming;
      int         slice;
      int         index;
      slice  = int'(leg.series[10:8]);
      index  = int'(leg.series[7:0]);
      record = records[slice][index];
      old    = record;

      incoming.version   = leg.version;
      incoming.bid_price = leg.bid_price;
      incoming.bid_size  = leg.bid_size;
      incoming.ask_price = leg.ask_price;
      incoming.ask_size  = leg.ask_size;

      slot = find_slot(record, leg.version);
      if (slot == SLOT_LIVE && old.live_claim) begin
        record.live.bid_price = leg.bid_price;
        record.live.ask_price = leg.ask_price;
        record.live.bid_size  = (leg.bid_size > old.live.bid_size) ? leg.bid_size - old.live.bid_size : 16'd0;
        record.live.ask_size  = (leg.ask_size > old.live.ask_size) ? leg.ask_size - old.live.ask_size : 16'd0;
        record.live_claim     = 1'b0;
      end else if (slot == SLOT_REPL && old.repl_claim) begin
        record.repl.bid_price = leg.bid_price;
        record.repl.ask_price = leg.ask_price;
        record.repl.bid_size  = (leg.bid_size > old.repl.bid_size) ? leg.bid_size - old.repl.bid_size : 16'd0;
        record.repl.ask_size  = (leg.ask_size > old.repl.ask_size) ? leg.ask_size - old.repl.ask_size : 16'd0;
        record.repl_claim     = 1'b0;
      end else if (slot == SLOT_PEND && old.pend_reject) begin
        empty_pend(record);
        record.repl_by = 1'b0;
      end else if (slot != SLOT_NONE) begin
        // repeated registration
      end else if (newer_than_all(old, leg.version)) begin
        if (old.pend_valid && !old.pend_reject) begin
          record.repl       = old.pend;
          record.repl_valid = 1'b1;
          record.repl_claim = 1'b0;
          record.repl_by    = 1'b1;
        end
        record.pend        = incoming;
        record.pend_valid  = 1'b1;
        record.pend_reject = 1'b0;
      end else if (remembered(old, leg.version)) begin
        // registration of a rejected version, dropped and forgotten
        set_remembered(record, leg.version, 1'b0);
      end else if (repl_free(old, leg.version)) begin
        record.repl       = incoming;
        record.repl_valid = 1'b1;
        record.repl_claim = 1'b0;
        record.repl_by    = 1'b0;
      end

      records[slice][index] = record;
      written[slice][index] = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Dispatch of one cycle
    // ------------------------------------------------------------------------

    function string dispatch(longint edge_number);
      int          position;
      int          position_now;
      int          target;
      bit          event_valid;
      event_t      event_word;
      int          event_slice;
      logic [1:0]  cls;
      update_t     update;
      logic [63:0] made [$];
      leg_t        candidates [$];
      int          chosen;
      bit          blocked [SLICES];
      int          leg_slice;
      logic [63:0] event_records [$];
      logic [63:0] leg_records [$];

      position     = ring_index(edge_number - 2);
      position_now = ring_index(edge_number);
      event_valid  = event_ring_valid[position];
      event_word   = event_ring[position];
      event_slice = -1;

      // Sequence check and event dispatch
      if (event_valid) begin
        cls = classify(event_word.seq, made);
        if (int'(event_word.series[10:8]) >= SLICES) begin
          event_records.push_back({7'd0, event_word.kind, event_word.version, event_word.series,
                                   event_word.seq, EXC_EVENT_NO_SLICE});
        end else begin
          event_slice = int'(event_word.series[10:8]);
          update      = apply_event(event_word, cls);
          target      = ring_index(edge_number + LATENCY - 2);
          update_ring_valid[target] = 1'b1;
          update_ring[target]       = update;
          if (update.result == RESULT_LOST) begin
            target = ring_index(edge_number + LOST_DELAY);
            lost_ring_valid[target] = 1'b1;
            lost_ring[target]       = lost_record(event_word);
          end
        end
      end

      // Registration choice
      foreach (leg_queue[i]) candidates.push_back(leg_queue[i]);
      if (leg_ring_valid[position]) begin
        if (int'(leg_ring[position].series[10:8]) >= SLICES) begin
          leg_records.push_back({12'd0, leg_ring[position].tag, leg_ring[position].version,
                                 leg_ring[position].series, EXC_LEG_NO_SLICE});
        end else begin
          candidates.push_back(leg_ring[position]);
        end
      end

      foreach (blocked[i]) blocked[i] = 1'b0;
      chosen = -1;
      foreach (candidates[i]) begin
        leg_slice = int'(candidates[i].series[10:8]);
        if (leg_slice != event_slice && !blocked[leg_slice]) begin
          chosen = i;
          break;
        end
        blocked[leg_slice] = 1'b1;
      end

      if (chosen >= 0) apply_leg(candidates[chosen]);
      leg_queue.delete();
      foreach (candidates[i]) if (i != chosen) leg_queue.push_back(candidates[i]);

      // Records of the cycle, in their order
      foreach (event_records[i]) made.push_back(event_records[i]);
      foreach (leg_records[i]) made.push_back(leg_records[i]);
      if (lost_ring_valid[position_now]) made.push_back(lost_ring[position_now]);
      lost_ring_valid[position_now] = 1'b0;
      offer_records(made);

      if (leg_queue.size() > LEG_DEPTH)
        return $sformatf("registration queue holds %0d registrations, more than %0d (leg_ready high too long)",
                         leg_queue.size(), LEG_DEPTH);
      return "";
    endfunction

    function int legs_waiting(longint edge_number);
      int waiting;
      waiting = leg_queue.size();
      if (leg_ring_valid[ring_index(edge_number - 1)]) waiting++;
      if (leg_ring_valid[ring_index(edge_number - 2)]) waiting++;
      return waiting;
    endfunction

    // ------------------------------------------------------------------------
    // Outputs before an edge
    // ------------------------------------------------------------------------

    function string check_outputs(edge_t port, bit expected_valid, update_t expected);
      // Idle from the second edge in reset until edge R
      if (port.reset_before) begin
        if (port.pos_valid || port.pos_data != '0)
          return $sformatf("pos_valid=%0d pos_data=%h while the core is in reset", port.pos_valid, port.pos_data);
        if (port.leg_ready) return "leg_ready high while the core is in reset";
        if (port.exc_valid) return "exc_valid high while the core is in reset";
        if (port.exc_data != '0) return $sformatf("exc_data=%h while the core is in reset", port.exc_data);
      end else if (port.reset_before2 && !port.leg_ready) begin
        return "leg_ready low after edge R";
      end

      // Position update
      if (!port.pos_valid && port.pos_data != '0)
        return $sformatf("pos_data=%h while pos_valid is low", port.pos_data);
      if (expected_valid && !port.pos_valid) begin
        if (!(port.reset && !port.reset_before))
          return $sformatf("missing update: expected %s", update_text(expected));
      end else if (!expected_valid && port.pos_valid) begin
        return $sformatf("unexpected update: got %s", update_text(update_t'(port.pos_data)));
      end else if (expected_valid && port.pos_data != 160'(expected)) begin
        return $sformatf("update differs:\n  expected %s\n  got      %s",
                         update_text(expected), update_text(update_t'(port.pos_data)));
      end
      if (expected_valid && port.pos_valid) begin
        if (expected.result == RESULT_DUPLICATE) count(CNT_DUPLICATES);
        if (expected.result == RESULT_OVERFILL) count(CNT_OVERFILLS);
      end

      // Exception record
      if (port.exc_valid) begin
        if (exc_queue.size() == 0)
          return $sformatf("exception record %h offered, none expected", port.exc_data);
        if (port.exc_data != exc_queue[0])
          return $sformatf("exception record differs: expected %h got %h", exc_queue[0], port.exc_data);
        if (port.exc_ready) void'(exc_queue.pop_front());
        exc_idle_edges  = 0;
        exc_last_record = port.exc_data;
      end else begin
        // Zero after a core reset, then the last record offered
        if (port.exc_data != exc_last_record)
          return $sformatf("exc_data=%h while exc_valid is low, expected the last record offered, %h",
                           port.exc_data, exc_last_record);
        if (exc_queue.size() != 0 && port.exc_ready && !port.reset_before) begin
          exc_idle_edges++;
          if (exc_idle_edges > 24)
            return $sformatf("exception record %h not offered within 24 cycles", exc_queue[0]);
        end
      end

      // Registration port
      if (!port.reset_before && !port.reset_before2 && !port.leg_ready
          && legs_waiting(port.edge_number) < LEG_LOW_MIN)
        return $sformatf("leg_ready low with only %0d registrations waiting", legs_waiting(port.edge_number));
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // One edge: check the outputs, then take the inputs
    // ------------------------------------------------------------------------

    function string step(edge_t port);
      int      position;
      bit      expected_valid;
      update_t expected;
      string   error;

      position       = ring_index(port.edge_number);
      expected_valid = update_ring_valid[position];
      expected       = update_ring[position];
      update_ring_valid[position] = 1'b0;

      if (port.judge) begin
        error = check_outputs(port, expected_valid, expected);
        if (error != "") return error;
      end

      if (port.reset) begin
        clear_core();
        record_history(port.edge_number);
        return "";
      end

      // Inputs taken at this edge
      event_ring_valid[position] = port.ev_valid;
      event_ring[position]       = port.ev_data;
      leg_ring_valid[position]   = port.leg_taken;
      leg_ring[position]         = port.leg_data;
      if (port.ev_valid) count(CNT_EVENTS);
      if (port.leg_taken) count(CNT_LEGS);

      error = dispatch(port.edge_number);
      if (error != "") return error;

      if (write_now) begin
        apply_write();
        write_now  = 1'b0;
        write_done = 1'b1;
      end

      if (clear_open && port.edge_number >= clear_from) clear_candidate();

      record_history(port.edge_number);
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Equality of the state that decides later outputs and reads
    // ------------------------------------------------------------------------

    function bit same_as(qar_ref other);
      if (expect_seq != other.expect_seq || expect_valid != other.expect_valid) return 1'b0;
      if (write_done != other.write_done) return 1'b0;
      foreach (range_valid[i]) begin
        if (range_valid[i] != other.range_valid[i]) return 1'b0;
        if (range_valid[i] && (range_first[i] != other.range_first[i]
                               || range_last[i] != other.range_last[i])) return 1'b0;
      end
      if (clear_open != other.clear_open || clear_started != other.clear_started) return 1'b0;
      foreach (counter_low[i])
        if (counter_low[i] != other.counter_low[i] || counter_high[i] != other.counter_high[i]
            || counter_first[i] != other.counter_first[i]) return 1'b0;
      if (leg_queue.size() != other.leg_queue.size() || exc_queue.size() != other.exc_queue.size())
        return 1'b0;
      foreach (leg_queue[i]) if (leg_queue[i] != other.leg_queue[i]) return 1'b0;
      foreach (exc_queue[i]) if (exc_queue[i] != other.exc_queue[i]) return 1'b0;
      if (exc_last_record != other.exc_last_record) return 1'b0;
      foreach (update_ring_valid[i]) begin
        if (update_ring_valid[i] != other.update_ring_valid[i]) return 1'b0;
        if (update_ring_valid[i] && update_ring[i] != other.update_ring[i]) return 1'b0;
        if (event_ring_valid[i] != other.event_ring_valid[i]) return 1'b0;
        if (leg_ring_valid[i] != other.leg_ring_valid[i]) return 1'b0;
        if (lost_ring_valid[i] != other.lost_ring_valid[i]) return 1'b0;
        if (lost_ring_valid[i] && lost_ring[i] != other.lost_ring[i]) return 1'b0;
      end
      foreach (records[s, r])
        if (records[s][r] != other.records[s][r] || written[s][r] != other.written[s][r]) return 1'b0;
      return 1'b1;
    endfunction

  endclass

  // ==========================================================================
  // Scoreboard over the hypotheses of when a register access was performed
  // ==========================================================================

  // The edge at which the clk side performs a register access is not visible
  // at the ports. A write that changes state forks the model once for every
  // edge at which it may have been performed, and the outputs then remove the
  // forks that they contradict.
  class qar_scoreboard;

    qar_ref      hypotheses [$];
    bit          write_open;
    bit          clear_open;
    longint      clear_open_until;
    longint      write_open_until;
    int          read_index;
    longint      access_start;
    longint      last_edge;
    int          most_hypotheses;

    function new();
      qar_ref first;
      first = new();
      hypotheses.push_back(first);
      write_open       = 1'b0;
      write_open_until = -1;
      clear_open       = 1'b0;
      clear_open_until = -1;
      read_index       = 0;
      access_start     = 0;
      last_edge        = -1;
      most_hypotheses  = 1;
    endfunction

    static function int word_index(logic [15:0] address);
      if (address[15:2] < 14'(REGISTERS)) return int'(address[15:2]);
      return -1;
    endfunction

    function qar_ref primary();
      return hypotheses[0];
    endfunction

    // Request raised on the cfg_clk side
    function void access_begin(bit write, logic [15:0] address, logic [31:0] data);
      int index;
      index        = word_index(address);
      access_start = last_edge + 1;
      if (write) begin
        if (index == REG_CONTROL && data[0]) begin
          clear_open       = 1'b1;
          clear_open_until = -1;
          foreach (hypotheses[i]) begin
            hypotheses[i].clear_open    = 1'b1;
            hypotheses[i].clear_started = 1'b0;
            hypotheses[i].clear_from    = access_start;
          end
        end
        if (index == REG_SEQ_EXPECT) begin
          write_open       = 1'b1;
          write_open_until = -1;
          foreach (hypotheses[i]) begin
            hypotheses[i].write_done  = 1'b0;
            hypotheses[i].write_now   = 1'b0;
            hypotheses[i].write_index = index;
            hypotheses[i].write_data  = data;
          end
        end
      end else begin
        read_index = index;
      end
    endfunction

    // Acknowledge seen on the cfg_clk side
    function string access_end(bit write, logic [31:0] read_data);
      qar_ref kept [$];
      string  text;
      if (write) begin
        if (clear_open) begin
          foreach (hypotheses[i]) hypotheses[i].clear_close(1'b1);
          clear_open = 1'b0;
        end
        if (write_open) begin
          foreach (hypotheses[i]) if (hypotheses[i].write_done) kept.push_back(hypotheses[i]);
          if (kept.size() == 0) return "write acknowledged but no edge fits its effect";
          hypotheses = kept;
          write_open = 1'b0;
          merge();
        end
        return "";
      end
      if (read_index < 0) begin
        if (read_data != 32'd0) return $sformatf("unmapped address read %h, expected 0", read_data);
        return "";
      end
      foreach (hypotheses[i])
        if (hypotheses[i].history_has(read_index, read_data, access_start - READ_MARGIN, last_edge))
          kept.push_back(hypotheses[i]);
      if (kept.size() == 0) begin
        text = hypotheses[0].history_text(read_index, access_start - READ_MARGIN, last_edge);
        return $sformatf("register %0h read %h, expected one of%s", read_index * 4, read_data, text);
      end
      hypotheses = kept;
      merge();
      return "";
    endfunction

    // Register port reset with a request in flight: a write may or may not
    // have been performed, and is never performed after the clk side resets.
    function void access_abandon(longint settle_edges);
      if (write_open) write_open_until = last_edge + settle_edges;
      if (clear_open) clear_open_until = last_edge + settle_edges;
    endfunction

    function void merge();
      qar_ref kept [$];
      bit     found;
      if (hypotheses.size() < 2) return;
      foreach (hypotheses[i]) begin
        found = 1'b0;
        foreach (kept[j]) if (!found && kept[j].same_as(hypotheses[i])) found = 1'b1;
        if (!found) kept.push_back(hypotheses[i]);
      end
      hypotheses = kept;
    endfunction

    function string step(edge_t port);
      qar_ref next [$];
      qar_ref fork_copy;
      string  first_error;
      string  error;
      int     count;

      last_edge = port.edge_number;

      if (write_open && write_open_until >= 0 && port.edge_number > write_open_until) begin
        write_open = 1'b0;
        merge();
      end
      if (clear_open && clear_open_until >= 0 && port.edge_number > clear_open_until) begin
        foreach (hypotheses[i]) hypotheses[i].clear_close(1'b0);
        clear_open = 1'b0;
      end

      // A write can be performed at any edge outside reset while it is open
      if (write_open && !port.reset && port.edge_number >= access_start) begin
        count = hypotheses.size();
        for (int i = 0; i < count; i++) begin
          if (!hypotheses[i].write_done) begin
            fork_copy = hypotheses[i].copy();
            fork_copy.write_now = 1'b1;
            hypotheses.push_back(fork_copy);
          end
        end
      end

      first_error = "";
      foreach (hypotheses[i]) begin
        error = hypotheses[i].step(port);
        if (error == "") next.push_back(hypotheses[i]);
        else if (first_error == "") first_error = error;
      end
      if (next.size() == 0) return first_error;
      hypotheses = next;

      if (hypotheses.size() > 1) merge();
      if (hypotheses.size() > most_hypotheses) most_hypotheses = hypotheses.size();
      if (hypotheses.size() > HYPOTHESES)
        return $sformatf("%0d open hypotheses of register access timing", hypotheses.size());
      return "";
    endfunction

  endclass

endpackage
