diff -ruN a/rtl/fst_output.sv b/rtl/fst_output.sv
--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
@@ -25,6 +25,15 @@
 
   logic        take;
   logic [63:0] word_data;
+  logic        symmetric_late;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      symmetric_late <= 1'b1;
+    end else begin
+      symmetric_late <= symmetric;
+    end
+  end
 
   // Take a word only if a credit is left after the word now on det_*.
   // det_credit is kept out of this path so that the input has a whole cycle.
@@ -46,7 +55,7 @@
   always_comb begin
     for (int j = 0; j < 8; j++) begin
       word_data[8*j +: 8] = ow_data[8*j +: 8];
-      if (symmetric && ow_data[8*j +: 8] == 8'h80) begin
+      if (symmetric_late && ow_data[8*j +: 8] == 8'h80) begin
         word_data[8*j +: 8] = 8'h81;
       end
     end
