--- a/rtl/fst_regs.sv
+++ b/rtl/fst_regs.sv
@@ -160,7 +160,7 @@
       end
       irq_status <= irq_status_next;
       irq_enable <= irq_enable_next;
-      irq        <= |(irq_status_next & irq_enable_next);
+      irq        <= |(irq_status_next & {1'b1, irq_enable_next[2:0]});
     end
   end
 
