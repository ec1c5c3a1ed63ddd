diff -ru a/tb/frp_tb_pkg.sv b/tb/frp_tb_pkg.sv
--- a/tb/frp_tb_pkg.sv
+++ b/tb/frp_tb_pkg.sv
@@ -967,7 +967,7 @@
       message.data_kind = DATA_EXACT;
       message.data      = '0;
       if (address == REG_IDENT) begin
-        message.data = {32'h4652_5000, 8'h00, 8'(FILTER_COUNT), 16'h1700};
+        message.data = {32'h4652_5000, 8'h00, 8'(FILTER_COUNT), 16'h1900};
       end else if (address == REG_STATUS) begin
         message.data_kind = DATA_STATUS;
         message.data      = 64'(aligned);
