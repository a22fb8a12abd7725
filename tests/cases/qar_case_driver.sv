// ============================================================================
// qar_case_driver.sv
// Port driver and monitor of qar_top for directed benches
// ============================================================================

module qar_case_driver #(
  // Time of the first rising edge of cfg_clk
  parameter longint CFG_PHASE_PS = 5000
);

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam longint CLK_LOW_PS   = 556;
  localparam longint CLK_HIGH_PS  = 555;
  localparam longint CFG_HALF_PS  = 5000;
  localparam int     SETTLE       = 24;
  localparam int     WAIT_LIMIT   = 200;
  localparam int     CSR_LIMIT    = 80;

  localparam logic [10:0] SERIES = {3'd2, 8'h31};

  localparam logic [1:0] KIND_ACK    = 2'd0;
  localparam logic [1:0] KIND_REJECT = 2'd1;
  localparam logic [1:0] KIND_FILL   = 2'd2;
  localparam logic [1:0] KIND_CANCEL = 2'd3;

  localparam logic [2:0] RESULT_APPLIED  = 3'd0;
  localparam logic [2:0] RESULT_OVERFILL = 3'd1;
  localparam logic [2:0] RESULT_NOMATCH  = 3'd2;
  localparam logic [2:0] RESULT_STALE    = 3'd3;
  localparam logic [2:0] RESULT_CLAIMED  = 3'd5;
  localparam logic [2:0] RESULT_LOST     = 3'd6;

  localparam logic [1:0] SLOT_NONE = 2'd0;
  localparam logic [1:0] SLOT_LIVE = 2'd1;
  localparam logic [1:0] SLOT_PEND = 2'd2;
  localparam logic [1:0] SLOT_REPL = 2'd3;

  localparam logic [3:0] EXC_GAP         = 4'd1;
  localparam logic [3:0] EXC_REJECT_LOST = 4'd6;

  localparam logic [1:0] CLASS_FRESH = 2'd0;
  localparam logic [1:0] CLASS_LATE  = 2'd1;

  localparam logic [15:0] ADDR_SEQ_EXPECT = 16'h0008;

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
  // Clocks
  // ==========================================================================

  // Each sample event fires one step before a rising edge, so a bench that
  // waits on it reads what that edge will sample. Gate-level models change
  // their outputs in the time step of the edge, and a read there would race.
  event clk_sample;
  event cfg_sample;

  initial begin : clock_core
    clk = 1'b0;
    forever begin
      #((CLK_LOW_PS - 1) * 1ps);
      -> clk_sample;
      #(1ps);
      clk = 1'b1;
      #(CLK_HIGH_PS * 1ps);
      clk = 1'b0;
    end
  end

  initial begin : clock_cfg
    cfg_clk = 1'b0;
    #((CFG_PHASE_PS - 1) * 1ps);
    forever begin
      -> cfg_sample;
      #(1ps);
      cfg_clk = 1'b1;
      #(CFG_HALF_PS * 1ps);
      cfg_clk = 1'b0;
      #((CFG_HALF_PS - 1) * 1ps);
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit done;

  function automatic void fail(string reason);
    if (done) return;
    done = 1'b1;
    $display("BENCH FAIL: %s", reason);
    $finish;
  endfunction

  function automatic void pass();
    if (done) return;
    done = 1'b1;
    $display("BENCH PASS");
    $finish;
  endfunction

  initial begin : watchdog
    #(20us);
    fail("watchdog: the run did not finish within 20 us");
  end

  // ==========================================================================
  // Words at the ports
  // ==========================================================================

  function automatic logic [111:0] event_fields(logic [1:0] kind, logic [10:0] series,
                                                logic [7:0] version, logic [31:0] seq,
                                                logic side, logic [15:0] qty,
                                                logic [15:0] price, logic [25:0] match_id);
    logic [111:0] word;
    word          = '0;
    word[1:0]     = kind;
    word[12:2]    = series;
    word[20:13]   = version;
    word[52:21]   = seq;
    word[53]      = side;
    word[69:54]   = qty;
    word[85:70]   = price;
    word[111:86]  = match_id;
    return word;
  endfunction

  function automatic logic [111:0] leg_fields(logic [10:0] series, logic [7:0] version,
                                              logic [15:0] bid_price, logic [15:0] bid_size,
                                              logic [15:0] ask_price, logic [15:0] ask_size,
                                              logic [28:0] tag);
    logic [111:0] word;
    word          = '0;
    word[10:0]    = series;
    word[18:11]   = version;
    word[34:19]   = bid_price;
    word[50:35]   = bid_size;
    word[66:51]   = ask_price;
    word[82:67]   = ask_size;
    word[111:83]  = tag;
    return word;
  endfunction

  // Words of the case series
  function automatic logic [111:0] event_word(logic [1:0] kind, logic [7:0] version,
                                              logic [31:0] seq, logic [25:0] match_id);
    return event_fields(kind, SERIES, version, seq, 1'b0, 16'd0, 16'd0, match_id);
  endfunction

  function automatic logic [111:0] fill_word(logic [7:0] version, logic [31:0] seq,
                                             logic side, logic [15:0] qty,
                                             logic [15:0] price, logic [25:0] match_id);
    return event_fields(KIND_FILL, SERIES, version, seq, side, qty, price, match_id);
  endfunction

  function automatic logic [111:0] leg_word(logic [7:0] version, logic [15:0] bid_price,
                                            logic [15:0] bid_size, logic [15:0] ask_price,
                                            logic [15:0] ask_size);
    return leg_fields(SERIES, version, bid_price, bid_size, ask_price, ask_size, 29'(version));
  endfunction

  // Words of another series
  function automatic logic [111:0] series_event(logic [10:0] series, logic [1:0] kind,
                                                logic [7:0] version, logic [31:0] seq);
    return event_fields(kind, series, version, seq, 1'b0, 16'd0, 16'd0, {18'd0, version});
  endfunction

  function automatic logic [111:0] series_fill(logic [10:0] series, logic [7:0] version,
                                               logic [31:0] seq, logic [15:0] qty,
                                               logic [15:0] price);
    return event_fields(KIND_FILL, series, version, seq, 1'b0, qty, price, {18'd0, version});
  endfunction

  // Bid price 1000 + v, bid size 100 + v, ask price 2000 + v, ask size 200 + v
  function automatic logic [111:0] series_leg(logic [10:0] series, logic [7:0] version);
    return leg_fields(series, version, 16'(1000 + version), 16'(100 + version),
                      16'(2000 + version), 16'(200 + version), 29'(version));
  endfunction

  function automatic string update_text(logic [159:0] update);
    return $sformatf("result=%0d kind=%0d class=%0d slot=%0d series=%0h version=%0d seq=%0d side=%0d remaining=%0d state=%b new=%0d",
                     update[2:0], update[5:4], update[7:6], update[9:8], update[20:10],
                     update[28:21], update[60:29], update[61], update[125:110],
                     update[158:152], update[159]);
  endfunction

  // ==========================================================================
  // Update monitor
  // ==========================================================================

  // Outputs are sampled at the falling edge, half a cycle clear of the
  // rising edge that drives them. exc_ready stays high, so a record offered
  // at a falling edge is taken at the next rising edge.
  logic [159:0] updates [$];
  logic [63:0]  records [$];
  logic [111:0] sent    [$];

  always @(negedge clk) begin : monitor
    if (pos_valid) updates.push_back(pos_data);
    if (exc_valid && exc_ready) records.push_back(exc_data);
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Both resets asserted and every other input idle
  task automatic hold_inputs();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    ev_valid  = 1'b0;
    ev_data   = '0;
    leg_valid = 1'b0;
    leg_data  = '0;
    exc_ready = 1'b1;
    csr_req   = 1'b0;
    csr_we    = 1'b0;
    csr_addr  = '0;
    csr_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
  endtask

  task automatic start();
    hold_inputs();
    idle(6);
    rst_n = 1'b1;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    idle(6);
  endtask

  task automatic send_event(logic [111:0] word);
    sent.push_back(word);
    @(negedge clk);
    ev_valid = 1'b1;
    ev_data  = word;
    @(negedge clk);
    ev_valid = 1'b0;
    ev_data  = '0;
  endtask

  task automatic register_leg(logic [111:0] word, string label);
    bit taken;
    int cycles;
    @(negedge clk);
    leg_valid = 1'b1;
    leg_data  = word;
    taken     = 1'b0;
    cycles    = 0;
    while (!taken) begin
      taken = leg_ready;
      @(negedge clk);
      cycles++;
      if (cycles > WAIT_LIMIT) fail($sformatf("%s was never taken, leg_ready stayed low", label));
    end
    leg_valid = 1'b0;
    leg_data  = '0;
  endtask

  // Directed steps, each settled before the next
  task automatic step_event(logic [111:0] word);
    send_event(word);
    idle(SETTLE);
  endtask

  task automatic step_leg(logic [10:0] series, logic [7:0] version);
    register_leg(series_leg(series, version), $sformatf("registration v%0d of series %0h", version, series));
    idle(SETTLE);
  endtask

  // Both ports for one cycle, set at a falling edge. taken is high when the
  // next rising edge takes the offered registration.
  task automatic drive_cycle(bit event_on, logic [111:0] event_data, bit leg_on,
                             logic [111:0] leg_data_in, output bit taken);
    @(negedge clk);
    ev_valid  = event_on;
    ev_data   = event_on ? event_data : '0;
    leg_valid = leg_on;
    leg_data  = leg_on ? leg_data_in : '0;
    if (event_on) sent.push_back(event_data);
    taken = leg_on && leg_ready;
  endtask

  task automatic csr_access(bit write, logic [15:0] address, logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge cfg_clk);
    csr_we    = write;
    csr_addr  = address;
    csr_wdata = data;
    @(negedge cfg_clk);
    csr_req = 1'b1;
    cycles  = 0;
    while (!csr_ack) begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > CSR_LIMIT) fail($sformatf("csr_ack did not rise for address %h", address));
    end
    read_data = csr_rdata;
    csr_req   = 1'b0;
    cycles    = 0;
    while (csr_ack) begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > CSR_LIMIT) fail($sformatf("csr_ack did not fall for address %h", address));
    end
  endtask

  task automatic load_seq_expect(logic [31:0] value);
    logic [31:0] read_data;
    csr_access(1'b1, ADDR_SEQ_EXPECT, value, read_data);
    csr_access(1'b0, ADDR_SEQ_EXPECT, 32'd0, read_data);
    if (read_data != value)
      fail($sformatf("SEQ_EXPECT reads %0d after writing %0d", read_data, value));
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic show_updates(int expected);
    foreach (updates[i]) $display("update %0d: %s", i, full_text(updates[i]));
    if (updates.size() != expected)
      fail($sformatf("%0d position updates seen, expected %0d", updates.size(), expected));
  endtask

  task automatic expect_identity(int position, logic [1:0] kind, logic [7:0] version,
                                 logic [31:0] seq, logic [1:0] update_class, string label);
    logic [159:0] update;
    update = updates[position];
    if (update[5:4] != kind || update[20:10] != SERIES || update[28:21] != version ||
        update[60:29] != seq || update[7:6] != update_class)
      fail($sformatf("%s: update %0d is not the expected event (class %0d expected), got %s",
                     label, position, update_class, update_text(update)));
  endtask

  // Whole update expected for the event sent at position: the identity
  // fields, filled and notional follow from the event itself
  function automatic logic [159:0] update_word(int position, logic [1:0] update_class,
                                               logic [2:0] result, logic [1:0] slot,
                                               logic [15:0] remaining, logic [6:0] state,
                                               bit price_differs, bit fresh_record);
    logic [111:0] event_data;
    logic [159:0] word;
    event_data     = sent[position];
    word           = '0;
    word[2:0]      = result;
    word[3]        = price_differs;
    word[5:4]      = event_data[1:0];
    word[7:6]      = update_class;
    word[9:8]      = slot;
    word[20:10]    = event_data[12:2];
    word[28:21]    = event_data[20:13];
    word[60:29]    = event_data[52:21];
    word[61]       = event_data[53];
    if (event_data[1:0] == KIND_FILL) begin
      word[77:62]  = event_data[69:54];
      word[109:78] = 32'(event_data[69:54]) * 32'(event_data[85:70]);
    end
    word[125:110]  = remaining;
    word[151:126]  = event_data[111:86];
    word[158:152]  = state;
    word[159]      = fresh_record;
    return word;
  endfunction

  function automatic string full_text(logic [159:0] update);
    return $sformatf("%s price=%0d filled=%0d notional=%0d match=%0d",
                     update_text(update), update[3], update[77:62], update[109:78], update[151:126]);
  endfunction

  task automatic expect_update(int position, logic [1:0] update_class, logic [2:0] result,
                               logic [1:0] slot, logic [15:0] remaining, logic [6:0] state,
                               bit price_differs, bit fresh_record, string label);
    logic [159:0] expected;
    if (position >= updates.size() || position >= sent.size())
      fail($sformatf("%s: update %0d not seen", label, position));
    expected = update_word(position, update_class, result, slot, remaining, state, price_differs, fresh_record);
    if (updates[position] != expected)
      fail($sformatf("%s: update %0d differs\n  expected %s\n  got      %s",
                     label, position, full_text(expected), full_text(updates[position])));
  endtask

  function automatic logic [63:0] gap_record(logic [31:0] first, logic [27:0] count);
    return {count, first, EXC_GAP};
  endfunction

  function automatic logic [63:0] lost_record(int position);
    logic [111:0] event_data;
    event_data = sent[position];
    return {9'd0, event_data[20:13], event_data[12:2], event_data[52:21], EXC_REJECT_LOST};
  endfunction

  // The expected list is copied to a static queue before it is read:
  // Icarus 13 crashes at elaboration (vvp segmentation fault in the size
  // method's compile step) on the size of a queue argument of an automatic
  // task, which made every bench that includes this driver unrunnable there.
  logic [63:0] expected_copy [$];

  task automatic expect_records(logic [63:0] expected [$], string label);
    expected_copy = expected;
    foreach (records[i]) $display("record %0d: %h", i, records[i]);
    if (records.size() != expected_copy.size())
      fail($sformatf("%s: %0d exception records seen, expected %0d", label, records.size(), expected_copy.size()));
    foreach (expected_copy[i])
      if (records[i] != expected_copy[i])
        fail($sformatf("%s: record %0d is %h, expected %h", label, i, records[i], expected_copy[i]));
  endtask

  task automatic expect_claimed(int position, string label);
    logic [159:0] update;
    update = updates[position];
    if (update[2:0] != RESULT_CLAIMED)
      fail($sformatf("%s did not reach the slice ahead of its registration: %s",
                     label, update_text(update)));
  endtask

  // ==========================================================================
  // Checks that count
  // ==========================================================================

  // A mismatch is counted and the run goes on, so one run shows every
  // wrong update; verdict closes the run.
  int mismatches;

  function automatic void mismatch(string reason);
    mismatches++;
    $display("MISMATCH: %s", reason);
  endfunction

  function automatic void verdict(string label);
    if (mismatches != 0) fail($sformatf("%s: %0d mismatches", label, mismatches));
    else pass();
  endfunction

  task automatic wait_updates(int count, string label);
    int cycles;
    cycles = 0;
    while (updates.size() < count) begin
      @(negedge clk);
      cycles++;
      if (cycles > WAIT_LIMIT) fail($sformatf("%s: update %0d not seen within %0d cycles", label, count - 1, WAIT_LIMIT));
    end
  endtask

  task automatic check_update(int position, logic [1:0] update_class, logic [2:0] result,
                              logic [1:0] slot, logic [15:0] remaining, logic [6:0] state,
                              bit price_differs, bit fresh_record, string label);
    logic [159:0] expected;
    if (position >= updates.size() || position >= sent.size()) begin
      mismatch($sformatf("%s: update %0d not seen", label, position));
      return;
    end
    expected = update_word(position, update_class, result, slot, remaining, state, price_differs, fresh_record);
    if (updates[position] != expected)
      mismatch($sformatf("%s: update %0d differs\n  expected %s\n  got      %s",
                         label, position, full_text(expected), full_text(updates[position])));
  endtask

endmodule
