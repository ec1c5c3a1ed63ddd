// ============================================================================
// frp_pkg.sv
// Shared constants of the flit reassembly probe
// ============================================================================

package frp_pkg;

  // ==========================================================================
  // Link and training
  // ==========================================================================

  localparam int          LANE_COUNT        = 4;
  localparam int          LANE_WIDTH        = 32;
  localparam int          FLIT_WIDTH        = 128;
  localparam logic [31:0] TRAIN_WORD        = 32'h5A5A_A5A5;
  localparam logic [31:0] MARK_WORD         = 32'h3CC3_C33C;

  // ==========================================================================
  // Flit header
  // ==========================================================================

  localparam int          HEADER_VC_MSB     = 127;
  localparam int          HEADER_VC_LSB     = 123;
  localparam int          HEADER_CLASS_MSB  = 122;
  localparam int          HEADER_CLASS_LSB  = 120;
  localparam int          HEADER_FIRST_BIT  = 119;
  localparam int          HEADER_LAST_BIT   = 118;
  localparam int          PAYLOAD_MSB       = 111;

  // Message classes
  localparam logic [2:0]  CLASS_REQ         = 3'd0;
  localparam logic [2:0]  CLASS_SNP         = 3'd1;
  localparam logic [2:0]  CLASS_RSP         = 3'd2;
  localparam logic [2:0]  CLASS_DAT         = 3'd3;
  localparam logic [2:0]  CLASS_WB          = 3'd4;
  localparam logic [2:0]  CLASS_NCB         = 3'd5;
  localparam logic [2:0]  CLASS_LAST_LEGAL  = 3'd5;
  localparam logic [2:0]  CLASS_RESPONSE    = 3'd7;

  // ==========================================================================
  // Virtual channels and reassembly
  // ==========================================================================

  localparam int          VC_COUNT          = 32;
  localparam int          VC_WIDTH          = 5;
  localparam logic [4:0]  CONFIG_VC         = 5'd31;
  localparam int          RING_SLOTS        = 16;
  localparam int          MAX_FLITS         = 5;
  localparam int          MESSAGE_FLITS     = 4;
  localparam int          MESSAGE_WIDTH     = 512;
  localparam int          COMPLETION_DEPTH  = 128;
  localparam int          BANK_COUNT        = 4;

  // ==========================================================================
  // Flit 0 payload fields
  // ==========================================================================

  localparam int          FIELD_OPCODE_MSB       = 111;
  localparam int          FIELD_OPCODE_LSB       = 106;
  localparam int          FIELD_TRANSACTION_MSB  = 105;
  localparam int          FIELD_TRANSACTION_LSB  = 94;
  localparam int          FIELD_SOURCE_MSB       = 93;
  localparam int          FIELD_SOURCE_LSB       = 86;
  localparam int          FIELD_DESTINATION_MSB  = 85;
  localparam int          FIELD_DESTINATION_LSB  = 78;
  localparam int          FIELD_ADDRESS_MSB      = 77;
  localparam int          FIELD_ADDRESS_LSB      = 32;
  localparam int          FIELD_CACHE_STATE_MSB  = 31;
  localparam int          FIELD_CACHE_STATE_LSB  = 29;
  localparam int          FIELD_POISON_BIT       = 28;

  // ==========================================================================
  // Summary fields
  // ==========================================================================

  localparam int          SUMMARY_WIDTH            = 96;
  localparam int          SUMMARY_VC_MSB           = 95;
  localparam int          SUMMARY_VC_LSB           = 91;
  localparam int          SUMMARY_CLASS_MSB        = 90;
  localparam int          SUMMARY_CLASS_LSB        = 88;
  localparam int          SUMMARY_LENGTH_MSB       = 87;
  localparam int          SUMMARY_LENGTH_LSB       = 85;
  localparam int          SUMMARY_OPCODE_MSB       = 84;
  localparam int          SUMMARY_OPCODE_LSB       = 79;
  localparam int          SUMMARY_ADDRESS_MSB      = 78;
  localparam int          SUMMARY_ADDRESS_LSB      = 33;
  localparam int          SUMMARY_TRANSACTION_MSB  = 32;
  localparam int          SUMMARY_TRANSACTION_LSB  = 21;
  localparam int          SUMMARY_SOURCE_MSB       = 20;
  localparam int          SUMMARY_SOURCE_LSB       = 13;
  localparam int          SUMMARY_DESTINATION_MSB  = 12;
  localparam int          SUMMARY_DESTINATION_LSB  = 5;
  localparam int          SUMMARY_CACHE_STATE_MSB  = 4;
  localparam int          SUMMARY_CACHE_STATE_LSB  = 2;
  localparam int          SUMMARY_POISON_BIT       = 1;
  localparam int          SUMMARY_ERROR_BIT        = 0;

  // ==========================================================================
  // Filters
  // ==========================================================================

  localparam int          COMPARE_WIDTH         = 608;
  localparam int          MAX_FILTER_COUNT      = 16;
  localparam int          TRIGGER_COUNT         = 8;
  localparam int          CONTROL_ENABLE_BIT    = 0;
  localparam int          CONTROL_TRACE_BIT     = 1;
  localparam int          CONTROL_TRIGGER_BIT   = 2;
  localparam int          CONTROL_SELECT_MSB    = 6;
  localparam int          CONTROL_SELECT_LSB    = 4;

  // ==========================================================================
  // Configuration packet
  // ==========================================================================

  localparam int          PACKET_COMMAND_MSB    = 111;
  localparam int          PACKET_COMMAND_LSB    = 108;
  localparam int          PACKET_ADDRESS_MSB    = 107;
  localparam int          PACKET_ADDRESS_LSB    = 96;
  localparam int          PACKET_TAG_MSB        = 95;
  localparam int          PACKET_TAG_LSB        = 88;
  localparam int          PACKET_DATA_MSB       = 63;
  localparam int          PACKET_DATA_LSB       = 0;
  localparam logic [3:0]  COMMAND_WRITE         = 4'd0;
  localparam logic [3:0]  COMMAND_READ          = 4'd1;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_IDENT            = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS           = 12'h001;
  localparam logic [11:0] ADDRESS_TRACE_DROPS      = 12'h002;
  localparam logic [11:0] ADDRESS_RESPONSE_DROPS   = 12'h003;
  localparam logic [11:0] ADDRESS_PROTOCOL_ERRORS  = 12'h004;
  localparam logic [11:0] ADDRESS_OVERFLOW_DROPS   = 12'h005;
  localparam logic [11:0] ADDRESS_LINK_ABORTS      = 12'h006;
  localparam logic [11:0] ADDRESS_MESSAGES         = 12'h007;
  localparam logic [11:0] ADDRESS_VC_DROPS         = 12'h010;
  localparam logic [11:0] ADDRESS_FILTER_BASE      = 12'h100;
  localparam logic [11:0] FILTER_STRIDE            = 12'h020;
  localparam logic [11:0] FILTER_MATCH_OFFSET      = 12'h000;
  localparam logic [11:0] FILTER_MASK_OFFSET       = 12'h00A;
  localparam logic [11:0] FILTER_CONTROL_OFFSET    = 12'h014;
  localparam logic [11:0] FILTER_COUNT_OFFSET      = 12'h015;
  localparam int          FILTER_VECTOR_WORDS      = 10;
  localparam logic [31:0] IDENT_NAME               = 32'h4652_5000;
  localparam logic [15:0] IDENT_VERSION            = 16'h0100;

  // ==========================================================================
  // Trace record
  // ==========================================================================

  localparam int          TRACE_WIDTH              = 160;
  localparam int          TRACE_HITS_MSB           = 159;
  localparam int          TRACE_HITS_LSB           = 144;
  localparam int          TRACE_TIMESTAMP_MSB      = 143;
  localparam int          TRACE_TIMESTAMP_LSB      = 96;
  localparam int          TRACE_SUMMARY_MSB        = 95;
  localparam int          TRACE_SUMMARY_LSB        = 0;
  localparam int          RESPONSE_ADDRESS_MSB     = 87;
  localparam int          RESPONSE_ADDRESS_LSB     = 76;
  localparam int          RESPONSE_TAG_MSB         = 75;
  localparam int          RESPONSE_TAG_LSB         = 68;
  localparam int          RESPONSE_DATA_MSB        = 63;
  localparam int          RESPONSE_DATA_LSB        = 0;
  localparam int          TIMESTAMP_WIDTH          = 48;
  localparam int          OUTPUT_QUEUE_DEPTH       = 4;

endpackage
