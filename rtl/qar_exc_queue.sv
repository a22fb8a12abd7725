// ============================================================================
// qar_exc_queue.sv
// Sixteen-record exception queue with registered output
// ============================================================================

module qar_exc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        drop,

  output logic        exc_valid,
  output logic [63:0] exc_data,
  input  logic        exc_ready,

  output logic [4:0]  held
);

  // The output register is the head of the queue, so 15 stored records and
  // the one on exc_data make up the sixteen.
  localparam int          STORE      = 15;
  localparam logic [3:0]  STORE_LAST = 4'd14;
  localparam logic [3:0]  STORE_FULL = 4'd15;

  logic [STORE-1:0][63:0] store_data;
  logic [3:0]             read_index;
  logic [3:0]             write_index;
  logic [3:0]             store_count;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic store_nonempty;
  logic full;
  logic push;
  logic bypass;
  logic store_write;
  logic out_load;
  logic store_read;

  assign store_nonempty = store_count != 4'd0;
  assign full           = exc_valid && store_count == STORE_FULL;
  assign push           = in_valid && !full;
  assign drop           = in_valid && full;
  assign bypass         = push && !exc_valid && !store_nonempty;
  assign store_write    = push && !bypass;
  assign out_load       = !exc_valid || exc_ready;
  assign store_read     = out_load && store_nonempty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exc_valid   <= 1'b0;
      read_index  <= '0;
      write_index <= '0;
      store_count <= '0;
    end else begin
      if (out_load) begin
        exc_valid <= store_nonempty || bypass;
      end
      if (store_read) begin
        read_index <= read_index == STORE_LAST ? 4'd0 : read_index + 4'd1;
      end
      if (store_write) begin
        write_index <= write_index == STORE_LAST ? 4'd0 : write_index + 4'd1;
      end
      store_count <= store_count + {3'd0, store_write} - {3'd0, store_read};
    end
  end

  assign held = {1'b0, store_count} + {4'd0, exc_valid};

  assert property (@(posedge clk) disable iff (!rst_n) !(store_write && !store_read && store_count == STORE_FULL));

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < STORE; k++) begin : g_store
    logic        store_clk;
    logic [63:0] store_value;

    qar_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_write && write_index == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      store_value <= in_data;
    end

    assign store_data[k] = store_value;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic exc_clk;

  // The gate also opens in reset, so that exc_data is zero rather than
  // unknown until the first record
  qar_clock_gate u_exc_gate (
    .clk         (clk),
    .enable      (store_read || bypass || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (exc_clk)
  );

  always_ff @(posedge exc_clk) begin
    if (!rst_n) begin
      exc_data <= '0;
    end else begin
      exc_data <= store_nonempty ? store_data[read_index] : in_data;
    end
  end

endmodule
