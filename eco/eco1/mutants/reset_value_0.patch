diff -ruN a/rtl/fst_regs.sv b/rtl/fst_regs.sv
--- a/rtl/fst_regs.sv
+++ b/rtl/fst_regs.sv
@@ -139,7 +139,7 @@
       c_flush_arm    <= 1'b0;
       c_start_sector <= '0;
       c_timeout      <= 16'd1024;
-      c_format       <= 1'b1;
+      c_format       <= 1'b0;
       irq_status     <= '0;
       irq_enable     <= '0;
       irq            <= 1'b0;
