--- a/tb/frp_tb.sv
+++ b/tb/frp_tb.sv
@@ -586,6 +586,8 @@
       end
       $display("INFO run %s: %0d records and %0d responses refused by the output queue since the last core reset",
                test_name, board.trace_drops, board.response_drops);
+      $display("INFO run %s: %0d of %0d triggers placed in one cycle, the others within their window, at most %0d readings open",
+               test_name, board.triggers_placed, board.triggers_seen, board.readings_most);
       if (frp_log::errors == 0)
         $display("BENCH PASS");
       else
@@ -1491,7 +1493,7 @@
         frp_message message;
         real        from_t0;
         message = model.expected[i];
-        if (message.vc == CONFIG_VC || !message.trigger_seen)
+        if (message.vc == CONFIG_VC || !message.trigger_seen || message.d_seen == NEVER)
           continue;
         from_t0 = real'(core_posedge_ps(message.d_seen + 4) - message.last_capture_ps) / core_period_ps
                   - (link_period_ps + core_period_ps) / core_period_ps;
@@ -1876,6 +1878,8 @@
       real pin_overall;
       real overall;
       power_on();
+      board.strict_pulses = 1;
+      board.keep_pins     = 1;
       trace_everything(0);
       config_read_wait(REG_IDENT);
       for (int length = 1; length <= 5; length++) begin
@@ -1895,7 +1899,7 @@
         real        pin;
         real        from_t0;
         message = model.expected[i];
-        if (message.vc == CONFIG_VC || !message.trigger_seen)
+        if (message.vc == CONFIG_VC || !message.trigger_seen || message.d_seen == NEVER)
           continue;
         pin     = real'(core_posedge_ps(message.d_seen + 4) - message.last_capture_ps) / core_period_ps;
         from_t0 = pin - (link_period_ps + core_period_ps) / core_period_ps;
@@ -1917,9 +1921,353 @@
       $display("FIGURE trigger_latency_max_cycles %0.2f", overall);
       if (overall > 16.0)
         frp_log::error($sformatf("trigger latency %0.2f cycles exceeds the limit of 16", overall));
+
+      held_pulses();
+      $display("FIGURE trigger_min_high_cycles %0d", board.shortest_pulse);
+      if (board.shortest_pulse != 2)
+        frp_log::error($sformatf("shortest trigger pulse %0d cycles, expected 2", board.shortest_pulse));
       finish_run();
     endtask
 
