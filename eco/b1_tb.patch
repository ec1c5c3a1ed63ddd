--- a/tb/frp_tb.sv
+++ b/tb/frp_tb.sv
@@ -588,6 +588,8 @@
                test_name, board.trace_drops, board.response_drops);
       $display("INFO run %s: %0d of %0d triggers placed in one cycle, the others within their window, at most %0d readings open",
                test_name, board.triggers_placed, board.triggers_seen, board.readings_most);
+      $display("INFO run %s: %0d STATUS reads, %0d of them with the lost bit left open by the model",
+               test_name, board.status_reads, board.status_open);
       if (frp_log::errors == 0)
         $display("BENCH PASS");
       else
@@ -1585,6 +1587,7 @@
       frp_packet    packet;
       int           unmapped [10];
       power_on();
+      lost_flag_cases();
       unmapped = '{'h008, 'h00F, 'h018, 'h0FF, 'h116, 'h11F, 'h1F6, 'h200, 'h3FF, 'hFFF};
 
       // Fixed and status registers, unmapped addresses, ignored writes
@@ -1737,6 +1740,168 @@
       finish_run();
     endtask
 
+    // ---- Lost flag ----
+
+    task automatic idle_core_reset();
+      core_reset_assert();
+      wait_cycles(12);
+      core_rst_n = 1'b1;
+      model.core_reset_released(cycle);
+      board.core_reset_released(cycle);
+      wait_cycles(8);
+      unacknowledged = 0;
+    endtask
+
+    // STATUS and the three drop counters, each against its planned value
+    task automatic expect_lost(string step, bit lost, int overflows, int trace_drops, int response_drops);
+      int          addresses [4];
+      logic [63:0] planned [4];
+      addresses = '{REG_STATUS, REG_OVERFLOW, REG_TRACE_DROPS, REG_RESPONSE_DROPS};
+      planned   = '{{62'd0, lost, 1'b1}, 64'(overflows), 64'(trace_drops), 64'(response_drops)};
+      foreach (addresses[i]) begin
+        frp_message read;
+        config_read_wait(addresses[i]);
+        read = flit_table[last_flit_id].message;
+        if (read == null || !read.record_seen)
+          frp_log::error($sformatf("case %s: read of 0x%03h was not answered", step, addresses[i]));
+        else if (read.returned !== planned[i])
+          frp_log::error($sformatf("case %s: read of 0x%03h returned %h, expected %h",
+                                   step, addresses[i], read.returned, planned[i]));
+      end
+    endtask
+
+    // Behind a reader backlog, three class 0 records fill the output queue
+    // while trace_ready is low, and the record of a fourth message, on VC 20,
+    // is refused in its cycle D+3. The STATUS read is decoded the given
+    // distance after that message, with writes to STATUS in between. Its
+    // response is the only one, so the queue still takes it. VC 20 alone
+    // raises trigger line 1, which places the refused message's D.
+    task automatic refused_record(int distance, bit lost);
+      logic [607:0] match;
+      logic [607:0] mask;
+      frp_message   refused;
+      frp_message   status;
+      int           refused_id;
+      int           status_id;
+      string        step;
+      step = $sformatf("STATUS read %0d cycles after a refused record", distance);
+
+      match = '0;
+      mask  = '0;
+      mask[602:600] = '1;
+      write_filter(0, match, mask, control_word(1, 1, 0, 0));
+      trigger_on_vc(1, 20, 1);
+      config_read_wait(REG_IDENT);
+      ready_mode = READY_LOW;
+      wait_cycles(4);
+
+      open_backlog(12, 4);
+      for (int vc = 21; vc < 24; vc++)
+        send_packet(message(vc, 0, 1));
+      send_packet(message(20, 0, 1));
+      refused_id = last_flit_id;
+      repeat (distance - 1)
+        config_write(REG_STATUS, random.next64());
+      config_read(REG_STATUS);
+      status_id = last_flit_id;
+
+      // trace_ready rises only once the read's response has been pushed
+      wait_processed(status_id);
+      status = flit_table[status_id].message;
+      if (status == null) begin
+        frp_log::error($sformatf("stimulus: case %s: the read never left the tracker", step));
+        return;
+      end
+      while (cycle < status.d_high + 8)
+        @(negedge core_clk);
+      ready_mode = READY_HIGH;
+      wait_flit(status_id);
+      unacknowledged = 0;
+      drain();
+
+      refused = flit_table[refused_id].message;
+      if (refused == null || !refused.record_dropped || refused.d_seen == NEVER) begin
+        frp_log::error($sformatf("stimulus: case %s: the record on VC 20 was not refused in a known cycle", step));
+        return;
+      end
+      if (!status.record_seen) begin
+        frp_log::error($sformatf("case %s: the read was not answered", step));
+        return;
+      end
+      if (status.record_d != refused.d_seen + distance)
+        frp_log::error($sformatf("stimulus: case %s: read decoded in cycle %0d, the refused message in cycle %0d",
+                                 step, status.record_d, refused.d_seen));
+      if (status.returned !== {62'd0, lost, 1'b1})
+        frp_log::error($sformatf("case %s: STATUS %h, expected %h, with the record refused in cycle %0d and the read in cycle %0d",
+                                 step, status.returned, {62'd0, lost, 1'b1}, refused.d_seen + 3,
+                                 status.record_d + 1));
+      $display("INFO case %s: record refused in cycle %0d, STATUS read in cycle %0d returned lost %b",
+               step, refused.d_seen + 3, status.record_d + 1, status.returned[1]);
+    endtask
+
+    // Each kind of drop sets the flag on its own, between core resets. A
+    // write to STATUS leaves it set.
+    task automatic lost_flag_cases();
+      int first_event;
+      int overflow_id;
+      expect_lost("before the first drop", 0, 0, 0, 0);
+
+      // VC overflow: sixteen slots of VC 7 held behind a reader backlog
+      first_event = model.events.size();
+      reader_backlog(7);
+      repeat (3)
+        send_packet(message(7, 5, 5));
+      send_packet(message(7, 5, 1));
+      send_flit(first_flit(7, 5, 1'b0));
+      overflow_id = last_flit_id;
+      send_flit(continuation(7, 5, 1'b1));
+      drain();
+      check_full_ring(overflow_id);
+      check_drops(first_event, EVENT_OVERFLOW, 7, 7);
+      expect_lost("VC overflow", 1, 1, 0, 0);
+      config_write(REG_STATUS, '0);
+      config_write(REG_STATUS, '1);
+      expect_lost("writes to STATUS after a VC overflow", 1, 1, 0, 0);
+      idle_core_reset();
+      expect_lost("core reset after a VC overflow", 0, 0, 0, 0);
+
+      // Trace record refused in the read's cycle D
+      refused_record(3, 1);
+      expect_lost("trace record refused", 1, 0, 1, 0);
+      idle_core_reset();
+      expect_lost("core reset after a refused trace record", 0, 0, 0, 0);
+
+      // Read response refused: two reads against a queue of three records
+      trace_everything(0);
+      config_read_wait(REG_IDENT);
+      ready_mode = READY_LOW;
+      wait_cycles(4);
+      for (int i = 0; i < 3; i++)
+        send_packet(message(i, 0, 1));
+      config_read(REG_IDENT);
+      config_read(REG_MESSAGES);
+      wait_sent();
+      wait_cycles(30);
+      ready_mode = READY_HIGH;
+      wait_cycles(20);
+      unacknowledged = 0;
+      expect_lost("read response refused", 1, 0, 0, 1);
+      idle_core_reset();
+      expect_lost("core reset after a refused read response", 0, 0, 0, 0);
+
+      // Trace record refused one cycle after the read's cycle D
+      refused_record(2, 0);
+      expect_lost("trace record refused before the read", 1, 0, 1, 0);
+      idle_core_reset();
+      expect_lost("core reset at the end", 0, 0, 0, 0);
+    endtask
+
+    task automatic run_lost_flag();
+      power_on();
+      lost_flag_cases();
+      finish_run();
+    endtask
+
     // ---- Back-to-back messages of every length pair ----
 
     task automatic run_back_to_back();
@@ -2405,6 +2570,7 @@
       "ready_toggle":    runner.run_ready_toggle();
       "trigger_latency": runner.run_trigger_latency();
       "scan_clock":      runner.run_scan_clock();
+      "lost_flag":       runner.run_lost_flag();
       default: begin
         $display("BENCH FAIL: no run named %s", test_name);
         $finish;
--- a/tb/frp_tb_pkg.sv
+++ b/tb/frp_tb_pkg.sv
@@ -48,6 +48,7 @@
   localparam int DATA_TRACKER        = 3;
   localparam int DATA_VC_DROPS       = 4;
   localparam int DATA_MESSAGES       = 5;
+  localparam int DATA_STATUS         = 6;
 
   localparam int NEVER = -1000000;
   localparam int ERROR_LIMIT = 12;
@@ -320,6 +321,7 @@
     bit           record_dropped;
     bit           trigger_seen;
     int           trigger_cycles [$];
+    logic [63:0]  returned;
 
     function new();
       index           = 0;
@@ -352,6 +354,7 @@
       record_seen     = 0;
       record_dropped  = 0;
       trigger_seen    = 0;
+      returned        = '0;
     endfunction
 
     function string describe();
@@ -378,6 +381,23 @@
     endfunction
   endclass
 
+  // A record or response refused by the output queue, with the cycles in
+  // which its push may have been made. One that is not certain belongs to a
+  // message whose record may never have been made.
+  class frp_refusal;
+    int low;
+    int high;
+    bit certain;
+    int generation;
+
+    function new(int low, int high, bit certain, int generation);
+      this.low        = low;
+      this.high       = high;
+      this.certain    = certain;
+      this.generation = generation;
+    endfunction
+  endclass
+
   // ==========================================================================
   // Reference model
   // ==========================================================================
@@ -947,9 +967,10 @@
       message.data_kind = DATA_EXACT;
       message.data      = '0;
       if (address == REG_IDENT) begin
-        message.data = {32'h4652_5000, 8'h00, 8'(FILTER_COUNT), 16'h1400};
+        message.data = {32'h4652_5000, 8'h00, 8'(FILTER_COUNT), 16'h1401};
       end else if (address == REG_STATUS) begin
-        message.data = 64'(aligned);
+        message.data_kind = DATA_STATUS;
+        message.data      = 64'(aligned);
       end else if (address == REG_TRACE_DROPS) begin
         message.data_kind = DATA_TRACE_DROPS;
       end else if (address == REG_RESPONSE_DROPS) begin
@@ -1086,6 +1107,9 @@
     logic [159:0] head_data;
     int         trace_drops;
     int         response_drops;
+    frp_refusal refusals [$];
+    int         status_reads;
+    int         status_open;
     int         records_seen;
     int         responses_seen;
     int         triggers_seen;
@@ -1116,6 +1140,8 @@
       head_data       = '0;
       trace_drops     = 0;
       response_drops  = 0;
+      status_reads    = 0;
+      status_open     = 0;
       records_seen    = 0;
       responses_seen  = 0;
       triggers_seen   = 0;
@@ -1144,6 +1170,7 @@
       trace_drops    = 0;
       response_drops = 0;
       last_pop       = NEVER;
+      refusals.delete();
       accepted_push.delete();
       accepted_pop.delete();
       reset_open       = 1;
@@ -1303,18 +1330,36 @@
       previous_push = accepted_push.size() > 0 ? accepted_push[accepted_push.size() - 1] : NEVER;
       foreach (skipped[i]) begin
         frp_message message;
-        bit         full;
+        frp_refusal refusal;
+        int         first;
+        int         last;
         message = skipped[i];
-        if (message.optional)
-          continue;
-        full = 0;
+        first   = NEVER;
+        last    = NEVER;
         for (int c = message.d_low + 3; c <= message.d_high + 3; c++)
           if (c > previous_push && c < push && occupancy(c) >= (message.is_response ? 4 : 3)
-              && (message.d_seen == NEVER || message.d_seen + 3 == c))
-            full = 1;
-        if (!full)
+              && (message.d_seen == NEVER || message.d_seen + 3 == c)) begin
+            if (first == NEVER)
+              first = c;
+            last = c;
+          end
+
+        // An optional message may have had no record, so its refusal is only possible
+        if (message.optional) begin
+          if (first != NEVER) begin
+            refusal = new(first, last, 0, message.generation);
+            refusals.push_back(refusal);
+          end
+          continue;
+        end
+        if (first == NEVER) begin
           frp_log::error($sformatf("cycle %0d: record of %s missing, but the queue was not full",
                                    cycle, message.describe()));
+          first = message.d_low + 3;
+          last  = message.d_high + 3;
+        end
+        refusal = new(first, last, 1, message.generation);
+        refusals.push_back(refusal);
         message.record_dropped = 1;
         if (message.is_response)
           response_drops++;
@@ -1342,7 +1387,10 @@
       logic [63:0] value;
       longint      low;
       longint      high;
-      value = data[63:0];
+      bit          lost_low;
+      bit          lost_high;
+      value            = data[63:0];
+      message.returned = value;
       case (message.data_kind)
         DATA_EXACT: begin
           if (value !== message.data)
@@ -1368,6 +1416,15 @@
             frp_log::error($sformatf("read of 0x%03h returned %0d, expected %0d..%0d (%s)",
                                      message.address, value, low, high, message.describe()));
         end
+        DATA_STATUS: begin
+          lost_range(message.generation, d, lost_low, lost_high);
+          status_reads++;
+          if (lost_low != lost_high)
+            status_open++;
+          if (value[63:2] !== '0 || value[0] !== message.data[0] || value[1] < lost_low || value[1] > lost_high)
+            frp_log::error($sformatf("read of STATUS returned %h, expected aligned %b and lost %0d..%0d (%s)",
+                                     value, message.data[0], lost_low, lost_high, message.describe()));
+        end
         DATA_VC_DROPS: begin
           for (int i = 0; i < 4; i++) begin
             model.tracker_range(message.generation, d, 0, 4 * message.data_index + i, low, high);
@@ -1381,6 +1438,31 @@
       endcase
     endfunction
 
+    // STATUS is read in D+1, so its lost bit holds every drop counted at or
+    // before the edge that ends D. An overflow decided in tracker cycle A is
+    // counted at the edge that ends A+1, and a refused push at the edge that
+    // ends its own cycle. Only drops since the packet's core reset count.
+    function void lost_range(int generation, int d, output bit low, output bit high);
+      low  = 0;
+      high = 0;
+      foreach (model.events[i]) begin
+        if (model.events[i].generation != generation || model.events[i].kind != EVENT_OVERFLOW)
+          continue;
+        if (model.events[i].a_high + 1 <= d)
+          low = 1;
+        if (model.events[i].a_low + 1 <= d)
+          high = 1;
+      end
+      foreach (refusals[i]) begin
+        if (refusals[i].generation != generation)
+          continue;
+        if (refusals[i].certain && refusals[i].high <= d)
+          low = 1;
+        if (refusals[i].low <= d)
+          high = 1;
+      end
+    endfunction
+
     // ---- Triggers ----
 
     // A one-cycle pulse is allowed only where a core reset reaches the
