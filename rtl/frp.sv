// ============================================================================
// frp.sv
// Flit reassembly and header-decode probe, top level
// ============================================================================

module frp #(
  parameter int FILTER_COUNT = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_valid0,
  input  logic [31:0]  rx_data0,
  input  logic         rx_clk1,
  input  logic         rx_valid1,
  input  logic [31:0]  rx_data1,
  input  logic         rx_clk2,
  input  logic         rx_valid2,
  input  logic [31:0]  rx_data2,
  input  logic         rx_clk3,
  input  logic         rx_valid3,
  input  logic [31:0]  rx_data3,
  output logic         trace_valid,
  output logic [159:0] trace_data,
  input  logic         trace_ready,
  output logic [7:0]   trigger,
  input  logic [47:0]  timestamp,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Core clock and resets
  // --------------------------------------------------------------------------

  logic core_clock;
  logic core_reset_n;
  logic link_reset_n;

  frp_clock_mux u_core_clock_mux (
    .clock_functional (core_clk),
    .clock_scan       (scan_clk),
    .select           (scan_mode),
    .clock_out        (core_clock)
  );

  frp_sync #(.WIDTH(1)) u_core_reset_sync (
    .clock (core_clock),
    .d     (core_rst_n),
    .q     (core_reset_n)
  );

  frp_sync #(.WIDTH(1)) u_link_reset_sync (
    .clock (core_clock),
    .d     (rx_rst_n),
    .q     (link_reset_n)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Lanes and alignment
  // --------------------------------------------------------------------------

  logic [3:0]   rx_clock;
  logic [3:0]   rx_valid;
  logic [127:0] rx_data;
  logic [3:0]   word_valid;
  logic [127:0] word_data;
  logic [3:0]   word_pop;

  assign rx_clock = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_valid = {rx_valid3, rx_valid2, rx_valid1, rx_valid0};
  assign rx_data  = {rx_data3, rx_data2, rx_data1, rx_data0};

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    frp_lane_rx u_lane_rx (
      .rx_clock     (rx_clock[lane]),
      .scan_clock   (scan_clk),
      .scan_mode    (scan_mode),
      .rx_reset_n   (rx_rst_n),
      .rx_valid     (rx_valid[lane]),
      .rx_data      (rx_data[32*lane +: 32]),
      .core_clock   (core_clock),
      .link_reset_n (link_reset_n),
      .word_valid   (word_valid[lane]),
      .word_data    (word_data[32*lane +: 32]),
      .word_pop     (word_pop[lane])
    );
  end

  logic         flit_valid;
  logic [127:0] flit_data;
  logic         aligned;

  frp_align u_align (
    .clock        (core_clock),
    .link_reset_n (link_reset_n),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_pop     (word_pop),
    .flit_valid   (flit_valid),
    .flit_data    (flit_data),
    .aligned      (aligned)
  );

  // --------------------------------------------------------------------------
  // Reassembly
  // --------------------------------------------------------------------------

  logic         write_valid;
  logic [1:0]   write_bank;
  logic [6:0]   write_address;
  logic [127:0] write_data;
  logic         complete_valid;
  logic [4:0]   complete_vc;
  logic [3:0]   complete_slot;
  logic [2:0]   complete_length;
  logic         release_valid;
  logic [4:0]   release_vc;
  logic [2:0]   release_length;
  logic [2:0]   drop_word_select;
  logic [63:0]  drop_word;
  logic [31:0]  protocol_errors;
  logic [31:0]  overflow_drops;
  logic [31:0]  link_aborts;

  frp_vc_tracker u_vc_tracker (
    .clock            (core_clock),
    .core_reset_n     (core_reset_n),
    .link_reset_n     (link_reset_n),
    .flit_valid       (flit_valid),
    .flit_data        (flit_data),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .write_data       (write_data),
    .complete_valid   (complete_valid),
    .complete_vc      (complete_vc),
    .complete_slot    (complete_slot),
    .complete_length  (complete_length),
    .release_valid    (release_valid),
    .release_vc       (release_vc),
    .release_length   (release_length),
    .drop_word_select (drop_word_select),
    .drop_word        (drop_word),
    .protocol_errors  (protocol_errors),
    .overflow_drops   (overflow_drops),
    .link_aborts      (link_aborts)
  );

  logic       head_valid;
  logic [4:0] head_vc;
  logic [3:0] head_slot;
  logic [2:0] head_length;
  logic       head_pop;

  frp_completion_queue u_completion_queue (
    .clock        (core_clock),
    .core_reset_n (core_reset_n),
    .push_valid   (complete_valid),
    .push_vc      (complete_vc),
    .push_slot    (complete_slot),
    .push_length  (complete_length),
    .head_valid   (head_valid),
    .head_vc      (head_vc),
    .head_slot    (head_slot),
    .head_length  (head_length),
    .pop          (head_pop)
  );

  logic         read_valid;
  logic [1:0]   read_bank;
  logic [6:0]   read_address;
  logic [127:0] read_data;
  logic         message_valid;
  logic [4:0]   message_vc;
  logic [2:0]   message_length;
  logic [511:0] message_data;
  logic [31:0]  messages;

  frp_reader u_reader (
    .clock          (core_clock),
    .core_reset_n   (core_reset_n),
    .head_valid     (head_valid),
    .head_vc        (head_vc),
    .head_slot      (head_slot),
    .head_length    (head_length),
    .pop            (head_pop),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_data      (read_data),
    .release_valid  (release_valid),
    .release_vc     (release_vc),
    .release_length (release_length),
    .message_valid  (message_valid),
    .message_vc     (message_vc),
    .message_length (message_length),
    .message_data   (message_data),
    .messages       (messages)
  );

  frp_reassembly_buffer u_reassembly_buffer (
    .clock         (core_clock),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Decode and configuration
  // --------------------------------------------------------------------------

  logic [95:0] summary;

  frp_header_decoder u_header_decoder (
    .clock          (core_clock),
    .message_vc     (message_vc),
    .message_length (message_length),
    .message_flit   (message_data[127:0]),
    .summary        (summary)
  );

  logic                          filter_valid;
  logic [FILTER_COUNT-1:0]       decode_write;
  logic [4:0]                    decode_word;
  logic [63:0]                   decode_data;
  logic [FILTER_COUNT-1:0]       compare_select;
  logic                          compare_write;
  logic [19:0]                   compare_word_select;
  logic [63:0]                   compare_data;
  logic [FILTER_COUNT-1:0][63:0] compare_read_data;
  logic [FILTER_COUNT-1:0]       count_select;
  logic                          count_write;
  logic [4:0]                    count_word;
  logic [31:0]                   count_data;
  logic [FILTER_COUNT-1:0][63:0] count_read_data;
  logic [31:0]                   trace_drops;
  logic [31:0]                   response_drops;
  logic                          response_valid;
  logic [11:0]                   response_address;
  logic [7:0]                    response_tag;
  logic [63:0]                   response_data;

  frp_config #(.FILTER_COUNT(FILTER_COUNT)) u_config (
    .clock               (core_clock),
    .core_reset_n        (core_reset_n),
    .message_valid       (message_valid),
    .message_vc          (message_vc),
    .message_flit        (message_data[127:0]),
    .filter_valid        (filter_valid),
    .decode_write        (decode_write),
    .decode_word         (decode_word),
    .decode_data         (decode_data),
    .compare_select      (compare_select),
    .compare_write       (compare_write),
    .compare_word_select (compare_word_select),
    .compare_data        (compare_data),
    .compare_read_data   (compare_read_data),
    .count_select        (count_select),
    .count_write         (count_write),
    .count_word          (count_word),
    .count_data          (count_data),
    .count_read_data     (count_read_data),
    .aligned             (aligned),
    .protocol_errors     (protocol_errors),
    .overflow_drops      (overflow_drops),
    .link_aborts         (link_aborts),
    .messages            (messages),
    .drop_word_select    (drop_word_select),
    .drop_word           (drop_word),
    .trace_drops         (trace_drops),
    .response_drops      (response_drops),
    .response_valid      (response_valid),
    .response_address    (response_address),
    .response_tag        (response_tag),
    .response_data       (response_data)
  );

  // --------------------------------------------------------------------------
  // Filters
  // --------------------------------------------------------------------------

  logic [FILTER_COUNT-1:0]       hit;
  logic [FILTER_COUNT-1:0]       trace_request;
  logic [FILTER_COUNT-1:0][7:0]  trigger_request;

  for (genvar filter = 0; filter < FILTER_COUNT; filter++) begin : gen_filter
    frp_filter u_filter (
      .clock               (core_clock),
      .core_reset_n        (core_reset_n),
      .scan_en             (scan_en),
      .message_valid       (filter_valid),
      .message_data        (message_data),
      .summary             (summary),
      .decode_write        (decode_write[filter]),
      .decode_word         (decode_word),
      .decode_data         (decode_data),
      .compare_select      (compare_select[filter]),
      .compare_write       (compare_write),
      .compare_word_select (compare_word_select),
      .compare_data        (compare_data),
      .compare_read_data   (compare_read_data[filter]),
      .count_select        (count_select[filter]),
      .count_write         (count_write),
      .count_word          (count_word),
      .count_data          (count_data),
      .count_read_data     (count_read_data[filter]),
      .hit                 (hit[filter]),
      .trace_request       (trace_request[filter]),
      .trigger_request     (trigger_request[filter])
    );
  end

  // --------------------------------------------------------------------------
  // Timestamp port register and trace output
  // --------------------------------------------------------------------------

  logic [47:0] timestamp_register;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      timestamp_register <= '0;
    end else begin
      timestamp_register <= timestamp;
    end
  end

  frp_trace_packer #(.FILTER_COUNT(FILTER_COUNT)) u_trace_packer (
    .clock            (core_clock),
    .core_reset_n     (core_reset_n),
    .timestamp        (timestamp_register),
    .summary          (summary),
    .hit              (hit),
    .trace_request    (trace_request),
    .trigger_request  (trigger_request),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_tag     (response_tag),
    .response_data    (response_data),
    .trace_drops      (trace_drops),
    .response_drops   (response_drops),
    .trace_valid      (trace_valid),
    .trace_data       (trace_data),
    .trace_ready      (trace_ready),
    .trigger          (trigger)
  );

endmodule
