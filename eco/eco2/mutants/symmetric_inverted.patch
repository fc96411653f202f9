--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
@@ -87,7 +87,7 @@
     if (!rst_n) begin
       word_wide <= 1'b0;
     end else if (take) begin
-      word_wide <= !symmetric;
+      word_wide <= symmetric;
     end
   end
 
