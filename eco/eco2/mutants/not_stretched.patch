--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
@@ -79,7 +79,7 @@
       d_full    <= 1'b0;
     end else begin
       full_last <= take && word_full;
-      d_full    <= (take && word_full) || full_last;
+      d_full    <= take && word_full;
     end
   end
 
