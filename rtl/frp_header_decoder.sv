// ============================================================================
// frp_header_decoder.sv
// Message summary by class
// ============================================================================

module frp_header_decoder
  import frp_pkg::*;
(
  input  logic         clock,
  input  logic [4:0]   message_vc,
  input  logic [2:0]   message_length,
  input  logic [127:0] message_flit,
  output logic [95:0]  summary
);

  logic [2:0] message_class;
  logic       take_address;
  logic       take_cache_state;
  logic       take_poison;
  logic       single_flit_class;
  logic       five_flit_class;
  logic       length_legal;

  assign message_class = message_flit[122:120];

  // --------------------------------------------------------------------------
  // Fields and lengths by class
  // --------------------------------------------------------------------------

  assign take_address      = message_class inside {CLASS_REQ, CLASS_SNP, CLASS_WB, CLASS_NCB};
  assign take_cache_state  = message_class inside {CLASS_RSP, CLASS_DAT, CLASS_WB};
  assign take_poison       = message_class inside {CLASS_DAT, CLASS_WB, CLASS_NCB};
  assign single_flit_class = message_class inside {CLASS_REQ, CLASS_SNP, CLASS_RSP};
  assign five_flit_class   = message_class inside {CLASS_DAT, CLASS_WB};

  // Class 5 takes any length from 1 to 5, and classes 6 and 7 never get
  // past the VC tracker.
  assign length_legal = (single_flit_class & (message_length == 3'd1))
                      | (five_flit_class & (message_length == 3'd5))
                      | (message_class == CLASS_NCB);

  // --------------------------------------------------------------------------
  // Summary register
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    summary[95:91] <= message_vc;
    summary[90:88] <= message_class;
    summary[87:85] <= message_length;
    summary[84:79] <= message_flit[111:106];
    summary[78:33] <= take_address ? message_flit[77:32] : 46'd0;
    summary[32:21] <= message_flit[105:94];
    summary[20:13] <= message_flit[93:86];
    summary[12:5]  <= message_flit[85:78];
    summary[4:2]   <= take_cache_state ? message_flit[31:29] : 3'd0;
    summary[1]     <= take_poison & message_flit[28];
    summary[0]     <= ~length_legal;
  end

endmodule