+    // ---- Held trigger pulses ----
+
+    // Filter that triggers on one VC
+    task automatic trigger_on_vc(int filter, int vc, int line);
+      logic [607:0] match;
+      logic [607:0] mask;
+      match          = '0;
+      mask           = '0;
+      match[607:603] = 5'(vc);
+      mask[607:603]  = '1;
+      write_filter(filter, match, mask, control_word(1, 0, 1, line));
+    endtask
+
+    // A four-read message ahead keeps the reader busy, so the two messages
+    // behind it are decoded back to back, the second one cycle after the
+    // first for each of its reads.
+    task automatic decoded_pair(frp_packet first, frp_packet second, output frp_message first_message,
+                                output frp_message second_message);
+      frp_packet ahead;
+      int        first_id;
+      int        second_id;
+      ahead = message(8, 3, 5);
+      repeat (4)
+        send_next(ahead);
+      while (first.position < first.flits.size() - 1)
+        send_next(first);
+      while (second.position < second.flits.size() - 1)
+        send_next(second);
+      send_next(ahead);
+      send_next(first);
+      first_id = last_flit_id;
+      send_next(second);
+      second_id = last_flit_id;
+      drain();
+      first_message  = flit_table[first_id].message;
+      second_message = flit_table[second_id].message;
+    endtask
+
+    // Lengths of the high and low stretches of one line, from its first
+    // rise, for example "2 1 2"
+    function automatic string pulse_shape(logic [7:0] levels [int], int line);
+      string shape;
+      int    run;
+      bit    level;
+      bit    started;
+      shape   = "";
+      run     = 0;
+      level   = 1'b1;
+      started = 0;
+      foreach (levels[c]) begin
+        if (!started && !levels[c][line])
+          continue;
+        started = 1;
+        if (levels[c][line] == level) begin
+          run++;
+          continue;
+        end
+        shape = shape == "" ? $sformatf("%0d", run) : $sformatf("%s %0d", shape, run);
+        level = levels[c][line];
+        run   = 1;
+      end
+      if (started && level)
+        shape = shape == "" ? $sformatf("%0d", run) : $sformatf("%s %0d", shape, run);
+      return shape;
+    endfunction
+
+    // The rule is applied to the decode cycles that the records give, each
+    // line's pulses must take the shape that the case sets out to produce,
+    // and the pins must then match in every cycle from two before the first
+    // raise to four after the last.
+    function automatic void check_case(string name, frp_message messages [$], string shapes [8]);
+      logic [7:0] levels [int];
+      int         first;
+      int         last;
+      int         mismatches;
+      first = 1 << 30;
+      last  = 0;
+      foreach (messages[i]) begin
+        if (messages[i] == null || !messages[i].record_seen) begin
+          frp_log::error($sformatf("case %s: message %0d of the case has no record, so its D is unknown", name, i));
+          return;
+        end
+        if (messages[i].record_d + 4 < first)
+          first = messages[i].record_d + 4;
+        if (messages[i].record_d + 4 > last)
+          last = messages[i].record_d + 4;
+      end
+      for (int c = first - 2; c <= last + 4; c++)
+        levels[c] = '0;
+      foreach (messages[i]) begin
+        levels[messages[i].record_d + 4] |= messages[i].trigger;
+        levels[messages[i].record_d + 5] |= messages[i].trigger;
+      end
+      for (int line = 0; line < 8; line++)
+        if (pulse_shape(levels, line) != shapes[line])
+          frp_log::error($sformatf("stimulus: case %s gives trigger[%0d] the pulses \"%s\", the case needs \"%s\"",
+                                   name, line, pulse_shape(levels, line), shapes[line]));
+      mismatches = 0;
+      foreach (levels[c]) begin
+        if (!board.pins.exists(c)) begin
+          frp_log::error($sformatf("case %s: cycle %0d was not sampled", name, c));
+          return;
+        end
+        if (board.pins[c] !== levels[c]) begin
+          mismatches++;
+          frp_log::error($sformatf("case %s: trigger %b in cycle %0d, expected %b", name, board.pins[c], c, levels[c]));
+        end
+      end
+      if (mismatches == 0)
+        $display("INFO case %s: trigger matches in cycles %0d to %0d", name, first - 2, last + 4);
+    endfunction
+
+    function automatic void shapes_none(output string shapes [8]);
+      foreach (shapes[line])
+        shapes[line] = "";
+    endfunction
+
+    task automatic held_pulses();
+      frp_message messages [$];
+      frp_message first_message;
+      frp_message second_message;
+      string      shapes [8];
+      int         lengths [3];
+      string      pair_shapes [3];
+      string      pair_names [3];
+
+      // Filter 0 traces every message, so that each record gives its D
+      write_filter(0, '0, '0, control_word(1, 1, 0, 0));
+      config_read_wait(REG_IDENT);
+
+      // A single hit on each line
+      trigger_on_vc(1, 1, 0);
+      for (int line = 0; line < 8; line++) begin
+        config_write(control_address(1), control_word(1, 0, 1, line));
+        send_packet(message(1, 5, 1 + line % 5));
+        drain();
+        messages.delete();
+        messages.push_back(flit_table[last_flit_id].message);
+        shapes_none(shapes);
+        shapes[line] = "2";
+        check_case($sformatf("single hit on line %0d", line), messages, shapes);
+      end
+
+      // Two hits on one line, decoded 1, 2 and 3 cycles apart
+      lengths     = '{1, 2, 3};
+      pair_shapes = '{"3", "4", "2 1 2"};
+      pair_names  = '{"hits in consecutive cycles", "hits one cycle apart", "hits two cycles apart"};
+      for (int k = 0; k < 3; k++) begin
+        trigger_on_vc(1, 2, k + 1);
+        trigger_on_vc(2, 3, k + 1);
+        decoded_pair(message(2, 5, 1), message(3, 5, lengths[k]), first_message, second_message);
+        messages.delete();
+        messages.push_back(first_message);
+        messages.push_back(second_message);
+        shapes_none(shapes);
+        shapes[k + 1] = pair_shapes[k];
+        check_case(pair_names[k], messages, shapes);
+      end
+
+      // Four lines raised by one message
+      trigger_on_vc(1, 4, 0);
+      trigger_on_vc(2, 4, 4);
+      trigger_on_vc(3, 4, 5);
+      trigger_on_vc(4, 4, 7);
+      send_packet(message(4, 5, 2));
+      drain();
+      messages.delete();
+      messages.push_back(flit_table[last_flit_id].message);
+      shapes_none(shapes);
+      shapes[0] = "2";
+      shapes[4] = "2";
+      shapes[5] = "2";
+      shapes[7] = "2";
+      check_case("four lines at once", messages, shapes);
+
+      // Lines 5 and 6, then lines 6 and 7 in the next cycle
+      trigger_on_vc(1, 5, 5);
+      trigger_on_vc(2, 5, 6);
+      trigger_on_vc(3, 6, 6);
+      trigger_on_vc(4, 6, 7);
+      decoded_pair(message(5, 5, 3), message(6, 5, 1), first_message, second_message);
+      messages.delete();
+      messages.push_back(first_message);
+      messages.push_back(second_message);
+      shapes_none(shapes);
+      shapes[5] = "2";
+      shapes[6] = "3";
+      shapes[7] = "2";
+      check_case("overlapping lines", messages, shapes);
+
+      reset_in_pulse(4, 6);
+    endtask
+
+    // Eight hits on one line are decoded back to back behind three four-read
+    // messages, and a core reset is asserted in the third cycle of their
+    // pulse. The pulse must end when the reset reaches the output registers,
+    // which trace_valid shows, because every hit's record is presented in
+    // the cycle in which it raises the line. A write that enables filter 0
+    // then lands in the first cycle after the release, and a message that
+    // hits it directly behind the write.
+    task automatic reset_in_pulse(int line, int first_line);
+      frp_packet    ahead [$];
+      frp_message   first_hit;
+      frp_message   hit;
+      frp_message   messages [$];
+      string        shapes [8];
+      logic [127:0] enable;
+      int           first_hit_id;
+      int           hit_id;
+      int           reset_cycle;
+      int           release_cycle;
+      int           rise;
+      int           fall;
+      int           waited;
+      bit           placed;
+
+      trigger_on_vc(1, 7, line);
+      config_read_wait(REG_IDENT);
+      for (int k = 0; k < 3; k++)
+        ahead.push_back(message(8 + k, 3, 5));
+      for (int step = 0; step < 4; step++)
+        foreach (ahead[k])
+          send_next(ahead[k]);
+      foreach (ahead[k])
+        send_next(ahead[k]);
+      first_hit_id = next_flit_id;
+      repeat (8)
+        send_packet(message(7, 5, 1));
+
+      // Reset in the pulse's third cycle
+      waited = 0;
+      forever begin
+        @(negedge core_clk);
+        #0.001;
+        if (board.pins.exists(cycle - 1) && board.pins[cycle - 1][line] && board.pins[cycle][line])
+          break;
+        waited++;
+        if (waited == 400) begin
+          frp_log::error("stimulus: the pulse to be cut by the core reset never came");
+          return;
+        end
+      end
+      core_reset_assert();
+      reset_cycle = cycle;
+
+      // The write and the hit are sent again while the reset is held until
+      // they reach the tracker in consecutive cycles. The release is placed
+      // three cycles before the hit, as in the core reset run.
+      enable = packet_flit(COMMAND_WRITE, control_address(0), control_word(1, 1, 1, first_line));
+      next_tag++;
+      placed = 0;
+      hit_id = -1;
+      release_cycle = 0;
+      for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
+        frp_packet hit_packet;
+        hit_packet = message(11, 5, 1);
+        hit_id     = next_flit_id + 4;
+        fork
+          begin
+            repeat (4)
+              send_flit(enable);
+            send_packet(hit_packet);
+          end
+        join_none
+        forever begin
+          @(negedge core_clk);
+          if (flit_table.exists(hit_id))
+            if (flit_table[hit_id].lanes_driven == 4)
+              break;
+        end
+        if (flit_table[hit_id].t0_low == flit_table[hit_id - 1].t0_low + 1
+            && flit_table[hit_id].t0_low - 1 > cycle + 1) begin
+          placed        = 1;
+          release_cycle = flit_table[hit_id].t0_low - 1;
+        end else begin
+          wait_sent();
+          send_idle(1);
+        end
+      end
+      if (!placed) begin
+        frp_log::error("stimulus: no hit placed in the first cycle after the core reset");
+        return;
+      end
+      do
+        @(negedge core_clk);
+      while (cycle < release_cycle);
+      core_rst_n = 1'b1;
+      model.core_reset_released(cycle);
+      board.core_reset_released(cycle);
+      unacknowledged = 4;
+      $display("INFO core reset released in cycle %0d, the write and the hit reach the tracker in cycles %0d and %0d",
+               cycle, flit_table[hit_id - 1].t0_low + 2, flit_table[hit_id].t0_low + 2);
+      drain();
+
+      // The cut pulse
+      first_hit = flit_table[first_hit_id].message;
+      if (first_hit == null || !first_hit.record_seen) begin
+        frp_log::error("case reset in a held pulse: the first hit has no record, so its D is unknown");
+        return;
+      end
+      rise = first_hit.record_d + 4;
+      fall = rise;
+      while (board.pins.exists(fall) && board.pins[fall][line])
+        fall++;
+      if (fall - rise >= 9)
+        frp_log::error($sformatf("stimulus: the reset came after the pulse's end in cycle %0d", fall));
+      if (board.pins[rise - 1] !== 8'h00 || (fall != reset_cycle + 3 && fall != reset_cycle + 4))
+        frp_log::error($sformatf("case reset in a held pulse: trigger[%0d] high in cycles %0d to %0d, reset asserted in cycle %0d, expected the fall in cycle %0d or %0d",
+                                 line, rise, fall - 1, reset_cycle, reset_cycle + 3, reset_cycle + 4));
+      if (board.valids[fall - 1] !== 1'b1 || board.valids[fall] !== 1'b0)
+        frp_log::error($sformatf("case reset in a held pulse: trigger[%0d] fell in cycle %0d, trace_valid %b %b in cycles %0d and %0d, expected both to fall together",
+                                 line, fall, board.valids[fall - 1], board.valids[fall], fall - 1, fall));
+      for (int c = rise; c < fall; c++)
+        if (board.pins[c] !== 8'(1 << line))
+          frp_log::error($sformatf("case reset in a held pulse: trigger %b in cycle %0d, expected only line %0d",
+                                   board.pins[c], c, line));
+
+      // Nothing from the reset to the hit, and a pulse of two cycles for the hit
+      hit = flit_table[hit_id].message;
+      if (hit == null || !hit.trigger_seen || !hit.record_seen) begin
+        frp_log::error("stimulus: the hit behind the write in the first cycle after the core reset was not seen");
+        return;
+      end
+      for (int c = fall; c < hit.record_d + 2; c++)
+        if (board.pins[c] !== 8'h00)
+          frp_log::error($sformatf("case hit after the core reset: trigger %b in cycle %0d, expected 0", board.pins[c], c));
+      messages.push_back(hit);
+      shapes_none(shapes);
+      shapes[first_line] = "2";
+      check_case("hit in the first cycle after the core reset", messages, shapes);
+      $display("INFO case reset in a held pulse: trigger[%0d] high in cycles %0d to %0d, reset asserted in cycle %0d",
+               line, rise, fall - 1, reset_cycle);
+
+      // The write and the count are made certain again
+      config_write(control_address(0), control_word(1, 1, 1, first_line));
+      config_write(count_address(0), 64'd0);
+      config_read_wait(count_address(0));
+    endtask
+
     // ---- Core reset clocked by scan_clk ----
 
     task automatic scan_clock_pulse();
@@ -1933,8 +2281,10 @@
     // at the pin must wait for scan_clk edges while core_clk keeps running.
     task automatic run_scan_clock();
       frp_packet    packet;
+      frp_message   second;
       logic [159:0] held_data;
       logic [7:0]   held_trigger;
+      logic [7:0]   raised;
       int           waited;
       power_on();
       trace_everything(5);
@@ -1949,10 +2299,10 @@
       @(negedge scan_clk);
       scan_clock_held = 1'b1;
 
-      // Stop in the cycle in which the second trigger is on the pins
+      // Stop in the cycle in which the second trigger rises
       waited = 0;
+      second = null;
       forever begin
-        frp_message second;
         @(negedge core_clk);
         #0.001;
         second = flit_table[last_flit_id].message;
@@ -1967,6 +2317,13 @@
       if (trace_valid !== 1'b1 || trigger === 8'h00)
         frp_log::error($sformatf("trace_valid %b trigger %b when scan_mode rises, expected a record and a trigger",
                                  trace_valid, trigger));
+      raised = '0;
+      if (second != null && second.trigger_seen) begin
+        raised = second.trigger;
+        if (second.d_seen + 4 != cycle)
+          frp_log::error($sformatf("stimulus: scan_mode rises in cycle %0d, the second trigger rose in cycle %0d",
+                                   cycle, second.d_seen + 4));
+      end
       held_data    = trace_data;
       held_trigger = trigger;
       monitor_on   = 1'b0;
@@ -1981,11 +2338,13 @@
                                    cycle, trace_valid, trigger));
       end
 
-      // The reset passes two synchronizer stages, then clears the outputs
+      // The reset passes two synchronizer stages, then clears the outputs.
+      // The first edge still holds the lines raised in the last core cycle.
       for (int edge_count = 1; edge_count <= 5; edge_count++) begin
         scan_clock_pulse();
-        if (trigger !== 8'h00)
-          frp_log::error($sformatf("trigger %b after scan_clk edge %0d", trigger, edge_count));
+        if (trigger !== (edge_count == 1 ? raised : 8'h00))
+          frp_log::error($sformatf("trigger %b after scan_clk edge %0d, expected %b", trigger, edge_count,
+                                   edge_count == 1 ? raised : 8'h00));
         if (trace_valid !== (edge_count < 3))
           frp_log::error($sformatf("trace_valid %b after scan_clk edge %0d of the core reset",
                                    trace_valid, edge_count));
@@ -1996,6 +2355,7 @@
       if (trace_valid !== 1'b0 || trigger !== 8'h00)
         frp_log::error($sformatf("trace_valid %b trigger %b after the reset in scan mode", trace_valid, trigger));
       model.scan_reset_taken();
+      board.scan_reset_taken();
 
       // Back to core_clk with both mux inputs low, then a clean reset
       @(negedge core_clk);
--- a/tb/frp_tb_pkg.sv
+++ b/tb/frp_tb_pkg.sv
@@ -315,9 +315,11 @@
 
     // observations
     int           d_seen;
+    int           record_d;
     bit           record_seen;
     bit           record_dropped;
     bit           trigger_seen;
+    int           trigger_cycles [$];
 
     function new();
       index           = 0;
@@ -346,6 +348,7 @@
       is_response     = 0;
       record          = '0;
       d_seen          = NEVER;
+      record_d        = NEVER;
       record_seen     = 0;
       record_dropped  = 0;
       trigger_seen    = 0;
@@ -413,6 +416,14 @@
     logic [31:0]  counter [FILTER_COUNT];
     bit           aligned;
 
+    // Filters as they stand if the writes that a core reset may have
+    // swallowed were lost. Kept only while they differ from the filters above.
+    bit           in_doubt;
+    logic [607:0] lost_match [FILTER_COUNT];
+    logic [607:0] lost_mask [FILTER_COUNT];
+    logic [6:0]   lost_control [FILTER_COUNT];
+    logic [31:0]  lost_counter [FILTER_COUNT];
+
     // flits in flight
     frp_flit      transit [$];
 
@@ -461,6 +472,7 @@
         control[f] = '0;
         counter[f] = '0;
       end
+      in_doubt = 0;
       generation++;
       previous_d_low    = NEVER;
       previous_d_high   = NEVER;
@@ -773,6 +785,9 @@
       logic [607:0] vector;
       logic [15:0]  hits;
       bit           trace;
+      logic [7:0]   lost_trigger;
+      logic [15:0]  lost_hits;
+      bit           lost_trace;
 
       messages++;
       if (message.optional)
@@ -802,6 +817,30 @@
       end
       message.has_record = trace;
       message.record     = {hits, 48'h0, summary};
+
+      // Outcome without the writes in doubt
+      if (!in_doubt)
+        return;
+      lost_trigger = '0;
+      lost_hits    = '0;
+      lost_trace   = 0;
+      for (int f = 0; f < FILTER_COUNT; f++) begin
+        if (lost_control[f][0] && ((vector ^ lost_match[f]) & lost_mask[f]) == '0) begin
+          lost_hits[f] = 1;
+          lost_counter[f]++;
+          if (lost_control[f][2])
+            lost_trigger[lost_control[f][6:4]] = 1'b1;
+          if (lost_control[f][1])
+            lost_trace = 1;
+        end
+      end
+      if (lost_trigger != message.trigger || lost_trace != trace || (trace && lost_hits != hits)) begin
+        if (lost_trigger != 0 || lost_trace)
+          frp_log::error($sformatf("stimulus: outputs of %s depend on a write around the core reset",
+                                   message.describe()));
+        message.optional = 1;
+      end
+      settle_doubt();
     endfunction
 
     // ---- Configuration packets ----
@@ -814,7 +853,17 @@
       message.address   = int'(flit[107:96]);
       message.tag       = flit[95:88];
       if (message.command == COMMAND_WRITE) begin
-        write_register(message.address, flit[63:0]);
+        if (message.optional && !in_doubt) begin
+          lost_match   = match;
+          lost_mask    = mask;
+          lost_control = control;
+          lost_counter = counter;
+          in_doubt     = 1;
+        end
+        if (in_doubt && !message.optional)
+          write_register(message.address, flit[63:0], 1);
+        write_register(message.address, flit[63:0], 0);
+        settle_doubt();
       end else if (message.command == COMMAND_READ) begin
         message.has_record  = 1;
         message.is_response = 1;
@@ -829,28 +878,67 @@
       return address >= REG_FILTER_BASE && filter < FILTER_COUNT && offset <= 'h15;
     endfunction
 
-    function void write_register(int address, logic [63:0] data);
-      int filter;
-      int offset;
+    function void write_register(int address, logic [63:0] data, bit lost);
+      int           filter;
+      int           offset;
+      logic [607:0] new_match;
+      logic [607:0] new_mask;
+      logic [6:0]   new_control;
+      logic [31:0]  new_counter;
       if (!filter_register(address, filter, offset))
         return;
+      new_match   = lost ? lost_match[filter] : match[filter];
+      new_mask    = lost ? lost_mask[filter] : mask[filter];
+      new_control = lost ? lost_control[filter] : control[filter];
+      new_counter = lost ? lost_counter[filter] : counter[filter];
       if (offset < 10) begin
         if (offset == 9)
-          match[filter][607:576] = data[31:0];
+          new_match[607:576] = data[31:0];
         else
-          match[filter][64 * offset +: 64] = data;
+          new_match[64 * offset +: 64] = data;
       end else if (offset < 20) begin
         if (offset == 19)
-          mask[filter][607:576] = data[31:0];
+          new_mask[607:576] = data[31:0];
         else
-          mask[filter][64 * (offset - 10) +: 64] = data;
+          new_mask[64 * (offset - 10) +: 64] = data;
       end else if (offset == 'h14) begin
-        control[filter] = data[6:0] & 7'b111_0111;
+        new_control = data[6:0] & 7'b111_0111;
+      end else begin
+        new_counter = data[31:0];
+      end
+      if (lost) begin
+        lost_match[filter]   = new_match;
+        lost_mask[filter]    = new_mask;
+        lost_control[filter] = new_control;
+        lost_counter[filter] = new_counter;
       end else begin
-        counter[filter] = data[31:0];
+        match[filter]   = new_match;
+        mask[filter]    = new_mask;
+        control[filter] = new_control;
+        counter[filter] = new_counter;
       end
     endfunction
 
+    function void settle_doubt();
+      if (in_doubt && lost_match == match && lost_mask == mask && lost_control == control
+          && lost_counter == counter)
+        in_doubt = 0;
+    endfunction
+
+    function logic [63:0] filter_word(int filter, int offset, bit lost);
+      logic [607:0] word_match;
+      logic [607:0] word_mask;
+      word_match = lost ? lost_match[filter] : match[filter];
+      word_mask  = lost ? lost_mask[filter] : mask[filter];
+      if (offset < 10)
+        return offset == 9 ? 64'(word_match[607:576]) : word_match[64 * offset +: 64];
+      if (offset < 20)
+        return offset == 19 ? 64'(word_mask[607:576]) : word_mask[64 * (offset - 10) +: 64];
+      if (offset == 'h14)
+        return 64'(lost ? lost_control[filter] : control[filter]);
+      return 64'(lost ? lost_counter[filter] : counter[filter]);
+    endfunction
+
     function void read_register(frp_message message);
       int filter;
       int offset;
@@ -877,14 +965,10 @@
         message.data_kind  = DATA_VC_DROPS;
         message.data_index = address - REG_VC_DROPS;
       end else if (filter_register(address, filter, offset)) begin
-        if (offset < 10)
-          message.data = offset == 9 ? 64'(match[filter][607:576]) : match[filter][64 * offset +: 64];
-        else if (offset < 20)
-          message.data = offset == 19 ? 64'(mask[filter][607:576]) : mask[filter][64 * (offset - 10) +: 64];
-        else if (offset == 'h14)
-          message.data = 64'(control[filter]);
-        else
-          message.data = 64'(counter[filter]);
+        message.data = filter_word(filter, offset, 0);
+        if (in_doubt && filter_word(filter, offset, 1) != message.data)
+          frp_log::error($sformatf("stimulus: read of 0x%03h while a write around the core reset may have been lost",
+                                   address));
       end
     endfunction
 
@@ -916,6 +1000,77 @@
   endclass
 
   // ==========================================================================
+  // Readings of the trigger pins
+  // ==========================================================================
+
+  // A line stays high in cycle c when it was raised in c or c-1, so a raise
+  // inside a longer pulse cannot be placed from the pins alone. Each reading
+  // is one way of placing the raises of the expected messages that agrees with
+  // every pin so far. Readings are kept side by side until the pins or a
+  // record's timestamp leave one.
+
+  class frp_raise;
+    int index;
+    int cycles [$];
+    bit skipped;
+
+    function new(int index);
+      this.index = index;
+      skipped    = 0;
+    endfunction
+
+    function frp_raise copy();
+      frp_raise twin;
+      twin         = new(index);
+      twin.cycles  = cycles;
+      twin.skipped = skipped;
+      return twin;
+    endfunction
+
+    function bit same(frp_raise other);
+      return index == other.index && cycles == other.cycles && skipped == other.skipped;
+    endfunction
+
+    function void absorb(frp_raise other);
+      foreach (other.cycles[k])
+        if (!has_cycle(other.cycles[k]))
+          cycles.push_back(other.cycles[k]);
+      cycles.sort();
+      skipped |= other.skipped;
+    endfunction
+
+    function bit has_cycle(int cycle);
+      foreach (cycles[k])
+        if (cycles[k] == cycle)
+          return 1;
+      return 0;
+    endfunction
+  endclass
+
+  class frp_reading;
+    int         pointer;
+    logic [7:0] held;
+    bit         in_reset;
+    frp_raise   raises [$];
+
+    function new(int pointer);
+      this.pointer = pointer;
+      held         = '0;
+      in_reset     = 0;
+    endfunction
+
+    function frp_reading copy();
+      frp_reading twin;
+      twin          = new(pointer);
+      twin.held     = held;
+      twin.in_reset = in_reset;
+      foreach (raises[k])
+        twin.raises.push_back(raises[k].copy());
+      return twin;
+    endfunction
+  endclass
+
+  // ==========================================================================
   // Scoreboard of the trace and trigger outputs
   // ==========================================================================
 
@@ -924,7 +1079,6 @@
     logic [47:0] timestamp_base;
 
     int         record_pointer;
-    int         trigger_pointer;
     int         accepted_push [$];
     int         accepted_pop [$];
     int         last_pop;
@@ -935,14 +1089,28 @@
     int         records_seen;
     int         responses_seen;
     int         triggers_seen;
+    int         triggers_placed;
+    int         readings_most;
     int         quiet_from;
     int         quiet_to;
     int         flush_until;
 
+    // trigger pins
+    frp_reading readings [$];
+    bit         reset_open;
+    int         reset_low;
+    int         reset_generation;
+    int         high_run [8];
+    int         shortest_pulse;
+    bit         strict_pulses;
+    bit         keep_pins;
+    logic [7:0] pins [int];
+    logic       valids [int];
+
     function new(frp_model model);
+      frp_reading reading;
       this.model      = model;
       record_pointer  = 0;
-      trigger_pointer = 0;
       last_pop        = NEVER;
       head_present    = 0;
       head_data       = '0;
@@ -951,10 +1119,22 @@
       records_seen    = 0;
       responses_seen  = 0;
       triggers_seen   = 0;
+      triggers_placed = 0;
+      readings_most   = 1;
       quiet_from      = 1 << 30;
       quiet_to        = 0;
       flush_until     = NEVER;
       timestamp_base  = '0;
+      reading         = new(0);
+      readings.push_back(reading);
+      reset_open       = 0;
+      reset_low        = NEVER;
+      reset_generation = 0;
+      shortest_pulse   = 0;
+      strict_pulses    = 0;
+      keep_pins        = 0;
+      foreach (high_run[line])
+        high_run[line] = 0;
     endfunction
 
     function void core_reset_asserted(int cycle);
@@ -966,10 +1146,32 @@
       last_pop       = NEVER;
       accepted_push.delete();
       accepted_pop.delete();
+      reset_open       = 1;
+      reset_low        = cycle;
+      reset_generation = model.generation;
     endfunction
 
     function void core_reset_released(int cycle);
-      quiet_to = cycle + 4;
+      quiet_to   = cycle + 4;
+      reset_open = 0;
+      foreach (readings[i]) begin
+        readings[i].in_reset = 0;
+        readings[i].held     = '0;
+      end
+    endfunction
+
+    // The pins were not sampled while the reset was taken on scan_clk, so
+    // every reading starts again from the reset, and the pulses cut by it are
+    // not measured.
+    function void scan_reset_taken();
+      frp_reading reading;
+      conclude();
+      reading          = new(model.expected.size());
+      reading.in_reset = 1;
+      readings.delete();
+      readings.push_back(reading);
+      foreach (high_run[line])
+        high_run[line] = 0;
     endfunction
 
     // ---- Sampling at the falling edge of core_clk ----
@@ -1006,8 +1208,12 @@
         head_present = 0;
       end
 
-      if (trigger != 0)
-        new_trigger(cycle, trigger);
+      if (keep_pins) begin
+        pins[cycle]   = trigger;
+        valids[cycle] = valid;
+      end
+      measure_pulses(cycle, trigger);
+      follow_triggers(cycle, trigger);
     endfunction
 
     // ---- Records ----
@@ -1076,7 +1282,14 @@
       if (found.d_seen != NEVER && found.d_seen != d)
         frp_log::error($sformatf("cycle %0d: record of %s gives D %0d, its trigger D %0d",
                                  cycle, found.describe(), d, found.d_seen));
-      found.d_seen = d;
+      else if (found.trigger_seen && found.trigger_cycles.size() > 1 && !rose_in(found, d + 4))
+        frp_log::error($sformatf("cycle %0d: record of %s gives D %0d, its trigger rose in cycle %0d or %0d",
+                                 cycle, found.describe(), d, found.trigger_cycles[0],
+                                 found.trigger_cycles[found.trigger_cycles.size() - 1]));
+      found.d_seen   = d;
+      found.record_d = d;
+      if (found.trigger != 0 && !found.trigger_seen)
+        place_raise(cycle, found, d);
       push = d + 3;
       expected_head = push + 1 > last_pop + 1 ? push + 1 : last_pop + 1;
       if (cycle != expected_head && cycle > flush_until)
@@ -1170,40 +1383,295 @@
 
     // ---- Triggers ----
 
-    function void new_trigger(int cycle, logic [7:0] trigger);
-      frp_message found;
-      int         pointer;
-      int         d;
-      d       = cycle - 4;
-      found   = null;
-      pointer = trigger_pointer;
-      while (pointer < model.expected.size()) begin
-        frp_message message;
-        message = model.expected[pointer];
-        pointer++;
-        if (message.flushed || message.trigger == 0 || message.trigger_seen)
+    // A one-cycle pulse is allowed only where a core reset reaches the
+    // trigger register in the pulse's second cycle, and not at all in a run
+    // that asks for strict pulses.
+    function void measure_pulses(int cycle, logic [7:0] trigger);
+      for (int line = 0; line < 8; line++) begin
+        if (trigger[line]) begin
+          high_run[line]++;
           continue;
-        if (message.optional && (message.trigger != trigger || d < message.d_low || d > message.d_high))
+        end
+        if (high_run[line] == 0)
           continue;
-        found = message;
-        break;
+        if (shortest_pulse == 0 || high_run[line] < shortest_pulse)
+          shortest_pulse = high_run[line];
+        if (high_run[line] < 2 && (strict_pulses || !reset_reaching(cycle)))
+          frp_log::error($sformatf("cycle %0d: trigger[%0d] fell after %0d cycle high, expected at least 2",
+                                   cycle, line, high_run[line]));
+        high_run[line] = 0;
       end
-      if (found == null) begin
-        frp_log::error($sformatf("cycle %0d: unexpected trigger %b", cycle, trigger));
+    endfunction
+
+    // A core reset asserted at the pin in cycle a clears the trigger register
+    // at the edge that starts cycle a+3 or a+4.
+    function bit reset_reaching(int cycle);
+      return reset_low != NEVER && cycle >= reset_low + 3 && cycle <= reset_low + 4;
+    endfunction
+
+    function void follow_triggers(int cycle, logic [7:0] trigger);
+      frp_reading next [$];
+      foreach (readings[i])
+        extend(readings[i], cycle, trigger, next);
+      if (next.size() == 0) begin
+        frp_log::error($sformatf("cycle %0d: trigger %b, expected %s", cycle, trigger, expectation()));
+        next.push_back(resume(cycle, trigger));
+      end
+      readings = next;
+      if (readings.size() > readings_most)
+        readings_most = readings.size();
+      commit();
+    endfunction
+
+    function int relevant(int pointer);
+      while (pointer < model.expected.size()
+             && (model.expected[pointer].trigger == 0 || model.expected[pointer].flushed))
+        pointer++;
+      return pointer;
+    endfunction
+
+    function bit rose_in(frp_message message, int cycle);
+      foreach (message.trigger_cycles[k])
+        if (message.trigger_cycles[k] == cycle)
+          return 1;
+      return 0;
+    endfunction
+
+    function void raise_window(frp_message message, output int first, output int last);
+      if (message.d_seen != NEVER) begin
+        first = message.d_seen + 4;
+        last  = first;
+      end else begin
+        first = message.d_low + 4;
+        last  = message.d_high + 4;
+      end
+    endfunction
+
+    // The next message raises its lines now or later, an optional one is
+    // never raised, or the core reset clears the register.
+    function void extend(frp_reading reading, int cycle, logic [7:0] trigger, ref frp_reading next [$]);
+      frp_raise passed [$];
+      int       pointer;
+      if (reading.in_reset) begin
+        if (trigger == 0)
+          offer(reading, reading.pointer, passed, '0, 1, next);
+        return;
+      end
+      if (reset_open && cycle >= reset_low + 3)
+        reach_reset(reading, trigger, next);
+      if (reset_open && cycle >= reset_low + 4)
+        return;
+
+      pointer = relevant(reading.pointer);
+      forever begin
+        frp_message message;
+        frp_raise   raise;
+        int         first;
+        int         last;
+        if (pointer >= model.expected.size()) begin
+          if (trigger == reading.held)
+            offer(reading, pointer, passed, '0, 0, next);
+          break;
+        end
+        message = model.expected[pointer];
+        raise_window(message, first, last);
+        if (cycle >= first && cycle <= last && trigger == (reading.held | message.trigger)) begin
+          raise = new(pointer);
+          raise.cycles.push_back(cycle);
+          passed.push_back(raise);
+          offer(reading, pointer + 1, passed, message.trigger, 0, next);
+          void'(passed.pop_back());
+        end
+        if (cycle < last && trigger == reading.held)
+          offer(reading, pointer, passed, '0, 0, next);
+        if (!message.optional || message.record_seen)
+          break;
+        raise = new(pointer);
+        raise.skipped = 1;
+        passed.push_back(raise);
+        pointer = relevant(pointer + 1);
+      end
+    endfunction
+
+    // The reset clears the register in this cycle and ends every held pulse.
+    // Messages owed before it must have been raised, and those that it may
+    // cut are not raised.
+    function void reach_reset(frp_reading reading, logic [7:0] trigger, ref frp_reading next [$]);
+      frp_raise passed [$];
+      int       pointer;
+      if (trigger != 0)
         return;
+      pointer = reading.pointer;
+      while (pointer < model.expected.size() && model.expected[pointer].generation <= reset_generation) begin
+        frp_message message;
+        frp_raise   raise;
+        message = model.expected[pointer];
+        if (message.trigger != 0 && !message.flushed) begin
+          if (!message.optional || message.record_seen)
+            return;
+          raise = new(pointer);
+          raise.skipped = 1;
+          passed.push_back(raise);
+        end
+        pointer++;
+      end
+      offer(reading, pointer, passed, '0, 1, next);
+    endfunction
+
+    function void offer(frp_reading reading, int pointer, frp_raise passed [$], logic [7:0] held,
+                        bit in_reset, ref frp_reading next [$]);
+      frp_reading twin;
+      twin          = reading.copy();
+      twin.pointer  = pointer;
+      twin.held     = held;
+      twin.in_reset = in_reset;
+      foreach (passed[k])
+        twin.raises.push_back(passed[k].copy());
+
+      // Readings with one future are merged
+      foreach (next[i]) begin
+        if (next[i].pointer == twin.pointer && next[i].held == twin.held && next[i].in_reset == twin.in_reset
+            && next[i].raises.size() == twin.raises.size()) begin
+          foreach (twin.raises[k])
+            next[i].raises[k].absorb(twin.raises[k]);
+          return;
+        end
+      end
+      next.push_back(twin);
+    endfunction
+
+    // Raises agreed by every reading
+    function void commit();
+      forever begin
+        frp_raise raise;
+        foreach (readings[i])
+          if (readings[i].raises.size() == 0)
+            return;
+        raise = readings[0].raises[0];
+        for (int i = 1; i < readings.size(); i++)
+          if (!readings[i].raises[0].same(raise))
+            return;
+        settle(raise);
+        foreach (readings[i])
+          void'(readings[i].raises.pop_front());
+      end
+    endfunction
+
+    // Raises left open at the end of a run
+    function void conclude();
+      commit();
+      forever begin
+        frp_raise raise;
+        raise = null;
+        foreach (readings[i]) begin
+          if (readings[i].raises.size() == 0)
+            continue;
+          if (raise == null)
+            raise = readings[i].raises[0].copy();
+          else
+            raise.absorb(readings[i].raises[0]);
+        end
+        if (raise == null)
+          break;
+        foreach (readings[i]) begin
+          if (readings[i].raises.size() == 0)
+            raise.skipped = 1;
+          else
+            void'(readings[i].raises.pop_front());
+        end
+        settle(raise);
       end
-      trigger_pointer = pointer;
-      found.trigger_seen = 1;
+    endfunction
+
+    function void settle(frp_raise raise);
+      frp_message message;
+      message = model.expected[raise.index];
+      if (raise.skipped)
+        return;
+      message.trigger_seen   = 1;
+      message.trigger_cycles = raise.cycles;
       triggers_seen++;
-      if (trigger != found.trigger)
-        frp_log::error($sformatf("cycle %0d: trigger %b for %s, expected %b",
-                                 cycle, trigger, found.describe(), found.trigger));
-      if (d < found.d_low || d > found.d_high)
-        frp_log::error($sformatf("cycle %0d: trigger of %s gives D = %0d", cycle, found.describe(), d));
-      if (found.d_seen != NEVER && found.d_seen != d)
-        frp_log::error($sformatf("cycle %0d: trigger of %s gives D %0d, its record D %0d",
-                                 cycle, found.describe(), d, found.d_seen));
-      found.d_seen = d;
+      if (raise.cycles.size() != 1)
+        return;
+      triggers_placed++;
+      if (message.d_seen != NEVER && message.d_seen != raise.cycles[0] - 4)
+        frp_log::error($sformatf("trigger of %s rose in cycle %0d, its record gives D %0d",
+                                 message.describe(), raise.cycles[0], message.d_seen));
+      message.d_seen = raise.cycles[0] - 4;
+    endfunction
+
+    // A record fixes D, and a message that triggers was then raised in D+4
+    function void place_raise(int cycle, frp_message message, int d);
+      frp_reading kept [$];
+      foreach (readings[i]) begin
+        bit agrees;
+        agrees = 1;
+        foreach (readings[i].raises[k]) begin
+          if (readings[i].raises[k].index != message.index)
+            continue;
+          if (readings[i].raises[k].has_cycle(d + 4)) begin
+            readings[i].raises[k].cycles.delete();
+            readings[i].raises[k].cycles.push_back(d + 4);
+            readings[i].raises[k].skipped = 0;
+          end else begin
+            agrees = 0;
+          end
+        end
+        if (agrees)
+          kept.push_back(readings[i]);
+      end
+      if (kept.size() == 0) begin
+        frp_log::error($sformatf("cycle %0d: record of %s gives D %0d, but the trigger pins show no raise of %b in cycle %0d",
+                                 cycle, message.describe(), d, message.trigger, d + 4));
+        return;
+      end
+      readings = kept;
+      commit();
+    endfunction
+
+    function string expectation();
+      frp_reading reading;
+      int         pointer;
+      int         first;
+      int         last;
+      string      text;
+      reading = readings[0];
+      if (reading.in_reset)
+        return "0 in the core reset";
+      text    = $sformatf("%b held", reading.held);
+      pointer = relevant(reading.pointer);
+      if (pointer < model.expected.size()) begin
+        raise_window(model.expected[pointer], first, last);
+        text = {text, $sformatf(" and %b of %s raised in cycle %0d", model.expected[pointer].trigger,
+                                model.expected[pointer].describe(), first)};
+        if (last > first)
+          text = {text, $sformatf(" or up to %0d", last)};
+      end
+      if (readings.size() > 1)
+        text = {text, $sformatf(", in the first of %0d readings", readings.size())};
+      return text;
+    endfunction
+
+    // After a mismatch the first reading goes on from the pins, and the
+    // messages whose raise is overdue are left unseen.
+    function frp_reading resume(int cycle, logic [7:0] trigger);
+      frp_reading reading;
+      int         first;
+      int         last;
+      reading          = readings[0].copy();
+      reading.held     = trigger;
+      reading.in_reset = 0;
+      reading.pointer  = relevant(reading.pointer);
+      while (reading.pointer < model.expected.size()) begin
+        raise_window(model.expected[reading.pointer], first, last);
+        if (last > cycle)
+          break;
+        reading.pointer = relevant(reading.pointer + 1);
+      end
+      readings.delete();
+      readings.push_back(reading);
+      commit();
+      return reading;
     endfunction
 
     // ---- End of run ----
@@ -1225,6 +1693,7 @@
     endfunction
 
     function void final_check();
+      conclude();
       foreach (model.expected[i]) begin
         frp_message message;
         message = model.expected[i];
