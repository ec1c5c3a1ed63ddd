// ============================================================================
// frp_trace_packer.sv
// Trace records, output queue and trigger register
// ============================================================================

module frp_trace_packer
  import frp_pkg::*;
#(
  parameter int FILTER_COUNT = 8
) (
  input  logic                         clock,
  input  logic                         core_reset_n,

  input  logic [47:0]                  timestamp,
  input  logic [95:0]                  summary,
  input  logic [FILTER_COUNT-1:0]      hit,
  input  logic [FILTER_COUNT-1:0]      trace_request,
  input  logic [FILTER_COUNT-1:0][7:0] trigger_request,

  input  logic                         response_valid,
  input  logic [11:0]                  response_address,
  input  logic [7:0]                   response_tag,
  input  logic [63:0]                  response_data,

  output logic [31:0]                  trace_drops,
  output logic [31:0]                  response_drops,

  output logic                         trace_valid,
  output logic [159:0]                 trace_data,
  input  logic                         trace_ready,
  output logic [7:0]                   trigger
);

  // --------------------------------------------------------------------------
  // Record pipeline
  // --------------------------------------------------------------------------

  logic [47:0]  timestamp_compare;
  logic [47:0]  timestamp_count;
  logic [47:0]  timestamp_record;
  logic [95:0]  summary_count;
  logic [95:0]  summary_record;

  always_ff @(posedge clock) begin
    timestamp_compare <= timestamp;
    timestamp_count   <= timestamp_compare;
    timestamp_record  <= timestamp_count;
    summary_count     <= summary;
    summary_record    <= summary_count;
  end

  logic         record_request;
  logic [15:0]  record_hits;
  logic [159:0] trace_record;
  logic [159:0] response_record;
  logic [159:0] incoming;

  assign record_request  = |trace_request;
  assign record_hits     = 16'(hit);
  assign trace_record    = {record_hits, timestamp_record, summary_record};
  assign response_record = {16'd0, timestamp_record, CONFIG_VC, CLASS_RESPONSE, response_address, response_tag, 4'd0, response_data};
  assign incoming        = response_valid ? response_record : trace_record;

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  // Occupancy is taken at the start of the cycle, with no credit for a pop
  // in the same cycle, so acceptance never waits on trace_ready.
  logic [1:0] buffer_count;
  logic [2:0] occupancy;
  logic       record_accept;
  logic       response_accept;
  logic       push;

  assign occupancy       = {2'b00, trace_valid} + {1'b0, buffer_count};
  assign record_accept   = record_request & (occupancy <= 3'd2);
  assign response_accept = response_valid & (occupancy <= 3'd3);
  assign push            = record_accept | response_accept;

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      trace_drops    <= '0;
      response_drops <= '0;
    end else begin
      if (record_request & ~record_accept) begin
        trace_drops <= trace_drops + 32'd1;
      end
      if (response_valid & ~response_accept) begin
        response_drops <= response_drops + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  // Three entries wait behind the output register. Every accepted entry is
  // written at the write pointer, and one that goes straight to an empty
  // output register is skipped over by the read pointer in the same cycle,
  // so trace_ready steers only the output register load and the read side.
  logic [159:0] buffer [3];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic         pop;
  logic         head_free;
  logic         head_load;
  logic         buffer_waiting;
  logic [1:0]   count_after_push;

  assign buffer_waiting   = buffer_count != 2'd0;
  assign count_after_push = buffer_count + 2'(push);
  assign pop            = trace_valid & trace_ready;
  assign head_free      = ~trace_valid | pop;
  assign head_load      = head_free & (buffer_waiting | push);

  always_ff @(posedge clock) begin
    if (push) begin
      buffer[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clock) begin
    if (head_load) begin
      trace_data <= buffer_waiting ? buffer[read_pointer] : incoming;
    end
  end

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      trace_valid   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end else begin
      trace_valid <= head_load | (trace_valid & ~pop);
      if (push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (head_load) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      buffer_count <= head_load ? count_after_push - 2'd1 : count_after_push;
    end
  end

  // --------------------------------------------------------------------------
  // Trigger register
  // --------------------------------------------------------------------------

  logic [7:0] trigger_next;

  always_comb begin
    trigger_next = '0;
    for (int filter = 0; filter < FILTER_COUNT; filter++) begin
      trigger_next |= trigger_request[filter];
    end
  end

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      trigger <= '0;
    end else begin
      trigger <= trigger_next;
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (core_reset_n) begin
      assert (trace_valid || buffer_count == 2'd0);
      assert (!(record_request && response_valid));
    end
  end

  write_pointer_range : assert property (@(posedge clock) disable iff (core_reset_n !== 1'b1)
    write_pointer < 2'd3);
  read_pointer_range : assert property (@(posedge clock) disable iff (core_reset_n !== 1'b1)
    read_pointer < 2'd3);

endmodule
