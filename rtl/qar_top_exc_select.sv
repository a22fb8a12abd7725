// ============================================================================
// qar_top_exc_select.sv
// Exception record priority and formatting
// ============================================================================

module qar_top_exc_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        seq_valid,
  input  logic [1:0]  seq_code,
  input  logic [31:0] seq_first,
  input  logic [31:0] seq_last,

  input  logic        ev_no_slice,
  input  logic [52:0] ev_fields,

  input  logic        leg_no_slice,
  input  logic [47:0] leg_record,
  input  logic        pos_lost,
  input  logic [50:0] lost_fields,

  output logic        record_valid,
  output logic [63:0] record_data,
  output logic [1:0]  record_extra
);

  localparam logic [3:0] CODE_EVENT_NO_SLICE = 4'd4;
  localparam logic [3:0] CODE_LEG_NO_SLICE   = 4'd5;
  localparam logic [3:0] CODE_REJECT_LOST    = 4'd6;

  // --------------------------------------------------------------------------
  // Capture of the candidates
  // --------------------------------------------------------------------------

  // The records of one event are captured first, because the range's last
  // number is read out of the table in this cycle and op_ev_data moves on.
  logic        seq_taken;
  logic [1:0]  seq_code_taken;
  logic [31:0] seq_first_taken;
  logic [31:0] seq_last_taken;
  logic        ev_taken;
  logic [52:0] ev_fields_taken;
  logic        leg_taken;
  logic [47:0] leg_record_taken;
  logic        lost_taken;
  logic [50:0] lost_fields_taken;
  logic        any_input;
  logic        capture_clk;

  assign any_input = seq_valid || ev_no_slice || leg_no_slice || pos_lost;

  qar_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (any_input),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    seq_code_taken   <= seq_code;
    seq_first_taken  <= seq_first;
    seq_last_taken   <= seq_last;
    ev_fields_taken  <= ev_fields;
    leg_record_taken <= leg_record;
    lost_fields_taken <= lost_fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_taken <= 1'b0;
      ev_taken  <= 1'b0;
      leg_taken <= 1'b0;
      lost_taken <= 1'b0;
    end else begin
      seq_taken <= seq_valid;
      ev_taken  <= ev_no_slice;
      leg_taken <= leg_no_slice;
      lost_taken <= pos_lost;
    end
  end

  // --------------------------------------------------------------------------
  // Range count
  // --------------------------------------------------------------------------

  logic [31:0] count_full;
  logic [27:0] count;

  assign count_full = seq_last_taken - seq_first_taken + 32'd1;
  assign count      = (|count_full[31:28]) ? 28'hfff_ffff : count_full[27:0];

  // --------------------------------------------------------------------------
  // Record layouts
  // --------------------------------------------------------------------------

  logic [63:0] seq_record;
  logic [63:0] ev_record;
  logic [63:0] leg_record_data;
  logic [63:0] lost_record;

  assign seq_record      = {count, seq_first_taken, 2'b00, seq_code_taken};
  assign ev_record       = {7'd0, ev_fields_taken[1:0], ev_fields_taken[20:13], ev_fields_taken[12:2],
                            ev_fields_taken[52:21], CODE_EVENT_NO_SLICE};
  assign leg_record_data = {12'd0, leg_record_taken, CODE_LEG_NO_SLICE};
  assign lost_record     = {9'd0, lost_fields_taken[18:11], lost_fields_taken[10:0],
                            lost_fields_taken[50:19], CODE_REJECT_LOST};

  // --------------------------------------------------------------------------
  // Priority and drops
  // --------------------------------------------------------------------------

  logic        any;
  logic [2:0]  made;
  logic        record_clk;
  logic [63:0] record_next;

  assign any  = seq_taken || ev_taken || leg_taken || lost_taken;
  assign made = {2'b0, seq_taken} + {2'b0, ev_taken} + {2'b0, leg_taken}
              + {2'b0, lost_taken};

  always_comb begin
    if (seq_taken) begin
      record_next = seq_record;
    end else if (ev_taken) begin
      record_next = ev_record;
    end else if (leg_taken) begin
      record_next = leg_record_data;
    end else begin
      record_next = lost_record;
    end
  end

  qar_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (any),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= record_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_extra <= 2'd0;
    end else begin
      record_valid <= any;
      record_extra <= any ? 2'(made - 3'd1) : 2'd0;
    end
  end

endmodule
