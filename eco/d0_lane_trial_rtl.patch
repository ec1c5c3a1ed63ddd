diff -ru a/rtl/frp.sv b/rtl/frp.sv
--- a/rtl/frp.sv
+++ b/rtl/frp.sv
@@ -83,6 +83,7 @@
       .rx_clock     (rx_clock[lane]),
       .scan_clock   (scan_clk),
       .scan_mode    (scan_mode),
+      .scan_en      (scan_en),
       .rx_reset_n   (rx_rst_n),
       .rx_valid     (rx_valid[lane]),
       .rx_data      (rx_data[32*lane +: 32]),
@@ -101,6 +102,7 @@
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
@@ -45,11 +46,22 @@
     assign head_data[32*lane +: 32] = storage[read_pointer];
     assign head_mark[lane] = storage_mark[read_pointer];
 
+    // Each entry loads behind a gate of its own. Synthesis infers no gate
+    // for these words, because the lane crossing's exception ends at them.
     // The MARK compare is made on entry to keep it off the pop path.
-    always_ff @(posedge clock) begin
-      if (push) begin
-        storage[write_pointer]      <= word_data[32*lane +: 32];
-        storage_mark[write_pointer] <= word_data[32*lane +: 32] == MARK_WORD;
+    logic [QUEUE_DEPTH-1:0] entry_clock;
+
+    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
+      frp_clock_gate u_entry_gate (
+        .clock       (clock),
+        .enable      (push && write_pointer == 3'(entry)),
+        .test_enable (scan_en),
+        .gated_clock (entry_clock[entry])
+      );
+
+      always_ff @(posedge entry_clock[entry]) begin
+        storage[entry]      <= word_data[32*lane +: 32];
+        storage_mark[entry] <= word_data[32*lane +: 32] == MARK_WORD;
       end
     end
 
diff -ru a/rtl/frp_config.sv b/rtl/frp_config.sv
--- a/rtl/frp_config.sv
+++ b/rtl/frp_config.sv
@@ -136,10 +136,21 @@
     end
   end
 
+  // Address, tag and value load only when they change, so that their clocks
+  // are gated. The word select loads every cycle, because it starts some of
+  // the latest paths and a gated clock would launch it later.
   always_ff @(posedge clock) begin
-    compare_address     <= packet_address;
-    compare_tag         <= packet_tag;
-    compare_value       <= message_flit[63:0];
+    if (differs(packet_address, compare_address)) begin
+      compare_address <= packet_address;
+    end
+    if (differs(packet_tag, compare_tag)) begin
+      compare_tag <= packet_tag;
+    end
+    for (int part = 0; part < 4; part++) begin
+      if (differs(message_flit[16*part +: 16], compare_value[16*part +: 16])) begin
+        compare_value[16*part +: 16] <= message_flit[16*part +: 16];
+      end
+    end
     compare_word_select <= 20'(32'd1 << packet_address[4:0]);
   end
 
@@ -175,6 +186,9 @@
   logic [7:0]  count_tag;
   logic [63:0] count_value;
   logic [63:0] filter_count_data;
+  logic [63:0] count_next;
+
+  assign count_next = compare_write ? compare_value : status_read_data | filter_compare_data;
 
   always_ff @(posedge clock) begin
     if (!core_reset_n) begin
@@ -189,9 +203,17 @@
   end
 
   always_ff @(posedge clock) begin
-    count_address <= compare_address;
-    count_tag     <= compare_tag;
-    count_value   <= compare_write ? compare_value : status_read_data | filter_compare_data;
+    if (differs(compare_address, count_address)) begin
+      count_address <= compare_address;
+    end
+    if (differs(compare_tag, count_tag)) begin
+      count_tag <= compare_tag;
+    end
+    for (int part = 0; part < 4; part++) begin
+      if (differs(count_next[16*part +: 16], count_value[16*part +: 16])) begin
+        count_value[16*part +: 16] <= count_next[16*part +: 16];
+      end
+    end
   end
 
   assign count_word   = count_address[4:0];
