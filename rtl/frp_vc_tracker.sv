// ============================================================================
// frp_vc_tracker.sv
// Per-VC ring pointers, message state and drop counts
// ============================================================================

module frp_vc_tracker
  import frp_pkg::*;
(
  input  logic         clock,
  input  logic         core_reset_n,
  input  logic         link_reset_n,
  input  logic         flit_valid,
  input  logic [127:0] flit_data,
  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [6:0]   write_address,
  output logic [127:0] write_data,
  output logic         complete_valid,
  output logic [4:0]   complete_vc,
  output logic [3:0]   complete_slot,
  output logic [2:0]   complete_length,
  input  logic         release_valid,
  input  logic [4:0]   release_vc,
  input  logic [2:0]   release_length,
  input  logic [2:0]   drop_word_select,
  output logic [63:0]  drop_word,
  output logic [31:0]  protocol_errors,
  output logic [31:0]  overflow_drops,
  output logic [31:0]  link_aborts
);

  // ==========================================================================
  // Per-VC state
  // ==========================================================================

  logic [VC_COUNT-1:0][4:0]  write_pointer;
  logic [VC_COUNT-1:0][4:0]  read_pointer;
  logic [VC_COUNT-1:0][4:0]  message_start;
  logic [VC_COUNT-1:0][2:0]  flit_count;
  logic [VC_COUNT-1:0]       vc_open;
  logic [VC_COUNT-1:0]       vc_dropping;
  logic [VC_COUNT-1:0][15:0] drop_count;
  logic [VC_COUNT-1:0][1:0]  drop_pending;

  // ==========================================================================
  // Flit header decode
  // ==========================================================================

  logic [4:0]          flit_vc;
  logic [2:0]          flit_class;
  logic                flit_first;
  logic                flit_last;
  logic                flit_illegal;
  logic                flit_accept;
  logic [VC_COUNT-1:0] flit_select;

  assign flit_vc    = flit_data[HEADER_VC_MSB:HEADER_VC_LSB];
  assign flit_class = flit_data[HEADER_CLASS_MSB:HEADER_CLASS_LSB];
  assign flit_first = flit_data[HEADER_FIRST_BIT];
  assign flit_last  = flit_data[HEADER_LAST_BIT];

  assign flit_illegal = (flit_class > CLASS_LAST_LEGAL) || (flit_vc == CONFIG_VC && !(flit_first && flit_last));

  // A flit that meets the first cycle of a link reset is discarded with the
  // aborted messages, because the aligner can still hold one at that point.
  assign flit_accept = flit_valid && link_reset_n;

  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      flit_select[vc] = flit_accept && (flit_vc == 5'(vc));
    end
  end

  // ==========================================================================
  // Ring full flags, computed for every VC ahead of the select
  // ==========================================================================

  logic [VC_COUNT-1:0] ring_full;
  logic [VC_COUNT-1:0] count_limit;

  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      ring_full[vc]   = (write_pointer[vc][4] != read_pointer[vc][4]) && (write_pointer[vc][3:0] == read_pointer[vc][3:0]);
      count_limit[vc] = (flit_count[vc] == 3'd5);
    end
  end

  // ==========================================================================
  // 32-way select
  // ==========================================================================

  logic [4:0] selected_write_pointer;
  logic [4:0] selected_start;
  logic [2:0] selected_count;
  logic       selected_open;
  logic       selected_dropping;
  logic       selected_full;
  logic       selected_limit;

  assign selected_write_pointer = write_pointer[flit_vc];
  assign selected_start         = message_start[flit_vc];
  assign selected_count         = flit_count[flit_vc];
  assign selected_open          = vc_open[flit_vc];
  assign selected_dropping      = vc_dropping[flit_vc];
  assign selected_full          = ring_full[flit_vc];
  assign selected_limit         = count_limit[flit_vc];

  // ==========================================================================
  // Decision for the selected VC
  // ==========================================================================

  logic [4:0] write_pointer_plus_one;
  logic [4:0] start_plus_one;
  logic [2:0] count_plus_one;
  logic       flit_write;
  logic       old_message_error;
  logic       new_message_error;
  logic       new_message_overflow;

  assign write_pointer_plus_one = selected_write_pointer + 5'd1;
  assign start_plus_one         = selected_start + 5'd1;
  assign count_plus_one         = selected_count + 3'd1;

  // A first flit on an open VC never finds the ring full: the restored
  // pointer is the start of an admitted message, and the read pointer
  // cannot pass it. Only an idle or dropping VC is checked.
  always_comb begin
    if (flit_first) begin
      flit_write           = !flit_illegal && (selected_open || !selected_full);
      old_message_error    = selected_open;
      new_message_error    = flit_illegal;
      new_message_overflow = !flit_illegal && !selected_open && selected_full;
    end else begin
      flit_write           = selected_open && !flit_illegal && !selected_limit && !selected_full;
      old_message_error    = 1'b0;
      new_message_error    = selected_open ? (flit_illegal || selected_limit) : !selected_dropping;
      new_message_overflow = selected_open && !flit_illegal && !selected_limit && selected_full;
    end
  end

  // Next state. A dropped message always restores the pointer to its start.
  logic [4:0] write_pointer_next;
  logic [4:0] start_next;
  logic [2:0] count_next;
  logic       open_next;
  logic       dropping_next;
  logic       restart_open;

  assign restart_open = flit_first && selected_open;

  always_comb begin
    if (flit_write) begin
      write_pointer_next = restart_open ? start_plus_one : write_pointer_plus_one;
    end else begin
      write_pointer_next = selected_open ? selected_start : selected_write_pointer;
    end
  end

  assign start_next    = (flit_write && flit_first && !selected_open) ? selected_write_pointer : selected_start;
  assign count_next    = flit_write ? (flit_first ? 3'd1 : count_plus_one) : selected_count;
  assign open_next     = flit_write && !flit_last;
  assign dropping_next = !flit_write && !flit_last;

  // Write request and descriptor fields
  logic [3:0] flit_slot;
  logic [3:0] start_slot;
  logic [2:0] message_length;

  assign flit_slot      = restart_open ? selected_start[3:0] : selected_write_pointer[3:0];
  assign start_slot     = (flit_first && !selected_open) ? selected_write_pointer[3:0] : selected_start[3:0];
  assign message_length = flit_first ? 3'd1 : count_plus_one;

  // Drop increments of this cycle
  logic [1:0] vc_drop_increment;
  logic [1:0] protocol_increment;
  logic       overflow_increment;

  assign protocol_increment = {1'b0, old_message_error} + {1'b0, new_message_error};
  assign overflow_increment = new_message_overflow;
  assign vc_drop_increment  = protocol_increment + {1'b0, overflow_increment};

  // ==========================================================================
  // Write-back of the selected VC and link abort
  // ==========================================================================

  for (genvar vc = 0; vc < VC_COUNT; vc++) begin : gen_vc

    always_ff @(posedge clock) begin
      if (!core_reset_n) begin
        write_pointer[vc] <= '0;
        message_start[vc] <= '0;
        flit_count[vc]    <= '0;
        vc_open[vc]       <= 1'b0;
        vc_dropping[vc]   <= 1'b0;
      end else if (!link_reset_n) begin
        if (vc_open[vc]) begin
          write_pointer[vc] <= message_start[vc];
        end
        vc_open[vc]     <= 1'b0;
        vc_dropping[vc] <= 1'b0;
      end else if (flit_select[vc]) begin
        write_pointer[vc] <= write_pointer_next;
        message_start[vc] <= start_next;
        flit_count[vc]    <= count_next;
        vc_open[vc]       <= open_next;
        vc_dropping[vc]   <= dropping_next;
      end
    end

    // Read pointer, advanced by the reader
    always_ff @(posedge clock) begin
      if (!core_reset_n) begin
        read_pointer[vc] <= '0;
      end else if (release_valid && release_vc == 5'(vc)) begin
        read_pointer[vc] <= read_pointer[vc] + {2'b00, release_length};
      end
    end

    // Drop counts are added one cycle after the decision to keep the adder
    // off the select path.
    always_ff @(posedge clock) begin
      if (!core_reset_n) begin
        drop_pending[vc] <= '0;
      end else if (!link_reset_n) begin
        drop_pending[vc] <= {1'b0, vc_open[vc]};
      end else if (flit_select[vc]) begin
        drop_pending[vc] <= vc_drop_increment;
      end else begin
        drop_pending[vc] <= '0;
      end
    end

    logic [16:0] drop_sum;

    assign drop_sum = {1'b0, drop_count[vc]} + {15'd0, drop_pending[vc]};

    always_ff @(posedge clock) begin
      if (!core_reset_n) begin
        drop_count[vc] <= '0;
      end else if (drop_sum[16]) begin
        drop_count[vc] <= 16'hFFFF;
      end else begin
        drop_count[vc] <= drop_sum[15:0];
      end
    end

  end

  // ==========================================================================
  // Global counters
  // ==========================================================================

  logic [1:0] protocol_pending;
  logic       overflow_pending;
  logic [5:0] abort_pending;
  logic [5:0] open_total;

  always_comb begin
    open_total = '0;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      open_total = open_total + {5'd0, vc_open[vc]};
    end
  end

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      protocol_pending <= '0;
      overflow_pending <= 1'b0;
      abort_pending    <= '0;
    end else begin
      protocol_pending <= flit_accept ? protocol_increment : 2'd0;
      overflow_pending <= flit_accept && overflow_increment;
      abort_pending    <= link_reset_n ? 6'd0 : open_total;
    end
  end

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      protocol_errors <= '0;
      overflow_drops  <= '0;
      link_aborts     <= '0;
    end else begin
      protocol_errors <= protocol_errors + {30'd0, protocol_pending};
      overflow_drops  <= overflow_drops + {31'd0, overflow_pending};
      link_aborts     <= link_aborts + {26'd0, abort_pending};
    end
  end

  // ==========================================================================
  // Write request and descriptor registers
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      write_valid    <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      write_valid    <= flit_accept && flit_write;
      complete_valid <= flit_accept && flit_write && flit_last;
    end
  end

  always_ff @(posedge clock) begin
    write_bank      <= flit_vc[1:0];
    write_address   <= {flit_vc[4:2], flit_slot};
    write_data      <= flit_data;
    complete_vc     <= flit_vc;
    complete_slot   <= start_slot;
    complete_length <= message_length;
  end

  // ==========================================================================
  // Drop count read
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      drop_word[16*lane +: 16] = drop_count[{drop_word_select, lane[1:0]}];
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  for (genvar vc = 0; vc < VC_COUNT; vc++) begin : gen_check
    ring_bound : assert property (@(posedge clock) disable iff (core_reset_n !== 1'b1)
      5'(write_pointer[vc] - read_pointer[vc]) <= 5'd16);
    start_inside_ring : assert property (@(posedge clock) disable iff (core_reset_n !== 1'b1)
      !vc_open[vc] || 5'(message_start[vc] - read_pointer[vc]) < 5'd16);
    count_range : assert property (@(posedge clock) disable iff (core_reset_n !== 1'b1)
      !vc_open[vc] || (flit_count[vc] >= 3'd1 && flit_count[vc] <= 3'd5));
    one_state : assert property (@(posedge clock) disable iff (core_reset_n !== 1'b1)
      !(vc_open[vc] && vc_dropping[vc]));
    release_inside_ring : assert property (@(posedge clock) disable iff (core_reset_n !== 1'b1)
      !(release_valid && release_vc == 5'(vc)) || 5'(release_length) <= 5'((vc_open[vc] ? message_start[vc] : write_pointer[vc]) - read_pointer[vc]));
  end

endmodule
