// ============================================================================
// qar_leg_queue.sv
// Registration input stages and eight-entry waiting queue
// ============================================================================

module qar_leg_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            leg_valid,
  input  logic [111:0]    leg_data,
  output logic            leg_ready,

  output logic            arrive_valid,
  output logic [111:0]    arrive_data,
  input  logic            arrive_store,

  output logic [7:0]      entry_valid,
  output logic [7:0][2:0] entry_slice,
  output logic [7:0][79:0] entry_data,
  input  logic [7:0]      entry_take
);

  localparam int DEPTH = 8;

  // --------------------------------------------------------------------------
  // North edge input register
  // --------------------------------------------------------------------------

  logic         leg_in_valid;
  logic [111:0] leg_in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leg_in_valid <= 1'b0;
    end else begin
      leg_in_valid <= leg_valid && leg_ready;
    end
  end

  always_ff @(posedge clk) begin
    leg_in_data <= leg_data;
  end

  // --------------------------------------------------------------------------
  // Arriving stage
  // --------------------------------------------------------------------------

  logic         leg_mid_valid;
  logic [111:0] leg_mid_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leg_mid_valid <= 1'b0;
    end else begin
      leg_mid_valid <= leg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    leg_mid_data <= leg_in_data;
  end

  assign arrive_valid = leg_mid_valid;
  assign arrive_data  = leg_mid_data;

  // --------------------------------------------------------------------------
  // Collapsing queue, oldest entry at index 0
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] insert;

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic        upper_valid;
    logic        entry_load;
    logic        entry_clk;
    logic [82:0] entry_next;
    logic [82:0] entry_value;

    if (j == DEPTH - 1) begin : g_end
      assign upper_valid = 1'b0;
    end else begin : g_below
      assign upper_valid = entry_valid[j+1];
    end

    assign shift[j]      = |entry_take[j:0];
    assign kept_valid[j] = shift[j] ? upper_valid : entry_valid[j];

    if (j == 0) begin : g_head
      assign insert[j] = arrive_store && !kept_valid[j];
    end else begin : g_tail
      assign insert[j] = arrive_store && !kept_valid[j] && kept_valid[j-1];
    end

    if (j == DEPTH - 1) begin : g_last
      assign entry_next = {arrive_data[10:8], arrive_data[82:11], arrive_data[7:0]};
    end else begin : g_inner
      assign entry_next = insert[j] ? {arrive_data[10:8], arrive_data[82:11], arrive_data[7:0]}
                                    : {entry_slice[j+1], entry_data[j+1]};
    end

    assign entry_load = insert[j] || (shift[j] && upper_valid);

    qar_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= entry_next;
    end

    assign entry_slice[j] = entry_value[82:80];
    assign entry_data[j]  = entry_value[79:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[j] <= 1'b0;
      end else begin
        entry_valid[j] <= kept_valid[j] || insert[j];
      end
    end
  end

  // The ready rule must leave room for every registration admitted
  assert property (@(posedge clk) disable iff (!rst_n) !(arrive_store && (&kept_valid)));

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Nothing that is dispatched is credited here. The queue must still have
  // room after the registrations in leg_in and leg_mid, the one that the
  // present leg_ready may admit and the one admitted by the new value.
  logic [1:0] in_flight;

  assign in_flight = {1'b0, leg_mid_valid} + {1'b0, leg_in_valid} + {1'b0, leg_ready};

  // The clear is asynchronous because the core reset falls with rst_n, and
  // a synchronous clear would still admit a registration at the first edge
  // in reset, which the reset of leg_in then loses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leg_ready <= 1'b0;
    end else begin
      leg_ready <= !entry_valid[DEPTH - 1 - int'(in_flight)];
    end
  end

endmodule
