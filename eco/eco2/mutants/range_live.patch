--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
@@ -94,7 +94,7 @@
   always_comb begin
     word_full = 1'b0;
     for (int j = 0; j < 8; j++) begin
-      if (det_data[8*j +: 8] == 8'h7f || det_data[8*j +: 8] == 8'h80 || (!word_wide && det_data[8*j +: 8] == 8'h81)) begin
+      if (det_data[8*j +: 8] == 8'h7f || det_data[8*j +: 8] == 8'h80 || (symmetric && det_data[8*j +: 8] == 8'h81)) begin
         word_full = 1'b1;
       end
     end
