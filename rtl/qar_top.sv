// ============================================================================
// qar_top.sv
// Top level of the quote acknowledgment reconciler
// ============================================================================

module qar_top #(
  parameter int SLICES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         ev_valid,
  input  logic [111:0] ev_data,

  output logic         pos_valid,
  output logic [159:0] pos_data,

  input  logic         leg_valid,
  input  logic [111:0] leg_data,
  output logic         leg_ready,

  output logic         exc_valid,
  output logic [63:0]  exc_data,
  input  logic         exc_ready,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  localparam int COLUMNS = 4;

  localparam logic [2:0] RESULT_OVERFILL  = 3'd1;
  localparam logic [2:0] RESULT_DUPLICATE = 3'd4;
  localparam logic [2:0] RESULT_LOST      = 3'd6;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic cfg_sync_rst_n;
  logic handshake_rst_n;

  qar_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  qar_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .reset_out_n (cfg_sync_rst_n)
  );

  // Fed from the cfg_clk side rather than from the pin, so the clk side
  // handshake stays in reset until the request register there has cleared.
  // A short pulse on cfg_rst_n would otherwise let a request be performed
  // twice.
  qar_reset_sync u_cfg_reset_to_core (
    .clk         (clk),
    .reset_in_n  (cfg_sync_rst_n),
    .reset_out_n (handshake_rst_n)
  );

  // --------------------------------------------------------------------------
  // Event input and spine repeater
  // --------------------------------------------------------------------------

  logic         ev_in_valid;
  logic [111:0] ev_in_data;
  logic         ev_mid_valid;
  logic [111:0] ev_mid_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_in_valid  <= 1'b0;
      ev_mid_valid <= 1'b0;
    end else begin
      ev_in_valid  <= ev_valid;
      ev_mid_valid <= ev_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ev_in_data <= ev_data;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ev_mid_data <= ev_in_data;
  end

  // Extra copies of the sequence number for the range table, four entries
  // each. The keep attributes stop synthesis from merging them back into
  // ev_mid_data.
  logic [3:0][31:0] ev_mid_seq;

  for (genvar g = 0; g < 4; g++) begin : g_seq_copy
    (* keep *)
    always_ff @(posedge clk) begin
      ev_mid_seq[g] <= ev_in_data[52:21];
    end
  end

  // --------------------------------------------------------------------------
  // Sequence check
  // --------------------------------------------------------------------------

  logic [1:0]  ev_class;
  logic        seq_load;
  logic [31:0] seq_load_value;
  logic        seq_record_valid;
  logic [1:0]  seq_record_code;
  logic [31:0] seq_record_first;
  logic [31:0] seq_record_last;
  logic        count_event;
  logic        count_gap;
  logic        count_late;
  logic        count_repeat;
  logic [31:0] expect_seq;
  logic        expect_valid;
  logic [4:0]  ranges_held;

  qar_seq_check u_seq_check (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ev_valid     (ev_mid_valid),
    .ev_seq       (ev_mid_data[52:21]),
    .range_seq    (ev_mid_seq),
    .ev_class     (ev_class),
    .load         (seq_load),
    .load_value   (seq_load_value),
    .record_valid (seq_record_valid),
    .record_code  (seq_record_code),
    .record_first (seq_record_first),
    .record_last  (seq_record_last),
    .count_event  (count_event),
    .count_gap    (count_gap),
    .count_late   (count_late),
    .count_repeat (count_repeat),
    .expect_seq   (expect_seq),
    .expect_valid (expect_valid),
    .ranges_held  (ranges_held)
  );

  // --------------------------------------------------------------------------
  // Registrations and dispatch
  // --------------------------------------------------------------------------

  logic             arrive_valid;
  logic [111:0]     arrive_data;
  logic             arrive_store;
  logic [7:0]       entry_valid;
  logic [7:0][2:0]  entry_slice;
  logic [7:0][79:0] entry_data;
  logic [7:0]       entry_take;

  qar_leg_queue u_leg_queue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .leg_valid    (leg_valid),
    .leg_data     (leg_data),
    .leg_ready    (leg_ready),
    .arrive_valid (arrive_valid),
    .arrive_data  (arrive_data),
    .arrive_store (arrive_store),
    .entry_valid  (entry_valid),
    .entry_slice  (entry_slice),
    .entry_data   (entry_data),
    .entry_take   (entry_take)
  );

  logic [SLICES-1:0] op_ev_valid;
  logic [113:0]      op_ev_data;
  logic [SLICES-1:0] op_leg_valid;
  logic [79:0]       op_leg_data;
  logic              ev_no_slice;
  logic              leg_no_slice;
  logic [47:0]       leg_record;

  qar_dispatch #(
    .SLICES (SLICES)
  ) u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ev_valid     (ev_mid_valid),
    .ev_data      (ev_mid_data),
    .ev_class     (ev_class),
    .arrive_valid (arrive_valid),
    .arrive_data  (arrive_data),
    .arrive_store (arrive_store),
    .entry_valid  (entry_valid),
    .entry_slice  (entry_slice),
    .entry_data   (entry_data),
    .entry_take   (entry_take),
    .op_ev_valid  (op_ev_valid),
    .op_ev_data   (op_ev_data),
    .op_leg_valid (op_leg_valid),
    .op_leg_data  (op_leg_data),
    .ev_no_slice  (ev_no_slice),
    .leg_no_slice (leg_no_slice),
    .leg_record   (leg_record)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]        res_valid;
  logic [SLICES-1:0][159:0] res_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES:0][7:0]     scan_chain;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_chain[0] = scan_in[7:0];

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    logic slice_rst_n;

    // The keep stops synthesis from merging the eight copies into one
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n <= core_rst_n;
    end

    qar_slice u_slice (
      .clk          (clk),
      .rst_n        (slice_rst_n),
      .op_ev_valid  (op_ev_valid[i]),
      .op_ev_data   (op_ev_data),
      .op_leg_valid (op_leg_valid[i]),
      .op_leg_data  (op_leg_data),
      .res_valid    (res_valid[i]),
      .res_data     (res_data[i]),
      .scan_en      (scan_en),
      .scan_in      (scan_chain[i]),
      .scan_out     (scan_chain[i+1])
    );
  end

  // The slice chains end here in RTL. The top's own chains and the last
  // stage before scan_out are stitched in the layout.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Result merge and output register
  // --------------------------------------------------------------------------

  logic [COLUMNS:0]        chain_valid;
  logic [COLUMNS:0][159:0] chain_data;
  logic [COLUMNS-1:0]      upper_valid;
  logic [COLUMNS-1:0][159:0] upper_data;

  assign chain_valid[COLUMNS] = 1'b0;
  assign chain_data[COLUMNS]  = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    if (c + COLUMNS < SLICES) begin : g_pair
      assign upper_valid[c] = res_valid[c + COLUMNS];
      assign upper_data[c]  = res_data[c + COLUMNS];
    end else begin : g_single
      assign upper_valid[c] = 1'b0;
      assign upper_data[c]  = '0;
    end
  end

  qar_merge u_merge_3 (
    .clk         (clk),
    .lower_valid (res_valid[3]),
    .lower_data  (res_data[3]),
    .upper_valid (upper_valid[3]),
    .upper_data  (upper_data[3]),
    .east_valid  (chain_valid[4]),
    .east_data   (chain_data[4]),
    .west_valid  (chain_valid[3]),
    .west_data   (chain_data[3])
  );

  qar_merge u_merge_2 (
    .clk         (clk),
    .lower_valid (res_valid[2]),
    .lower_data  (res_data[2]),
    .upper_valid (upper_valid[2]),
    .upper_data  (upper_data[2]),
    .east_valid  (chain_valid[3]),
    .east_data   (chain_data[3]),
    .west_valid  (chain_valid[2]),
    .west_data   (chain_data[2])
  );

  qar_merge u_merge_1 (
    .clk         (clk),
    .lower_valid (res_valid[1]),
    .lower_data  (res_data[1]),
    .upper_valid (upper_valid[1]),
    .upper_data  (upper_data[1]),
    .east_valid  (chain_valid[2]),
    .east_data   (chain_data[2]),
    .west_valid  (chain_valid[1]),
    .west_data   (chain_data[1])
  );

  qar_merge u_merge_0 (
    .clk         (clk),
    .lower_valid (res_valid[0]),
    .lower_data  (res_data[0]),
    .upper_valid (upper_valid[0]),
    .upper_data  (upper_data[0]),
    .east_valid  (chain_valid[1]),
    .east_data   (chain_data[1]),
    .west_valid  (chain_valid[0]),
    .west_data   (chain_data[0])
  );

  logic         pos_out_valid;
  logic [159:0] pos_out_data;
  logic         pos_out_duplicate;
  logic         pos_out_overfill;
  logic         pos_out_lost;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pos_out_valid    <= 1'b0;
      pos_out_data     <= '0;
      pos_out_duplicate <= 1'b0;
      pos_out_overfill  <= 1'b0;
      pos_out_lost      <= 1'b0;
    end else begin
      pos_out_valid    <= chain_valid[0];
      pos_out_data     <= chain_data[0];
      pos_out_duplicate <= chain_valid[0] && chain_data[0][2:0] == RESULT_DUPLICATE;
      pos_out_overfill  <= chain_valid[0] && chain_data[0][2:0] == RESULT_OVERFILL;
      pos_out_lost      <= chain_valid[0] && chain_data[0][2:0] == RESULT_LOST;
    end
  end

  // Scan shift holds the position outputs low, so that the receiver takes
  // no update from the shifting chains. In shift mode the outputs are then
  // constant, and their budget counts from the mean register clock as the
  // other ports' do, while the func budget stays on the clock pin.
  assign pos_valid = pos_out_valid & ~scan_en;
  assign pos_data  = pos_out_data & {160{~scan_en}};

  // Repeated once on the way east, as the counters are two cycles of wire
  // away from the west edge
  logic        count_duplicate_mid;
  logic        count_overfill_mid;
  logic        lost_mid;
  logic [50:0] lost_mid_fields;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_duplicate_mid <= 1'b0;
      count_overfill_mid  <= 1'b0;
      lost_mid            <= 1'b0;
    end else begin
      count_duplicate_mid <= pos_out_duplicate;
      count_overfill_mid  <= pos_out_overfill;
      lost_mid            <= pos_out_lost;
    end
  end

  // Sequence number, version and series of a reject that the record lost.
  // They are taken from the chain in a register of their own beside
  // pos_out_data, whose clock comes early for the output budget: captured
  // from pos_out_data, each bit needed up to 363 ps of hold delay.
  logic [50:0] lost_out_fields;

  always_ff @(posedge clk) begin
    lost_out_fields <= chain_data[0][60:10];
    lost_mid_fields <= lost_out_fields;
  end

  // --------------------------------------------------------------------------
  // Exception records
  // --------------------------------------------------------------------------

  logic        exc_record_valid;
  logic [63:0] exc_record_data;
  logic [1:0]  exc_record_extra;
  logic        exc_drop;
  logic [4:0]  exc_held;

  qar_top_exc_select u_exc_select (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .seq_valid    (seq_record_valid),
    .seq_code     (seq_record_code),
    .seq_first    (seq_record_first),
    .seq_last     (seq_record_last),
    .ev_no_slice  (ev_no_slice),
    .ev_fields    (op_ev_data[52:0]),
    .leg_no_slice (leg_no_slice),
    .leg_record   (leg_record),
    .pos_lost     (lost_mid),
    .lost_fields  (lost_mid_fields),
    .record_valid (exc_record_valid),
    .record_data  (exc_record_data),
    .record_extra (exc_record_extra)
  );

  qar_exc_queue u_exc_queue (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (exc_record_valid),
    .in_data   (exc_record_data),
    .drop      (exc_drop),
    .exc_valid (exc_valid),
    .exc_data  (exc_data),
    .exc_ready (exc_ready),
    .held      (exc_held)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  qar_csr #(
    .SLICES (SLICES)
  ) u_csr (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .handshake_rst_n  (handshake_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_sync_rst_n),
    .scan_en          (scan_en),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .count_event      (count_event),
    .count_leg        (arrive_valid),
    .count_gap        (count_gap),
    .count_late       (count_late),
    .count_repeat     (count_repeat),
    .count_drop_extra (exc_record_extra),
    .count_drop_full  (exc_drop),
    .count_duplicate  (count_duplicate_mid),
    .count_overfill   (count_overfill_mid),
    .expect_seq       (expect_seq),
    .expect_valid     (expect_valid),
    .ranges_held      (ranges_held),
    .exc_held         (exc_held),
    .seq_load         (seq_load),
    .seq_load_value   (seq_load_value)
  );

endmodule
