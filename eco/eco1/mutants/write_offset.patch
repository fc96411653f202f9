diff -ruN a/rtl/fst_regs.sv b/rtl/fst_regs.sv
--- a/rtl/fst_regs.sv
+++ b/rtl/fst_regs.sv
@@ -154,7 +154,7 @@
       if (write && aw_index == INDEX_TIMEOUT) begin
         c_timeout <= w_data[15:0];
       end
-      if (write && aw_index == INDEX_FORMAT) begin
+      if (write && aw_index == INDEX_FORMAT + 10'd1) begin
         c_format <= w_data[0];
       end
       irq_status <= irq_status_next;
