// ============================================================================
// frp_tb.sv
// Self-checking top-level testbench of frp
// ============================================================================

module frp_tb;

  import frp_tb_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         rx_rst_n    = 1'b0;
  logic [3:0]   rx_clk      = 4'h0;
  logic         rx_valid [4];
  logic [31:0]  rx_data [4];
  logic         trace_valid;
  logic [159:0] trace_data;
  logic         trace_ready = 1'b1;
  logic [7:0]   trigger;
  logic [47:0]  timestamp   = '0;
  logic         scan_clk    = 1'b0;
  logic         scan_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [19:0]  scan_in     = '0;
  logic [19:0]  scan_out;

  frp dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_rst_n    (rx_rst_n),
    .rx_clk0     (rx_clk[0]),
    .rx_valid0   (rx_valid[0]),
    .rx_data0    (rx_data[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_valid1   (rx_valid[1]),
    .rx_data1    (rx_data[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_valid2   (rx_valid[2]),
    .rx_data2    (rx_data[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_valid3   (rx_valid[3]),
    .rx_data3    (rx_data[3]),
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

  // ==========================================================================
  // Run selection and clock periods
  // ==========================================================================

  string  test_name      = "workload";
  int     seed           = 1;
  real    core_period_ps = 888.9;
  real    link_period_ps = 1000.0;
  real    core_phase_ps  = 100.025;
  real    lane_phase_ps [4];
  bit     lanes_at_core  = 1'b0;

  frp_random     random;
  frp_random     ready_random;
  frp_model      model;
  frp_scoreboard board;

  initial begin
    real period_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = period_ns * 1000.0;
    lanes_at_core = test_name == "capacity" || test_name == "queue_bound";
    if (lanes_at_core)
      link_period_ps = core_period_ps;

    // Lanes 0 and 1 are nearly in phase, so that two link cycles of skew
    // between them lands the lanes just under two link cycles apart.
    lane_phase_ps[0] = 0.213 * link_period_ps + 7.0;
    lane_phase_ps[1] = 0.227 * link_period_ps + 7.0;
    lane_phase_ps[2] = 0.581 * link_period_ps + 7.0;
    lane_phase_ps[3] = 0.893 * link_period_ps + 7.0;

    timestamp_base = seed % 2 == 1 ? 48'hAAAA_AAAA_0000 : 48'h5555_5555_0000;
    timestamp      = timestamp_base;
    random       = new(seed);
    ready_random = new(seed + 7919);
    model        = new();
    board        = new(model);
    board.timestamp_base = timestamp_base;

    fork
      core_clock_generator();
      for (int k = 0; k < 4; k++) begin
        automatic int lane = k;
        fork
          lane_clock_generator(lane);
        join_none
      end
    join_none
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  function automatic longint core_edge_ps(int half);
    return longint'($floor(core_phase_ps + half * core_period_ps / 2.0 + 0.5));
  endfunction

  function automatic longint core_posedge_ps(int cycle_index);
    return core_edge_ps(2 * (cycle_index - 1));
  endfunction

  function automatic longint lane_edge_ps(int lane, int half);
    return longint'($floor(lane_phase_ps[lane] + half * link_period_ps / 2.0 + 0.5));
  endfunction

  // Each edge is placed at its own rounded time, so the periods carry no
  // accumulated rounding error.
  task automatic core_clock_generator();
    int     half;
    longint previous;
    half     = 0;
    previous = 0;
    forever begin
      #((core_edge_ps(half) - previous) / 1000.0);
      previous = core_edge_ps(half);
      core_clk = half % 2 == 0;
      half++;
    end
  endtask

  task automatic lane_clock_generator(int lane);
    int     half;
    longint previous;
    half     = 0;
    previous = 0;
    forever begin
      #((lane_edge_ps(lane, half) - previous) / 1000.0);
      previous     = lane_edge_ps(lane, half);
      rx_clk[lane] = half % 2 == 0;
      half++;
    end
  endtask

  // scan_clk runs free except while the scan_clock run drives it by hand
  bit scan_clock_held = 1'b0;

  always #5.0
    if (!scan_clock_held)
      scan_clk = ~scan_clk;

  // ==========================================================================
  // Core cycle count, timestamp and trace_ready
  // ==========================================================================

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  // The count starts from a base with alternate bits set, flipped between
  // runs, so that every timestamp bit is seen at both values.
  int          cycle          = 0;
  int          ready_mode     = READY_HIGH;
  logic [47:0] timestamp_base = '0;

  always @(posedge core_clk) begin
    cycle     <= cycle + 1;
    timestamp <= timestamp_base + 48'(cycle + 1);
    case (ready_mode)
      READY_LOW:    trace_ready <= 1'b0;
      READY_RANDOM: trace_ready <= ready_random.chance(50);
      default:      trace_ready <= 1'b1;
    endcase
  end

  // ==========================================================================
  // Lane drivers
  // ==========================================================================

  // A slot is one link cycle of all four lanes. Slots are queued by the test,
  // taken one per rx_clk0 cycle, and each lane drives slot (cycle - lag) at
  // its own falling edge, so a lane with a larger lag lands later.
  typedef struct {
    logic [3:0]   valid;
    logic [127:0] data;
    int           flit_id;
  } slot_t;

  slot_t   pending_slots [$];
  slot_t   slots [$];
  int      slot_base        = 0;
  int      lane_cycle [4]   = '{0, 0, 0, 0};
  int      lane_lag [4]     = '{1, 1, 1, 1};
  frp_flit flit_table [int];
  int      next_flit_id     = 0;
  int      last_flit_id     = -1;
  int      next_model_flit  = 0;

  function automatic slot_t idle_slot();
    slot_t slot;
    slot.valid   = 4'h0;
    slot.data    = '0;
    slot.flit_id = -1;
    return slot;
  endfunction

  always @(posedge rx_clk[0]) begin
    int oldest;
    if (pending_slots.size() > 0)
      slots.push_back(pending_slots.pop_front());
    else
      slots.push_back(idle_slot());
    oldest = lane_cycle[0] - lane_lag[0];
    for (int k = 1; k < 4; k++)
      if (lane_cycle[k] - lane_lag[k] < oldest)
        oldest = lane_cycle[k] - lane_lag[k];
    while (slots.size() > 0 && slot_base < oldest) begin
      void'(slots.pop_front());
      slot_base++;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    initial begin
      rx_valid[k] = 1'b0;
      rx_data[k]  = '0;
    end

    always @(negedge rx_clk[k])
      drive_lane(k);
  end

  function automatic void drive_lane(int lane);
    int    index;
    slot_t slot;
    index = lane_cycle[lane] - lane_lag[lane];
    lane_cycle[lane]++;
    if (index >= slot_base && index < slot_base + slots.size())
      slot = slots[index - slot_base];
    else
      slot = idle_slot();
    rx_valid[lane] = slot.valid[lane];
    rx_data[lane]  = slot.data[32 * lane +: 32];
    if (slot.flit_id >= 0 && slot.valid[lane])
      word_captured(lane, slot.flit_id, lane_cycle[lane]);
  endfunction

  // The word is captured at lane edge m, written into the lane FIFO at edge
  // m+1, and its pointer passes two core_clk flops. t0 starts at the second
  // synchronizer edge, or one cycle later when the first stage resolves late.
  function automatic void word_captured(int lane, int id, int capture_edge);
    frp_flit flit;
    longint  capture_ps;
    longint  write_ps;
    int      first;
    int      t0_low;
    int      t0_high;
    flit       = flit_table[id];
    capture_ps = lane_edge_ps(lane, 2 * capture_edge);
    write_ps   = lane_edge_ps(lane, 2 * (capture_edge + 1));
    first      = int'($floor((write_ps - core_phase_ps) / core_period_ps)) + 1;
    while (core_posedge_ps(first) <= write_ps)
      first++;
    while (first > 1 && core_posedge_ps(first - 1) > write_ps)
      first--;
    t0_low  = first + 1;
    t0_high = first + 2;
    if (first > 1 && core_posedge_ps(first - 1) == write_ps)
      t0_low = first;

    flit.capture_ps[lane] = capture_ps;
    if (lane == 0)
      flit.lane0_capture_ps = capture_ps;
    if (flit.lanes_driven == 0 || t0_low > flit.t0_low)
      flit.t0_low = t0_low;
    if (flit.lanes_driven == 0 || t0_high > flit.t0_high)
      flit.t0_high = t0_high;
    if (capture_ps > flit.last_capture_ps)
      flit.last_capture_ps = capture_ps;
    flit.lanes_driven++;

    while (flit_table.exists(next_model_flit) && flit_table[next_model_flit].lanes_driven == 4) begin
      model.transit.push_back(flit_table[next_model_flit]);
      next_model_flit++;
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  bit monitor_on = 1'b0;

  always @(negedge core_clk) begin
    if (monitor_on) begin
      model.tick(cycle);
      board.sample(cycle, trace_valid, trace_data, trace_ready, trigger);
    end
  end

  // Stimulus and runs live in a class so that each task stays one
  // procedure of its own instead of being expanded into the caller.
  localparam logic [63:0] PATTERN_FLIT1 = 64'hC0DE_0001_F00D_1234;
  localparam logic [63:0] PATTERN_FLIT2 = 64'h5EED_0002_BEEF_5678;
  localparam logic [5:0]  PATTERN_OPCODE = 6'h2A;

  class frp_runner;

    // ==========================================================================
    // Stimulus
    // ==========================================================================

    // Waiting on core_clk, which is never slower than the link, keeps the
    // queue from running dry between two link cycles.
    task automatic send_slot(logic [3:0] valid, logic [127:0] data, int flit_id);
      slot_t slot;
      while (pending_slots.size() >= 4)
        @(negedge core_clk);
      slot.valid   = valid;
      slot.data    = data;
      slot.flit_id = flit_id;
      pending_slots.push_back(slot);
    endtask

    task automatic send_flit(logic [127:0] data);
      frp_flit flit;
      flit = new(next_flit_id, data);
      flit_table[next_flit_id] = flit;
      last_flit_id = next_flit_id;
      next_flit_id++;
      send_slot(4'hF, data, last_flit_id);
    endtask

    task automatic send_idle(int count);
      repeat (count)
        send_slot(4'h0, '0, -1);
    endtask

    task automatic send_training(int train_count);
      repeat (train_count)
        send_slot(4'hF, {4{TRAIN_WORD}}, -1);
      send_slot(4'hF, {4{MARK_WORD}}, -1);
    endtask

    task automatic send_packet(frp_packet packet);
      while (!packet.done()) begin
        send_flit(packet.flits[packet.position]);
        packet.position++;
      end
    endtask

    task automatic send_next(frp_packet packet);
      send_flit(packet.flits[packet.position]);
      packet.position++;
    endtask

    // Flits of different VCs in random order, each VC's packets in turn
    task automatic send_interleaved(frp_packet packets [$]);
      frp_packet lanes [VC_COUNT][$];
      int        active [$];
      foreach (packets[i])
        lanes[packets[i].vc].push_back(packets[i]);
      forever begin
        int vc;
        active.delete();
        for (int v = 0; v < VC_COUNT; v++)
          if (lanes[v].size() > 0)
            active.push_back(v);
        if (active.size() == 0)
          break;
        vc = active[random.below(active.size())];
        send_next(lanes[vc][0]);
        if (lanes[vc][0].done())
          void'(lanes[vc].pop_front());
      end
    endtask

    function automatic frp_packet message(int vc, int message_class, int length);
      return build_message(random, vc, message_class, length, random_fields(random));
    endfunction

    function automatic frp_packet message_with(int vc, int message_class, int length, logic [111:0] fields);
      return build_message(random, vc, message_class, length, fields);
    endfunction

    function automatic logic [127:0] continuation(int vc, int message_class, bit last);
      logic [127:0] bits;
      bits = random.bits128();
      return make_flit(vc, message_class, 1'b0, last, bits[117:112], bits[111:0]);
    endfunction

    function automatic logic [127:0] first_flit(int vc, int message_class, bit last);
      logic [127:0] bits;
      bits = random.bits128();
      return make_flit(vc, message_class, 1'b1, last, bits[117:112], bits[111:0]);
    endfunction

    // ==========================================================================
    // Configuration access
    // ==========================================================================

    int         unacknowledged = 0;
    logic [7:0] next_tag       = 8'h01;

    function automatic logic [127:0] packet_flit(int command, int address, logic [63:0] data);
      logic [127:0] bits;
      bits = random.bits128();
      return make_config(command, address, next_tag, data, random.below(6), bits[87:64], bits[117:112]);
    endfunction

    task automatic config_write(int address, logic [63:0] data);
      if (unacknowledged >= 15)
        config_read_wait(REG_IDENT);
      send_flit(packet_flit(COMMAND_WRITE, address, data));
      next_tag++;
      unacknowledged++;
    endtask

    task automatic config_read(int address);
      send_flit(packet_flit(COMMAND_READ, address, random.next64()));
      next_tag++;
      unacknowledged++;
    endtask

    task automatic config_read_wait(int address);
      config_read(address);
      wait_flit(last_flit_id);
      unacknowledged = 0;
    endtask

    task automatic write_filter(int filter, logic [607:0] match, logic [607:0] mask, logic [63:0] control);
      for (int k = 0; k < 10; k++) begin
        if (match[64 * k +: 64] != 0 || mask[64 * k +: 64] != 0) begin
          config_write(match_address(filter, k), k == 9 ? 64'(match[607:576]) : match[64 * k +: 64]);
          config_write(mask_address(filter, k), k == 9 ? 64'(mask[607:576]) : mask[64 * k +: 64]);
        end
      end
      config_write(control_address(filter), control);
    endtask

    // ==========================================================================
    // Waits
    // ==========================================================================

    task automatic wait_cycles(int count);
      repeat (count)
        @(negedge core_clk);
    endtask

    task automatic wait_flit(int id);
      int limit;
      limit = 4000;
      forever begin
        frp_flit flit;
        @(negedge core_clk);
        #0.001;
        flit = flit_table[id];
        if (flit.processed) begin
          if (flit.message == null || flit.message.flushed || flit.message.optional)
            break;
          if (!flit.message.has_record || flit.message.record_seen || flit.message.record_dropped)
            break;
        end
        limit--;
        if (limit == 0) begin
          frp_log::error($sformatf("no answer to flit %0d", id));
          break;
        end
      end
    endtask

    task automatic wait_sent();
      while (pending_slots.size() > 0 || next_model_flit < next_flit_id)
        @(posedge rx_clk[0]);
    endtask

    // Records refused by the queue are known only when a later one arrives, so
    // the wait ends 40 cycles after the last message's decode at the latest.
    task automatic drain();
      int limit;
      wait_sent();
      limit = 6000;
      while (limit > 0) begin
        @(negedge core_clk);
        limit--;
        if (model.transit.size() > 0)
          continue;
        if (board.unresolved() == 0)
          break;
        if (model.expected.size() > 0 && cycle > model.expected[model.expected.size() - 1].d_high + 40)
          break;
      end
      wait_cycles(40);
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    task automatic power_on();
      core_rst_n = 1'b0;
      rx_rst_n   = 1'b0;
      ready_mode = READY_HIGH;
      wait_cycles(12);
      board.quiet_from = cycle + 1;
      board.quiet_to   = cycle + 5;
      monitor_on = 1'b1;
      rx_rst_n   = 1'b1;
      core_rst_n = 1'b1;
      send_training(20);
    endtask

    task automatic core_reset_assert();
      @(negedge core_clk);
      core_rst_n = 1'b0;
      model.core_reset_asserted(cycle);
      board.core_reset_asserted(cycle);
    endtask

    task automatic link_reset(int hold_cycles);
      @(negedge core_clk);
      rx_rst_n = 1'b0;
      model.link_reset_asserted(cycle, last_flit_id);
      send_idle(hold_cycles);
      wait_sent();
      wait_cycles(4);
      @(negedge core_clk);
      rx_rst_n = 1'b1;
    endtask

    task automatic set_skew(int skew0, int skew1, int skew2, int skew3);
      lane_lag[0] = 1 + skew0;
      lane_lag[1] = 1 + skew1;
      lane_lag[2] = 1 + skew2;
      lane_lag[3] = 1 + skew3;
    endtask

    // ==========================================================================
    // End of run
    // ==========================================================================

    task automatic read_counters();
      config_read_wait(REG_TRACE_DROPS);
      config_read_wait(REG_RESPONSE_DROPS);
      config_read_wait(REG_PROTOCOL);
      config_read_wait(REG_OVERFLOW);
      config_read_wait(REG_LINK_ABORTS);
      config_read_wait(REG_MESSAGES);
      config_read_wait(REG_STATUS);
      for (int w = 0; w < 8; w++)
        config_read_wait(REG_VC_DROPS + w);
      for (int f = 0; f < FILTER_COUNT; f++) begin
        config_read_wait(count_address(f));
        config_read_wait(control_address(f));
      end
    endtask

    task automatic finish_run();
      drain();
      ready_mode = READY_HIGH;
      wait_cycles(8);
      read_counters();
      drain();
      board.final_check();
      $display("INFO run %s: %0d messages, %0d records, %0d responses, %0d triggers, %0d drops in the tracker",
               test_name, model.expected.size(), board.records_seen, board.responses_seen,
               board.triggers_seen, model.events.size());
      begin
        int kinds [3];
        kinds = '{0, 0, 0};
        foreach (model.events[i])
          kinds[model.events[i].kind]++;
        $display("INFO run %s: tracker drops %0d protocol, %0d overflow, %0d link aborts",
                 test_name, kinds[EVENT_PROTOCOL], kinds[EVENT_OVERFLOW], kinds[EVENT_ABORT]);
      end
      $display("INFO run %s: %0d records and %0d responses refused by the output queue since the last core reset",
               test_name, board.trace_drops, board.response_drops);
      if (frp_log::errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", frp_log::errors);
      $finish;
    endtask

    // ==========================================================================
    // Filter settings shared by the runs
    // ==========================================================================

    task automatic trace_everything(int select);
      write_filter(0, '0, '0, control_word(1, 1, 1, select));
    endtask

    task automatic configure_workload_filters();
      logic [607:0] match;
      logic [607:0] mask;

      trace_everything(0);

      match = '0;
      mask  = '0;
      match[602:600] = 3'd3;
      mask[602:600]  = '1;
      write_filter(1, match, mask, control_word(1, 1, 1, 1));

      match = '0;
      mask  = '0;
      match[191:128] = PATTERN_FLIT1;
      mask[191:128]  = '1;
      write_filter(2, match, mask, control_word(1, 1, 1, 2));

      match = '0;
      mask  = '0;
      match[319:256] = PATTERN_FLIT2;
      mask[319:256]  = '1;
      write_filter(3, match, mask, control_word(1, 0, 1, 3));

      match = '0;
      mask  = '0;
      mask[495:432] = '1;
      write_filter(4, match, mask, control_word(1, 1, 1, 4));

      match = '0;
      mask  = '0;
      match[596:591] = PATTERN_OPCODE;
      mask[596:591]  = '1;
      mask[123]      = 1'b1;
      write_filter(5, match, mask, control_word(1, 1, 1, 5));

      // Filters 6 and 7 exist only with a larger FILTER_COUNT
      if (FILTER_COUNT > 6) begin
        match = '0;
        mask  = '0;
        match[512] = 1'b1;
        mask[512]  = 1'b1;
        write_filter(6, match, mask, control_word(1, 1, 1, 6));
      end

      if (FILTER_COUNT > 7) begin
        match = '0;
        mask  = '0;
        match[516:513] = 4'b1011;
        mask[516:513]  = '1;
        write_filter(7, match, mask, control_word(1, 1, 1, 7));
      end

      config_read_wait(control_address(FILTER_COUNT - 1));
    endtask

    // Messages of every class and length, half of them carrying the patterns
    // that the workload filters look for.
    function automatic frp_packet workload_message(int vc);
      frp_packet    packet;
      logic [111:0] fields;
      int           length;
      length = 1 + random.below(5);
      fields = random_fields(random);
      if (random.chance(25))
        fields[111:106] = PATTERN_OPCODE;
      packet = build_message(random, vc, random.below(6), length, fields);
      if (length > 1 && random.chance(50))
        packet.flits[1][63:0] = PATTERN_FLIT1;
      if (length > 2 && random.chance(50))
        packet.flits[2][63:0] = PATTERN_FLIT2;
      if (length > 3 && random.chance(30))
        packet.flits[3][111:48] = '0;
      return packet;
    endfunction

    // One flit in every link cycle on VCs low to high, picked at random
    task automatic random_traffic(int flits, int vc_low, int vc_high, output int first_id, output int last_id);
      frp_packet open_packets [VC_COUNT];
      int        vc;
      for (int v = 0; v < VC_COUNT; v++)
        open_packets[v] = null;
      first_id = next_flit_id;
      repeat (flits) begin
        vc = vc_low + random.below(vc_high - vc_low + 1);
        if (open_packets[vc] == null)
          open_packets[vc] = workload_message(vc);
        send_next(open_packets[vc]);
        if (open_packets[vc].done())
          open_packets[vc] = null;
      end
      last_id = last_flit_id;
      for (int v = 0; v < VC_COUNT; v++)
        if (open_packets[v] != null)
          send_packet(open_packets[v]);
    endtask

    // Flits of the window whose messages were traced intact, per 1,000 link cycles
    function automatic int delivered_per_kcycle(int first_id, int last_id);
      longint delivered;
      real    link_cycles;
      delivered = 0;
      for (int id = first_id; id <= last_id; id++) begin
        frp_flit flit;
        flit = flit_table[id];
        if (flit.message != null && flit.message.record_seen)
          delivered++;
      end
      link_cycles = real'(flit_table[last_id].lane0_capture_ps - flit_table[first_id].lane0_capture_ps)
                    / link_period_ps + 1.0;
      return int'($floor(real'(delivered) * 1000.0 / link_cycles));
    endfunction

    // ==========================================================================
    // Runs
    // ==========================================================================

    task automatic run_workload();
      int first_id;
      int last_id;
      int warm_id;
      int figure;
      power_on();
      configure_workload_filters();
      random_traffic(13500, 0, 30, first_id, last_id);
      warm_id = first_id + 500;
      drain();
      figure = delivered_per_kcycle(warm_id, last_id - 500);
      $display("FIGURE link_flits_per_kcycle %0d", figure);
      if (figure < 1000)
        frp_log::error($sformatf("link_flits_per_kcycle %0d is below 1000", figure));
      finish_run();
    endtask

    task automatic run_capacity();
      int first_id;
      int last_id;
      int figure;
      power_on();
      configure_workload_filters();
      random_traffic(5000, 0, 30, first_id, last_id);
      drain();
      figure = delivered_per_kcycle(first_id + 300, last_id - 300);
      $display("FIGURE flits_per_kcycle %0d", figure);
      if (figure < 1000)
        frp_log::error($sformatf("flits_per_kcycle %0d is below 1000", figure));
      finish_run();
    endtask

    // ---- Training and skew ----

    task automatic skew_traffic();
      frp_packet packets [$];
      frp_packet marked;
      for (int vc = 0; vc < 12; vc++)
        packets.push_back(workload_message(vc));
      send_interleaved(packets);

      // A payload equal to the marker is data once aligned
      marked = message(12, 5, 3);
      marked.flits[1][111:0] = {16'h0, {3{MARK_WORD}}};
      marked.flits[2][95:0]  = {3{TRAIN_WORD}};
      send_packet(marked);
      config_read_wait(REG_STATUS);
    endtask

    task automatic run_training();
      int skews [4][4];
      skews = '{'{0, 0, 0, 0}, '{1, 0, 0, 0}, '{2, 0, 1, 1}, '{2, 0, 1, 0}};

      // Power-on with idle gaps and stray words ahead of training
      core_rst_n = 1'b0;
      rx_rst_n   = 1'b0;
      wait_cycles(12);
      board.quiet_from = cycle + 1;
      board.quiet_to   = cycle + 5;
      monitor_on = 1'b1;
      rx_rst_n   = 1'b1;
      core_rst_n = 1'b1;
      for (int i = 0; i < 6; i++) begin
        logic [127:0] bits;
        bits = random.bits128();
        send_slot(4'(random.below(16)), bits, -1);
      end
      send_idle(2);
      send_training(16);
      send_packet(message(3, 0, 1));
      trace_everything(2);

      for (int round = 0; round < 4; round++) begin
        if (round > 0) begin
          drain();
          link_reset(12);
          wait_sent();
          set_skew(skews[round][0], skews[round][1], skews[round][2], skews[round][3]);
          send_idle(2);
          send_training(16 + round);
          send_packet(message(round, 2, 1));
        end
        skew_traffic();
      end
      finish_run();
    endtask

    // ---- Core reset in mid-traffic ----

    task automatic run_core_reset();
      frp_packet packets [$];
      frp_packet open_packets [$];
      logic [607:0] match;
      logic [607:0] mask;
      logic [127:0] enable_flit;
      int designated;
      int release_cycle;
      int first_write;
      int writes_sent;

      power_on();

      // Every filter register set, then cleared by a core reset
      for (int f = 0; f < FILTER_COUNT; f++) begin
        compare_patterns(f);
        for (int k = 0; k < 20; k++)
          config_write(compare_address(f, k), patterns[f][k]);
        config_write(control_address(f), control_word(1, 1, 1, f + 1));
        config_write(count_address(f), 64'h0000_0000_5A00_0000 | 64'(f + 1));
      end
      config_read_wait(REG_IDENT);
      core_reset_assert();
      wait_cycles(12);
      core_rst_n = 1'b1;
      model.core_reset_released(cycle);
      board.core_reset_released(cycle);
      wait_cycles(8);
      for (int f = 0; f < FILTER_COUNT; f++) begin
        for (int k = 0; k < 20; k++)
          config_read_wait(compare_address(f, k));
        config_read_wait(control_address(f));
        config_read_wait(count_address(f));
      end

      trace_everything(0);
      match = '0;
      mask  = '0;
      match[191:128] = PATTERN_FLIT1;
      mask[191:128]  = '1;
      write_filter(2, match, mask, control_word(1, 1, 1, 2));
      write_filter(FILTER_COUNT - 1, '0, '0, control_word(1, 0, 0, 6));
      config_write(count_address(FILTER_COUNT - 1), 64'h0000_1234_0000_5678);
      config_read_wait(count_address(FILTER_COUNT - 1));

      // Traffic, then the reset while messages are open on most VCs
      begin
        int first_id;
        int last_id;
        random_traffic(300, 0, 30, first_id, last_id);
      end
      for (int vc = 0; vc < 31; vc++) begin
        open_packets.push_back(message(vc, 5, 5));
      end
      for (int step = 0; step < 2; step++)
        foreach (open_packets[i])
          send_next(open_packets[i]);
      core_reset_assert();
      for (int step = 0; step < 2; step++)
        for (int i = 0; i < 16; i++)
          send_next(open_packets[i]);

      // Identical writes around the release, so that whichever of them the
      // reset swallows the filter ends up the same.
      // The release is placed three cycles before a write that follows its
      // neighbour by one cycle, so that one of the two reaches the tracker in
      // the first cycle after the reset ends inside.
      enable_flit = packet_flit(COMMAND_WRITE, control_address(0), control_word(1, 1, 1, 0));
      next_tag++;
      designated    = -1;
      release_cycle = 0;
      first_write   = next_flit_id;
      writes_sent   = 0;
      fork
        for (int i = 0; i < 10; i++) begin
          send_flit(enable_flit);
          writes_sent++;
        end
      join_none
      for (int id = first_write + 2; id < first_write + 10 && designated < 0; id++) begin
        forever begin
          if (flit_table.exists(id))
            if (flit_table[id].lanes_driven == 4)
              break;
          @(negedge core_clk);
        end
        if (flit_table[id].t0_low + 2 - 3 > cycle && flit_table[id].t0_low == flit_table[id - 1].t0_low + 1) begin
          designated    = id;
          release_cycle = flit_table[id].t0_low + 2 - 3;
        end
      end
      if (designated < 0) begin
        frp_log::error("stimulus: no flit placed in the first cycle after the core reset");
        designated    = last_flit_id;
        release_cycle = cycle + 1;
      end
      do
        @(negedge core_clk);
      while (cycle < release_cycle);
      if (cycle != release_cycle)
        frp_log::error($sformatf("stimulus: core reset release planned for cycle %0d, now %0d",
                                 release_cycle, cycle));
      core_rst_n = 1'b1;
      model.core_reset_released(cycle);
      board.core_reset_released(cycle);
      $display("INFO core reset released in cycle %0d, first flits reach the tracker in cycles %0d and %0d",
               cycle, flit_table[designated - 1].t0_low + 2, flit_table[designated].t0_low + 2);
      while (writes_sent < 10)
        @(negedge core_clk);
      unacknowledged = 10;

      // Counters read zero, alignment kept
      config_read_wait(REG_STATUS);
      config_read_wait(count_address(FILTER_COUNT - 1));
      config_read_wait(control_address(2));
      config_read_wait(REG_PROTOCOL);
      config_read_wait(REG_TRACE_DROPS);
      config_read_wait(REG_MESSAGES);
      for (int w = 0; w < 8; w++)
        config_read_wait(REG_VC_DROPS + w);

      // Rest of the cut messages, then new ones
      for (int i = 0; i < 31; i++)
        while (!open_packets[i].done())
          send_next(open_packets[i]);
      write_filter(2, match, mask, control_word(1, 1, 1, 2));
      for (int vc = 0; vc < 31; vc++)
        packets.push_back(workload_message(vc));
      send_interleaved(packets);
      drain();

      reset_with_one_read_left();
      finish_run();
    endtask

    // Eight four-read messages are read back to back after cycle D of the
    // first, so the fourth is read in D+7 to D+10. A reset asserted at the pin
    // in D+7 is first seen at the edge that ends D+9, after which the reader
    // is idle with one read still counted. Any cycle that then passes for a
    // message shows in MESSAGES.
    task automatic reset_with_one_read_left();
      frp_packet  backlog [$];
      frp_message first;
      frp_message second;
      int         first_id;
      int         second_id;
      int         reset_cycle;
      trace_everything(1);
      config_read_wait(REG_IDENT);
      for (int vc = 0; vc < 8; vc++)
        backlog.push_back(message(vc, 5, 5));
      for (int step = 0; step < 4; step++)
        foreach (backlog[i])
          send_next(backlog[i]);
      send_next(backlog[0]);
      first_id = last_flit_id;
      send_next(backlog[1]);
      second_id = last_flit_id;
      for (int i = 2; i < 8; i++)
        send_next(backlog[i]);

      wait_processed(first_id);
      first = flit_table[first_id].message;
      for (int limit = 0; limit < 100 && first.d_seen == NEVER; limit++)
        @(negedge core_clk);
      if (first.d_seen == NEVER) begin
        frp_log::error("stimulus: no trigger from the first message of the backlog");
        return;
      end
      reset_cycle = first.d_seen + 7;
      while (cycle < reset_cycle - 1)
        @(negedge core_clk);
      core_reset_assert();
      if (cycle != reset_cycle)
        frp_log::error($sformatf("stimulus: core reset asserted in cycle %0d, planned for %0d", cycle, reset_cycle));
      wait_cycles(12);
      core_rst_n = 1'b1;
      model.core_reset_released(cycle);
      board.core_reset_released(cycle);
      second = flit_table[second_id].message;
      if (second == null || second.d_seen != first.d_seen + 4)
        frp_log::error("stimulus: the backlog was not read back to back");
      wait_cycles(16);
      config_read_wait(REG_MESSAGES);
    endtask

    // ---- Link reset in mid-traffic ----

    task automatic run_link_reset();
      frp_packet backlog [$];
      frp_packet open_packets [$];
      frp_packet packets [$];
      power_on();
      trace_everything(0);
      config_read_wait(REG_STATUS);

      // Complete messages waiting for the reader
      for (int vc = 0; vc < 20; vc++)
        backlog.push_back(message(vc, 3, 5));
      for (int step = 0; step < 4; step++)
        foreach (backlog[i])
          send_next(backlog[i]);
      foreach (backlog[i])
        send_next(backlog[i]);

      // Open messages, and VC 30 dropping, when the reset falls
      for (int vc = 20; vc < 28; vc++)
        open_packets.push_back(message(vc, 4, 5));
      foreach (open_packets[i])
        send_next(open_packets[i]);
      send_flit(first_flit(30, 7, 1'b0));
      for (int step = 0; step < 2; step++)
        foreach (open_packets[i])
          send_next(open_packets[i]);
      link_reset(12);

      // Training, then a flit in the first link cycle after the marker
      send_training(16);
      send_packet(message(30, 5, 1));
      foreach (open_packets[i]) begin
        send_flit(continuation(open_packets[i].vc, 4, 1'b0));
        send_flit(continuation(open_packets[i].vc, 4, 1'b1));
      end
      for (int vc = 20; vc < 31; vc++)
        packets.push_back(message(vc, 5, 1 + random.below(5)));
      send_interleaved(packets);
      config_read_wait(REG_STATUS);
      finish_run();
    endtask

    // ---- Drops and protocol errors ----

    task automatic open_backlog(int vc_count, int flits_open);
      frp_packet backlog [$];
      for (int vc = 0; vc < vc_count; vc++)
        backlog.push_back(message(vc, 4, 5));
      for (int step = 0; step < flits_open; step++)
        foreach (backlog[i])
          send_next(backlog[i]);
      foreach (backlog[i])
        send_packet(backlog[i]);
    endtask

    // Four flits open on VCs 0 to 30 but one, then their last flits in VC
    // order, which keeps the reader busy for about 120 cycles
    task automatic reader_backlog(int skip_vc);
      frp_packet backlog [$];
      for (int vc = 0; vc < 31; vc++)
        if (vc != skip_vc)
          backlog.push_back(message(vc, 5, 5));
      for (int step = 0; step < 5; step++)
        foreach (backlog[i])
          send_next(backlog[i]);
    endtask

    task automatic wait_processed(int id);
      int limit;
      limit = 4000;
      while (!flit_table[id].processed && limit > 0) begin
        @(negedge core_clk);
        limit--;
      end
      if (!flit_table[id].processed)
        frp_log::error($sformatf("flit %0d never reached the model", id));
    endtask

    // The case holds only if the flit met a ring that was full for certain
    task automatic check_full_ring(int id);
      wait_processed(id);
      if (flit_table[id].slots_used != RING_SLOTS || flit_table[id].slots_releasing != 0)
        frp_log::error($sformatf("stimulus: flit %0d met %0d slots used, %0d maybe released, not a full ring",
                                 id, flit_table[id].slots_used, flit_table[id].slots_releasing));
    endtask

    // Exactly one drop of the kind on each VC from low to high since the mark
    function automatic void check_drops(int first_event, int kind, int vc_low, int vc_high);
      int seen [VC_COUNT];
      foreach (seen[v])
        seen[v] = 0;
      for (int i = first_event; i < model.events.size(); i++) begin
        if (model.events[i].kind != kind || model.events[i].vc < vc_low || model.events[i].vc > vc_high)
          frp_log::error($sformatf("model: drop of kind %0d on vc %0d, expected only kind %0d on vcs %0d..%0d",
                                   model.events[i].kind, model.events[i].vc, kind, vc_low, vc_high));
        else
          seen[model.events[i].vc]++;
      end
      for (int v = vc_low; v <= vc_high; v++)
        if (seen[v] != 1)
          frp_log::error($sformatf("model: %0d drops on vc %0d, expected 1", seen[v], v));
    endfunction

    task automatic read_drop_counters(int vc);
      config_read_wait(REG_PROTOCOL);
      config_read_wait(REG_OVERFLOW);
      config_read_wait(REG_VC_DROPS + vc / 4);
    endtask

    // Each protocol rule once on one VC: an orphan continuation, a sixth flit
    // that is last, a first flit on an open message, an illegal class, and
    // a good message after them.
    function automatic frp_packet rule_sequence(int vc);
      frp_packet rules;
      frp_packet good;
      rules = new(vc);
      rules.flits.push_back(continuation(vc, 5, 1'b1));
      rules.flits.push_back(first_flit(vc, 5, 1'b0));
      repeat (4)
        rules.flits.push_back(continuation(vc, 5, 1'b0));
      rules.flits.push_back(continuation(vc, 5, 1'b1));
      rules.flits.push_back(first_flit(vc, 4, 1'b0));
      rules.flits.push_back(continuation(vc, 4, 1'b0));
      good = message(vc, 2, 1);
      rules.flits.push_back(good.flits[0]);
      rules.flits.push_back(first_flit(vc, 6 + random.below(2), 1'b1));
      good = message(vc, 5, 1 + random.below(5));
      foreach (good.flits[k])
        rules.flits.push_back(good.flits[k]);
      return rules;
    endfunction

    task automatic run_drops();
      frp_packet packet;
      frp_packet sequences [$];
      int        first_event;
      int        bad_id;
      power_on();
      trace_everything(0);
      config_read_wait(REG_IDENT);

      // Ring positions: VC 30 at 2, VC 29 at 18, VC 28 at 30
      send_packet(message(30, 5, 2));
      send_packet(message(29, 5, 5));
      send_packet(message(29, 5, 5));
      send_packet(message(29, 5, 5));
      send_packet(message(29, 5, 3));
      repeat (6)
        send_packet(message(28, 4, 5));
      drain();

      // Continuation on an idle VC, counted once
      send_flit(continuation(3, 5, 1'b0));
      send_flit(continuation(3, 5, 1'b0));
      send_flit(continuation(3, 5, 1'b1));
      send_packet(message(3, 5, 2));

      // First flit on an open VC
      packet = message(4, 4, 5);
      repeat (3)
        send_next(packet);
      send_packet(message(4, 5, 3));

      // Sixth flit, not last and last
      send_flit(first_flit(5, 5, 1'b0));
      repeat (4)
        send_flit(continuation(5, 5, 1'b0));
      send_flit(continuation(5, 5, 1'b0));
      send_flit(continuation(5, 5, 1'b0));
      send_flit(continuation(5, 5, 1'b1));
      send_packet(message(5, 5, 1));
      send_flit(first_flit(6, 3, 1'b0));
      repeat (4)
        send_flit(continuation(6, 3, 1'b0));
      send_flit(continuation(6, 3, 1'b1));
      send_packet(message(6, 3, 5));

      // Illegal classes
      send_flit(first_flit(7, 6, 1'b1));
      send_flit(first_flit(7, 7, 1'b0));
      send_flit(continuation(7, 7, 1'b0));
      send_flit(continuation(7, 2, 1'b1));
      send_packet(message(7, 2, 1));
      send_flit(first_flit(8, 5, 1'b0));
      send_flit(continuation(8, 5, 1'b0));
      send_flit(first_flit(8, 7, 1'b0));
      send_flit(continuation(8, 5, 1'b1));
      send_packet(message(8, 1, 1));
      send_flit(first_flit(9, 5, 1'b0));
      send_flit(continuation(9, 5, 1'b0));
      send_flit(continuation(9, 6, 1'b0));
      send_flit(continuation(9, 5, 1'b1));
      send_packet(message(9, 0, 1));

      // Packets on VC 31 that are not one flit
      send_flit(first_flit(CONFIG_VC, 0, 1'b0));
      send_flit(continuation(CONFIG_VC, 0, 1'b0));
      send_flit(continuation(CONFIG_VC, 0, 1'b1));
      send_flit(continuation(CONFIG_VC, 0, 1'b1));

      // Every rule on every VC, interleaved
      for (int vc = 0; vc < 31; vc++)
        sequences.push_back(rule_sequence(vc));
      send_interleaved(sequences);
      drain();
      config_read_wait(REG_PROTOCOL);
      for (int w = 0; w < 8; w++)
        config_read_wait(REG_VC_DROPS + w);

      // Full rings behind a reader backlog of VCs 0 to 26
      open_backlog(27, 4);

      // VC 27: sixteen flits complete, then first flits find the ring full
      send_packet(message(27, 5, 5));
      send_packet(message(27, 5, 5));
      send_packet(message(27, 5, 5));
      send_packet(message(27, 5, 1));
      send_packet(message(27, 5, 1));
      send_flit(first_flit(27, 5, 1'b0));
      send_flit(continuation(27, 5, 1'b0));
      send_flit(continuation(27, 5, 1'b1));

      // VC 30 from pointer 2 and VC 29 from pointer 18: a message across the
      // ring's wrap overflows at its fifth flit
      send_packet(message(30, 5, 5));
      send_packet(message(29, 5, 5));
      send_packet(message(30, 5, 5));
      send_packet(message(29, 5, 5));
      send_packet(message(30, 5, 2));
      send_packet(message(29, 5, 2));
      packet = message(30, 4, 5);
      send_packet(packet);
      packet = message(29, 4, 5);
      send_packet(packet);

      // VC 28 from pointer 30: a protocol error across the wrap
      packet = message(28, 4, 5);
      repeat (4)
        send_next(packet);
      send_packet(message(28, 5, 2));
      drain();

      // Traffic on the restored VCs
      for (int round = 0; round < 3; round++)
        for (int vc = 27; vc < 31; vc++)
          send_packet(message(vc, 4, 5));
      drain();
      config_read_wait(REG_OVERFLOW);

      // Illegal continuation on a full ring counts as a protocol error
      first_event = model.events.size();
      reader_backlog(7);
      repeat (3)
        send_packet(message(7, 5, 5));
      send_flit(first_flit(7, 5, 1'b0));
      send_flit(continuation(7, 6, 1'b0));
      bad_id = last_flit_id;
      send_flit(continuation(7, 5, 1'b1));
      drain();
      send_packet(message(7, 5, 1));
      drain();
      check_full_ring(bad_id);
      check_drops(first_event, EVENT_PROTOCOL, 7, 7);
      read_drop_counters(7);

      // Sixth flit on a full ring counts as a protocol error
      first_event = model.events.size();
      reader_backlog(7);
      repeat (2)
        send_packet(message(7, 5, 5));
      send_packet(message(7, 5, 1));
      send_flit(first_flit(7, 5, 1'b0));
      repeat (4)
        send_flit(continuation(7, 5, 1'b0));
      send_flit(continuation(7, 5, 1'b1));
      bad_id = last_flit_id;
      drain();
      check_full_ring(bad_id);
      if (model.state[7] != STATE_IDLE)
        frp_log::error($sformatf("model: vc 7 in state %0d after the sixth flit, expected idle", model.state[7]));
      send_packet(message(7, 5, 1));
      drain();
      check_drops(first_event, EVENT_PROTOCOL, 7, 7);
      read_drop_counters(7);

      saturate_drop_count(10);
      finish_run();
    endtask

    // ---- Drop count saturation ----

    function automatic int drops_on(int vc);
      int total;
      total = 0;
      foreach (model.events[i])
        if (model.events[i].vc == vc && model.events[i].generation == model.generation)
          total++;
      return total;
    endfunction

    task automatic expect_drops(int vc, int count);
      if (drops_on(vc) != count)
        frp_log::error($sformatf("stimulus: %0d drops on vc %0d, planned %0d", drops_on(vc), vc, count));
      read_drop_counters(vc);
    endtask

    // A first flit on an open VC drops the open message and opens its own, so
    // every flit adds one drop and the VC stays open. No flit gives more than
    // one drop on average, which makes this the shortest way to 16'hFFFF.
    task automatic saturate_drop_count(int vc);
      drain();

      // One short of saturation
      send_flit(first_flit(vc, 5, 1'b0));
      repeat (65534 - drops_on(vc))
        send_flit(first_flit(vc, random.below(6), 1'b0));
      drain();
      expect_drops(vc, 65534);

      // Saturated value
      send_flit(first_flit(vc, 5, 1'b0));
      drain();
      expect_drops(vc, 65535);

      // One drop past saturation, ending with a one-flit message
      send_flit(first_flit(vc, 5, 1'b1));
      drain();
      expect_drops(vc, 65536);

      // VC still takes messages
      send_packet(message(vc, 5, 3));
      drain();
    endtask

    // ---- Completion queue bound, configuration and triggers behind a backlog ----

    task automatic run_queue_bound();
      power_on();
      trace_everything(0);
      config_read_wait(REG_IDENT);

      // Three flits open on VCs 0 to 30, last flits back to back, then one-flit
      // messages in every link cycle.
      begin
        frp_packet backlog [$];
        for (int vc = 0; vc < 31; vc++)
          backlog.push_back(message(vc, 5, 4));
        for (int step = 0; step < 3; step++)
          foreach (backlog[i])
            send_next(backlog[i]);
        foreach (backlog[i])
          send_next(backlog[i]);
        for (int i = 0; i < 248; i++)
          send_packet(message(i % 31, i % 3, 1));
      end
      drain();
      $display("INFO completion queue peak (model estimate) %0d descriptors", model.queue_peak);

      // Fifteen writes and one read behind a full backlog
      open_backlog(31, 4);
      for (int k = 0; k < 10; k++)
        config_write(match_address(1, k), random.next64());
      config_write(mask_address(1, 2), '1);
      config_write(match_address(1, 2), PATTERN_FLIT1);
      config_write(mask_address(1, 9), 64'hFFFF_FFFF_0000_0000);
      config_write(control_address(1), control_word(1, 1, 1, 5));
      config_write(count_address(1), 64'd77);
      config_read_wait(control_address(1));
      for (int k = 0; k < 10; k++) begin
        config_read_wait(match_address(1, k));
        config_read_wait(mask_address(1, k));
      end
      begin
        frp_packet packets [$];
        for (int i = 0; i < 20; i++) begin
          frp_packet packet;
          packet = message(i, 5, 2 + i % 4);
          if (i % 2 == 0)
            packet.flits[1][63:0] = PATTERN_FLIT1;
          packets.push_back(packet);
        end
        send_interleaved(packets);
      end
      drain();

      // More slots held than a count of open flits allows: 31 messages wait
      // for the reader while 155 flits of six-flit messages arrive.
      begin
        frp_packet held [$];
        frp_packet long_packets [$];
        int        first_event;
        int        held_id;
        first_event = model.events.size();
        model.queue_peak = 0;
        for (int vc = 0; vc < 31; vc++)
          held.push_back(message(vc, 5, 5));
        for (int step = 0; step < 5; step++)
          foreach (held[i])
            send_next(held[i]);
        for (int vc = 0; vc < 31; vc++) begin
          frp_packet packet;
          packet = new(vc);
          packet.length = 6;
          packet.flits.push_back(first_flit(vc, 5, 1'b0));
          repeat (4)
            packet.flits.push_back(continuation(vc, 5, 1'b0));
          packet.flits.push_back(continuation(vc, 5, 1'b1));
          long_packets.push_back(packet);
        end
        for (int step = 0; step < 5; step++)
          foreach (long_packets[i])
            send_next(long_packets[i]);
        held_id = last_flit_id;
        foreach (long_packets[i])
          send_next(long_packets[i]);
        drain();
        wait_processed(held_id);
        $display("INFO %0d slots held for certain after the fifth flits, completion queue peak (model estimate) %0d",
                 flit_table[held_id].slots_held, model.queue_peak);
        if (flit_table[held_id].slots_held <= 129)
          frp_log::error($sformatf("stimulus: %0d slots held, not more than 129", flit_table[held_id].slots_held));
        if (model.queue_peak > 94)
          frp_log::error($sformatf("completion queue estimate %0d above the bound of 94", model.queue_peak));
        check_drops(first_event, EVENT_PROTOCOL, 0, 30);
        config_read_wait(REG_PROTOCOL);
        config_read_wait(REG_OVERFLOW);
        for (int w = 0; w < 8; w++)
          config_read_wait(REG_VC_DROPS + w);
      end

      contended_trigger_latency();
      finish_run();
    endtask

    // ---- Trigger latency behind the largest backlog ----

    // Every filter triggers, two on each of three lines, and all but filter 1
    // hit every message, while trace_ready is held low and the output queue
    // stays full.
    // The backlog brings the pending reads to 3V + 1 = 94, and its last
    // message meets all of them.
    task automatic contended_trigger_latency();
      logic [607:0] match;
      logic [607:0] mask;
      int           pending_bound;
      int           latency_bound;
      int           first_message;
      int           worst_index;
      real          worst;

      pending_bound = 3 * (VC_COUNT - 1) + 1;
      latency_bound = 9 + pending_bound;

      // Six filters on three lines
      for (int f = 0; f < FILTER_COUNT; f++) begin
        for (int k = 0; k < 10; k++)
          config_write(mask_address(f, k), '0);
        config_write(control_address(f), control_word(1, 0, 1, f % 3));
      end

      // The scoreboard resolves at most 48 refused records in a row, so only
      // the 31 backlog messages (class 5) ask for one.
      match = '0;
      mask  = '0;
      match[602:600] = 3'd5;
      mask[602:600]  = '1;
      write_filter(1, match, mask, control_word(1, 1, 1, 1));
      config_read_wait(REG_IDENT);
      ready_mode = READY_LOW;
      wait_cycles(8);

      // Backlog, then one-flit messages in every link cycle
      first_message = model.expected.size();
      begin
        frp_packet backlog [$];
        for (int vc = 0; vc < CONFIG_VC; vc++)
          backlog.push_back(message(vc, 5, 4));
        for (int step = 0; step < 4; step++)
          foreach (backlog[i])
            send_next(backlog[i]);
        for (int i = 0; i < 93; i++)
          send_packet(message(i % CONFIG_VC, i % 3, 1));
      end
      wait_sent();
      wait_cycles(220);
      if (trace_valid !== 1'b1)
        frp_log::error("stimulus: no record waiting while trace_ready was low");
      ready_mode = READY_HIGH;
      drain();

      worst       = 0.0;
      worst_index = -1;
      for (int i = first_message; i < model.expected.size(); i++) begin
        frp_message message;
        real        from_t0;
        message = model.expected[i];
        if (message.vc == CONFIG_VC || !message.trigger_seen)
          continue;
        from_t0 = real'(core_posedge_ps(message.d_seen + 4) - message.last_capture_ps) / core_period_ps
                  - (link_period_ps + core_period_ps) / core_period_ps;
        if (from_t0 > worst) begin
          worst       = from_t0;
          worst_index = i;
        end
      end
      if (worst_index < 0) begin
        frp_log::error("no trigger measured behind the backlog");
        return;
      end
      $display("INFO slowest trigger behind the backlog: %s, t0 %0d to %0d, trigger at %0d",
               model.expected[worst_index].describe(), model.expected[worst_index].t0_low,
               model.expected[worst_index].t0_high, model.expected[worst_index].d_seen + 4);
      $display("FIGURE trigger_latency_contended_max_cycles %0.2f", worst);

      // The pin figure exceeds the whole cycles from t0 by less than one, so
      // it must lie in [bound, bound + 1) when the backlog is the largest.
      if (worst >= real'(latency_bound + 1))
        frp_log::error($sformatf("contended trigger latency %0.2f cycles exceeds the bound of %0d",
                                 worst, latency_bound));
      if (worst < real'(latency_bound))
        frp_log::error($sformatf("stimulus: contended trigger latency %0.2f cycles, the backlog never reached %0d reads",
                                 worst, pending_bound));
    endtask

    // ---- Registers, access order and back-pressure ----

    function automatic frp_packet copy_on(frp_packet packet, int vc);
      frp_packet copy;
      copy = new(vc);
      copy.length = packet.length;
      foreach (packet.flits[k]) begin
        logic [127:0] flit;
        flit = packet.flits[k];
        flit[127:123] = 5'(vc);
        copy.flits.push_back(flit);
      end
      return copy;
    endfunction

    logic [63:0] patterns [FILTER_COUNT][20];

    function automatic int compare_address(int filter, int word);
      return word < 10 ? match_address(filter, word) : mask_address(filter, word - 10);
    endfunction

    // Distinct and nonzero in both forms, within the 32 bits of words 9 and 19
    function automatic void compare_patterns(int filter);
      bit fresh;
      do begin
        fresh = 1'b1;
        for (int k = 0; k < 20; k++) begin
          patterns[filter][k] = k == 1 ? ~patterns[filter][0] : random.next64();
          if (k == 9 || k == 19)
            patterns[filter][k][63:32] = '0;
        end
        for (int k = 0; k < 20; k++) begin
          logic [63:0] width_mask;
          width_mask = k == 9 || k == 19 ? 64'h0000_0000_FFFF_FFFF : '1;
          if (patterns[filter][k] == 0 || (~patterns[filter][k] & width_mask) == 0)
            fresh = 1'b0;
          for (int j = 0; j < k; j++)
            if (patterns[filter][j] == patterns[filter][k])
              fresh = 1'b0;
        end
      end while (!fresh);
    endfunction

    // A packet between two messages that the reader takes back to back
    task automatic ordered_sequence(int filter, frp_packet hit_message, int address, logic [63:0] data);
      int read_id;
      open_backlog(8, 4);
      send_packet(copy_on(hit_message, hit_message.vc));
      config_write(address, data);
      send_packet(copy_on(hit_message, hit_message.vc + 1));
      config_read(count_address(filter));
      read_id = last_flit_id;
      send_packet(copy_on(hit_message, hit_message.vc + 2));
      wait_flit(read_id);
      unacknowledged = 0;
      drain();
    endtask

    task automatic run_config();
      logic [607:0] match;
      logic [607:0] mask;
      frp_packet    packet;
      int           unmapped [10];
      power_on();
      unmapped = '{'h008, 'h00F, 'h018, 'h0FF, 'h116, 'h11F, 'h1F6, 'h200, 'h3FF, 'hFFF};

      // Fixed and status registers, unmapped addresses, ignored writes
      config_read_wait(REG_IDENT);
      for (int address = REG_STATUS; address <= REG_MESSAGES; address++)
        config_read_wait(address);
      for (int address = REG_IDENT; address <= REG_MESSAGES; address++)
        config_write(address, random.next64());
      for (int w = 0; w < 8; w++)
        config_write(REG_VC_DROPS + w, random.next64());
      foreach (unmapped[i])
        config_write(unmapped[i], random.next64());
      config_read_wait(REG_IDENT);
      foreach (unmapped[i])
        config_read_wait(unmapped[i]);
      for (int address = REG_STATUS; address <= REG_MESSAGES; address++)
        config_read_wait(address);
      for (int w = 0; w < 8; w++)
        config_read_wait(REG_VC_DROPS + w);

      // Every filter register, written with random data and read back
      for (int f = 0; f < FILTER_COUNT; f++) begin
        for (int k = 0; k < 10; k++) begin
          config_write(match_address(f, k), random.next64());
          config_write(mask_address(f, k), random.next64());
        end
        config_write(control_address(f), random.next64());
        config_write(count_address(f), random.next64());
      end
      for (int f = 0; f < FILTER_COUNT; f++) begin
        for (int k = 0; k < 10; k++) begin
          config_read_wait(match_address(f, k));
          config_read_wait(mask_address(f, k));
        end
        config_read_wait(control_address(f));
        config_read_wait(count_address(f));
      end

      // Every match and mask word twice, as a pattern and as its complement.
      // Words 0 and 1 of each filter are complements, so every bit of every
      // word is read while another word of that filter holds the other value.
      for (int f = 0; f < FILTER_COUNT; f++)
        compare_patterns(f);
      for (int phase = 0; phase < 2; phase++) begin
        for (int f = 0; f < FILTER_COUNT; f++)
          for (int k = 0; k < 20; k++)
            config_write(compare_address(f, k), phase == 0 ? patterns[f][k] : ~patterns[f][k]);
        for (int f = 0; f < FILTER_COUNT; f++)
          for (int k = 0; k < 20; k++)
            config_read_wait(compare_address(f, k));
      end

      // Commands other than read and write are ignored
      for (int command = 2; command < 16; command += 3) begin
        send_flit(packet_flit(command, control_address(3), 64'h77));
        next_tag++;
        send_flit(packet_flit(command, count_address(3), 64'h5));
        next_tag++;
      end
      config_read_wait(control_address(3));
      config_read_wait(count_address(3));

      // Clean filters for the ordering cases
      for (int f = 0; f < FILTER_COUNT; f++) begin
        for (int k = 0; k < 10; k++) begin
          config_write(match_address(f, k), '0);
          config_write(mask_address(f, k), '0);
        end
        config_write(control_address(f), '0);
        config_write(count_address(f), '0);
      end
      config_read_wait(REG_IDENT);

      // A write between two back-to-back messages affects only the second
      packet = message(12, 5, 3);
      packet.flits[1][63:0] = PATTERN_FLIT1;
      match = '0;
      mask  = '0;
      match[191:128] = PATTERN_FLIT1;
      mask[191:128]  = '1;
      write_filter(1, match, mask, control_word(1, 1, 1, 1));
      config_read_wait(REG_IDENT);
      ordered_sequence(1, packet, control_address(1), control_word(0, 1, 1, 1));
      ordered_sequence(1, packet, control_address(1), control_word(1, 1, 1, 3));
      ordered_sequence(1, packet, match_address(1, 2), ~PATTERN_FLIT1);
      ordered_sequence(1, packet, match_address(1, 2), PATTERN_FLIT1);
      ordered_sequence(1, packet, count_address(1), 64'hFFFF_FFFE);
      ordered_sequence(1, packet, mask_address(1, 9), 64'h0000_0000_F800_0000);
      ordered_sequence(1, packet, match_address(1, 9), 64'h0000_0000_6000_0000);
      ordered_sequence(1, packet, mask_address(1, 8), 64'h0000_0000_0000_0001);
      ordered_sequence(1, packet, mask_address(1, 8), 64'h0);
      ordered_sequence(1, packet, mask_address(1, 0), 64'h0000_0000_0000_00FF);
      ordered_sequence(1, packet, REG_MESSAGES, 64'h0);
      open_backlog(6, 4);
      send_packet(copy_on(packet, 20));
      config_read(REG_MESSAGES);
      wait_flit(last_flit_id);
      unacknowledged = 0;

      // Each filter alone asks for a record, then alone raises a trigger
      config_write(control_address(1), '0);
      for (int k = 0; k < 10; k++)
        config_write(mask_address(1, k), '0);
      for (int f = 0; f < FILTER_COUNT; f++) begin
        config_write(control_address(f), control_word(1, 1, 1, (f + 3) % 8));
        send_packet(message(f, 5, 1 + f % 5));
        config_write(control_address(f), control_word(1, 0, 1, f));
        send_packet(message(f, 5, 1 + f % 5));
        config_write(control_address(f), control_word(0, 1, 1, f));
        send_packet(message(f, 5, 1));
        config_read_wait(count_address(f));
      end

      // A read while a filter traces every message
      trace_everything(4);
      config_read_wait(count_address(0));
      config_read_wait(count_address(0));
      send_packet(message(2, 1, 1));
      config_read_wait(count_address(0));

      // Queue full of records and trace_ready low, then a read
      drain();
      ready_mode = READY_LOW;
      wait_cycles(4);
      for (int i = 0; i < 4; i++)
        send_packet(message(i, 0, 1));
      wait_sent();
      wait_cycles(20);
      config_read(REG_TRACE_DROPS);
      wait_sent();
      wait_cycles(30);
      ready_mode = READY_HIGH;
      wait_flit(last_flit_id);
      unacknowledged = 0;

      // Two reads outstanding against a full queue: the second is lost
      drain();
      ready_mode = READY_LOW;
      wait_cycles(4);
      for (int i = 0; i < 3; i++)
        send_packet(message(i, 0, 1));
      config_read(REG_IDENT);
      config_read(REG_STATUS);
      wait_sent();
      wait_cycles(30);
      ready_mode = READY_HIGH;
      wait_cycles(20);
      config_read_wait(REG_RESPONSE_DROPS);
      config_read_wait(REG_TRACE_DROPS);
      finish_run();
    endtask

    // ---- Back-to-back messages of every length pair ----

    task automatic run_back_to_back();
      logic [607:0] match;
      logic [607:0] mask;
      logic [127:0] patterns [4];
      int           first_ids [$];
      int           second_ids [$];
      int           second_reads [$];
      power_on();
      for (int k = 1; k < 4; k++)
        patterns[k] = random.bits128();

      // Filters on each part of the vector
      for (int k = 1; k < 4; k++) begin
        match = '0;
        mask  = '0;
        match[128 * k +: 112] = patterns[k][111:0];
        mask[128 * k +: 112]  = '1;
        write_filter(k, match, mask, control_word(1, 1, 1, k));
      end
      match = '0;
      mask  = '0;
      mask[255:128] = '1;
      write_filter(4, match, mask, control_word(1, 1, 1, 4));
      // VCs 1 and 2 traced together; the pair's VCs are the only ones below 4
      match = '0;
      mask  = '0;
      mask[607:605]  = '1;
      write_filter(5, match, mask, control_word(1, 1, 0, 5));
      match = '0;
      mask  = '0;
      match[607:603] = 5'd2;
      mask[607:603]  = '1;
      match[27:0]    = 28'h0B0B0B0;
      mask[27:0]     = '1;
      write_filter(0, match, mask, control_word(1, 0, 1, 0));
      config_read_wait(REG_IDENT);

      // A five-flit message ahead of each pair keeps the reader busy, so the
      // pair's last flits complete together and are read out back to back.
      for (int first_length = 1; first_length <= 5; first_length++) begin
        for (int second_length = 1; second_length <= 5; second_length++) begin
          frp_packet ahead;
          frp_packet first;
          frp_packet second;
          logic [111:0] fields;
          ahead  = message(8, 3, 5);
          first  = message(1, 5, first_length);
          fields = random_fields(random);
          fields[27:0] = (first_length + second_length) % 2 == 0 ? 28'h0B0B0B0 : 28'h1234567;
          second = message_with(2, 5, second_length, fields);
          for (int k = 1; k < first_length && k < 4; k++)
            first.flits[k][111:0] = patterns[k][111:0];
          if (second_length > 1 && first_length % 2 == 1)
            second.flits[1][111:0] = patterns[1][111:0];
          if (second_length > 2 && first_length == 3)
            second.flits[2][111:0] = '0;
          repeat (4)
            send_next(ahead);
          while (first.position < first_length - 1)
            send_next(first);
          while (second.position < second_length - 1)
            send_next(second);
          send_next(ahead);
          send_next(first);
          first_ids.push_back(last_flit_id);
          send_next(second);
          second_ids.push_back(last_flit_id);
          second_reads.push_back(second_length < 4 ? second_length : 4);
          send_idle(2);
        end
      end
      drain();

      // The case is reached only if the second message is decoded straight
      // after the first.
      foreach (first_ids[i]) begin
        frp_message first;
        frp_message second;
        first  = flit_table[first_ids[i]].message;
        second = flit_table[second_ids[i]].message;
        if (first == null || second == null || first.d_seen == NEVER || second.d_seen == NEVER)
          frp_log::error($sformatf("pair %0d: a message was not observed", i));
        else if (second.d_seen != first.d_seen + second_reads[i])
          frp_log::error($sformatf("pair %0d: decoded in cycles %0d and %0d, not back to back",
                                   i, first.d_seen, second.d_seen));
      end
      finish_run();
    endtask

    // ---- trace_ready changing every cycle ----

    task automatic run_ready_toggle();
      frp_packet packets [$];
      logic [607:0] match;
      logic [607:0] mask;
      power_on();
      trace_everything(0);
      match = '0;
      mask  = '0;
      match[191:128] = PATTERN_FLIT1;
      mask[191:128]  = '1;
      write_filter(2, match, mask, control_word(1, 1, 1, 2));
      config_read_wait(REG_IDENT);
      ready_mode = READY_RANDOM;
      for (int i = 0; i < 1500; i++) begin
        frp_packet packet;
        packet = message(i % 31, 5, 1 + random.below(2));
        if (packet.length > 1 && random.chance(50))
          packet.flits[1][63:0] = PATTERN_FLIT1;
        packets.push_back(packet);
        if (packets.size() == 31) begin
          send_interleaved(packets);
          packets.delete();
        end
      end
      send_interleaved(packets);
      wait_sent();
      wait_cycles(60);
      ready_mode = READY_HIGH;
      $display("INFO %0d records transferred and %0d dropped under random trace_ready",
               board.records_seen, board.trace_drops);
      if (board.trace_drops == 0)
        frp_log::error("no record was dropped, so the full queue was never reached");
      finish_run();
    endtask

    // ---- Trigger latency ----

    // The pins show only the capture edge of a message's last word and the edge
    // at which trigger rises. t0 starts at the second synchronizer edge after
    // the word's FIFO write, so it follows the capture edge by more than one
    // link cycle plus one core cycle. Subtracting that least crossing time
    // gives an upper bound on the latency counted from t0.
    task automatic run_trigger_latency();
      real pin_max [6];
      real from_t0_max [6];
      real pin_overall;
      real overall;
      power_on();
      trace_everything(0);
      config_read_wait(REG_IDENT);
      for (int length = 1; length <= 5; length++) begin
        pin_max[length]     = 0.0;
        from_t0_max[length] = 0.0;
        for (int i = 0; i < 9; i++) begin
          send_packet(message(i, 5, length));
          send_idle(24 + i);
        end
      end
      drain();

      pin_overall = 0.0;
      overall     = 0.0;
      foreach (model.expected[i]) begin
        frp_message message;
        real        pin;
        real        from_t0;
        message = model.expected[i];
        if (message.vc == CONFIG_VC || !message.trigger_seen)
          continue;
        pin     = real'(core_posedge_ps(message.d_seen + 4) - message.last_capture_ps) / core_period_ps;
        from_t0 = pin - (link_period_ps + core_period_ps) / core_period_ps;
        if (pin > pin_max[message.length])
          pin_max[message.length] = pin;
        if (from_t0 > from_t0_max[message.length])
          from_t0_max[message.length] = from_t0;
      end
      for (int length = 1; length <= 5; length++) begin
        if (from_t0_max[length] > overall)
          overall = from_t0_max[length];
        if (pin_max[length] > pin_overall)
          pin_overall = pin_max[length];
        $display("FIGURE trigger_latency_len%0d_cycles %0.2f", length, from_t0_max[length]);
        if (from_t0_max[length] == 0.0)
          frp_log::error($sformatf("no trigger measured for length %0d", length));
      end
      $display("FIGURE trigger_pin_latency_max_cycles %0.2f", pin_overall);
      $display("FIGURE trigger_latency_max_cycles %0.2f", overall);
      if (overall > 16.0)
        frp_log::error($sformatf("trigger latency %0.2f cycles exceeds the limit of 16", overall));
      finish_run();
    endtask

    // ---- Core reset clocked by scan_clk ----

    task automatic scan_clock_pulse();
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    endtask

    // With scan_mode set every register takes scan_clk, so a core reset held
    // at the pin must wait for scan_clk edges while core_clk keeps running.
    task automatic run_scan_clock();
      frp_packet    packet;
      logic [159:0] held_data;
      logic [7:0]   held_trigger;
      int           waited;
      power_on();
      trace_everything(5);
      config_read_wait(REG_IDENT);

      // Two records waiting behind a low trace_ready
      ready_mode = READY_LOW;
      wait_cycles(4);
      send_packet(message(3, 0, 1));
      packet = message(4, 5, 2);
      send_packet(packet);
      @(negedge scan_clk);
      scan_clock_held = 1'b1;

      // Stop in the cycle in which the second trigger is on the pins
      waited = 0;
      forever begin
        frp_message second;
        @(negedge core_clk);
        #0.001;
        second = flit_table[last_flit_id].message;
        if (second != null && second.trigger_seen)
          break;
        waited++;
        if (waited == 400) begin
          frp_log::error("stimulus: the second trigger never came");
          break;
        end
      end
      if (trace_valid !== 1'b1 || trigger === 8'h00)
        frp_log::error($sformatf("trace_valid %b trigger %b when scan_mode rises, expected a record and a trigger",
                                 trace_valid, trigger));
      held_data    = trace_data;
      held_trigger = trigger;
      monitor_on   = 1'b0;
      scan_mode    = 1'b1;
      core_rst_n   = 1'b0;

      // Nothing moves on core_clk
      repeat (40) begin
        @(negedge core_clk);
        if (trace_valid !== 1'b1 || trace_data !== held_data || trigger !== held_trigger)
          frp_log::error($sformatf("cycle %0d: outputs moved on core_clk in scan mode (trace_valid %b trigger %b)",
                                   cycle, trace_valid, trigger));
      end

      // The reset passes two synchronizer stages, then clears the outputs
      for (int edge_count = 1; edge_count <= 5; edge_count++) begin
        scan_clock_pulse();
        if (trigger !== 8'h00)
          frp_log::error($sformatf("trigger %b after scan_clk edge %0d", trigger, edge_count));
        if (trace_valid !== (edge_count < 3))
          frp_log::error($sformatf("trace_valid %b after scan_clk edge %0d of the core reset",
                                   trace_valid, edge_count));
      end
      core_rst_n = 1'b1;
      repeat (4)
        scan_clock_pulse();
      if (trace_valid !== 1'b0 || trigger !== 8'h00)
        frp_log::error($sformatf("trace_valid %b trigger %b after the reset in scan mode", trace_valid, trigger));
      model.scan_reset_taken();

      // Back to core_clk with both mux inputs low, then a clean reset
      @(negedge core_clk);
      #0.001;
      scan_mode = 1'b0;
      scan_clock_held = 1'b0;
      core_reset_assert();
      monitor_on = 1'b1;
      wait_cycles(12);
      core_rst_n = 1'b1;
      model.core_reset_released(cycle);
      board.core_reset_released(cycle);
      ready_mode = READY_HIGH;
      wait_cycles(8);

      // Counters cleared, alignment kept, traffic traced again
      config_read_wait(REG_MESSAGES);
      config_read_wait(REG_TRACE_DROPS);
      config_read_wait(REG_STATUS);
      trace_everything(6);
      for (int vc = 0; vc < 8; vc++)
        send_packet(message(vc, 5, 1 + random.below(5)));
      finish_run();
    endtask

  endclass

  frp_runner runner;

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin
    #1.0;
    runner = new();
    case (test_name)
      "workload":        runner.run_workload();
      "capacity":        runner.run_capacity();
      "training":        runner.run_training();
      "core_reset":      runner.run_core_reset();
      "link_reset":      runner.run_link_reset();
      "drops":           runner.run_drops();
      "queue_bound":     runner.run_queue_bound();
      "config":          runner.run_config();
      "back_to_back":    runner.run_back_to_back();
      "ready_toggle":    runner.run_ready_toggle();
      "trigger_latency": runner.run_trigger_latency();
      "scan_clock":      runner.run_scan_clock();
      default: begin
        $display("BENCH FAIL: no run named %s", test_name);
        $finish;
      end
    endcase
  end

  // The drops run sends about 65,600 flits to saturate a drop count
  initial begin
    real limit_ns;
    #1.0;
    limit_ns = test_name == "drops" ? 120000.0 : 40000.0;
    #(limit_ns - 1.0);
    $display("BENCH FAIL: watchdog expired at %0.1f ns in run %s", $realtime, test_name);
    $finish;
  end

endmodule
