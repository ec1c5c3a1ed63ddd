// ============================================================================
// frp_reader.sv
// Message reads, slot release and message register
// ============================================================================

module frp_reader
  import frp_pkg::*;
(
  input  logic         clock,
  input  logic         core_reset_n,
  input  logic         head_valid,
  input  logic [4:0]   head_vc,
  input  logic [3:0]   head_slot,
  input  logic [2:0]   head_length,
  output logic         pop,
  output logic         read_valid,
  output logic [1:0]   read_bank,
  output logic [6:0]   read_address,
  input  logic [127:0] read_data,
  output logic         release_valid,
  output logic [4:0]   release_vc,
  output logic [2:0]   release_length,
  output logic         message_valid,
  output logic [4:0]   message_vc,
  output logic [2:0]   message_length,
  output logic [511:0] message_data,
  output logic [31:0]  messages
);

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  logic       active;
  logic [4:0] current_vc;
  logic [2:0] current_length;
  logic [3:0] next_slot;
  logic [1:0] read_index;
  logic [2:0] reads_left;
  logic       start_message;
  logic [2:0] head_reads;
  logic       last_read;

  // The first read of a message comes straight from the head descriptor,
  // so a message follows the previous one without an idle cycle.
  assign start_message = !active && head_valid;
  assign head_reads    = (head_length > 3'd4) ? 3'd4 : head_length;
  assign last_read     = start_message ? (head_reads == 3'd1) : (reads_left == 3'd1);

  assign pop          = start_message;
  assign read_valid   = start_message || active;
  assign read_bank    = start_message ? head_vc[1:0] : current_vc[1:0];
  assign read_address = start_message ? {head_vc[4:2], head_slot} : {current_vc[4:2], next_slot};

  // Release after the last read
  assign release_valid  = read_valid && last_read;
  assign release_vc     = start_message ? head_vc : current_vc;
  assign release_length = start_message ? head_length : current_length;

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      active <= 1'b0;
    end else if (start_message) begin
      active <= !last_read;
    end else if (active && last_read) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (start_message) begin
      current_vc     <= head_vc;
      current_length <= head_length;
      next_slot      <= head_slot + 4'd1;
      read_index     <= 2'd1;
      reads_left     <= head_reads - 3'd1;
    end else if (active) begin
      next_slot  <= next_slot + 4'd1;
      read_index <= read_index + 2'd1;
      reads_left <= reads_left - 3'd1;
    end
  end

  // ==========================================================================
  // Capture of read data, one cycle after each read
  // ==========================================================================

  logic       capture_valid;
  logic [1:0] capture_index;
  logic       capture_last;
  logic [4:0] capture_vc;
  logic [2:0] capture_length;

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clock) begin
    capture_index  <= start_message ? 2'd0 : read_index;
    capture_last   <= last_read;
    capture_vc     <= release_vc;
    capture_length <= release_length;
  end

  // ==========================================================================
  // Message register
  // ==========================================================================

  for (genvar flit = 0; flit < MESSAGE_FLITS; flit++) begin : gen_flit
    always_ff @(posedge clock) begin
      if (capture_valid && capture_index == 2'(flit)) begin
        message_data[128*flit +: 128] <= read_data;
      end else if (capture_valid && capture_index == 2'd0 && flit != 0) begin
        message_data[128*flit +: 128] <= '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= capture_valid && capture_last;
    end
  end

  always_ff @(posedge clock) begin
    if (capture_valid && capture_last) begin
      message_vc     <= capture_vc;
      message_length <= capture_length;
    end
  end

  // Counted as the message leaves the register
  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      messages <= '0;
    end else if (message_valid) begin
      messages <= messages + 32'd1;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  length_range : assert property (@(posedge clock) disable iff (core_reset_n !== 1'b1)
    !start_message || (head_length >= 3'd1 && head_length <= 3'd5));

endmodule
