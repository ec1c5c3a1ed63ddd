// ============================================================================
// frp_scan_tb.sv
// Scan shift and capture testbench on the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module frp_scan_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD  = 10.0;
  localparam int  EXTRA_CYCLES  = 200;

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
  logic         scan_mode = 1'b1;
  logic         scan_en   = 1'b1;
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
  // Shift
  // --------------------------------------------------------------------------

  bit   sent     [CHAIN_COUNT][$];
  logic received [CHAIN_COUNT][$];
  int   errors = 0;

  // One shift cycle: a new bit on every scan_in, scan_out sampled just
  // before the rising edge of scan_clk, and the clock left low.
  task automatic shift_cycle();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit value = 1'($urandom);
      scan_in[chain] = value;
      sent[chain].push_back(value);
    end
    #(SHIFT_PERIOD * 0.4);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      received[chain].push_back(scan_out[chain]);
    end
    #(SHIFT_PERIOD * 0.1) scan_clk = 1'b1;
    #(SHIFT_PERIOD * 0.5) scan_clk = 1'b0;
  endtask

  // Every stage inverts, an SDFH flop as well as a spare DFFHQN flop behind
  // its scan multiplexer, so a chain of odd length delivers the complement
  // of what entered it.
  function automatic logic expected_out(int chain, int sample);
    int length = CHAIN_LENGTH[chain];
    return sent[chain][sample - length] ^ 1'(length % 2);
  endfunction

  // QN of the flop at a position after the load, from the bits sent
  function automatic logic loaded_qn(int chain, int position);
    int edges = sent[chain].size();
    return sent[chain][edges - 1 - position] ^ 1'((position + 1) % 2);
  endfunction

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // The data sample of a spare flop is taken at its multiplexer's A1, which
  // the flop captures with scan_en low, as a scan flop captures its D.
  logic data_sample  [CHAIN_COUNT][CHAIN_LONGEST];
  logic clock_sample [CHAIN_COUNT][CHAIN_LONGEST];
  logic expected_qn  [CHAIN_COUNT][CHAIN_LONGEST];
  bit   extra_pulse = 1'b0;

  `include "scan_probes.svh"

  // The macros are never reset. Their words and read registers are given
  // known values, so that every D that reads them is known at capture. The
  // simulator warns of a second writer of the model's variables here.
  // The read registers are set again after the load shift: in its first
  // cycles the read address comes from flops that are still unknown, which
  // the simulator turns into an unknown read word, where silicon would read
  // some word of the preloaded contents.
  task automatic preload_macros();
    for (int word = 0; word < 128; word++) begin
      dut.\u_reassembly_buffer.gen_bank[0].u_low.u_macro .memory[word] = {$urandom, $urandom};
      dut.\u_reassembly_buffer.gen_bank[0].u_high.u_macro .memory[word] = {$urandom, $urandom};
      dut.\u_reassembly_buffer.gen_bank[1].u_low.u_macro .memory[word] = {$urandom, $urandom};
      dut.\u_reassembly_buffer.gen_bank[1].u_high.u_macro .memory[word] = {$urandom, $urandom};
      dut.\u_reassembly_buffer.gen_bank[2].u_low.u_macro .memory[word] = {$urandom, $urandom};
      dut.\u_reassembly_buffer.gen_bank[2].u_high.u_macro .memory[word] = {$urandom, $urandom};
      dut.\u_reassembly_buffer.gen_bank[3].u_low.u_macro .memory[word] = {$urandom, $urandom};
      dut.\u_reassembly_buffer.gen_bank[3].u_high.u_macro .memory[word] = {$urandom, $urandom};
    end
    preload_read_registers();
  endtask

  task automatic preload_read_registers();
    dut.\u_reassembly_buffer.gen_bank[0].u_low.u_macro .rdata_out = {$urandom, $urandom};
    dut.\u_reassembly_buffer.gen_bank[0].u_high.u_macro .rdata_out = {$urandom, $urandom};
    dut.\u_reassembly_buffer.gen_bank[1].u_low.u_macro .rdata_out = {$urandom, $urandom};
    dut.\u_reassembly_buffer.gen_bank[1].u_high.u_macro .rdata_out = {$urandom, $urandom};
    dut.\u_reassembly_buffer.gen_bank[2].u_low.u_macro .rdata_out = {$urandom, $urandom};
    dut.\u_reassembly_buffer.gen_bank[2].u_high.u_macro .rdata_out = {$urandom, $urandom};
    dut.\u_reassembly_buffer.gen_bank[3].u_low.u_macro .rdata_out = {$urandom, $urandom};
    dut.\u_reassembly_buffer.gen_bank[3].u_high.u_macro .rdata_out = {$urandom, $urandom};
  endtask

  // Capture procedure of the specification, for one domain: 0 to 3 is a
  // lane, 4 the core.
  task automatic capture(int domain);
    int edged = 0;
    int held  = 0;

    // clocks are low after the last shift cycle
    #(SHIFT_PERIOD * 0.5);
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    #(SHIFT_PERIOD * 0.5);
    sample_data();

    if (domain == 4) core_clk = 1'b1;
    else             rx_clk[domain] = 1'b1;
    #(SHIFT_PERIOD * 0.25);
    sample_clock();
    if (domain == 4) core_clk = 1'b0;
    else             rx_clk[domain] = 1'b0;
    #(SHIFT_PERIOD * 0.25);

    // A faulty procedure for the selftest: the domain is pulsed twice.
    if (extra_pulse) begin
      if (domain == 4) core_clk = 1'b1;
      else             rx_clk[domain] = 1'b1;
      #(SHIFT_PERIOD * 0.25);
      if (domain == 4) core_clk = 1'b0;
      else             rx_clk[domain] = 1'b0;
      #(SHIFT_PERIOD * 0.25);
    end

    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #(SHIFT_PERIOD * 0.5);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (clock_sample[chain][position] === 1'b1) begin
          if (CHAIN_DOMAIN[chain] != domain) begin
            $error("chain %0d position %0d: clocked in a capture of domain %0d", chain, position, domain);
            errors++;
          end
          if ($isunknown(data_sample[chain][position])) begin
            $error("chain %0d position %0d: D unknown at capture", chain, position);
            errors++;
          end
          expected_qn[chain][position] = ~data_sample[chain][position];
          edged++;
        end else if (clock_sample[chain][position] === 1'b0) begin
          expected_qn[chain][position] = loaded_qn(chain, position);
          if (CHAIN_DOMAIN[chain] == domain) held++;
        end else begin
          $error("chain %0d position %0d: clock unknown in the capture pulse", chain, position);
          errors++;
        end
      end
    end
    $display("capture domain %0d: %0d flops clocked, %0d flops of the domain held by their clock gates", domain, edged, held);
    if (edged == 0) begin
      $error("capture domain %0d: no flop was clocked", domain);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string capture_name;
  int    capture_domain = -1;
  int    seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    extra_pulse = $test$plusargs("extra_pulse");
    if ($value$plusargs("capture=%s", capture_name)) begin
      case (capture_name)
        "core":  capture_domain = 4;
        "lane0": capture_domain = 0;
        "lane1": capture_domain = 1;
        "lane2": capture_domain = 2;
        "lane3": capture_domain = 3;
        default: $fatal(1, "unknown capture domain %s", capture_name);
      endcase
    end
    rx_valid  = 4'($urandom);
    rx_data   = {$urandom, $urandom, $urandom, $urandom};
    timestamp = {$urandom, $urandom};
    preload_macros();

    if (capture_domain < 0) begin

      // Shift test: every chain flushed for its length and beyond
      for (int cycle = 0; cycle < CHAIN_LONGEST + EXTRA_CYCLES; cycle++) begin
        shift_cycle();
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int mismatches = 0;
        for (int sample = CHAIN_LENGTH[chain]; sample < received[chain].size(); sample++) begin
          if (received[chain][sample] !== expected_out(chain, sample)) mismatches++;
        end
        $display("chain %2d length %4d: %0d bits compared, %0d mismatches", chain, CHAIN_LENGTH[chain],
                 received[chain].size() - CHAIN_LENGTH[chain], mismatches);
        if (mismatches != 0) begin
          $error("chain %0d does not shift its pattern through %0d stages", chain, CHAIN_LENGTH[chain]);
          errors++;
        end
      end

    end else begin

      // Capture test: load, capture one domain, unload
      for (int cycle = 0; cycle < CHAIN_LONGEST; cycle++) begin
        shift_cycle();
      end
      preload_read_registers();
      capture(capture_domain);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        received[chain].delete();
      end
      for (int cycle = 0; cycle < CHAIN_LONGEST; cycle++) begin
        shift_cycle();
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int length     = CHAIN_LENGTH[chain];
        automatic int mismatches = 0;
        for (int sample = 0; sample < length; sample++) begin
          automatic logic expected = expected_qn[chain][length - 1 - sample] ^ 1'(sample % 2);
          if (received[chain][sample] !== expected) mismatches++;
        end
        $display("chain %2d domain %0d: %0d bits unloaded, %0d mismatches", chain, CHAIN_DOMAIN[chain], length, mismatches);
        if (mismatches != 0) begin
          $error("chain %0d unloads other values than were captured", chain);
          errors++;
        end
      end

    end

    if (errors == 0) $display("SCAN PASS");
    else             $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
