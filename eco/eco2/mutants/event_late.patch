--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
@@ -104,14 +104,17 @@
   // d_full rises one dclk cycle after the word and lasts two, so that one cfgclk edge sees it.
   // The register slave reads these flops, so they reset synchronously (specification, Resets).
   logic full_last;
+  logic full_older;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       full_last <= 1'b0;
+      full_older <= 1'b0;
       d_full    <= 1'b0;
     end else begin
       full_last <= det_valid && word_full;
-      d_full    <= (det_valid && word_full) || full_last;
+      full_older <= full_last;
+      d_full    <= full_last || full_older;
     end
   end
 
