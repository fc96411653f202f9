diff -ruN a/rtl/batiste_fst.sv b/rtl/batiste_fst.sv
--- a/rtl/batiste_fst.sv
+++ b/rtl/batiste_fst.sv
@@ -192,6 +192,7 @@
   logic                  c_flush_arm;
   logic [15:0]           c_start_sector;
   logic [15:0]           c_timeout;
+  logic                  c_format;
   logic [32*TAPS*10-1:0] c_coef;
   logic [31:0]           d_status;
   logic [2:0]            d_event;
@@ -225,6 +226,7 @@
     .c_flush_arm   (c_flush_arm),
     .c_start_sector(c_start_sector),
     .c_timeout     (c_timeout),
+    .c_format      (c_format),
     .c_coef        (c_coef)
   );
 
@@ -405,6 +407,7 @@
     .ow_sector       (ow_sector),
     .ow_abort        (ow_abort),
     .det_credit      (det_credit),
+    .symmetric       (c_format),
     .det_valid       (det_valid),
     .det_data        (det_data),
     .det_count       (det_count),
diff -ruN a/rtl/fst_output.sv b/rtl/fst_output.sv
--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
@@ -12,6 +12,7 @@
   input  logic [15:0] ow_sector,
   input  logic        ow_abort,
   input  logic        det_credit,
+  input  logic        symmetric,
   output logic        det_valid,
   output logic [63:0] det_data,
   output logic [3:0]  det_count,
@@ -22,7 +23,8 @@
   output logic [4:0]  credits
 );
 
-  logic take;
+  logic        take;
+  logic [63:0] word_data;
 
   // Take a word only if a credit is left after the word now on det_*.
   // det_credit is kept out of this path so that the input has a whole cycle.
@@ -38,6 +40,18 @@
     end
   end
 
+  // Map -128 to -127 in the symmetric format
+  // The lanes saturate to -128 .. 127, so this is saturation to -127 .. 127. It is applied
+  // here, where all lanes of a word pass one edge, so that a word never mixes the two ranges.
+  always_comb begin
+    for (int j = 0; j < 8; j++) begin
+      word_data[8*j +: 8] = ow_data[8*j +: 8];
+      if (symmetric && ow_data[8*j +: 8] == 8'h80) begin
+        word_data[8*j +: 8] = 8'h81;
+      end
+    end
+  end
+
   // Register the word
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -51,7 +65,7 @@
     end else begin
       det_valid <= take;
       if (take) begin
-        det_data         <= ow_data;
+        det_data         <= word_data;
         det_count        <= ow_count;
         det_frag_start   <= ow_frag_start;
         det_sector_start <= ow_sector_start;
diff -ruN a/rtl/fst_regs.sv b/rtl/fst_regs.sv
--- a/rtl/fst_regs.sv
+++ b/rtl/fst_regs.sv
@@ -33,6 +33,7 @@
   output logic                  c_flush_arm,
   output logic [15:0]           c_start_sector,
   output logic [15:0]           c_timeout,
+  output logic                  c_format,
   output logic [32*TAPS*10-1:0] c_coef
 );
 
@@ -46,6 +47,7 @@
   localparam logic [9:0] INDEX_IRQ_ENABLE   = 10'h005;
   localparam logic [9:0] INDEX_TIMEOUT      = 10'h006;
   localparam logic [9:0] INDEX_EXPECTED     = 10'h007;
+  localparam logic [9:0] INDEX_FORMAT       = 10'h008;
 
   // Unpack dclk status
   logic        status_flushing;
@@ -137,6 +139,7 @@
       c_flush_arm    <= 1'b0;
       c_start_sector <= '0;
       c_timeout      <= 16'd1024;
+      c_format       <= 1'b1;
       irq_status     <= '0;
       irq_enable     <= '0;
       irq            <= 1'b0;
@@ -151,6 +154,9 @@
       if (write && aw_index == INDEX_TIMEOUT) begin
         c_timeout <= w_data[15:0];
       end
+      if (write && aw_index == INDEX_FORMAT) begin
+        c_format <= w_data[0];
+      end
       irq_status <= irq_status_next;
       irq_enable <= irq_enable_next;
       irq        <= |(irq_status_next & irq_enable_next);
@@ -219,6 +225,7 @@
       INDEX_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
       INDEX_TIMEOUT:      read_value = {16'd0, c_timeout};
       INDEX_EXPECTED:     read_value = {13'd0, status_frag, status_sector};
+      INDEX_FORMAT:       read_value = {31'd0, c_format};
       default: begin
         if (ar_index[9:8] == 2'b01) begin
           read_value = {22'd0, coef_view[ar_index[7:3]][ar_index[2:0]]};
