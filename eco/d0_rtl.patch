diff -ru a/rtl/frp.sv b/rtl/frp.sv
--- a/rtl/frp.sv
+++ b/rtl/frp.sv
@@ -101,6 +101,7 @@
   frp_align u_align (
     .clock        (core_clock),
     .link_reset_n (link_reset_n),
+    .scan_en      (scan_en),
     .word_valid   (word_valid),
     .word_data    (word_data),
     .word_pop     (word_pop),
diff -ru a/rtl/frp_align.sv b/rtl/frp_align.sv
--- a/rtl/frp_align.sv
+++ b/rtl/frp_align.sv
@@ -8,6 +8,7 @@
 (
   input  logic         clock,
   input  logic         link_reset_n,
+  input  logic         scan_en,
   input  logic [3:0]   word_valid,
   input  logic [127:0] word_data,
   output logic [3:0]   word_pop,
@@ -45,12 +46,28 @@
     assign head_data[32*lane +: 32] = storage[read_pointer];
     assign head_mark[lane] = storage_mark[read_pointer];
 
+    // Each entry loads behind a gate of its own. Synthesis infers no gate
+    // for these words, because the lane crossing's exception ends at them.
     // The MARK compare is made on entry to keep it off the pop path.
-    always_ff @(posedge clock) begin
-      if (push) begin
-        storage[write_pointer]      <= word_data[32*lane +: 32];
-        storage_mark[write_pointer] <= word_data[32*lane +: 32] == MARK_WORD;
+    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
+      logic        entry_clock;
+      logic [31:0] storage_word;
+      logic        storage_word_mark;
+
+      frp_clock_gate u_entry_gate (
+        .clock       (clock),
+        .enable      (push && write_pointer == 3'(entry)),
+        .test_enable (scan_en),
+        .gated_clock (entry_clock)
+      );
+
+      always_ff @(posedge entry_clock) begin
+        storage_word      <= word_data[32*lane +: 32];
+        storage_word_mark <= word_data[32*lane +: 32] == MARK_WORD;
       end
+
+      assign storage[entry]      = storage_word;
+      assign storage_mark[entry] = storage_word_mark;
     end
 
     always_ff @(posedge clock) begin
diff -ru a/rtl/frp_pkg.sv b/rtl/frp_pkg.sv
--- a/rtl/frp_pkg.sv
+++ b/rtl/frp_pkg.sv
@@ -144,7 +144,7 @@
   localparam logic [11:0] FILTER_COUNT_OFFSET      = 12'h015;
   localparam int          FILTER_VECTOR_WORDS      = 10;
   localparam logic [31:0] IDENT_NAME               = 32'h4652_5000;
-  localparam logic [7:0]  IDENT_BASE               = 8'h16;
+  localparam logic [7:0]  IDENT_BASE               = 8'h17;
   localparam logic [7:0]  IDENT_METAL              = 8'h00;
   localparam logic [15:0] IDENT_VERSION            = {IDENT_BASE, IDENT_METAL};
 
diff -ru a/rtl/frp_vc_tracker.sv b/rtl/frp_vc_tracker.sv
--- a/rtl/frp_vc_tracker.sv
+++ b/rtl/frp_vc_tracker.sv
@@ -235,13 +235,16 @@
 
     assign drop_sum = {1'b0, drop_count[vc]} + {15'd0, drop_pending[vc]};
 
+    // Loaded only while a drop is pending
     always_ff @(posedge clock) begin
       if (!core_reset_n) begin
         drop_count[vc] <= '0;
-      end else if (drop_sum[16]) begin
-        drop_count[vc] <= 16'hFFFF;
-      end else begin
-        drop_count[vc] <= drop_sum[15:0];
+      end else if (drop_pending[vc] != 2'd0) begin
+        if (drop_sum[16]) begin
+          drop_count[vc] <= 16'hFFFF;
+        end else begin
+          drop_count[vc] <= drop_sum[15:0];
+        end
       end
     end
 
@@ -275,15 +278,22 @@
     end
   end
 
+  // Counters load only while a count is pending
   always_ff @(posedge clock) begin
     if (!core_reset_n) begin
       protocol_errors <= '0;
       overflow_drops  <= '0;
       link_aborts     <= '0;
     end else begin
-      protocol_errors <= protocol_errors + {30'd0, protocol_pending};
-      overflow_drops  <= overflow_drops + {31'd0, overflow_pending};
-      link_aborts     <= link_aborts + {26'd0, abort_pending};
+      if (protocol_pending != 2'd0) begin
+        protocol_errors <= protocol_errors + {30'd0, protocol_pending};
+      end
+      if (overflow_pending) begin
+        overflow_drops <= overflow_drops + {31'd0, overflow_pending};
+      end
+      if (abort_pending != 6'd0) begin
+        link_aborts <= link_aborts + {26'd0, abort_pending};
+      end
     end
   end
 
