// ============================================================================
// qar_slice.sv
// Reconciler slice with 256 series records
// ============================================================================

module qar_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_ev_valid,
  input  logic [113:0] op_ev_data,
  input  logic         op_leg_valid,
  input  logic [79:0]  op_leg_data,
  output logic         res_valid,
  output logic [159:0] res_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // S0: input registers
  // ==========================================================================

  logic         s0_event_valid;
  logic         s0_leg_valid;
  logic [113:0] s0_event;
  logic [79:0]  s0_leg;
  logic         s0_event_clk;
  logic         s0_leg_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_event_valid <= 1'b0;
      s0_leg_valid   <= 1'b0;
    end else begin
      s0_event_valid <= op_ev_valid;
      s0_leg_valid   <= op_leg_valid;
    end
  end

  qar_clock_gate u_s0_event_gate (
    .clk         (clk),
    .enable      (op_ev_valid),
    .test_enable (scan_en),
    .gated_clk   (s0_event_clk)
  );

  qar_clock_gate u_s0_leg_gate (
    .clk         (clk),
    .enable      (op_leg_valid),
    .test_enable (scan_en),
    .gated_clk   (s0_leg_clk)
  );

  always_ff @(posedge s0_event_clk) begin
    s0_event <= op_ev_data;
  end

  always_ff @(posedge s0_leg_clk) begin
    s0_leg <= op_leg_data;
  end

  // Event fields
  logic [1:0]  s0_kind;
  logic [7:0]  s0_event_index;
  logic [2:0]  s0_slice;
  logic [7:0]  s0_version;
  logic [31:0] s0_sequence;
  logic        s0_side;
  logic [15:0] s0_quantity;
  logic [15:0] s0_price;
  logic [25:0] s0_match;
  logic [1:0]  s0_class;

  assign s0_kind        = s0_event[1:0];
  assign s0_event_index = s0_event[9:2];
  assign s0_slice       = s0_event[12:10];
  assign s0_version     = s0_event[20:13];
  assign s0_sequence    = s0_event[52:21];
  assign s0_side        = s0_event[53];
  assign s0_quantity    = s0_event[69:54];
  assign s0_price       = s0_event[85:70];
  assign s0_match       = s0_event[111:86];
  assign s0_class       = s0_event[113:112];

  // ==========================================================================
  // S0: decode, read and forward compare
  // ==========================================================================

  logic       s0_valid;
  logic [7:0] s0_index;

  assign s0_valid = s0_event_valid | s0_leg_valid;
  assign s0_index = s0_event_valid ? s0_event_index : s0_leg[7:0];

  // One-hot operation kind
  logic s0_ack;
  logic s0_reject;
  logic s0_fill;
  logic s0_cancel;
  logic s0_repeat;

  assign s0_ack    = s0_event_valid & (s0_kind == 2'd0);
  assign s0_reject = s0_event_valid & (s0_kind == 2'd1);
  assign s0_fill   = s0_event_valid & (s0_kind == 2'd2);
  assign s0_cancel = s0_event_valid & (s0_kind == 2'd3);
  assign s0_repeat = s0_event_valid & (s0_class == 2'd2);

  // Operand slot
  // An event brings the slot that a claim by it would create, with its
  // quantity as the deficit on its side, and a registration brings its new
  // version. The size arithmetic of the update takes its operands from it.
  logic [15:0] s0_bid_deficit;
  logic [15:0] s0_ask_deficit;
  logic [71:0] s0_slot;

  assign s0_bid_deficit = s0_quantity & {16{s0_kind[1] & ~s0_side}};
  assign s0_ask_deficit = s0_quantity & {16{s0_kind[1] & s0_side}};
  assign s0_slot        = s0_event_valid ? {s0_ask_deficit, 16'd0, s0_bid_deficit, 16'd0, s0_version}
                                         : s0_leg[79:8];

  // Valid array lookup
  logic [255:0] record_valid;
  logic         s0_record_valid;

  assign s0_record_valid = record_valid[s0_index];

  // Forward select
  // A duplicate one stage ahead writes nothing, and the macros already hold
  // its record, so the bank is read instead. This keeps the duplicate
  // decision off the write data.
  logic       s1_valid;
  logic [7:0] s1_index;
  logic       duplicate;
  logic       forward_hit;
  logic       select_forward;
  logic       select_bank0;
  logic       select_bank1;

  assign forward_hit = s1_valid & (s0_index == s1_index) & ~duplicate;

  always_ff @(posedge clk) begin
    select_forward <= forward_hit;
    select_bank0   <= ~forward_hit & s0_record_valid & ~s0_index[0];
    select_bank1   <= ~forward_hit & s0_record_valid & s0_index[0];
  end

  // ==========================================================================
  // S1: operation register
  // ==========================================================================

  logic        s1_event_valid;
  logic        s1_leg_valid;
  logic        s1_clk;
  logic [2:0]  s1_slice;
  logic        s1_ack;
  logic        s1_reject;
  logic        s1_fill;
  logic        s1_cancel;
  logic        s1_register;
  logic        s1_repeat;
  logic [1:0]  s1_class;
  logic        s1_side;
  logic [15:0] s1_price;
  logic [31:0] s1_sequence;
  logic [25:0] s1_match;
  logic [71:0] s1_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_event_valid <= 1'b0;
      s1_leg_valid   <= 1'b0;
    end else begin
      s1_event_valid <= s0_event_valid;
      s1_leg_valid   <= s0_leg_valid;
    end
  end

  qar_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_index    <= s0_index;
    s1_slice    <= s0_slice;
    s1_ack      <= s0_ack;
    s1_reject   <= s0_reject;
    s1_fill     <= s0_fill;
    s1_cancel   <= s0_cancel;
    s1_register <= s0_leg_valid;
    s1_repeat   <= s0_repeat;
    s1_class    <= s0_class;
    s1_side     <= s0_side;
    s1_price    <= s0_price;
    s1_sequence <= s0_sequence;
    s1_match    <= s0_match;
    s1_slot     <= s0_slot;
  end

  assign s1_valid = s1_event_valid | s1_leg_valid;

  // ==========================================================================
  // Record banks
  // ==========================================================================

  logic [255:0] bank0_data;
  logic [255:0] bank1_data;
  logic [255:0] record_out;
  logic         write_enable;

  assign write_enable = s1_valid & ~duplicate;

  // Bank enables
  logic       bank0_read;
  logic       bank1_read;
  logic       bank0_write;
  logic       bank1_write;

  assign bank0_read  = s0_valid & ~s0_index[0];
  assign bank1_read  = s0_valid & s0_index[0];
  assign bank0_write = write_enable & ~s1_index[0];
  assign bank1_write = write_enable & s1_index[0];

  qar_rf_128x64 u_bank0_lane0 (
    .clk           (clk),
    .read_enable   (bank0_read),
    .read_address  (s0_index[7:1]),
    .read_data     (bank0_data[63:0]),
    .write_enable  (bank0_write),
    .write_address (s1_index[7:1]),
    .write_data    (record_out[63:0])
  );

  qar_rf_128x64 u_bank0_lane1 (
    .clk           (clk),
    .read_enable   (bank0_read),
    .read_address  (s0_index[7:1]),
    .read_data     (bank0_data[127:64]),
    .write_enable  (bank0_write),
    .write_address (s1_index[7:1]),
    .write_data    (record_out[127:64])
  );

  qar_rf_128x64 u_bank0_lane2 (
    .clk           (clk),
    .read_enable   (bank0_read),
    .read_address  (s0_index[7:1]),
    .read_data     (bank0_data[191:128]),
    .write_enable  (bank0_write),
    .write_address (s1_index[7:1]),
    .write_data    (record_out[191:128])
  );

  qar_rf_128x64 u_bank0_lane3 (
    .clk           (clk),
    .read_enable   (bank0_read),
    .read_address  (s0_index[7:1]),
    .read_data     (bank0_data[255:192]),
    .write_enable  (bank0_write),
    .write_address (s1_index[7:1]),
    .write_data    (record_out[255:192])
  );

  qar_rf_128x64 u_bank1_lane0 (
    .clk           (clk),
    .read_enable   (bank1_read),
    .read_address  (s0_index[7:1]),
    .read_data     (bank1_data[63:0]),
    .write_enable  (bank1_write),
    .write_address (s1_index[7:1]),
    .write_data    (record_out[63:0])
  );

  qar_rf_128x64 u_bank1_lane1 (
    .clk           (clk),
    .read_enable   (bank1_read),
    .read_address  (s0_index[7:1]),
    .read_data     (bank1_data[127:64]),
    .write_enable  (bank1_write),
    .write_address (s1_index[7:1]),
    .write_data    (record_out[127:64])
  );

  qar_rf_128x64 u_bank1_lane2 (
    .clk           (clk),
    .read_enable   (bank1_read),
    .read_address  (s0_index[7:1]),
    .read_data     (bank1_data[191:128]),
    .write_enable  (bank1_write),
    .write_address (s1_index[7:1]),
    .write_data    (record_out[191:128])
  );

  qar_rf_128x64 u_bank1_lane3 (
    .clk           (clk),
    .read_enable   (bank1_read),
    .read_address  (s0_index[7:1]),
    .read_data     (bank1_data[255:192]),
    .write_enable  (bank1_write),
    .write_address (s1_index[7:1]),
    .write_data    (record_out[255:192])
  );

  // Valid array
  // Every operation marks its record, even a duplicate that writes nothing,
  // because a duplicate's record is already marked. The duplicate decision
  // then stays off the 256-way set decoder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else if (s1_valid) begin
      record_valid[s1_index] <= 1'b1;
    end
  end

  // ==========================================================================
  // S1: record update
  // ==========================================================================

  logic [255:0] forward_record;
  logic [255:0] record_in;

  assign record_in = ({256{select_forward}} & forward_record)
                   | ({256{select_bank0}}   & bank0_data)
                   | ({256{select_bank1}}   & bank1_data);

  logic [2:0]  result;
  logic [1:0]  slot;
  logic [15:0] remaining;
  logic        price_differs;

  qar_slice_update u_update (
    .record_in   (record_in),
    .op_ack      (s1_ack),
    .op_reject   (s1_reject),
    .op_fill     (s1_fill),
    .op_cancel   (s1_cancel),
    .op_register (s1_register),
    .op_repeat   (s1_repeat),
    .op_side     (s1_side),
    .op_sequence (s1_sequence),
    .op_slot     (s1_slot),
    .op_price    (s1_price),
    .record_out  (record_out),
    .duplicate   (duplicate),
    .result      (result),
    .slot        (slot),
    .remaining   (remaining),
    .price_differs (price_differs)
  );

  // Forwarding register
  logic forward_clk;

  qar_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_record <= record_out;
  end

  // ==========================================================================
  // S2: result register
  // ==========================================================================

  // Bits [77:0] sit where they sit in the result bus, and bits [127:78]
  // hold remaining, match and the record's state, which follow the notional
  // there. A duplicate writes nothing, so its state is the state as read.
  logic [127:0] s1_report;
  logic [15:0]  s1_filled;
  logic [6:0]   state_after;
  logic         record_new;

  assign state_after = duplicate ? record_in[254:248] : record_out[254:248];
  assign record_new  = ~select_forward & ~select_bank0 & ~select_bank1;

  assign s1_filled = (s1_slot[39:24] | s1_slot[71:56]) & {16{s1_fill & ~duplicate}};

  assign s1_report = {record_new,
                      state_after,
                      s1_match,
                      remaining,
                      s1_filled,
                      s1_side,
                      s1_sequence,
                      s1_slot[7:0],
                      s1_slice,
                      s1_index,
                      slot,
                      s1_class,
                      s1_fill | s1_cancel,
                      s1_reject | s1_cancel,
                      price_differs,
                      result};

  logic         s2_valid;
  logic         s2_clk;
  logic [127:0] s2_report;
  logic [15:0]  s2_price;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_event_valid;
    end
  end

  qar_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_event_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_report <= s1_report;
    s2_price  <= s1_price;
  end

  // ==========================================================================
  // S3: notional multiply
  // ==========================================================================

  logic         s3_valid;
  logic         s3_clk;
  logic [127:0] s3_report;
  logic [31:0]  notional;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  qar_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_report <= s2_report;
  end

  qar_slice_notional u_notional (
    .clk      (s3_clk),
    .quantity (s2_report[77:62]),
    .price    (s2_price),
    .notional (notional)
  );

  // ==========================================================================
  // S4: output register
  // ==========================================================================

  // Not clock gated, because the bus must return to zeros when idle.
  always_ff @(posedge clk) begin
    if (!rst_n || !s3_valid) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      res_valid <= 1'b1;
      res_data  <= {s3_report[127:78], notional, s3_report[77:0]};
    end
  end

  assign scan_out = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // The slice's reset is a registered copy without a reset of its own, so
  // from an unknown start it can be high before any reset has acted. The
  // checks wait for the first reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(op_ev_valid && op_leg_valid));
      assert (res_valid || (res_data == '0));
    end
  end
`endif

endmodule
