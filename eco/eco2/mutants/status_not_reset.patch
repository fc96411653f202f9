--- a/rtl/fst_regs.sv
+++ b/rtl/fst_regs.sv
@@ -141,7 +141,7 @@
       c_start_sector <= '0;
       c_timeout      <= 16'd1024;
       c_format       <= 1'b1;
-      irq_status     <= '0;
+      irq_status     <= {irq_status[3], 3'b000};
       irq_enable     <= '0;
       irq            <= 1'b0;
     end else begin
