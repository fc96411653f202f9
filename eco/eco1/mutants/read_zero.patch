diff -ruN a/rtl/fst_regs.sv b/rtl/fst_regs.sv
--- a/rtl/fst_regs.sv
+++ b/rtl/fst_regs.sv
@@ -225,7 +225,7 @@
       INDEX_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
       INDEX_TIMEOUT:      read_value = {16'd0, c_timeout};
       INDEX_EXPECTED:     read_value = {13'd0, status_frag, status_sector};
-      INDEX_FORMAT:       read_value = {31'd0, c_format};
+      INDEX_FORMAT:       read_value = 32'd0;
       default: begin
         if (ar_index[9:8] == 2'b01) begin
           read_value = {22'd0, coef_view[ar_index[7:3]][ar_index[2:0]]};
