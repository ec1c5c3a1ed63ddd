--- a/rtl/frp_pkg.sv
+++ b/rtl/frp_pkg.sv
@@ -145,7 +145,7 @@
   localparam int          FILTER_VECTOR_WORDS      = 10;
   localparam logic [31:0] IDENT_NAME               = 32'h4652_5000;
   localparam logic [7:0]  IDENT_BASE               = 8'h14;
-  localparam logic [7:0]  IDENT_METAL              = 8'h00;
+  localparam logic [7:0]  IDENT_METAL              = 8'h01;
   localparam logic [15:0] IDENT_VERSION            = {IDENT_BASE, IDENT_METAL};
 
   // ==========================================================================
--- a/rtl/frp_vc_tracker.sv
+++ b/rtl/frp_vc_tracker.sv
@@ -26,7 +26,8 @@
   output logic [63:0]  drop_word,
   output logic [31:0]  protocol_errors,
   output logic [31:0]  overflow_drops,
-  output logic [31:0]  link_aborts
+  output logic [31:0]  link_aborts,
+  output logic         overflow_event
 );
 
   // ==========================================================================
@@ -286,6 +287,8 @@
     end
   end
 
+  assign overflow_event = overflow_pending;
+
   // ==========================================================================
   // Write request and descriptor registers
   // ==========================================================================
--- a/rtl/frp_trace_packer.sv
+++ b/rtl/frp_trace_packer.sv
@@ -24,6 +24,8 @@
 
   output logic [31:0]                  trace_drops,
   output logic [31:0]                  response_drops,
+  output logic                         trace_drop_event,
+  output logic                         response_drop_event,
 
   output logic                         trace_valid,
   output logic [159:0]                 trace_data,
@@ -78,15 +80,18 @@
   assign response_accept = response_valid & (occupancy <= 3'd3);
   assign push            = record_accept | response_accept;
 
+  assign trace_drop_event    = record_request & ~record_accept;
+  assign response_drop_event = response_valid & ~response_accept;
+
   always_ff @(posedge clock) begin
     if (!core_reset_n) begin
       trace_drops    <= '0;
       response_drops <= '0;
     end else begin
-      if (record_request & ~record_accept) begin
+      if (trace_drop_event) begin
         trace_drops <= trace_drops + 32'd1;
       end
-      if (response_valid & ~response_accept) begin
+      if (response_drop_event) begin
         response_drops <= response_drops + 32'd1;
       end
     end
--- a/rtl/frp_config.sv
+++ b/rtl/frp_config.sv
@@ -41,6 +41,9 @@
   input  logic [63:0]                   drop_word,
   input  logic [31:0]                   trace_drops,
   input  logic [31:0]                   response_drops,
+  input  logic                          overflow_event,
+  input  logic                          trace_drop_event,
+  input  logic                          response_drop_event,
 
   output logic                          response_valid,
   output logic [11:0]                   response_address,
@@ -93,6 +96,22 @@
   assign decode_data  = {64{core_reset_n}} & message_flit[63:0];
 
   // --------------------------------------------------------------------------
+  // Loss flag
+  // --------------------------------------------------------------------------
+
+  // Set at the edge at which OVERFLOW_DROPS, TRACE_DROPS or RESPONSE_DROPS
+  // counts, and cleared only by the core reset.
+  logic lost;
+
+  always_ff @(posedge clock) begin
+    if (!core_reset_n) begin
+      lost <= 1'b0;
+    end else begin
+      lost <= lost | overflow_event | trace_drop_event | response_drop_event;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Stage D+1
   // --------------------------------------------------------------------------
 
@@ -130,7 +149,7 @@
   always_comb begin
     status_read_data = '0;
     status_read_data |= {64{compare_address == ADDRESS_IDENT}} & ident_value;
-    status_read_data |= {64{compare_address == ADDRESS_STATUS}} & {63'd0, aligned};
+    status_read_data |= {64{compare_address == ADDRESS_STATUS}} & {62'd0, lost, aligned};
     status_read_data |= {64{compare_address == ADDRESS_PROTOCOL_ERRORS}} & {32'd0, protocol_errors};
     status_read_data |= {64{compare_address == ADDRESS_OVERFLOW_DROPS}} & {32'd0, overflow_drops};
     status_read_data |= {64{compare_address == ADDRESS_LINK_ABORTS}} & {32'd0, link_aborts};
--- a/rtl/frp.sv
+++ b/rtl/frp.sv
@@ -129,6 +129,7 @@
   logic [31:0]  protocol_errors;
   logic [31:0]  overflow_drops;
   logic [31:0]  link_aborts;
+  logic         overflow_event;
 
   frp_vc_tracker u_vc_tracker (
     .clock            (core_clock),
@@ -151,7 +152,8 @@
     .drop_word        (drop_word),
     .protocol_errors  (protocol_errors),
     .overflow_drops   (overflow_drops),
-    .link_aborts      (link_aborts)
+    .link_aborts      (link_aborts),
+    .overflow_event   (overflow_event)
   );
 
   logic       head_valid;
@@ -249,6 +251,8 @@
   logic [FILTER_COUNT-1:0][63:0] count_read_data;
   logic [31:0]                   trace_drops;
   logic [31:0]                   response_drops;
+  logic                          trace_drop_event;
+  logic                          response_drop_event;
   logic                          response_valid;
   logic [11:0]                   response_address;
   logic [7:0]                    response_tag;
@@ -283,6 +287,9 @@
     .drop_word           (drop_word),
     .trace_drops         (trace_drops),
     .response_drops      (response_drops),
+    .overflow_event      (overflow_event),
+    .trace_drop_event    (trace_drop_event),
+    .response_drop_event (response_drop_event),
     .response_valid      (response_valid),
     .response_address    (response_address),
     .response_tag        (response_tag),
@@ -339,23 +346,25 @@
   end
 
   frp_trace_packer #(.FILTER_COUNT(FILTER_COUNT)) u_trace_packer (
-    .clock            (core_clock),
-    .core_reset_n     (core_reset_n),
-    .timestamp        (timestamp_register),
-    .summary          (summary),
-    .hit              (hit),
-    .trace_request    (trace_request),
-    .trigger_request  (trigger_request),
-    .response_valid   (response_valid),
-    .response_address (response_address),
-    .response_tag     (response_tag),
-    .response_data    (response_data),
-    .trace_drops      (trace_drops),
-    .response_drops   (response_drops),
-    .trace_valid      (trace_valid),
-    .trace_data       (trace_data),
-    .trace_ready      (trace_ready),
-    .trigger          (trigger)
+    .clock               (core_clock),
+    .core_reset_n        (core_reset_n),
+    .timestamp           (timestamp_register),
+    .summary             (summary),
+    .hit                 (hit),
+    .trace_request       (trace_request),
+    .trigger_request     (trigger_request),
+    .response_valid      (response_valid),
+    .response_address    (response_address),
+    .response_tag        (response_tag),
+    .response_data       (response_data),
+    .trace_drops         (trace_drops),
+    .response_drops      (response_drops),
+    .trace_drop_event    (trace_drop_event),
+    .response_drop_event (response_drop_event),
+    .trace_valid         (trace_valid),
+    .trace_data          (trace_data),
+    .trace_ready         (trace_ready),
+    .trigger             (trigger)
   );
 
 endmodule
