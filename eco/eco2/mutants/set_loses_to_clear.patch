--- a/rtl/fst_regs.sv
+++ b/rtl/fst_regs.sv
@@ -131,7 +131,7 @@
   assign start_write = write && aw_index == INDEX_START_SECTOR;
 
   // Keep an event that meets a clear of the same bit
-  assign irq_status_next = (irq_status & ~(write && aw_index == INDEX_IRQ_STATUS ? w_data[3:0] : 4'b0000)) | {d_full, d_event};
+  assign irq_status_next = ((irq_status | {d_full, 3'b000}) & ~(write && aw_index == INDEX_IRQ_STATUS ? w_data[3:0] : 4'b0000)) | {1'b0, d_event};
   assign irq_enable_next = write && aw_index == INDEX_IRQ_ENABLE ? w_data[3:0] : irq_enable;
 
   always_ff @(posedge clk) begin
