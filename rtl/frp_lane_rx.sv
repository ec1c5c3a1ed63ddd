// ============================================================================
// frp_lane_rx.sv
// Lane capture flops and word FIFO into core_clk
// ============================================================================

module frp_lane_rx (
  input  logic        rx_clock,
  input  logic        scan_clock,
  input  logic        scan_mode,
  input  logic        rx_reset_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        core_clock,
  input  logic        link_reset_n,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_pop
);

  // --------------------------------------------------------------------------
  // Lane clock and reset
  // --------------------------------------------------------------------------

  logic lane_clock;
  logic lane_reset_n;

  frp_clock_mux u_rx_clock_mux (
    .clock_functional (rx_clock),
    .clock_scan       (scan_clock),
    .select           (scan_mode),
    .clock_out        (lane_clock)
  );

  frp_sync #(.WIDTH(1)) u_lane_reset_sync (
    .clock (lane_clock),
    .d     (rx_reset_n),
    .q     (lane_reset_n)
  );

  // --------------------------------------------------------------------------
  // Write side (lane clock)
  // --------------------------------------------------------------------------

  // The capture flops take the pins with no logic in front, because the
  // lane offset budget leaves no room for a reset gate.
  logic        capture_valid;
  logic [31:0] capture_data;

  always_ff @(posedge lane_clock) begin
    capture_valid <= rx_valid;
    capture_data  <= rx_data;
  end

  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_lane;
  logic        fifo_full;
  logic        write_enable;
  logic [31:0] storage [8];

  assign write_binary_next = write_binary + 4'd1;
  assign fifo_full         = write_gray == {~read_gray_lane[3:2], read_gray_lane[1:0]};
  assign write_enable      = lane_reset_n & capture_valid & ~fifo_full;

  always_ff @(posedge lane_clock) begin
    if (!lane_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge lane_clock) begin
    if (write_enable) begin
      storage[write_binary[2:0]] <= capture_data;
    end
  end

  // --------------------------------------------------------------------------
  // Pointer crossings
  // --------------------------------------------------------------------------

  logic [3:0] write_gray_core;
  logic [3:0] read_gray;

  frp_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clock (core_clock),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  frp_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clock (lane_clock),
    .d     (read_gray),
    .q     (read_gray_lane)
  );

  // --------------------------------------------------------------------------
  // Read side (core clock)
  // --------------------------------------------------------------------------

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;

  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge core_clock) begin
    if (!link_reset_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (word_pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign word_valid = link_reset_n & (write_gray_core != read_gray);
  assign word_data  = storage[read_binary[2:0]];

  // pop only a visible word
  always_ff @(posedge core_clock) begin
    if (link_reset_n) begin
      assert (!word_pop || word_valid);
    end
  end

endmodule