@@ -209,6 +231,7 @@
   // --------------------------------------------------------------------------
 
   logic [63:0] response_value;
+  logic [63:0] response_next;
   logic        response_trace_drops;
   logic        response_response_drops;
 
@@ -220,10 +243,20 @@
     end
   end
 
+  assign response_next = count_value | filter_count_data;
+
   always_ff @(posedge clock) begin
-    response_address        <= count_address;
-    response_tag            <= count_tag;
-    response_value          <= count_value | filter_count_data;
+    if (differs(count_address, response_address)) begin
+      response_address <= count_address;
+    end
+    if (differs(count_tag, response_tag)) begin
+      response_tag <= count_tag;
+    end
+    for (int part = 0; part < 4; part++) begin
+      if (differs(response_next[16*part +: 16], response_value[16*part +: 16])) begin
+        response_value[16*part +: 16] <= response_next[16*part +: 16];
+      end
+    end
     response_trace_drops    <= count_address == ADDRESS_TRACE_DROPS;
     response_response_drops <= count_address == ADDRESS_RESPONSE_DROPS;
   end
diff -ru a/rtl/frp_header_decoder.sv b/rtl/frp_header_decoder.sv
--- a/rtl/frp_header_decoder.sv
+++ b/rtl/frp_header_decoder.sv
@@ -43,18 +43,29 @@
   // Summary register
   // --------------------------------------------------------------------------
 
+  logic [95:0] summary_next;
+
+  assign summary_next[95:91] = message_vc;
+  assign summary_next[90:88] = message_class;
+  assign summary_next[87:85] = message_length;
+  assign summary_next[84:79] = message_flit[111:106];
+  assign summary_next[78:33] = take_address ? message_flit[77:32] : 46'd0;
+  assign summary_next[32:21] = message_flit[105:94];
+  assign summary_next[20:13] = message_flit[93:86];
+  assign summary_next[12:5]  = message_flit[85:78];
+  assign summary_next[4:2]   = take_cache_state ? message_flit[31:29] : 3'd0;
+  assign summary_next[1]     = take_poison & message_flit[28];
+  assign summary_next[0]     = ~length_legal;
+
+  // Each 12-bit part loads only when it changes, so that its clock is gated
+  localparam int PART_WIDTH = 12;
+
   always_ff @(posedge clock) begin
-    summary[95:91] <= message_vc;
-    summary[90:88] <= message_class;
-    summary[87:85] <= message_length;
-    summary[84:79] <= message_flit[111:106];
-    summary[78:33] <= take_address ? message_flit[77:32] : 46'd0;
-    summary[32:21] <= message_flit[105:94];
-    summary[20:13] <= message_flit[93:86];
-    summary[12:5]  <= message_flit[85:78];
-    summary[4:2]   <= take_cache_state ? message_flit[31:29] : 3'd0;
-    summary[1]     <= take_poison & message_flit[28];
-    summary[0]     <= ~length_legal;
+    for (int part = 0; part < 96 / PART_WIDTH; part++) begin
+      if (differs(summary_next[PART_WIDTH*part +: PART_WIDTH], summary[PART_WIDTH*part +: PART_WIDTH])) begin
+        summary[PART_WIDTH*part +: PART_WIDTH] <= summary_next[PART_WIDTH*part +: PART_WIDTH];
+      end
+    end
   end
 
 endmodule
diff -ru a/rtl/frp_lane_rx.sv b/rtl/frp_lane_rx.sv
--- a/rtl/frp_lane_rx.sv
+++ b/rtl/frp_lane_rx.sv
@@ -7,6 +7,7 @@
   input  logic        rx_clock,
   input  logic        scan_clock,
   input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        rx_reset_n,
   input  logic        rx_valid,
   input  logic [31:0] rx_data,
@@ -73,9 +74,18 @@
     end
   end
 
