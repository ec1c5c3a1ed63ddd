// ============================================================================
// frp_config.sv
// Configuration packets, register reads and writes
// ============================================================================

module frp_config
  import frp_pkg::*;
#(
  parameter int FILTER_COUNT = 8
) (
  input  logic                          clock,
  input  logic                          core_reset_n,

  input  logic                          message_valid,
  input  logic [4:0]                    message_vc,
  input  logic [127:0]                  message_flit,
  output logic                          filter_valid,

  output logic [FILTER_COUNT-1:0]       decode_write,
  output logic [4:0]                    decode_word,
  output logic [63:0]                   decode_data,

  output logic [FILTER_COUNT-1:0]       compare_select,
  output logic                          compare_write,
  output logic [19:0]                   compare_word_select,
  output logic [63:0]                   compare_data,
  input  logic [FILTER_COUNT-1:0][63:0] compare_read_data,

  output logic [FILTER_COUNT-1:0]       count_select,
  output logic                          count_write,
  output logic [4:0]                    count_word,
  output logic [31:0]                   count_data,
  input  logic [FILTER_COUNT-1:0][63:0] count_read_data,

  input  logic                          aligned,
  input  logic [31:0]                   protocol_errors,
  input  logic [31:0]                   overflow_drops,
  input  logic [31:0]                   link_aborts,
  input  logic [31:0]                   messages,
  output logic [2:0]                    drop_word_select,
  input  logic [63:0]                   drop_word,
  input  logic [31:0]                   trace_drops,
  input  logic [31:0]                   response_drops,

  output logic                          response_valid,
  output logic [11:0]                   response_address,
  output logic [7:0]                    response_tag,
  output logic [63:0]                   response_data
);

  localparam logic [8:0]  VC_DROPS_BLOCK = ADDRESS_VC_DROPS[11:3];
  localparam logic [6:0]  FILTER_BLOCK   = ADDRESS_FILTER_BASE[11:5];
  localparam logic [63:0] IDENT_VALUE    = {IDENT_NAME, 8'd0, 8'(FILTER_COUNT), IDENT_VERSION};

  // --------------------------------------------------------------------------
  // Packet decode (D)
  // --------------------------------------------------------------------------

  logic        packet;
  logic        packet_write;
  logic        packet_read;
  logic [11:0] packet_address;
  logic [7:0]  packet_tag;

  assign packet         = message_valid & (message_vc == CONFIG_VC);
  assign packet_write   = packet & (message_flit[111:108] == COMMAND_WRITE);
  assign packet_read    = packet & (message_flit[111:108] == COMMAND_READ);
  assign packet_address = message_flit[107:96];
  assign packet_tag     = message_flit[95:88];
  assign filter_valid   = message_valid & ~packet;

  // Filter f answers at 0x100 + 0x20 f, so address bits 11:5 name the filter.
  function automatic logic [FILTER_COUNT-1:0] filter_decode(input logic [6:0] block);
    for (int filter = 0; filter < FILTER_COUNT; filter++) begin
      filter_decode[filter] = block == FILTER_BLOCK + 7'(filter);
    end
  endfunction

  logic [FILTER_COUNT-1:0] packet_filter;

  assign packet_filter = filter_decode(packet_address[11:5]);

  // Data buses are zero in reset, because the filters load them then.
  assign decode_write = {FILTER_COUNT{packet_write}} & packet_filter;
  assign decode_word  = packet_address[4:0];
  assign decode_data  = {64{core_reset_n}} & message_flit[63:0];

  // --------------------------------------------------------------------------
  // Stage D+1
  // --------------------------------------------------------------------------

  logic        compare_read;
  logic [11:0] compare_address;
  logic [7:0]  compare_tag;
  logic [63:0] compare_value;
  logic [63:0] status_read_data;
  logic [63:0] filter_compare_data;

  // The filter and word selects are decoded a cycle early, because the
  // read mux behind them spans every filter.
  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      compare_write  <= 1'b0;
      compare_read   <= 1'b0;
      compare_select <= '0;
    end else begin
      compare_write  <= packet_write;
      compare_read   <= packet_read;
      compare_select <= {FILTER_COUNT{packet_write | packet_read}} & packet_filter;
    end
  end

  always_ff @(posedge clock) begin
    compare_address     <= packet_address;
    compare_tag         <= packet_tag;
    compare_value       <= message_flit[63:0];
    compare_word_select <= 20'(32'd1 << packet_address[4:0]);
  end

  assign compare_data     = {64{core_reset_n}} & compare_value;
  assign drop_word_select = compare_address[2:0];

  always_comb begin
    status_read_data = '0;
    status_read_data |= {64{compare_address == ADDRESS_IDENT}} & IDENT_VALUE;
    status_read_data |= {64{compare_address == ADDRESS_STATUS}} & {63'd0, aligned};
    status_read_data |= {64{compare_address == ADDRESS_PROTOCOL_ERRORS}} & {32'd0, protocol_errors};
    status_read_data |= {64{compare_address == ADDRESS_OVERFLOW_DROPS}} & {32'd0, overflow_drops};
    status_read_data |= {64{compare_address == ADDRESS_LINK_ABORTS}} & {32'd0, link_aborts};
    status_read_data |= {64{compare_address == ADDRESS_MESSAGES}} & {32'd0, messages};
    status_read_data |= {64{compare_address[11:3] == VC_DROPS_BLOCK}} & drop_word;
  end

  always_comb begin
    filter_compare_data = '0;
    for (int filter = 0; filter < FILTER_COUNT; filter++) begin
      filter_compare_data |= compare_read_data[filter];
    end
  end

  // --------------------------------------------------------------------------
  // Stage D+2
  // --------------------------------------------------------------------------

  // A packet either writes or reads, so one register carries the write data
  // or the read data gathered so far.
  logic        count_read;
  logic [11:0] count_address;
  logic [7:0]  count_tag;
  logic [63:0] count_value;
  logic [63:0] filter_count_data;

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      count_write  <= 1'b0;
      count_read   <= 1'b0;
      count_select <= '0;
    end else begin
      count_write  <= compare_write;
      count_read   <= compare_read;
      count_select <= compare_select;
    end
  end

  always_ff @(posedge clock) begin
    count_address <= compare_address;
    count_tag     <= compare_tag;
    count_value   <= compare_write ? compare_value : status_read_data | filter_compare_data;
  end

  assign count_word   = count_address[4:0];
  assign count_data   = {32{core_reset_n}} & count_value[31:0];

  always_comb begin
    filter_count_data = '0;
    for (int filter = 0; filter < FILTER_COUNT; filter++) begin
      filter_count_data |= count_read_data[filter];
    end
  end

  // --------------------------------------------------------------------------
  // Read response (D+3)
  // --------------------------------------------------------------------------

  logic [63:0] response_value;
  logic        response_trace_drops;
  logic        response_response_drops;

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= count_read;
    end
  end

  always_ff @(posedge clock) begin
    response_address        <= count_address;
    response_tag            <= count_tag;
    response_value          <= count_value | filter_count_data;
    response_trace_drops    <= count_address == ADDRESS_TRACE_DROPS;
    response_response_drops <= count_address == ADDRESS_RESPONSE_DROPS;
  end

  assign response_data = response_value
                       | ({64{response_trace_drops}} & {32'd0, trace_drops})
                       | ({64{response_response_drops}} & {32'd0, response_drops});

endmodule
