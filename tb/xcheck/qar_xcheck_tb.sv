// ============================================================================
// qar_xcheck_tb.sv
// Four-state reset and idle check of qar_top
// ============================================================================

module qar_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int     CFG_PHASE_PS = 2300;
  localparam int     IDLE_CYCLES  = 300;
  localparam int     DRAIN_CYCLES = 80;
  localparam int     SLICE_COUNT  = 8;
  localparam longint WATCHDOG_PS  = 5_000_000;

  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_EVENTS = 16'h0010;

  qar_case_driver #(.CFG_PHASE_PS(CFG_PHASE_PS)) driver ();

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int core_reset_cycles;
  int cfg_reset_cycles;

  int clk_edges;
  int core_release_edge;
  int core_ready_edge;
  int cfg_edges;
  int cfg_release_edge;
  int cfg_ready_edge;

  int errors;
  int core_checked;
  int cfg_checked;
  int updates;
  int records;
  int exc_data_nonzero;
  int csr_reads;

  bit core_out_of_reset;
  bit cfg_out_of_reset;
  bit leg_taken;

  logic [111:0] event_queue [$];
  logic [111:0] leg_queue [$];
  logic [15:0]  read_queue [$];
  bit           exc_stall [$];
  int           events_sent;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // Errors are counted by output, and the first of each kind is printed
  typedef enum int {
    POS_VALID,
    LEG_READY,
    EXC_VALID,
    POS_DATA,
    EXC_DATA,
    CSR_ACK,
    CSR_RDATA,
    SCAN_OUT,
    TRAFFIC,
    KINDS
  } kind_t;

  int error_count [KINDS];

  string kind_names [KINDS] = '{
    "pos_valid", "leg_ready", "exc_valid", "pos_data", "exc_data",
    "csr_ack", "csr_rdata", "scan_out", "traffic"
  };

  function automatic void error(kind_t kind, string message);
    errors++;
    error_count[kind]++;
    if (error_count[kind] == 1) begin
      $display("XCHECK ERROR at clk edge %0d, cfg_clk edge %0d (%0t ps): %s",
               clk_edges + 1, cfg_edges + 1, $time, message);
    end
  endfunction

  // ==========================================================================
  // Words at the ports
  // ==========================================================================

  function automatic logic [111:0] make_event(
    logic [1:0]  kind,
    logic [10:0] series,
    logic [7:0]  version,
    logic [31:0] seq,
    logic        side,
    logic [15:0] qty,
    logic [15:0] price
  );
    return driver.event_fields(kind, series, version, seq, side, qty, price, {15'd0, series});
  endfunction

  function automatic logic [111:0] make_leg(logic [10:0] series, logic [7:0] version);
    return driver.leg_fields(series, version, 16'd1000 + 16'(series), 16'd500,
                             16'd1010 + 16'(series), 16'd400, {18'd0, series});
  endfunction

  // ==========================================================================
  // Edges and sampling
  // ==========================================================================

  // Outputs are sampled one step before each rising edge, which is what a
  // receiver sees at that edge. Edge R is the third rising edge after the
  // release, and each domain is checked as out of reset from that edge on.
  always @(driver.clk_sample) check_core();
  always @(driver.cfg_sample) check_cfg();

  always @(posedge driver.clk) begin : core_edge_count
    clk_edges++;
    if (core_release_edge > 0 && clk_edges == core_release_edge + 2) begin
      core_ready_edge = clk_edges + 1;
      core_out_of_reset = 1'b1;
    end
  end

  always @(posedge driver.cfg_clk) begin : cfg_edge_count
    cfg_edges++;
    if (cfg_release_edge > 0 && cfg_edges == cfg_release_edge + 2) begin
      cfg_ready_edge = cfg_edges + 1;
      cfg_out_of_reset = 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every control output is checked at the edges of both clocks once its
  // own domain is out of reset
  function automatic void check_controls(string clock);
    if (core_out_of_reset) begin
      if ($isunknown(driver.pos_valid)) error(POS_VALID, $sformatf("pos_valid is %b at a %s edge", driver.pos_valid, clock));
      if ($isunknown(driver.leg_ready)) error(LEG_READY, $sformatf("leg_ready is %b at a %s edge", driver.leg_ready, clock));
      if ($isunknown(driver.exc_valid)) error(EXC_VALID, $sformatf("exc_valid is %b at a %s edge", driver.exc_valid, clock));
    end
    if (cfg_out_of_reset) begin
      if ($isunknown(driver.csr_ack)) error(CSR_ACK, $sformatf("csr_ack is %b at a %s edge", driver.csr_ack, clock));
      if ($isunknown(driver.csr_rdata)) error(CSR_RDATA, $sformatf("csr_rdata is %h at a %s edge", driver.csr_rdata, clock));
    end
    if (core_out_of_reset && cfg_out_of_reset && $isunknown(driver.scan_out)) begin
      error(SCAN_OUT, $sformatf("scan_out is %b at a %s edge", driver.scan_out, clock));
    end
  endfunction

  // The edge about to come is clk_edges + 1. Flops start unknown, so the
  // outputs are held to their reset values only from the second edge after
  // rst_n falls.
  task automatic check_core();
    int edge_number;
    edge_number = clk_edges + 1;
    leg_taken = 1'b0;
    check_controls("clk");

    if (!core_out_of_reset) begin
      if (edge_number >= 2) begin
        core_checked++;
        if (driver.pos_valid !== 1'b0) error(POS_VALID, $sformatf("pos_valid is %b in reset", driver.pos_valid));
        if (driver.leg_ready !== 1'b0) error(LEG_READY, $sformatf("leg_ready is %b in reset", driver.leg_ready));
        if (driver.exc_valid !== 1'b0) error(EXC_VALID, $sformatf("exc_valid is %b in reset", driver.exc_valid));
      end
      return;
    end

    core_checked++;

    if ($isunknown(driver.pos_data)) begin
      error(POS_DATA, $sformatf("pos_data has unknown bits with pos_valid %b: %h", driver.pos_valid, driver.pos_data));
    end else if (driver.pos_valid === 1'b0 && driver.pos_data !== '0) begin
      error(POS_DATA, $sformatf("pos_data is %h while pos_valid is low", driver.pos_data));
    end

    if ($isunknown(driver.exc_data)) begin
      error(EXC_DATA, $sformatf("exc_data has unknown bits with exc_valid %b: %h", driver.exc_valid, driver.exc_data));
    end else if (driver.exc_valid === 1'b0 && driver.exc_data !== '0) begin
      exc_data_nonzero++;
    end

    // Interface, section 8: the first registration can be taken at R + 1
    if (edge_number == core_ready_edge + 1 && driver.leg_ready !== 1'b1) begin
      error(LEG_READY, $sformatf("leg_ready is %b at edge R + 1", driver.leg_ready));
    end

    if (driver.pos_valid === 1'b1) updates++;
    if (driver.exc_valid === 1'b1 && driver.exc_ready === 1'b1) records++;
    leg_taken = driver.leg_valid === 1'b1 && driver.leg_ready === 1'b1;
  endtask

  task automatic check_cfg();
    int edge_number;
    edge_number = cfg_edges + 1;
    check_controls("cfg_clk");

    if (!cfg_out_of_reset) begin
      if (edge_number >= 2) begin
        cfg_checked++;
        if (driver.csr_ack !== 1'b0) error(CSR_ACK, $sformatf("csr_ack is %b in reset", driver.csr_ack));
        if (driver.csr_rdata !== '0) error(CSR_RDATA, $sformatf("csr_rdata is %h in reset", driver.csr_rdata));
      end
      return;
    end

    cfg_checked++;
  endtask

  // ==========================================================================
  // Core side driver
  // ==========================================================================

  always @(negedge driver.clk) begin : core_driver
    if (leg_taken) begin
      void'(leg_queue.pop_front());
    end

    if (core_out_of_reset && event_queue.size() > 0) begin
      driver.ev_valid = 1'b1;
      driver.ev_data = event_queue.pop_front();
      events_sent++;
    end else begin
      driver.ev_valid = 1'b0;
      driver.ev_data = '0;
    end

    if (core_out_of_reset && leg_queue.size() > 0) begin
      driver.leg_valid = 1'b1;
      driver.leg_data = leg_queue[0];
    end else begin
      driver.leg_valid = 1'b0;
      driver.leg_data = '0;
    end

    if (exc_stall.size() > 0) begin
      driver.exc_ready = !exc_stall.pop_front();
    end else begin
      driver.exc_ready = 1'b1;
    end
  end

  // ==========================================================================
  // Register port host
  // ==========================================================================

  // Four-phase handshake on the falling edge of cfg_clk, one read at a time
  always @(negedge driver.cfg_clk) begin : cfg_host
    if (!cfg_out_of_reset) begin
      driver.csr_req = 1'b0;
    end else if (driver.csr_req === 1'b0 && driver.csr_ack === 1'b0 && read_queue.size() > 0) begin
      driver.csr_we = 1'b0;
      driver.csr_addr = read_queue.pop_front();
      driver.csr_wdata = '0;
      driver.csr_req = 1'b1;
    end else if (driver.csr_req === 1'b1 && driver.csr_ack === 1'b1) begin
      driver.csr_req = 1'b0;
      csr_reads++;
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic load_burst();
    logic [10:0] series;
    logic [31:0] seq;
    logic [31:0] late_seq;
    seq = 32'd100;

    for (int s = 0; s < SLICE_COUNT; s++) begin
      series = {3'(s), 8'h20 + 8'(s)};
      leg_queue.push_back(make_leg(series, 8'd1));
      leg_queue.push_back(make_leg(series, 8'd2));
    end

    // Ack, fill and cancel on every slice
    for (int s = 0; s < SLICE_COUNT; s++) begin
      series = {3'(s), 8'h20 + 8'(s)};
      event_queue.push_back(make_event(driver.KIND_ACK, series, 8'd1, seq, 1'b0, 16'd0, 16'd0));
      seq++;
      event_queue.push_back(make_event(driver.KIND_FILL, series, 8'd1, seq, 1'b0, 16'd30, 16'd1000));
      seq++;
      event_queue.push_back(make_event(driver.KIND_CANCEL, series, 8'd1, seq, 1'b1, 16'd20, 16'd0));
      seq++;
    end

    // Claims on fresh series, each leaving a one-number gap
    late_seq = seq + 32'd1;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      series = {3'(s), 8'h40 + 8'(s)};
      event_queue.push_back(make_event(driver.KIND_FILL, series, 8'd7, seq, 1'b1, 16'd5, 16'd990));
      seq += 32'd2;
      event_queue.push_back(make_event(driver.KIND_REJECT, series, 8'd9, seq, 1'b0, 16'd0, 16'd0));
      seq += 32'd2;
    end

    // A late number, a repeat and a wide gap
    event_queue.push_back(make_event(driver.KIND_FILL, 11'h020, 8'd2, late_seq, 1'b0, 16'd1, 16'd1002));
    event_queue.push_back(make_event(driver.KIND_CANCEL, 11'h020, 8'd1, 32'd100, 1'b0, 16'd1, 16'd0));
    event_queue.push_back(make_event(driver.KIND_ACK, 11'h020, 8'd2, seq + 32'd50, 1'b0, 16'd0, 16'd0));

    for (int k = 0; k < 60; k++) begin
      exc_stall.push_back(k % 7 < 3);
    end

    read_queue.push_back(ADDR_ID);
    read_queue.push_back(ADDR_EVENTS);
    read_queue.push_back(ADDR_STATUS);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    #(WATCHDOG_PS);
    $display("XCHECK FAIL: time-out at %0t ps", $time);
    $fatal(1);
  end

  initial begin : main
    int    burst_events;
    string failing;

    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 40;
    if (!$value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles)) cfg_reset_cycles = 4;

    driver.hold_inputs();

    // Resets rise at falling edges, so each meets setup at the next edge
    fork
      begin
        repeat (core_reset_cycles) @(posedge driver.clk);
        @(negedge driver.clk);
        driver.rst_n = 1'b1;
        core_release_edge = clk_edges;
      end
      begin
        repeat (cfg_reset_cycles) @(posedge driver.cfg_clk);
        @(negedge driver.cfg_clk);
        driver.cfg_rst_n = 1'b1;
        cfg_release_edge = cfg_edges;
      end
    join

    while (!(core_out_of_reset && cfg_out_of_reset)) @(posedge driver.clk);
    repeat (IDLE_CYCLES) @(posedge driver.clk);

    load_burst();
    burst_events = event_queue.size();
    while (event_queue.size() > 0 || leg_queue.size() > 0 || read_queue.size() > 0) @(posedge driver.clk);
    repeat (DRAIN_CYCLES) @(posedge driver.clk);
    while (driver.csr_req !== 1'b0 || driver.csr_ack !== 1'b0) @(posedge driver.clk);
    @(posedge driver.cfg_clk);

    // A run that moved no traffic would prove nothing
    if (updates != burst_events) begin
      error(TRAFFIC, $sformatf("%0d position updates for %0d events", updates, burst_events));
    end
    if (records == 0) error(TRAFFIC, "no exception record was transferred");
    if (csr_reads != 3) error(TRAFFIC, $sformatf("%0d of 3 register reads completed", csr_reads));

    $display("XCHECK clk edges %0d checked (R = %0d), cfg_clk edges %0d checked (R = %0d)",
             core_checked, core_ready_edge, cfg_checked, cfg_ready_edge);
    $display("XCHECK traffic: %0d events, %0d updates, %0d exception records, %0d register reads",
             events_sent, updates, records, csr_reads);
    if (exc_data_nonzero > 0) begin
      $display("XCHECK NOTE: exc_data is nonzero at %0d edges with exc_valid low", exc_data_nonzero);
    end else begin
      $display("XCHECK NOTE: exc_data is zero at every edge with exc_valid low");
    end

    failing = "";
    for (int k = 0; k < KINDS; k++) begin
      if (error_count[k] > 0) begin
        if (failing != "") failing = {failing, ", "};
        failing = {failing, $sformatf("%s %0d", kind_names[k], error_count[k])};
      end
    end

    if (errors == 0) begin
      $display("XCHECK PASS: no unknown output and pos_data zero while idle, %0d clk and %0d cfg_clk edges checked",
               core_checked, cfg_checked);
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d errors (%s) in %0d clk and %0d cfg_clk edges",
               errors, failing, core_checked, cfg_checked);
      $fatal(1);
    end
  end

endmodule
