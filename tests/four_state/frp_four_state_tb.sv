// ============================================================================
// frp_four_state_tb.sv
// Unknown-value check of the control outputs around resets
// ============================================================================

`timescale 1ns/1ps

module frp_four_state_tb;

  localparam real         CORE_PERIOD   = 0.8889;
  localparam real         LINK_PERIOD   = 1.0;
  localparam logic [31:0] TRAIN_WORD    = 32'h5A5A_A5A5;
  localparam logic [31:0] MARK_WORD     = 32'h3CC3_C33C;
  localparam int          RESET_CYCLES  = 12;
  localparam int          SETTLE_CYCLES = 4;
  localparam int          CONTROL_ALL   = 'h7;
  localparam int          ERROR_LIMIT   = 20;
  localparam logic [11:0] STATUS        = 12'h001;
  localparam int          READ_CYCLES   = 200;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         rx_rst_n   = 1'b1;
  logic [3:0]   rx_clk     = '0;
  logic [3:0]   rx_valid   = '0;
  logic [127:0] rx_data    = '0;
  logic         trace_valid;
  logic [159:0] trace_data;
  logic         trace_ready = 1'b1;
  logic [7:0]   trigger;
  logic [47:0]  timestamp = '0;
  logic         scan_clk  = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [19:0]  scan_in   = '0;
  logic [19:0]  scan_out;

  frp dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_rst_n    (rx_rst_n),
    .rx_clk0     (rx_clk[0]),
    .rx_valid0   (rx_valid[0]),
    .rx_data0    (rx_data[31:0]),
    .rx_clk1     (rx_clk[1]),
    .rx_valid1   (rx_valid[1]),
    .rx_data1    (rx_data[63:32]),
    .rx_clk2     (rx_clk[2]),
    .rx_valid2   (rx_valid[2]),
    .rx_data2    (rx_data[95:64]),
    .rx_clk3     (rx_clk[3]),
    .rx_valid3   (rx_valid[3]),
    .rx_data3    (rx_data[127:96]),
    .trace_valid (trace_valid),
    .trace_data  (trace_data),
    .trace_ready (trace_ready),
    .trigger     (trigger),
    .timestamp   (timestamp),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and timestamp
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // The lane clocks share one period at small phase steps, so that no two
  // lanes capture at the same instant.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_link_clock
    initial begin
      #(0.05 + 0.1 * lane);
      forever #(LINK_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  always @(posedge core_clk) timestamp <= timestamp + 48'd1;

  // --------------------------------------------------------------------------
  // Link words
  // --------------------------------------------------------------------------

  // One flit per link cycle from the queue, all four lanes in the same link
  // cycle. Each lane changes its word at its own falling edge.
  logic [127:0] link_queue [$];
  logic [127:0] link_word;
  logic         link_valid = 1'b0;

  always @(negedge rx_clk[0]) begin
    if (link_queue.size() > 0 && rx_rst_n === 1'b1) begin
      link_word  <= link_queue.pop_front();
      link_valid <= 1'b1;
    end else begin
      link_word  <= {$urandom, $urandom, $urandom, $urandom};
      link_valid <= 1'b0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_drive
    always @(negedge rx_clk[lane]) begin
      rx_valid[lane]            <= link_valid;
      rx_data[32*lane +: 32]    <= link_word[32*lane +: 32];
    end
  end

  task automatic send_training();
    repeat (20) link_queue.push_back({4{TRAIN_WORD}});
    link_queue.push_back({4{MARK_WORD}});
  endtask

  function automatic logic [127:0] header(int vc, int class_code, bit first, bit last);
    logic [127:0] flit = {$urandom, $urandom, $urandom, $urandom};
    flit[127:123] = 5'(vc);
    flit[122:120] = 3'(class_code);
    flit[119]     = first;
    flit[118]     = last;
    return flit;
  endfunction

  // Filter 0 hits every message: its mask is zero after reset, so enabling
  // it with tracing and triggering on line 0 is enough.
  task automatic send_configuration();
    logic [127:0] packet = header(31, 0, 1'b1, 1'b1);
    packet[111:108] = 4'd0;
    packet[107:96]  = 12'h114;
    packet[95:88]   = 8'h5A;
    packet[63:0]    = 64'(CONTROL_ALL);
    link_queue.push_back(packet);
  endtask

  task automatic send_messages(int count);
    repeat (count) begin
      int vc         = $urandom_range(0, 30);
      int class_code = $urandom_range(0, 5);
      int length     = class_code inside {3, 4} ? 5 : (class_code == 5 ? $urandom_range(1, 5) : 1);
      for (int flit = 0; flit < length; flit++) begin
        link_queue.push_back(header(vc, class_code, flit == 0, flit == length - 1));
      end
    end
  endtask

  task automatic wait_link_idle();
    wait (link_queue.size() == 0);
    repeat (4) @(posedge rx_clk[0]);
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  bit checking = 1'b0;
  int errors   = 0;
  int records  = 0;
  int triggers = 0;
  int unknown_cycles [22];

  // Counts of unknown cycles: trace_valid, trigger, then each scan_out bit.
  // Every chain ends on a flop that the reset sets, so a scan output must be
  // known from reset on, like the control outputs.
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(trace_valid)) unknown_cycles[0]++;
      if ($isunknown(trigger))     unknown_cycles[1]++;
      for (int chain = 0; chain < 20; chain++) begin
        if ($isunknown(scan_out[chain])) unknown_cycles[2 + chain]++;
      end
      if ($isunknown({trace_valid, trigger, scan_out})) begin
        errors++;
        if (errors <= ERROR_LIMIT) begin
          $error("unknown output: trace_valid %b trigger %b scan_out %b", trace_valid, trigger, scan_out);
        end
      end
    end
  end

  // Read responses, VC 31 with class 7, are not counted as records.
  always @(posedge core_clk) begin
    if (trace_valid === 1'b1 && trace_ready === 1'b1 && trace_data[95:88] !== {5'd31, 3'd7}) records++;
    if (trigger !== 8'h00 && !$isunknown(trigger)) triggers++;
  end

  // Records and trigger pulses seen since the last call, which must both be
  // nonzero, or the phase proves nothing about known values under traffic.
  int records_before  = 0;
  int triggers_before = 0;

  task automatic expect_activity(string phase);
    $display("%s: %0d records, %0d trigger pulses", phase, records - records_before, triggers - triggers_before);
    if (records == records_before || triggers == triggers_before) begin
      $error("%s: no trace record or no trigger pulse, so the outputs were not exercised", phase);
      errors++;
    end
    records_before  = records;
    triggers_before = triggers;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // STATUS reads
  // --------------------------------------------------------------------------

  logic [7:0]  read_tag = 8'h00;
  logic [63:0] read_data;
  bit          read_done = 1'b0;

  always @(posedge core_clk) begin
    if (trace_valid === 1'b1 && trace_ready === 1'b1 && trace_data[95:88] === {5'd31, 3'd7}
        && trace_data[87:76] === STATUS && trace_data[75:68] === read_tag) begin
      read_data <= trace_data[63:0];
      read_done <= 1'b1;
    end
  end

  // A read follows the power-on reset and the core reset, before the filters
  // are enabled again, when no drop is expected. The lost flag (bit 1) must
  // then read 0, and the whole word must be known.
  task automatic read_status(string phase);
    logic [127:0] packet = header(31, 0, 1'b1, 1'b1);
    read_tag++;
    packet[111:108] = 4'd1;
    packet[107:96]  = STATUS;
    packet[95:88]   = read_tag;
    read_done       = 1'b0;
    link_queue.push_back(packet);
    wait_link_idle();
    for (int cycle = 0; cycle < READ_CYCLES && !read_done; cycle++) @(posedge core_clk);
    if (!read_done) begin
      $error("%s: no response to the STATUS read", phase);
      errors++;
    end else begin
      $display("%s: STATUS %h, lost %b", phase, read_data, read_data[1]);
      if ($isunknown(read_data) || read_data[1] !== 1'b0) begin
        $error("%s: STATUS reads %h, not known with lost 0", phase, read_data);
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Power-on reset: both resets from time zero, with every register unknown
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    core_cycles(SETTLE_CYCLES);
    checking = 1'b1;
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    core_cycles(4);

    send_training();
    read_status("after power-on reset");
    send_configuration();
    send_messages(40);
    wait_link_idle();
    core_cycles(40);
    expect_activity("after power-on reset");

    // Core reset alone in mid-traffic. The configuration is cleared with it.
    send_messages(60);
    core_cycles(30);
    core_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    wait_link_idle();
    read_status("after core reset");
    send_configuration();
    send_messages(30);
    wait_link_idle();
    core_cycles(40);
    expect_activity("after core reset");

    // Link reset alone in mid-traffic, then training again
    send_messages(60);
    core_cycles(30);
    rx_rst_n = 1'b0;
    link_queue.delete();
    core_cycles(RESET_CYCLES);
    rx_rst_n = 1'b1;
    core_cycles(4);
    send_training();
    send_messages(30);
    wait_link_idle();
    core_cycles(40);
    expect_activity("after link reset");

    $display("unknown cycles: trace_valid %0d, trigger %0d", unknown_cycles[0], unknown_cycles[1]);
    for (int chain = 0; chain < 20; chain++) begin
      if (unknown_cycles[2 + chain] > 0) $display("unknown cycles: scan_out[%0d] %0d", chain, unknown_cycles[2 + chain]);
    end
    if (errors == 0) $display("FOUR STATE PASS");
    else             $display("FOUR STATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
