// ============================================================================
// qar_reset_leg_ready_tb.sv
// Directed bench: no registration taken in a core reset
// ============================================================================

module qar_reset_leg_ready_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // Registrations
  localparam logic [10:0] FIRST_SERIES = {3'd1, 8'h00};
  localparam logic [7:0]  VERSION      = 8'd1;
  localparam logic [15:0] BID_PRICE    = 16'd100;
  localparam logic [15:0] ASK_PRICE    = 16'd102;
  localparam logic [15:0] SIZE         = 16'd100;

  // Cycles around each reset
  localparam int LEAD       = 4;
  localparam int TAIL       = 4;
  localparam int EXIT_EDGES = 3;
  localparam int LOW_FIRST  = 2;
  localparam int LOW_LAST   = 5;

  // Fall of rst_n after a rising edge. The 50% point is taken as 556 ps,
  // one step after the falling edge of clk: with rst_n falling in that
  // edge's own time step, Verilator 5.046 let a process waiting on the edge
  // miss it.
  localparam int PHASES            = 4;
  localparam int PHASE_PS [PHASES] = '{1, 111, 556, 999};

  // Update states
  localparam logic [6:0] STATE_LIVE       = 7'b000_0001;
  localparam logic [6:0] STATE_LIVE_CLAIM = 7'b001_0001;

  qar_case_driver driver ();

  // ==========================================================================
  // Registration port
  // ==========================================================================

  // Each taken registration moves the offer to the next series, so no
  // series is registered twice. The handshake is sampled one step before
  // each edge, because rst_n can clear leg_ready after the falling edge.
  logic [10:0] offered;
  logic [10:0] taken [$];
  bit          offering;
  bit          guard;
  int          guard_edges;
  int          exit_edge;
  string       trial;

  function automatic logic [111:0] leg(logic [10:0] series);
    return driver.leg_fields(series, VERSION, BID_PRICE, SIZE, ASK_PRICE, SIZE, 29'(series));
  endfunction

  initial begin : leg_port
    bit handshake;
    forever begin
      @(driver.clk_sample);
      handshake = driver.leg_valid && driver.leg_ready;
      if (guard) begin
        guard_edges++;
        if (handshake)
          driver.mismatch($sformatf("%s: registration of series %0h taken at rising edge %0d after the fall of rst_n (rst_n %b, edge R is edge %0d)",
                                    trial, offered, guard_edges, driver.rst_n, exit_edge));
        else if (driver.leg_ready)
          driver.mismatch($sformatf("%s: leg_ready high at rising edge %0d after the fall of rst_n (rst_n %b, edge R is edge %0d)",
                                    trial, guard_edges, driver.rst_n, exit_edge));
      end
      if (handshake) begin
        taken.push_back(offered);
        offered++;
      end
      @(negedge driver.clk);
      driver.leg_valid = offering;
      driver.leg_data  = offering ? leg(offered) : '0;
    end
  end

  // ==========================================================================
  // Trial
  // ==========================================================================

  int seq;

  task automatic ack(logic [10:0] series);
    seq++;
    driver.send_event(driver.event_fields(driver.KIND_ACK, series, VERSION, 32'(seq), 1'b0,
                                          16'd0, 16'd0, 26'(seq)));
  endtask

  task automatic run_trial(int phase, int low);
    int          trial_start;
    int          position;
    logic [10:0] first_lost;
    logic [10:0] last_lost;
    logic [10:0] resumed;

    trial       = $sformatf("reset %0d ps after an edge, low %0d cycles", phase, low);
    exit_edge   = low + EXIT_EDGES;
    trial_start = taken.size();

    // Offers up to the fall
    @(posedge driver.clk);
    offering = 1'b1;
    repeat (LEAD) @(posedge driver.clk);

    // The phase is stepped in constant 1 ps delays: Verilator rejects a
    // delay whose value it cannot see at build time (ZERODLY).
    repeat (phase) #(1ps);
    driver.rst_n = 1'b0;
    guard        = 1'b1;
    guard_edges  = 0;
    resumed      = offered;
    if (taken.size() - trial_start != LEAD)
      driver.fail($sformatf("%s: %0d registrations taken before the fall, expected %0d",
                            trial, taken.size() - trial_start, LEAD));
    first_lost = taken[trial_start];
    last_lost  = taken[$];

    // Rise at a falling edge, then edge R
    repeat (low) @(posedge driver.clk);
    @(negedge driver.clk);
    driver.rst_n = 1'b1;
    repeat (EXIT_EDGES) @(posedge driver.clk);
    guard = 1'b0;
    if (guard_edges != exit_edge)
      driver.fail($sformatf("%s: %0d edges checked up to edge R, expected %0d", trial, guard_edges, exit_edge));

    // Held offer taken at edge R + 1
    @(driver.clk_sample);
    if (!driver.leg_ready)
      driver.mismatch($sformatf("%s: leg_ready low at edge R + 1", trial));
    repeat (TAIL) @(posedge driver.clk);
    offering = 1'b0;
    driver.idle(4);

    // Acks of lost and held registrations
    position = driver.sent.size();
    ack(first_lost);
    ack(last_lost);
    ack(resumed);
    driver.wait_updates(position + 3, trial);
    driver.check_update(position, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                        STATE_LIVE_CLAIM, 1'b0, 1'b1,
                        $sformatf("%s: ack of series %0h registered first before the fall", trial, first_lost));
    driver.check_update(position + 1, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                        STATE_LIVE_CLAIM, 1'b0, 1'b1,
                        $sformatf("%s: ack of series %0h registered last before the fall", trial, last_lost));
    driver.check_update(position + 2, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_PEND, SIZE,
                        STATE_LIVE, 1'b0, 1'b0,
                        $sformatf("%s: ack of series %0h offered through the reset", trial, resumed));
    driver.idle(4);
  endtask

  // ==========================================================================
  // Phases and low times
  // ==========================================================================

  initial begin : main
    logic [63:0] expected_records [$];

    offered  = FIRST_SERIES;
    offering = 1'b0;
    guard    = 1'b0;
    driver.start();
    seq = 0;

    for (int low = LOW_FIRST; low <= LOW_LAST; low++)
      for (int i = 0; i < PHASES; i++)
        run_trial(PHASE_PS[i], low);

    if (driver.updates.size() != driver.sent.size())
      driver.mismatch($sformatf("%0d position updates for %0d events", driver.updates.size(), driver.sent.size()));
    driver.expect_records(expected_records, "reset_leg_ready");
    driver.verdict("reset_leg_ready");
  end

endmodule
