--- a/rtl/fst_regs.sv
+++ b/rtl/fst_regs.sv
@@ -142,7 +142,7 @@
       c_timeout      <= 16'd1024;
       c_format       <= 1'b1;
       irq_status     <= '0;
-      irq_enable     <= '0;
+      irq_enable     <= 4'b1000;
       irq            <= 1'b0;
     end else begin
       if (flush_write || start_write) begin