-  always_ff @(posedge lane_clock) begin
-    if (write_enable) begin
-      storage[write_binary[2:0]] <= capture_data;
+  logic [7:0] entry_clock;
+
+  for (genvar entry = 0; entry < 8; entry++) begin : gen_entry
+    frp_clock_gate u_entry_gate (
+      .clock       (lane_clock),
+      .enable      (write_enable && write_binary[2:0] == 3'(entry)),
+      .test_enable (scan_en),
+      .gated_clock (entry_clock[entry])
+    );
+
+    always_ff @(posedge entry_clock[entry]) begin
+      storage[entry] <= capture_data;
     end
   end
 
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
 
@@ -168,4 +168,19 @@
   localparam int          TIMESTAMP_WIDTH          = 48;
   localparam int          OUTPUT_QUEUE_DEPTH       = 4;
 
+  // ==========================================================================
+  // Loads on change
+  // ==========================================================================
+
+  // A register that loads only where its next value differs from its own
+  // takes this test. An unknown compare counts as a difference, so that a
+  // four-state simulation loads x where a register that loads every cycle
+  // would.
+  function automatic logic differs(input logic [63:0] next, input logic [63:0] held);
+    if (next == held) begin
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
 endpackage
diff -ru a/rtl/frp_trace_packer.sv b/rtl/frp_trace_packer.sv
--- a/rtl/frp_trace_packer.sv
+++ b/rtl/frp_trace_packer.sv
@@ -43,12 +43,36 @@
   logic [95:0]  summary_count;
   logic [95:0]  summary_record;
 
+  // Each stage loads the upper timestamp bits, and each 12-bit part of the
+  // summary, only where they differ from what the stage holds. The next
+  // state is that of a plain delay line, and the clocks of the parts that
+  // hold are gated.
+  localparam int TIMESTAMP_LOW = 4;
+  localparam int PART_WIDTH    = 12;
+
   always_ff @(posedge clock) begin
-    timestamp_compare <= timestamp;
-    timestamp_count   <= timestamp_compare;
-    timestamp_record  <= timestamp_count;
-    summary_count     <= summary;
-    summary_record    <= summary_count;
+    timestamp_compare[TIMESTAMP_LOW-1:0] <= timestamp[TIMESTAMP_LOW-1:0];
+    timestamp_count[TIMESTAMP_LOW-1:0]   <= timestamp_compare[TIMESTAMP_LOW-1:0];
+    timestamp_record[TIMESTAMP_LOW-1:0]  <= timestamp_count[TIMESTAMP_LOW-1:0];
+
+    if (differs(timestamp[47:TIMESTAMP_LOW], timestamp_compare[47:TIMESTAMP_LOW])) begin
+      timestamp_compare[47:TIMESTAMP_LOW] <= timestamp[47:TIMESTAMP_LOW];
+    end
+    if (differs(timestamp_compare[47:TIMESTAMP_LOW], timestamp_count[47:TIMESTAMP_LOW])) begin
+      timestamp_count[47:TIMESTAMP_LOW] <= timestamp_compare[47:TIMESTAMP_LOW];
+    end
+    if (differs(timestamp_count[47:TIMESTAMP_LOW], timestamp_record[47:TIMESTAMP_LOW])) begin
+      timestamp_record[47:TIMESTAMP_LOW] <= timestamp_count[47:TIMESTAMP_LOW];
+    end
+
+    for (int part = 0; part < 96 / PART_WIDTH; part++) begin
+      if (differs(summary[PART_WIDTH*part +: PART_WIDTH], summary_count[PART_WIDTH*part +: PART_WIDTH])) begin
+        summary_count[PART_WIDTH*part +: PART_WIDTH] <= summary[PART_WIDTH*part +: PART_WIDTH];
+      end
+      if (differs(summary_count[PART_WIDTH*part +: PART_WIDTH], summary_record[PART_WIDTH*part +: PART_WIDTH])) begin
+        summary_record[PART_WIDTH*part +: PART_WIDTH] <= summary_count[PART_WIDTH*part +: PART_WIDTH];
+      end
+    end
   end
 
   logic         record_request;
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
 
