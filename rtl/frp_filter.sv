// ============================================================================
// frp_filter.sv
// Match and mask filter with event counter
// ============================================================================

module frp_filter
  import frp_pkg::*;
(
  input  logic         clock,
  input  logic         core_reset_n,
  input  logic         scan_en,

  input  logic         message_valid,
  input  logic [511:0] message_data,
  input  logic [95:0]  summary,

  input  logic         decode_write,
  input  logic [4:0]   decode_word,
  input  logic [63:0]  decode_data,

  input  logic         compare_select,
  input  logic         compare_write,
  input  logic [19:0]  compare_word_select,
  input  logic [63:0]  compare_data,
  output logic [63:0]  compare_read_data,

  input  logic         count_select,
  input  logic         count_write,
  input  logic [4:0]   count_word,
  input  logic [31:0]  count_data,
  output logic [63:0]  count_read_data,

  output logic         hit,
  output logic         trace_request,
  output logic [7:0]   trigger_request
);

  localparam logic [4:0] MASK_BASE    = FILTER_MASK_OFFSET[4:0];
  localparam logic [4:0] CONTROL_WORD = FILTER_CONTROL_OFFSET[4:0];
  localparam logic [4:0] COUNT_WORD   = FILTER_COUNT_OFFSET[4:0];

  logic [63:0] match_message [8];
  logic [63:0] mask_message [8];
  logic [95:0] match_summary;
  logic [95:0] mask_summary;
  logic        control_enable;
  logic        control_trace;
  logic        control_trigger;
  logic [2:0]  control_select;
  logic [31:0] event_count;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  // Every gate opens while core_reset_n is low, and the configuration data
  // buses are forced to zero then, so reset reaches the gated registers.

  for (genvar word = 0; word < 8; word++) begin : gen_message_word
    logic        match_load;
    logic        mask_load;
    logic        match_clock;
    logic        mask_clock;
    logic [63:0] match_value;
    logic [63:0] mask_value;

    assign match_load = ~core_reset_n | (decode_write & (decode_word == 5'(word)));
    assign mask_load  = ~core_reset_n | (decode_write & (decode_word == MASK_BASE + 5'(word)));

    frp_clock_gate u_match_gate (
      .clock       (clock),
      .enable      (match_load),
      .test_enable (scan_en),
      .gated_clock (match_clock)
    );

    frp_clock_gate u_mask_gate (
      .clock       (clock),
      .enable      (mask_load),
      .test_enable (scan_en),
      .gated_clock (mask_clock)
    );

    always_ff @(posedge match_clock) begin
      match_value <= decode_data;
    end

    always_ff @(posedge mask_clock) begin
      mask_value <= decode_data;
    end

    assign match_message[word] = match_value;
    assign mask_message[word]  = mask_value;
  end

  for (genvar word = 8; word < 10; word++) begin : gen_summary_word
    localparam int LOW   = 64 * (word - 8);
    localparam int WIDTH = (word == 8) ? 64 : 32;

    logic             match_load;
    logic             mask_load;
    logic             match_clock;
    logic             mask_clock;
    logic [WIDTH-1:0] match_value;
    logic [WIDTH-1:0] mask_value;

    assign match_load = ~core_reset_n | (compare_select & compare_write & compare_word_select[word]);
    assign mask_load  = ~core_reset_n | (compare_select & compare_write & compare_word_select[MASK_BASE + 5'(word)]);

    frp_clock_gate u_match_gate (
      .clock       (clock),
      .enable      (match_load),
      .test_enable (scan_en),
      .gated_clock (match_clock)
    );

    frp_clock_gate u_mask_gate (
      .clock       (clock),
      .enable      (mask_load),
      .test_enable (scan_en),
      .gated_clock (mask_clock)
    );

    always_ff @(posedge match_clock) begin
      match_value <= compare_data[WIDTH-1:0];
    end

    always_ff @(posedge mask_clock) begin
      mask_value <= compare_data[WIDTH-1:0];
    end

    assign match_summary[LOW +: WIDTH] = match_value;
    assign mask_summary[LOW +: WIDTH]  = mask_value;
  end

  logic control_load;
  logic control_clock;

  assign control_load = ~core_reset_n | (count_select & count_write & (count_word == CONTROL_WORD));

  frp_clock_gate u_control_gate (
    .clock       (clock),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    control_enable  <= count_data[0];
    control_trace   <= count_data[1];
    control_trigger <= count_data[2];
    control_select  <= count_data[6:4];
  end

  // --------------------------------------------------------------------------
  // Message compare (D)
  // --------------------------------------------------------------------------

  // Only the eight partial results are registered, because the next message
  // may load the message register at the end of this cycle.
  logic [7:0] message_mismatch;
  logic [7:0] partial_mismatch;
  logic       candidate;

  for (genvar word = 0; word < 8; word++) begin : gen_message_compare
    assign message_mismatch[word] = |((message_data[64*word +: 64] ^ match_message[word]) & mask_message[word]);
  end

  always_ff @(posedge clock) begin
    partial_mismatch <= message_mismatch;
  end

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      candidate <= 1'b0;
    end else begin
      candidate <= message_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Summary compare (D+1)
  // --------------------------------------------------------------------------

  logic summary_mismatch;
  logic matched;

  assign summary_mismatch = |((summary ^ match_summary) & mask_summary);

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      matched <= 1'b0;
    end else begin
      matched <= candidate & ~(|partial_mismatch) & ~summary_mismatch;
    end
  end

  // --------------------------------------------------------------------------
  // Hit and event counter (D+2)
  // --------------------------------------------------------------------------

  logic hit_now;
  logic count_write_now;
  logic count_load;
  logic count_clock;

  assign hit_now         = matched & control_enable;
  assign count_write_now = count_select & count_write & (count_word == COUNT_WORD);
  assign count_load      = ~core_reset_n | count_write_now | hit_now;

  frp_clock_gate u_count_gate (
    .clock       (clock),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (count_write_now) begin
      event_count <= count_data;
    end else begin
      event_count <= {32{core_reset_n}} & (event_count + 32'd1);
    end
  end

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      hit             <= 1'b0;
      trace_request   <= 1'b0;
      trigger_request <= '0;
    end else begin
      hit             <= hit_now;
      trace_request   <= hit_now & control_trace;
      trigger_request <= {8{hit_now & control_trigger}} & (8'd1 << control_select);
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  always_comb begin
    compare_read_data = '0;
    for (int word = 0; word < 8; word++) begin
      compare_read_data |= {64{compare_word_select[word]}} & match_message[word];
      compare_read_data |= {64{compare_word_select[MASK_BASE + 5'(word)]}} & mask_message[word];
    end
    compare_read_data |= {64{compare_word_select[8]}} & match_summary[63:0];
    compare_read_data |= {64{compare_word_select[9]}} & {32'd0, match_summary[95:64]};
    compare_read_data |= {64{compare_word_select[MASK_BASE + 5'd8]}} & mask_summary[63:0];
    compare_read_data |= {64{compare_word_select[MASK_BASE + 5'd9]}} & {32'd0, mask_summary[95:64]};
    compare_read_data &= {64{compare_select}};
  end

  always_comb begin
    count_read_data = '0;
    count_read_data |= {64{count_word == CONTROL_WORD}} & {57'd0, control_select, 1'b0, control_trigger, control_trace, control_enable};
    count_read_data |= {64{count_word == COUNT_WORD}} & {32'd0, event_count};
    count_read_data &= {64{count_select}};
  end

endmodule
