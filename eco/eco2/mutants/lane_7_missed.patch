--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
@@ -61,7 +61,7 @@
 
   always_comb begin
     word_full = 1'b0;
-    for (int j = 0; j < 8; j++) begin
+    for (int j = 0; j < 7; j++) begin
       if (word_data[8*j +: 8] == 8'h7f || word_data[8*j +: 8] == (symmetric ? 8'h81 : 8'h80)) begin
         word_full = 1'b1;
       end
