--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
@@ -94,7 +94,7 @@
   always_comb begin
     word_full = 1'b0;
     for (int j = 0; j < 8; j++) begin
-      if (det_data[8*j +: 8] == 8'h7f || det_data[8*j +: 8] == 8'h80 || (!word_wide && det_data[8*j +: 8] == 8'h81)) begin
+      if (word_data[8*j +: 8] == 8'h7f || word_data[8*j +: 8] == (symmetric ? 8'h81 : 8'h80)) begin
         word_full = 1'b1;
       end
     end
@@ -110,8 +110,8 @@
       full_last <= 1'b0;
       d_full    <= 1'b0;
     end else begin
-      full_last <= det_valid && word_full;
-      d_full    <= (det_valid && word_full) || full_last;
+      full_last <= take && word_full;
+      d_full    <= (take && word_full) || full_last;
     end
   end
 
