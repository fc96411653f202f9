--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
@@ -86,7 +86,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       word_wide <= 1'b0;
-    end else if (take) begin
+    end else if (det_valid) begin
       word_wide <= !symmetric;
     end
   end
