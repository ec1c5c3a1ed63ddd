diff -ru a/rtl/frp_pkg.sv b/rtl/frp_pkg.sv
--- a/rtl/frp_pkg.sv
+++ b/rtl/frp_pkg.sv
@@ -144,7 +144,7 @@
   localparam logic [11:0] FILTER_COUNT_OFFSET      = 12'h015;
   localparam int          FILTER_VECTOR_WORDS      = 10;
   localparam logic [31:0] IDENT_NAME               = 32'h4652_5000;
-  localparam logic [7:0]  IDENT_BASE               = 8'h17;
+  localparam logic [7:0]  IDENT_BASE               = 8'h19;
   localparam logic [7:0]  IDENT_METAL              = 8'h00;
   localparam logic [15:0] IDENT_VERSION            = {IDENT_BASE, IDENT_METAL};
 
