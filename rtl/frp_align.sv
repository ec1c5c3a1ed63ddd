// ============================================================================
// frp_align.sv
// Lane deskew queues, training and flit register
// ============================================================================

module frp_align
  import frp_pkg::*;
(
  input  logic         clock,
  input  logic         link_reset_n,
  input  logic [3:0]   word_valid,
  input  logic [127:0] word_data,
  output logic [3:0]   word_pop,
  output logic         flit_valid,
  output logic [127:0] flit_data,
  output logic         aligned
);

  localparam int QUEUE_DEPTH = 6;

  logic [3:0]   head_valid;
  logic [3:0]   head_mark;
  logic [127:0] head_data;
  logic [3:0]   queue_pop;
  logic         all_valid;
  logic         all_mark;

  // --------------------------------------------------------------------------
  // Deskew queues
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : gen_queue
    logic [31:0] storage [QUEUE_DEPTH];
    logic        storage_mark [QUEUE_DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [2:0]  count;
    logic        push;

    // No credit is taken for a pop in the same cycle, so the lane FIFO
    // read side never waits on the flit decision.
    assign push            = word_valid[lane] & (count != 3'(QUEUE_DEPTH));
    assign word_pop[lane]  = push;
    assign head_valid[lane] = count != 3'd0;
    assign head_data[32*lane +: 32] = storage[read_pointer];
    assign head_mark[lane] = storage_mark[read_pointer];

    // The MARK compare is made on entry to keep it off the pop path.
    always_ff @(posedge clock) begin
      if (push) begin
        storage[write_pointer]      <= word_data[32*lane +: 32];
        storage_mark[write_pointer] <= word_data[32*lane +: 32] == MARK_WORD;
      end
    end

    always_ff @(posedge clock) begin
      if (!link_reset_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
        end
        if (queue_pop[lane]) begin
          read_pointer <= (read_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
        end
        count <= count + 3'(push) - 3'(queue_pop[lane]);
      end
    end

    // Pointers inside the queue
    write_pointer_range : assert property (@(posedge clock) disable iff (link_reset_n !== 1'b1)
      write_pointer < 3'(QUEUE_DEPTH));
    read_pointer_range : assert property (@(posedge clock) disable iff (link_reset_n !== 1'b1)
      read_pointer < 3'(QUEUE_DEPTH));
  end

  // --------------------------------------------------------------------------
  // Training and flit formation
  // --------------------------------------------------------------------------

  assign all_valid = &head_valid;
  assign all_mark  = all_valid & (&head_mark);

  // Before alignment every head other than MARK is dropped, and a MARK
  // waits until all four lanes show one.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_pop
    assign queue_pop[lane] = aligned ? all_valid : (head_valid[lane] & ~head_mark[lane]) | all_mark;
  end

  always_ff @(posedge clock) begin
    if (!link_reset_n) begin
      aligned    <= 1'b0;
      flit_valid <= 1'b0;
    end else begin
      aligned    <= aligned | all_mark;
      flit_valid <= aligned & all_valid;
    end
  end

  always_ff @(posedge clock) begin
    flit_data <= head_data;
  end

endmodule
