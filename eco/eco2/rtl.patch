--- a/rtl/batiste_fst.sv
+++ b/rtl/batiste_fst.sv
@@ -196,6 +196,7 @@
   logic [32*TAPS*10-1:0] c_coef;
   logic [31:0]           d_status;
   logic [2:0]            d_event;
+  logic                  d_full;
 
   fst_regs #(.TAPS(TAPS)) u_regs (
     .clk           (clk_c),
@@ -221,6 +222,7 @@
     .irq           (irq),
     .d_status      (d_status),
     .d_event       (d_event),
+    .d_full        (d_full),
     .c_live        (c_live),
     .c_flush_toggle(c_flush_toggle),
     .c_flush_arm   (c_flush_arm),
@@ -408,6 +410,7 @@
     .ow_abort        (ow_abort),
     .det_credit      (det_credit),
     .symmetric       (c_format),
+    .d_full          (d_full),
     .det_valid       (det_valid),
     .det_data        (det_data),
     .det_count       (det_count),
--- a/rtl/fst_output.sv
+++ b/rtl/fst_output.sv
@@ -13,6 +13,7 @@
   input  logic        ow_abort,
   input  logic        det_credit,
   input  logic        symmetric,
+  output logic        d_full,
   output logic        det_valid,
   output logic [63:0] det_data,
   output logic [3:0]  det_count,
@@ -75,4 +76,43 @@
     end
   end
 
+  // Find a sample at a limit of the word's range
+  // The test reads the word on det_* with the range it was registered with: +127 in either
+  // range, -127 in the symmetric one and -128 in the other (which the symmetric map never
+  // sends, so it counts in both).
+  logic word_wide;
+  logic word_full;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      word_wide <= 1'b0;
+    end else if (take) begin
+      word_wide <= !symmetric;
+    end
+  end
+
+  always_comb begin
+    word_full = 1'b0;
+    for (int j = 0; j < 8; j++) begin
+      if (det_data[8*j +: 8] == 8'h7f || det_data[8*j +: 8] == 8'h80 || (!word_wide && det_data[8*j +: 8] == 8'h81)) begin
+        word_full = 1'b1;
+      end
+    end
+  end
+
+  // Stretch the event to two cycles for the register slave
+  // d_full rises one dclk cycle after the word and lasts two, so that one cfgclk edge sees it.
+  // The register slave reads these flops, so they reset synchronously (specification, Resets).
+  logic full_last;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      full_last <= 1'b0;
+      d_full    <= 1'b0;
+    end else begin
+      full_last <= det_valid && word_full;
+      d_full    <= (det_valid && word_full) || full_last;
+    end
+  end
+
 endmodule
--- a/rtl/fst_regs.sv
+++ b/rtl/fst_regs.sv
@@ -28,6 +28,7 @@
 
   input  logic [31:0]           d_status,
   input  logic [2:0]            d_event,
+  input  logic                  d_full,
   output logic                  c_live,
   output logic                  c_flush_toggle,
   output logic                  c_flush_arm,
@@ -119,10 +120,10 @@
   end
 
   // Control registers
-  logic [2:0] irq_status;
-  logic [2:0] irq_enable;
-  logic [2:0] irq_status_next;
-  logic [2:0] irq_enable_next;
+  logic [3:0] irq_status;
+  logic [3:0] irq_enable;
+  logic [3:0] irq_status_next;
+  logic [3:0] irq_enable_next;
   logic       flush_write;
   logic       start_write;
 
@@ -130,8 +131,8 @@
   assign start_write = write && aw_index == INDEX_START_SECTOR;
 
   // Keep an event that meets a clear of the same bit
-  assign irq_status_next = (irq_status & ~(write && aw_index == INDEX_IRQ_STATUS ? w_data[2:0] : 3'b000)) | d_event;
-  assign irq_enable_next = write && aw_index == INDEX_IRQ_ENABLE ? w_data[2:0] : irq_enable;
+  assign irq_status_next = (irq_status & ~(write && aw_index == INDEX_IRQ_STATUS ? w_data[3:0] : 4'b0000)) | {d_full, d_event};
+  assign irq_enable_next = write && aw_index == INDEX_IRQ_ENABLE ? w_data[3:0] : irq_enable;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -221,8 +222,8 @@
       INDEX_CTRL:         read_value = {31'd0, status_flushing};
       INDEX_START_SECTOR: read_value = {16'd0, c_start_sector};
       INDEX_STATUS:       read_value = {11'd0, status_entries, 7'd0, status_credits, 1'b0, status_waiting, status_armed, status_flushing};
-      INDEX_IRQ_STATUS:   read_value = {29'd0, irq_status};
-      INDEX_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
+      INDEX_IRQ_STATUS:   read_value = {28'd0, irq_status};
+      INDEX_IRQ_ENABLE:   read_value = {28'd0, irq_enable};
       INDEX_TIMEOUT:      read_value = {16'd0, c_timeout};
       INDEX_EXPECTED:     read_value = {13'd0, status_frag, status_sector};
       INDEX_FORMAT:       read_value = {31'd0, c_format};
