// ============================================================================
// frp_tb_pkg.sv
// Reference model and scoreboard of the frp testbench
// ============================================================================

package frp_tb_pkg;

  // ==========================================================================
  // Link and register constants
  // ==========================================================================

  localparam int          FILTER_COUNT = 6;
  localparam int          VC_COUNT     = 32;
  localparam int          CONFIG_VC    = 31;
  localparam int          RING_SLOTS   = 16;
  localparam logic [31:0] TRAIN_WORD   = 32'h5A5A_A5A5;
  localparam logic [31:0] MARK_WORD    = 32'h3CC3_C33C;

  localparam int REG_IDENT          = 'h000;
  localparam int REG_STATUS         = 'h001;
  localparam int REG_TRACE_DROPS    = 'h002;
  localparam int REG_RESPONSE_DROPS = 'h003;
  localparam int REG_PROTOCOL       = 'h004;
  localparam int REG_OVERFLOW       = 'h005;
  localparam int REG_LINK_ABORTS    = 'h006;
  localparam int REG_MESSAGES       = 'h007;
  localparam int REG_VC_DROPS       = 'h010;
  localparam int REG_FILTER_BASE    = 'h100;

  localparam int COMMAND_WRITE = 0;
  localparam int COMMAND_READ  = 1;

  localparam int CONTROL_ENABLE  = 1;
  localparam int CONTROL_TRACE   = 2;
  localparam int CONTROL_TRIGGER = 4;

  localparam int STATE_IDLE     = 0;
  localparam int STATE_OPEN     = 1;
  localparam int STATE_DROPPING = 2;

  localparam int EVENT_PROTOCOL = 0;
  localparam int EVENT_OVERFLOW = 1;
  localparam int EVENT_ABORT    = 2;

  localparam int DATA_EXACT          = 0;
  localparam int DATA_TRACE_DROPS    = 1;
  localparam int DATA_RESPONSE_DROPS = 2;
  localparam int DATA_TRACKER        = 3;
  localparam int DATA_VC_DROPS       = 4;
  localparam int DATA_MESSAGES       = 5;

  localparam int NEVER = -1000000;
  localparam int ERROR_LIMIT = 12;

  function automatic int match_address(int filter, int word);
    return REG_FILTER_BASE + 'h20 * filter + word;
  endfunction

  function automatic int mask_address(int filter, int word);
    return REG_FILTER_BASE + 'h20 * filter + 'h0A + word;
  endfunction

  function automatic int control_address(int filter);
    return REG_FILTER_BASE + 'h20 * filter + 'h14;
  endfunction

  function automatic int count_address(int filter);
    return REG_FILTER_BASE + 'h20 * filter + 'h15;
  endfunction

  function automatic logic [63:0] control_word(bit enable, bit trace, bit trigger, int select);
    logic [63:0] word;
    word      = '0;
    word[0]   = enable;
    word[1]   = trace;
    word[2]   = trigger;
    word[6:4] = select[2:0];
    return word;
  endfunction

  // ==========================================================================
  // Error log
  // ==========================================================================

  class frp_log;
    static int errors = 0;

    static function void error(string text);
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, text);
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL: stopped after %0d errors", errors);
        $finish;
      end
    endfunction
  endclass

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  class frp_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'h0000_0100_0000_01B3;
      if (state == 0)
        state = 1;
      repeat (4) void'(next64());
    endfunction

    function logic [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      if (limit <= 1)
        return 0;
      value = next64();
      return int'(value[62:0] % 63'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] bits128();
      return {next64(), next64()};
    endfunction
  endclass

  // ==========================================================================
  // Flit, summary and compare vector
  // ==========================================================================

  function automatic logic [127:0] make_flit(int vc, int message_class, bit first, bit last,
                                             logic [5:0] reserved, logic [111:0] payload);
    logic [127:0] flit;
    flit[127:123] = vc[4:0];
    flit[122:120] = message_class[2:0];
    flit[119]     = first;
    flit[118]     = last;
    flit[117:112] = reserved;
    flit[111:0]   = payload;
    return flit;
  endfunction

  function automatic logic [111:0] make_fields(logic [5:0] opcode, logic [11:0] transaction,
                                               logic [7:0] source, logic [7:0] destination,
                                               logic [45:0] address, logic [2:0] cache_state,
                                               bit poison, logic [27:0] low);
    return {opcode, transaction, source, destination, address, cache_state, poison, low};
  endfunction

  function automatic logic [127:0] make_config(int command, int address, logic [7:0] tag,
                                               logic [63:0] data, int message_class,
                                               logic [23:0] filler, logic [5:0] reserved);
    logic [111:0] payload;
    payload          = '0;
    payload[111:108] = command[3:0];
    payload[107:96]  = address[11:0];
    payload[95:88]   = tag;
    payload[87:64]   = filler;
    payload[63:0]    = data;
    return make_flit(CONFIG_VC, message_class, 1'b1, 1'b1, reserved, payload);
  endfunction

  function automatic bit length_legal(int message_class, int length);
    case (message_class)
      0, 1, 2: return length == 1;
      3, 4:    return length == 5;
      default: return length >= 1 && length <= 5;
    endcase
  endfunction

  function automatic logic [95:0] make_summary(logic [127:0] flit0, int length);
    logic [95:0] summary;
    int          message_class;
    message_class   = int'(flit0[122:120]);
    summary         = '0;
    summary[95:91]  = flit0[127:123];
    summary[90:88]  = flit0[122:120];
    summary[87:85]  = length[2:0];
    summary[84:79]  = flit0[111:106];
    summary[32:21]  = flit0[105:94];
    summary[20:13]  = flit0[93:86];
    summary[12:5]   = flit0[85:78];
    if (message_class == 0 || message_class == 1 || message_class == 4 || message_class == 5)
      summary[78:33] = flit0[77:32];
    if (message_class == 2 || message_class == 3 || message_class == 4)
      summary[4:2] = flit0[31:29];
    if (message_class == 3 || message_class == 4 || message_class == 5)
      summary[1] = flit0[28];
    summary[0] = !length_legal(message_class, length);
    return summary;
  endfunction

  // ==========================================================================
  // Messages built for the link
  // ==========================================================================

  class frp_packet;
    int           vc;
    int           length;
    int           position;
    logic [127:0] flits [$];

    function new(int vc);
      this.vc  = vc;
      length   = 0;
      position = 0;
    endfunction

    function bit done();
      return position >= flits.size();
    endfunction
  endclass

  function automatic logic [111:0] random_fields(frp_random random);
    logic [127:0] bits;
    bits = random.bits128();
    return bits[111:0];
  endfunction

  function automatic frp_packet build_message(frp_random random, int vc, int message_class,
                                              int length, logic [111:0] fields);
    frp_packet packet;
    packet        = new(vc);
    packet.length = length;
    for (int k = 0; k < length; k++) begin
      logic [127:0] bits;
      logic [5:0]   reserved;
      bits     = random.bits128();
      reserved = bits[117:112];
      packet.flits.push_back(make_flit(vc, message_class, k == 0, k == length - 1, reserved,
                                       k == 0 ? fields : bits[111:0]));
    end
    return packet;
  endfunction

  // ==========================================================================
  // Flits on the link and expected messages
  // ==========================================================================

  typedef class frp_message;

  class frp_flit;
    int           id;
    logic [127:0] data;
    longint       capture_ps [4];
    int           lanes_driven;
    int           t0_low;
    int           t0_high;
    longint       last_capture_ps;
    longint       lane0_capture_ps;
    bit           processed;
    int           slots_used;
    int           slots_releasing;
    int           slots_held;
    frp_message   message;

    function new(int id, logic [127:0] data);
      this.id          = id;
      this.data        = data;
      lanes_driven     = 0;
      t0_low           = 0;
      t0_high          = 0;
      last_capture_ps  = 0;
      lane0_capture_ps = 0;
      processed        = 0;
      slots_used       = 0;
      slots_releasing  = 0;
      slots_held       = 0;
      message          = null;
      foreach (capture_ps[k])
        capture_ps[k] = 0;
    endfunction
  endclass

  class frp_message;
    int           index;
    int           generation;
    int           vc;
    int           length;
    int           reads;
    logic [127:0] flits [$];
    int           t0_low;
    int           t0_high;
    int           d_low;
    int           d_high;
    longint       last_capture_ps;
    bit           optional;
    bit           flushed;

    // configuration packets
    bit           is_config;
    int           command;
    int           address;
    logic [7:0]   tag;
    int           data_kind;
    int           data_index;
    logic [63:0]  data;
    longint       messages_low;
    longint       messages_high;

    // expected outputs
    logic [7:0]   trigger;
    bit           has_record;
    bit           is_response;
    logic [159:0] record;

    // observations
    int           d_seen;
    bit           record_seen;
    bit           record_dropped;
    bit           trigger_seen;

    function new();
      index           = 0;
      generation      = 0;
      vc              = 0;
      length          = 0;
      reads           = 0;
      t0_low          = 0;
      t0_high         = 0;
      d_low           = 0;
      d_high          = 0;
      last_capture_ps = 0;
      optional        = 0;
      flushed         = 0;
      is_config       = 0;
      command         = 0;
      address         = 0;
      tag             = '0;
      data_kind       = DATA_EXACT;
      data_index      = 0;
      data            = '0;
      messages_low    = 0;
      messages_high   = 0;
      trigger         = '0;
      has_record      = 0;
      is_response     = 0;
      record          = '0;
      d_seen          = NEVER;
      record_seen     = 0;
      record_dropped  = 0;
      trigger_seen    = 0;
    endfunction

    function string describe();
      return $sformatf("message %0d (vc %0d, length %0d%s, D %0d..%0d)", index, vc, length,
                       is_config ? $sformatf(", packet command %0d address 0x%03h tag 0x%02h",
                                             command, address, tag) : "",
                       d_low, d_high);
    endfunction
  endclass

  class frp_event;
    int a_low;
    int a_high;
    int kind;
    int vc;
    int generation;

    function new(int a_low, int a_high, int kind, int vc, int generation);
      this.a_low      = a_low;
      this.a_high     = a_high;
      this.kind       = kind;
      this.vc         = vc;
      this.generation = generation;
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Every decision is made in the order of the flits on the link. Timing is
  // kept as a window of core cycles for each flit, since the crossing into
  // core_clk may take one cycle more or less. A decision that the window
  // leaves open is a fault of the stimulus and is reported.
  class frp_model;

    // tracker
    int           state [VC_COUNT];
    int           wptr [VC_COUNT];
    int           start [VC_COUNT];
    int           count [VC_COUNT];
    int           committed_rptr [VC_COUNT];
    logic [127:0] open_flits [VC_COUNT][$];
    frp_flit      open_links [VC_COUNT][$];
    frp_message   releases [VC_COUNT][$];
    frp_event     events [$];
    int           generation;

    // readout order
    frp_message   expected [$];
    int           previous_d_low;
    int           previous_d_high;
    longint       messages;
    longint       optional_messages;
    int           queue_peak;
    int           slots_peak;

    // filters
    logic [607:0] match [FILTER_COUNT];
    logic [607:0] mask [FILTER_COUNT];
    logic [6:0]   control [FILTER_COUNT];
    logic [31:0]  counter [FILTER_COUNT];
    bit           aligned;

    // flits in flight
    frp_flit      transit [$];

    // resets seen at the pins, in core cycles
    bit           core_reset_pending;
    bit           core_reset_wiped;
    int           core_reset_low;
    int           core_reset_high;
    bit           link_reset_pending;
    bit           link_reset_applied;
    int           link_reset_low;
    int           link_reset_last_flit;

    function new();
      generation         = 0;
      core_reset_pending = 0;
      core_reset_wiped   = 0;
      core_reset_low     = 0;
      core_reset_high    = 0;
      link_reset_pending = 0;
      link_reset_applied = 0;
      link_reset_low     = 0;
      link_reset_last_flit = -1;
      queue_peak         = 0;
      slots_peak         = 0;
      aligned            = 1;
      wipe();
    endfunction

    // ---- Core reset state ----

    function void wipe();
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        state[vc]          = STATE_IDLE;
        wptr[vc]           = 0;
        start[vc]          = 0;
        count[vc]          = 0;
        committed_rptr[vc] = 0;
        open_flits[vc].delete();
        open_links[vc].delete();
        releases[vc].delete();
      end
      for (int f = 0; f < FILTER_COUNT; f++) begin
        match[f]   = '0;
        mask[f]    = '0;
        control[f] = '0;
        counter[f] = '0;
      end
      generation++;
      previous_d_low    = NEVER;
      previous_d_high   = NEVER;
      messages          = 0;
      optional_messages = 0;
    endfunction

    // ---- Reset notices from the testbench ----

    function void core_reset_asserted(int cycle);
      core_reset_pending = 1;
      core_reset_wiped   = 0;
      core_reset_low     = cycle;
      core_reset_high    = 1 << 30;
      foreach (expected[i])
        classify_at_reset(expected[i]);
    endfunction

    function void core_reset_released(int cycle);
      core_reset_high = cycle;
    endfunction

    function void classify_at_reset(frp_message message);
      if (message.flushed || message.generation != generation)
        return;
      if (message.d_high + 4 <= core_reset_low + 2)
        return;
      if (message.d_low + 4 >= core_reset_low + 4)
        message.flushed = 1;
      else
        message.optional = 1;
    endfunction

    // A reset taken in scan mode has no place in the core cycle count, so
    // every output still owed is written off at once.
    function void scan_reset_taken();
      foreach (expected[i]) begin
        frp_message message;
        message = expected[i];
        if (message.flushed || message.generation != generation)
          continue;
        if ((message.has_record && !message.record_seen && !message.record_dropped)
            || (message.trigger != 0 && !message.trigger_seen))
          message.flushed = 1;
      end
    endfunction

    function void link_reset_asserted(int cycle, int last_flit);
      link_reset_pending   = 1;
      link_reset_applied   = 0;
      link_reset_low       = cycle;
      link_reset_last_flit = last_flit;
      aligned              = 0;
    endfunction

    // ---- Core cycle tick ----

    function void tick(int cycle);
      while (transit.size() > 0 && transit[0].t0_high + 2 < cycle) begin
        frp_flit flit;
        flit = transit.pop_front();
        if (link_reset_pending && !link_reset_applied && flit.id > link_reset_last_flit)
          apply_link_abort();
        process(flit);
      end
      if (link_reset_pending && !link_reset_applied && cycle > link_reset_low + 6)
        apply_link_abort();
      if (core_reset_pending && !core_reset_wiped && cycle > core_reset_low + 4) begin
        wipe();
        core_reset_wiped = 1;
      end
    endfunction

    // ---- Link reset abort ----

    function void apply_link_abort();
      link_reset_applied = 1;
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        if (state[vc] == STATE_OPEN) begin
          restore(vc);
          log_drop(vc, EVENT_ABORT, link_reset_low + 2, link_reset_low + 3);
        end
        state[vc] = STATE_IDLE;
      end
    endfunction

    // ---- Tracker ----

    function void process(frp_flit flit);
      int a_low;
      int a_high;
      bit optional;
      a_low     = flit.t0_low + 2;
      a_high    = flit.t0_high + 2;
      optional  = 0;
      flit.processed = 1;

      // flits caught by a link reset
      if (link_reset_pending && flit.id > link_reset_last_flit) begin
        link_reset_pending = 0;
        aligned = 1;
      end
      if (link_reset_pending && flit.id <= link_reset_last_flit) begin
        if (a_low >= link_reset_low + 4)
          return;
        if (a_high >= link_reset_low + 2 && !harmless(flit.data)) begin
          frp_log::error($sformatf("stimulus: flit %0d may or may not precede the link reset", flit.id));
          return;
        end
      end

      // flits caught by a core reset
      if (core_reset_pending && a_high >= core_reset_low + 2) begin
        if (!core_reset_wiped) begin
          wipe();
          core_reset_wiped = 1;
        end
        if (a_high <= core_reset_high + 1)
          return;
        if (a_low <= core_reset_high + 2) begin
          if (!(flit.data[127:123] == CONFIG_VC && flit.data[119] && flit.data[118]
                && flit.data[111:108] == COMMAND_WRITE))
            frp_log::error($sformatf("stimulus: flit %0d may or may not follow the core reset", flit.id));
          optional = 1;
        end else begin
          core_reset_pending = 0;
        end
      end

      track(flit, a_low, a_high, optional);
      count_held(flit, a_high);
    endfunction

    function bit harmless(logic [127:0] data);
      int vc;
      vc = int'(data[127:123]);
      return state[vc] == STATE_OPEN && !data[119] && !data[118] && data[122:120] < 6
             && count[vc] < 4;
    endfunction

    function void track(frp_flit flit, int a_low, int a_high, bit optional);
      int vc;
      bit first;
      bit last;
      bit illegal;
      vc      = int'(flit.data[127:123]);
      first   = flit.data[119];
      last    = flit.data[118];
      illegal = flit.data[122:120] >= 6 || (vc == CONFIG_VC && !(first && last));
      ring_use(vc, a_low, a_high, flit.slots_used, flit.slots_releasing);

      if (first) begin
        if (state[vc] == STATE_OPEN) begin
          restore(vc);
          log_drop(vc, EVENT_PROTOCOL, a_low, a_high);
        end
        if (illegal) begin
          log_drop(vc, EVENT_PROTOCOL, a_low, a_high);
          state[vc] = last ? STATE_IDLE : STATE_DROPPING;
        end else if (ring_full(vc, a_low, a_high, flit.id)) begin
          log_drop(vc, EVENT_OVERFLOW, a_low, a_high);
          state[vc] = last ? STATE_IDLE : STATE_DROPPING;
        end else begin
          start[vc] = wptr[vc];
          count[vc] = 1;
          wptr[vc]  = (wptr[vc] + 1) % 32;
          open_flits[vc].delete();
          open_flits[vc].push_back(flit.data);
          open_links[vc].delete();
          open_links[vc].push_back(flit);
          if (last) begin
            complete(vc, flit, optional);
            state[vc] = STATE_IDLE;
          end else begin
            state[vc] = STATE_OPEN;
          end
        end
        return;
      end

      case (state[vc])
        STATE_IDLE: begin
          log_drop(vc, EVENT_PROTOCOL, a_low, a_high);
          state[vc] = last ? STATE_IDLE : STATE_DROPPING;
        end
        STATE_DROPPING: begin
          if (last)
            state[vc] = STATE_IDLE;
        end
        default: begin
          if (illegal || count[vc] == 5) begin
            restore(vc);
            log_drop(vc, EVENT_PROTOCOL, a_low, a_high);
            state[vc] = last ? STATE_IDLE : STATE_DROPPING;
          end else if (ring_full(vc, a_low, a_high, flit.id)) begin
            restore(vc);
            log_drop(vc, EVENT_OVERFLOW, a_low, a_high);
            state[vc] = last ? STATE_IDLE : STATE_DROPPING;
          end else begin
            count[vc]++;
            wptr[vc] = (wptr[vc] + 1) % 32;
            open_flits[vc].push_back(flit.data);
            open_links[vc].push_back(flit);
            if (last) begin
              complete(vc, flit, optional);
              state[vc] = STATE_IDLE;
            end
          end
        end
      endcase
    endfunction

    // Slots held for certain after the flit, over every VC
    function void count_held(frp_flit flit, int a_high);
      int held;
      held = 0;
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        held += (wptr[vc] - committed_rptr[vc] + 32) % 32;
        for (int i = 0; i < releases[vc].size(); i++)
          if (releases[vc][i].d_low - 1 <= a_high)
            held -= releases[vc][i].length;
      end
      flit.slots_held = held;
      if (held > slots_peak)
        slots_peak = held;
    endfunction

    function void restore(int vc);
      wptr[vc] = start[vc];
      open_flits[vc].delete();
      open_links[vc].delete();
    endfunction

    function void log_drop(int vc, int kind, int a_low, int a_high);
      frp_event drop;
      drop = new(a_low, a_high, kind, vc, generation);
      events.push_back(drop);
    endfunction

    // A release is applied at the edge that ends its cycle D-2, so a flit in
    // tracker cycle A sees it when D-1 <= A.
    function void ring_use(int vc, int a_low, int a_high, output int used_most, output int possible);
      while (releases[vc].size() > 0 && releases[vc][0].d_high - 1 <= a_low) begin
        committed_rptr[vc] = (committed_rptr[vc] + releases[vc][0].length) % 32;
        void'(releases[vc].pop_front());
      end
      used_most = (wptr[vc] - committed_rptr[vc] + 32) % 32;
      possible  = 0;
      for (int i = 0; i < releases[vc].size(); i++)
        if (releases[vc][i].d_low - 1 <= a_high)
          possible += releases[vc][i].length;
    endfunction

    function bit ring_full(int vc, int a_low, int a_high, int flit_id);
      int used_most;
      int possible;
      bit full_most;
      bit full_least;
      ring_use(vc, a_low, a_high, used_most, possible);
      full_most  = used_most == RING_SLOTS;
      full_least = used_most - possible == RING_SLOTS;
      if (full_most != full_least)
        frp_log::error($sformatf("stimulus: full ring of vc %0d undecided at flit %0d", vc, flit_id));
      return full_most;
    endfunction

    // ---- Completion and readout ----

    function void complete(int vc, frp_flit flit, bit optional);
      frp_message message;
      int         waiting;
      message                 = new();
      message.index           = expected.size();
      message.generation      = generation;
      message.vc              = vc;
      message.length          = open_flits[vc].size();
      message.reads           = message.length < 4 ? message.length : 4;
      message.flits           = open_flits[vc];
      message.t0_low          = flit.t0_low;
      message.t0_high         = flit.t0_high;
      message.last_capture_ps = flit.last_capture_ps;
      message.optional        = optional;
      message.d_low  = max2(flit.t0_low + 5 + message.reads, previous_d_low + message.reads);
      message.d_high = max2(flit.t0_high + 5 + message.reads, previous_d_high + message.reads);
      if (!optional)
        previous_d_low = message.d_low;
      previous_d_high = message.d_high;
      for (int k = 0; k < open_links[vc].size(); k++)
        open_links[vc][k].message = message;
      releases[vc].push_back(message);

      waiting = 0;
      for (int i = expected.size() - 1; i >= 0 && expected[i].d_low > flit.t0_high + 4; i--)
        waiting++;
      if (waiting + 1 > queue_peak)
        queue_peak = waiting + 1;

      if (core_reset_pending && !core_reset_wiped)
        classify_at_reset(message);
      read_out(message);
      expected.push_back(message);
    endfunction

    function int max2(int a, int b);
      return a > b ? a : b;
    endfunction

    function void read_out(frp_message message);
      logic [95:0]  summary;
      logic [607:0] vector;
      logic [15:0]  hits;
      bit           trace;

      messages++;
      if (message.optional)
        optional_messages++;

      if (message.vc == CONFIG_VC) begin
        configure(message);
        return;
      end

      summary = make_summary(message.flits[0], message.length);
      vector  = '0;
      vector[607:512] = summary;
      for (int k = 0; k < message.reads; k++)
        vector[128 * k +: 128] = message.flits[k];
      hits  = '0;
      trace = 0;
      for (int f = 0; f < FILTER_COUNT; f++) begin
        if (control[f][0] && ((vector ^ match[f]) & mask[f]) == '0) begin
          hits[f] = 1;
          counter[f]++;
          if (control[f][2])
            message.trigger[control[f][6:4]] = 1'b1;
          if (control[f][1])
            trace = 1;
        end
      end
      message.has_record = trace;
      message.record     = {hits, 48'h0, summary};
    endfunction

    // ---- Configuration packets ----

    function void configure(frp_message message);
      logic [127:0] flit;
      flit              = message.flits[0];
      message.is_config = 1;
      message.command   = int'(flit[111:108]);
      message.address   = int'(flit[107:96]);
      message.tag       = flit[95:88];
      if (message.command == COMMAND_WRITE) begin
        write_register(message.address, flit[63:0]);
      end else if (message.command == COMMAND_READ) begin
        message.has_record  = 1;
        message.is_response = 1;
        message.record      = {16'h0, 48'h0, 5'd31, 3'd7, message.address[11:0], message.tag, 4'h0, 64'h0};
        read_register(message);
      end
    endfunction

    function bit filter_register(int address, output int filter, output int offset);
      filter = (address - REG_FILTER_BASE) / 'h20;
      offset = (address - REG_FILTER_BASE) % 'h20;
      return address >= REG_FILTER_BASE && filter < FILTER_COUNT && offset <= 'h15;
    endfunction

    function void write_register(int address, logic [63:0] data);
      int filter;
      int offset;
      if (!filter_register(address, filter, offset))
        return;
      if (offset < 10) begin
        if (offset == 9)
          match[filter][607:576] = data[31:0];
        else
          match[filter][64 * offset +: 64] = data;
      end else if (offset < 20) begin
        if (offset == 19)
          mask[filter][607:576] = data[31:0];
        else
          mask[filter][64 * (offset - 10) +: 64] = data;
      end else if (offset == 'h14) begin
        control[filter] = data[6:0] & 7'b111_0111;
      end else begin
        counter[filter] = data[31:0];
      end
    endfunction

    function void read_register(frp_message message);
      int filter;
      int offset;
      int address;
      address           = message.address;
      message.data_kind = DATA_EXACT;
      message.data      = '0;
      if (address == REG_IDENT) begin
        message.data = {32'h4652_5000, 8'h00, 8'(FILTER_COUNT), 16'h0100};
      end else if (address == REG_STATUS) begin
        message.data = 64'(aligned);
      end else if (address == REG_TRACE_DROPS) begin
        message.data_kind = DATA_TRACE_DROPS;
      end else if (address == REG_RESPONSE_DROPS) begin
        message.data_kind = DATA_RESPONSE_DROPS;
      end else if (address >= REG_PROTOCOL && address <= REG_LINK_ABORTS) begin
        message.data_kind  = DATA_TRACKER;
        message.data_index = address - REG_PROTOCOL;
      end else if (address == REG_MESSAGES) begin
        message.data_kind     = DATA_MESSAGES;
        message.messages_high = messages;
        message.messages_low  = messages - optional_messages;
      end else if (address >= REG_VC_DROPS && address < REG_VC_DROPS + 8) begin
        message.data_kind  = DATA_VC_DROPS;
        message.data_index = address - REG_VC_DROPS;
      end else if (filter_register(address, filter, offset)) begin
        if (offset < 10)
          message.data = offset == 9 ? 64'(match[filter][607:576]) : match[filter][64 * offset +: 64];
        else if (offset < 20)
          message.data = offset == 19 ? 64'(mask[filter][607:576]) : mask[filter][64 * (offset - 10) +: 64];
        else if (offset == 'h14)
          message.data = 64'(control[filter]);
        else
          message.data = 64'(counter[filter]);
      end
    endfunction

    // ---- Tracker counters seen by a read in cycle D ----

    // The counters are read somewhere from D to D+3, so an event counts for
    // certain once it is visible at D and possibly until D+3.
    function void tracker_range(int generation, int d, int kind, int vc,
                                output longint low, output longint high);
      low  = 0;
      high = 0;
      foreach (events[i]) begin
        if (events[i].generation != generation)
          continue;
        if (vc >= 0 ? events[i].vc != vc : events[i].kind != kind)
          continue;
        if (events[i].a_high + 1 <= d)
          low++;
        if (events[i].a_low + 1 <= d + 3)
          high++;
      end
      if (vc >= 0) begin
        if (low > 65535)
          low = 65535;
        if (high > 65535)
          high = 65535;
      end
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard of the trace and trigger outputs
  // ==========================================================================

  class frp_scoreboard;
    frp_model   model;
    logic [47:0] timestamp_base;

    int         record_pointer;
    int         trigger_pointer;
    int         accepted_push [$];
    int         accepted_pop [$];
    int         last_pop;
    bit         head_present;
    logic [159:0] head_data;
    int         trace_drops;
    int         response_drops;
    int         records_seen;
    int         responses_seen;
    int         triggers_seen;
    int         quiet_from;
    int         quiet_to;
    int         flush_until;

    function new(frp_model model);
      this.model      = model;
      record_pointer  = 0;
      trigger_pointer = 0;
      last_pop        = NEVER;
      head_present    = 0;
      head_data       = '0;
      trace_drops     = 0;
      response_drops  = 0;
      records_seen    = 0;
      responses_seen  = 0;
      triggers_seen   = 0;
      quiet_from      = 1 << 30;
      quiet_to        = 0;
      flush_until     = NEVER;
      timestamp_base  = '0;
    endfunction

    function void core_reset_asserted(int cycle);
      quiet_from     = cycle + 4;
      quiet_to       = 1 << 30;
      flush_until    = cycle + 4;
      trace_drops    = 0;
      response_drops = 0;
      last_pop       = NEVER;
      accepted_push.delete();
      accepted_pop.delete();
    endfunction

    function void core_reset_released(int cycle);
      quiet_to = cycle + 4;
    endfunction

    // ---- Sampling at the falling edge of core_clk ----

    function void sample(int cycle, logic valid, logic [159:0] data, logic ready, logic [7:0] trigger);
      if ($isunknown(valid) || $isunknown(trigger)) begin
        frp_log::error($sformatf("cycle %0d: trace_valid %b or trigger %b unknown", cycle, valid, trigger));
        return;
      end
      if (cycle >= quiet_from && cycle <= quiet_to && (valid || trigger != 0))
        frp_log::error($sformatf("cycle %0d: trace_valid %b trigger %b during core reset", cycle, valid, trigger));

      if (valid) begin
        if ($isunknown(data))
          frp_log::error($sformatf("cycle %0d: trace_data unknown while valid", cycle));
        if (head_present) begin
          if (data !== head_data)
            frp_log::error($sformatf("cycle %0d: trace_data changed from %h to %h before transfer",
                                     cycle, head_data, data));
        end else begin
          new_record(cycle, data);
        end
        head_present = 1;
        head_data    = data;
        if (ready === 1'b1) begin
          head_present = 0;
          last_pop     = cycle;
          if (accepted_pop.size() > 0)
            accepted_pop[accepted_pop.size() - 1] = cycle;
        end
      end else if (head_present) begin
        if (cycle > flush_until)
          frp_log::error($sformatf("cycle %0d: trace_valid fell before the record was transferred", cycle));
        head_present = 0;
      end

      if (trigger != 0)
        new_trigger(cycle, trigger);
    endfunction

    // ---- Records ----

    function bit record_matches(frp_message message, logic [159:0] data);
      if (message.is_response)
        return data[159:144] == 16'h0 && data[95:64] == message.record[95:64];
      return data[159:144] == message.record[159:144] && data[95:0] == message.record[95:0];
    endfunction

    function int occupancy(int cycle);
      int entries;
      entries = 0;
      foreach (accepted_push[j])
        if (accepted_push[j] < cycle && (accepted_pop[j] >= cycle || accepted_pop[j] == NEVER))
          entries++;
      return entries;
    endfunction

    function void new_record(int cycle, logic [159:0] data);
      frp_message skipped [$];
      frp_message found;
      int         pointer;
      int         d;
      int         push;
      int         expected_head;
      int         previous_push;

      found   = null;
      pointer = record_pointer;
      while (pointer < model.expected.size()) begin
        frp_message message;
        message = model.expected[pointer];
        if (message.flushed || !message.has_record || message.record_seen || message.record_dropped) begin
          pointer++;
          continue;
        end
        if (record_matches(message, data)) begin
          found = message;
          break;
        end
        skipped.push_back(message);
        pointer++;
        if (skipped.size() > 48)
          break;
      end

      if (found == null) begin
        string next;
        next = "nothing";
        for (int i = record_pointer; i < model.expected.size(); i++)
          if (model.expected[i].has_record && !model.expected[i].flushed) begin
            next = $sformatf("%s record %h", model.expected[i].describe(), model.expected[i].record);
            break;
          end
        frp_log::error($sformatf("cycle %0d: unexpected record %h, next expected %s", cycle, data, next));
        return;
      end
      record_pointer = pointer + 1;

      // timing
      d = int'(data[143:96] - timestamp_base) + 1;
      if (d < found.d_low || d > found.d_high)
        frp_log::error($sformatf("cycle %0d: record of %s has timestamp %h, so D = %0d",
                                 cycle, found.describe(), data[143:96], d));
      if (found.d_seen != NEVER && found.d_seen != d)
        frp_log::error($sformatf("cycle %0d: record of %s gives D %0d, its trigger D %0d",
                                 cycle, found.describe(), d, found.d_seen));
      found.d_seen = d;
      push = d + 3;
      expected_head = push + 1 > last_pop + 1 ? push + 1 : last_pop + 1;
      if (cycle != expected_head && cycle > flush_until)
        frp_log::error($sformatf("cycle %0d: record of %s presented, expected in cycle %0d",
                                 cycle, found.describe(), expected_head));
      if (occupancy(push) > (found.is_response ? 3 : 2))
        frp_log::error($sformatf("cycle %0d: record of %s accepted at occupancy %0d",
                                 cycle, found.describe(), occupancy(push)));

      // records refused by the queue
      previous_push = accepted_push.size() > 0 ? accepted_push[accepted_push.size() - 1] : NEVER;
      foreach (skipped[i]) begin
        frp_message message;
        bit         full;
        message = skipped[i];
        if (message.optional)
          continue;
        full = 0;
        for (int c = message.d_low + 3; c <= message.d_high + 3; c++)
          if (c > previous_push && c < push && occupancy(c) >= (message.is_response ? 4 : 3)
              && (message.d_seen == NEVER || message.d_seen + 3 == c))
            full = 1;
        if (!full)
          frp_log::error($sformatf("cycle %0d: record of %s missing, but the queue was not full",
                                   cycle, message.describe()));
        message.record_dropped = 1;
        if (message.is_response)
          response_drops++;
        else
          trace_drops++;
      end

      found.record_seen = 1;
      accepted_push.push_back(push);
      accepted_pop.push_back(NEVER);
      while (accepted_push.size() > 8) begin
        void'(accepted_push.pop_front());
        void'(accepted_pop.pop_front());
      end

      if (found.is_response) begin
        responses_seen++;
        check_response(found, data, d);
      end else begin
        records_seen++;
      end
    endfunction

    function void check_response(frp_message message, logic [159:0] data, int d);
      logic [63:0] value;
      longint      low;
      longint      high;
      value = data[63:0];
      case (message.data_kind)
        DATA_EXACT: begin
          if (value !== message.data)
            frp_log::error($sformatf("read of 0x%03h returned %h, expected %h (%s)",
                                     message.address, value, message.data, message.describe()));
        end
        DATA_TRACE_DROPS, DATA_RESPONSE_DROPS: begin
          low = message.data_kind == DATA_TRACE_DROPS ? trace_drops : response_drops;
          if (value !== 64'(low))
            frp_log::error($sformatf("read of 0x%03h returned %0d, expected %0d (%s)",
                                     message.address, value, low, message.describe()));
        end
        DATA_MESSAGES: begin
          if (value[63:32] != 0 || value[31:0] < 32'(message.messages_low)
              || value[31:0] > 32'(message.messages_high))
            frp_log::error($sformatf("read of MESSAGES returned %0d, expected %0d..%0d (%s)",
                                     value, message.messages_low, message.messages_high,
                                     message.describe()));
        end
        DATA_TRACKER: begin
          model.tracker_range(message.generation, d, message.data_index, -1, low, high);
          if (value[63:32] != 0 || value[31:0] < 32'(low) || value[31:0] > 32'(high))
            frp_log::error($sformatf("read of 0x%03h returned %0d, expected %0d..%0d (%s)",
                                     message.address, value, low, high, message.describe()));
        end
        DATA_VC_DROPS: begin
          for (int i = 0; i < 4; i++) begin
            model.tracker_range(message.generation, d, 0, 4 * message.data_index + i, low, high);
            if (value[16 * i +: 16] < 16'(low) || value[16 * i +: 16] > 16'(high))
              frp_log::error($sformatf("read of VC_DROPS %0d: vc %0d count %0d, expected %0d..%0d",
                                       message.data_index, 4 * message.data_index + i,
                                       value[16 * i +: 16], low, high));
          end
        end
        default: ;
      endcase
    endfunction

    // ---- Triggers ----

    function void new_trigger(int cycle, logic [7:0] trigger);
      frp_message found;
      int         pointer;
      int         d;
      d       = cycle - 4;
      found   = null;
      pointer = trigger_pointer;
      while (pointer < model.expected.size()) begin
        frp_message message;
        message = model.expected[pointer];
        pointer++;
        if (message.flushed || message.trigger == 0 || message.trigger_seen)
          continue;
        if (message.optional && (message.trigger != trigger || d < message.d_low || d > message.d_high))
          continue;
        found = message;
        break;
      end
      if (found == null) begin
        frp_log::error($sformatf("cycle %0d: unexpected trigger %b", cycle, trigger));
        return;
      end
      trigger_pointer = pointer;
      found.trigger_seen = 1;
      triggers_seen++;
      if (trigger != found.trigger)
        frp_log::error($sformatf("cycle %0d: trigger %b for %s, expected %b",
                                 cycle, trigger, found.describe(), found.trigger));
      if (d < found.d_low || d > found.d_high)
        frp_log::error($sformatf("cycle %0d: trigger of %s gives D = %0d", cycle, found.describe(), d));
      if (found.d_seen != NEVER && found.d_seen != d)
        frp_log::error($sformatf("cycle %0d: trigger of %s gives D %0d, its record D %0d",
                                 cycle, found.describe(), d, found.d_seen));
      found.d_seen = d;
    endfunction

    // ---- End of run ----

    function int unresolved();
      int left;
      left = 0;
      foreach (model.expected[i]) begin
        frp_message message;
        message = model.expected[i];
        if (message.flushed || message.optional)
          continue;
        if (message.has_record && !message.record_seen && !message.record_dropped)
          left++;
        if (message.trigger != 0 && !message.trigger_seen)
          left++;
      end
      return left;
    endfunction

    function void final_check();
      foreach (model.expected[i]) begin
        frp_message message;
        message = model.expected[i];
        if (message.flushed || message.optional)
          continue;
        if (message.has_record && !message.record_seen && !message.record_dropped)
          frp_log::error($sformatf("record of %s never seen", message.describe()));
        if (message.trigger != 0 && !message.trigger_seen)
          frp_log::error($sformatf("trigger %b of %s never seen", message.trigger, message.describe()));
      end
      if (model.transit.size() != 0)
        frp_log::error($sformatf("%0d flits never reached the model", model.transit.size()));
    endfunction
  endclass

endpackage
