--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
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
 
