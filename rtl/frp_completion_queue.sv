// ============================================================================
// frp_completion_queue.sv
// Completed message descriptors in completion order
// ============================================================================

module frp_completion_queue
  import frp_pkg::*;
(
  input  logic       clock,
  input  logic       core_reset_n,
  input  logic       push_valid,
  input  logic [4:0] push_vc,
  input  logic [3:0] push_slot,
  input  logic [2:0] push_length,
  output logic       head_valid,
  output logic [4:0] head_vc,
  output logic [3:0] head_slot,
  output logic [2:0] head_length,
  input  logic       pop
);

  localparam int ENTRY_WIDTH = 12;

  // The head register holds the oldest descriptor and the ring the rest.
  // With 7-bit pointers the ring holds at most 127, so 128 in all.
  logic [COMPLETION_DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [6:0]                                   write_index;
  logic [6:0]                                   read_index;
  logic                                         ring_empty;
  logic [ENTRY_WIDTH-1:0]                       push_entry;
  logic                                         head_load;
  logic                                         bypass;
  logic                                         ring_push;
  logic                                         ring_pop;

  assign push_entry = {push_vc, push_slot, push_length};
  assign ring_empty = (write_index == read_index);
  assign head_load  = !head_valid || pop;
  assign bypass     = push_valid && head_load && ring_empty;
  assign ring_push  = push_valid && !bypass;
  assign ring_pop   = head_load && !ring_empty;

  // ==========================================================================
  // Ring
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (ring_push) begin
      entry[write_index] <= push_entry;
    end
  end

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      write_index <= '0;
      read_index  <= '0;
    end else begin
      if (ring_push) begin
        write_index <= write_index + 7'd1;
      end
      if (ring_pop) begin
        read_index <= read_index + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= push_valid || !ring_empty;
    end
  end

  always_ff @(posedge clock) begin
    if (ring_pop) begin
      {head_vc, head_slot, head_length} <= entry[read_index];
    end else if (bypass) begin
      {head_vc, head_slot, head_length} <= push_entry;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  no_overflow : assert property (@(posedge clock) disable iff (core_reset_n !== 1'b1)
    !(ring_push && !ring_pop && (write_index + 7'd1 == read_index)));
  pop_when_valid : assert property (@(posedge clock) disable iff (core_reset_n !== 1'b1)
    !pop || head_valid);

endmodule
