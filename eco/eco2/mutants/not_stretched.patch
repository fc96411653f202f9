--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
@@ -111,7 +111,7 @@
       d_full    <= 1'b0;
     end else begin
       full_last <= det_valid && word_full;
-      d_full    <= (det_valid && word_full) || full_last;
+      d_full    <= det_valid && word_full;
     end
   end
 
