--- a/rtl/fst_regs.sv
+++ b/rtl/fst_regs.sv
@@ -222,7 +222,7 @@
       INDEX_CTRL:         read_value = {31'd0, status_flushing};
       INDEX_START_SECTOR: read_value = {16'd0, c_start_sector};
       INDEX_STATUS:       read_value = {11'd0, status_entries, 7'd0, status_credits, 1'b0, status_waiting, status_armed, status_flushing};
-      INDEX_IRQ_STATUS:   read_value = {28'd0, irq_status};
+      INDEX_IRQ_STATUS:   read_value = {29'd0, irq_status[2:0]};
       INDEX_IRQ_ENABLE:   read_value = {28'd0, irq_enable};
       INDEX_TIMEOUT:      read_value = {16'd0, c_timeout};
       INDEX_EXPECTED:     read_value = {13'd0, status_frag, status_sector};
