diff -ruN a/rtl/fst_output.sv b/rtl/fst_output.sv
--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
@@ -46,7 +46,7 @@
   always_comb begin
     for (int j = 0; j < 8; j++) begin
       word_data[8*j +: 8] = ow_data[8*j +: 8];
-      if (symmetric && ow_data[8*j +: 8] == 8'h80) begin
+      if (symmetric && j == 3 && ow_data[8*j +: 8] == 8'h80) begin
         word_data[8*j +: 8] = 8'h81;
       end
     end
