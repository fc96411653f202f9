diff -ruN a/tb/batiste_fst_tb.sv b/tb/batiste_fst_tb.sv
--- a/tb/batiste_fst_tb.sv
+++ b/tb/batiste_fst_tb.sv
@@ -24,6 +24,7 @@
   localparam logic [11:0] IRQ_ENABLE_ADDR   = 12'h014;
   localparam logic [11:0] TIMEOUT_ADDR      = 12'h018;
   localparam logic [11:0] EXPECTED_ADDR     = 12'h01C;
+  localparam logic [11:0] FORMAT_ADDR       = 12'h020;
   localparam logic [11:0] COEF_ADDR         = 12'h400;
 
   localparam int OVERFLOW_BIT      = 0;
@@ -227,6 +228,85 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Output range
+  // The range of each output word follows FORMAT.SYMMETRIC by the interface's rule. A word on
+  // det_data in the dclk cycle in which the write response rises has the old range, and every
+  // word from the next cycle on has the new one. After crst_n falls the bit returns to 1 on a
+  // cfgclk edge at most one cfgclk cycle later, so the words up to that edge may have either
+  // range, but the range can only change once.
+
+  bit      format_write_open = 0;
+  bit      format_write_value = 1;
+  bit      symmetric_now = 1;
+  bit      symmetric_pending = 0;
+  bit      symmetric_next = 1;
+  longint  symmetric_switch_cycle = 0;
+  bit      response_before = 0;
+  longint  response_cycle = -1;
+  bit      response_changes = 0;
+  bit      response_probed = 0;
+  bit      response_followed = 1;
+  bit      reset_open = 0;
+  longint  reset_first_cycle = 0;
+  longint  reset_last_cycle = 0;
+  bit      reset_old = 1;
+  bit      reset_new_seen = 0;
+  bit      reset_probed = 0;
+  int      format_boundaries = 0;
+  int      format_gaps = 0;
+  int      reset_switches = 0;
+  int      reset_windows = 0;
+  int      reset_edges = 0;
+  bit      reset_followed = 1;
+  bit      count_clips = 0;
+  int      clip_count[2][8][4];
+
+  localparam int CLIP_HIGH = 0;
+  localparam int CLIP_LOW = 1;
+  localparam int ON_MINUS_128 = 2;
+  localparam int ON_MINUS_127 = 3;
+
+  always @(negedge pins.crst_n) begin
+    bit at_edge;
+    at_edge = $realtime == last_dclk_rise;
+    if (!reset_open)
+      reset_old = symmetric_now;
+    else if (reset_new_seen)
+      reset_old = 1;
+    reset_open = 1;
+    reset_new_seen = 0;
+    reset_probed = 0;
+    reset_followed = 0;
+    reset_first_cycle = at_edge ? dclk_cycle : dclk_cycle + 1;
+    reset_last_cycle = cfgclk ? dclk_cycle + 2 : dclk_cycle + 1;
+    symmetric_pending = 0;
+    format_write_open = 0;
+  end
+
+  // Track the range at each dclk sample point, ahead of the output check
+  function automatic void track_format();
+    if (symmetric_pending && dclk_cycle >= symmetric_switch_cycle) begin
+      symmetric_now = symmetric_next;
+      symmetric_pending = 0;
+    end
+    if (reset_open && dclk_cycle > reset_last_cycle) begin
+      reset_open = 0;
+      symmetric_now = 1;
+    end
+    if (axi_bvalid === 1'b1 && !response_before && format_write_open) begin
+      format_write_open = 0;
+      symmetric_pending = 1;
+      symmetric_next = format_write_value;
+      symmetric_switch_cycle = dclk_cycle + 1;
+      response_cycle = dclk_cycle;
+      response_changes = format_write_value != symmetric_now;
+      response_probed = 0;
+      response_followed = 0;
+    end
+    response_before = axi_bvalid === 1'b1;
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Register slave master
 
   int axi_reset_count = 0;
@@ -248,17 +328,21 @@
       -> drive_pins;
     endtask
 
+    // With immediate the request goes out at once instead of at the next falling edge of cfgclk
     task write_full(input logic [11:0] address, input logic [31:0] data,
                     input logic [3:0] strobe, input int order,
-                    output longint accept_cycle);
+                    output longint accept_cycle, input bit immediate = 0);
       bit address_done;
       bit data_done;
       int guard;
       int lag;
       int resets;
-      @(negedge cfgclk);
+      if (!immediate)
+        @(negedge cfgclk);
       resets = axi_reset_count;
       axi_aborted = 0;
+      format_write_open = (address & 12'hffc) == FORMAT_ADDR && strobe == 4'hf;
+      format_write_value = data[0];
       address_done = 0;
       data_done = 0;
       guard = 0;
@@ -348,10 +432,11 @@
     endtask
 
     task read_full(input logic [11:0] address, output logic [31:0] data,
-                   output longint accept_cycle);
+                   output longint accept_cycle, input bit immediate = 0);
       int guard;
       int resets;
-      @(negedge cfgclk);
+      if (!immediate)
+        @(negedge cfgclk);
       resets = axi_reset_count;
       axi_aborted = 0;
       data = '0;
@@ -621,7 +706,8 @@
       for (int k = 0; k < length; k++) begin
         for (int t = 0; t < taps; t++)
           window[t] = input_sample(first_word, clamp(k + shift + t - lead, 0, samples - 1));
-        entry.sample = lane_output(taps, coef, window, factor);
+        entry.level = 16'(lane_level(taps, coef, window, factor));
+        entry.sample = saturate_sample(int'($signed(entry.level)));
         entry.frag_start = (k == 0);
         entry.sector_start = (k == 0) && (fragment == 0);
         entry.sector = sector;
@@ -635,11 +721,30 @@
 
   reference_model model = new();
 
+  bit range_words = 0;
+
   class sector_planner;
 
+    // Samples at -128 and -127, and samples that clip at a gain factor above 1024
+    function logic [63:0] range_word();
+      logic [63:0] word;
+      for (int lane = 0; lane < 8; lane++)
+        case (random_range(0, 9))
+          0, 1, 2: word[8 * lane +: 8] = 8'h80;
+          3: word[8 * lane +: 8] = 8'h81;
+          4: word[8 * lane +: 8] = 8'h7f;
+          5, 6: word[8 * lane +: 8] = 8'(random_range(-90, -40));
+          7: word[8 * lane +: 8] = 8'(random_range(40, 90));
+          default: word[8 * lane +: 8] = 8'(next_random());
+        endcase
+      return word;
+    endfunction
+
     function logic [63:0] random_word();
       logic [63:0] word;
       int style;
+      if (range_words)
+        return range_word();
       style = random_range(0, 9);
       word = {next_random(), next_random()};
       if (style == 0)
@@ -844,6 +949,7 @@
   bit      capture_output = 0;
   expected_t observed_queue[$];
   bit      observed_abort[$];
+  bit      observed_symmetric[$];
   longint  words_seen = 0;
   longint  samples_seen = 0;
 
@@ -903,11 +1009,67 @@
 
   class output_checker;
 
+    // Decide the range of this word from its lanes that hold -128 before FORMAT
+    task word_range(input int wide, input int narrow, output bit symmetric);
+      bit probed;
+      bit seen;
+      probed = wide + narrow > 0;
+      seen = narrow > 0;
+      if (wide > 0 && narrow > 0)
+        fail($sformatf("output word %0d in dclk cycle %0d mixes ranges: %0d lanes at -128, %0d at -127",
+                       words_seen, dclk_cycle, wide, narrow));
+
+      // Within the window after crst_n either range may show, but only once changed
+      if (reset_open && dclk_cycle >= reset_first_cycle) begin
+        symmetric = reset_new_seen ? 1'b1 : reset_old;
+        if (probed) begin
+          if (!reset_probed)
+            reset_windows++;
+          reset_probed = 1;
+          if (seen && !reset_old && !reset_new_seen)
+            reset_switches++;
+          if (seen)
+            reset_new_seen = 1;
+          else if (reset_new_seen || reset_old)
+            fail($sformatf("output word %0d in dclk cycle %0d has the range -128 .. 127 after crst_n (reset in cycles %0d to %0d)",
+                           words_seen, dclk_cycle, reset_first_cycle, reset_last_cycle));
+          symmetric = seen;
+        end
+        return;
+      end
+
+      if (!reset_followed && dclk_cycle > reset_last_cycle) begin
+        reset_followed = 1;
+        if (probed && dclk_cycle == reset_last_cycle + 1)
+          reset_edges++;
+      end
+
+      symmetric = symmetric_now;
+      if (probed && seen != symmetric_now)
+        fail($sformatf("output word %0d in dclk cycle %0d has the range %s, expected %s (last FORMAT write response in cycle %0d)",
+                       words_seen, dclk_cycle, seen ? "-127 .. 127" : "-128 .. 127",
+                       symmetric_now ? "-127 .. 127" : "-128 .. 127", response_cycle));
+
+      // Count the writes whose both sides were probed
+      if (response_changes && dclk_cycle == response_cycle && probed)
+        response_probed = 1;
+      if (response_changes && dclk_cycle > response_cycle && !response_followed) begin
+        response_followed = 1;
+        if (probed && dclk_cycle == response_cycle + 1 && response_probed)
+          format_boundaries++;
+        else if (probed && dclk_cycle > response_cycle + 1)
+          format_gaps++;
+      end
+    endtask
+
     task check_word();
       int count;
       int fragments_in_word;
       bit abort_expected;
       bit later_sector;
+      bit symmetric;
+      int wide;
+      int narrow;
       expected_t seen;
       expected_t want;
       count = int'(det_count);
@@ -940,6 +1102,18 @@
       if (fragments_in_word > 3)
         fail($sformatf("output word holds %0d fragments", fragments_in_word));
 
+      // Range of the word
+      wide = 0;
+      narrow = 0;
+      for (int j = 0; j < count && j < expected_queue.size(); j++)
+        if (!capture_output && expected_queue[j].sample == 8'h80) begin
+          if (det_data[8 * j +: 8] == 8'h80)
+            wide++;
+          else if (det_data[8 * j +: 8] == 8'h81)
+            narrow++;
+        end
+      word_range(wide, narrow, symmetric);
+
       abort_expected = 0;
       later_sector = 0;
       for (int j = 0; j < count; j++) begin
@@ -965,6 +1139,7 @@
         if (capture_output) begin
           observed_queue.push_back(seen);
           observed_abort.push_back(det_abort);
+          observed_symmetric.push_back(symmetric);
           continue;
         end
         if (expected_queue.size() == 0) begin
@@ -972,6 +1147,19 @@
           continue;
         end
         want = expected_queue.pop_front();
+        if (count_clips && !(reset_open && dclk_cycle >= reset_first_cycle)) begin
+          int level;
+          level = int'($signed(want.level));
+          if (level > 127)
+            clip_count[symmetric][j][CLIP_HIGH]++;
+          if (level < -128)
+            clip_count[symmetric][j][CLIP_LOW]++;
+          if (level == -128)
+            clip_count[symmetric][j][ON_MINUS_128]++;
+          if (level == -127)
+            clip_count[symmetric][j][ON_MINUS_127]++;
+        end
+        want.sample = apply_format(want.sample, symmetric);
 
         // A lane that continues a fragment the model has already ended lies past that fragment's end
         sample_within_fragment: assert (!(want.frag_start && !seen.frag_start))
@@ -1004,6 +1192,7 @@
   output_checker scoreboard = new();
 
   always @(dclk_sample) begin
+    track_format();
     if (monitor_enable && pins.drst_n && det_valid === 1'b1) begin
       if (block_credits < 1)
         fail("det_valid while the block holds no credit");
@@ -1371,6 +1560,7 @@
     task run_vector_file(input string file);
       int starts;
       int expects;
+      int formats;
       int last;
       logic [127:0] record;
       expected_t entry;
@@ -1381,6 +1571,7 @@
 
       starts = 0;
       expects = 0;
+      formats = 0;
       last = VECTOR_DEPTH;
       for (int i = 0; i < VECTOR_DEPTH; i++) begin
         if (vectors[i][127:120] == 8'h00) begin
@@ -1391,8 +1582,10 @@
           starts++;
         if (vectors[i][127:120] == 8'h06)
           expects++;
+        if (vectors[i][127:120] == 8'h07)
+          formats++;
       end
-      $display("[%0t] %0d records, %0d START, %0d EXPECT", $time, last, starts, expects);
+      $display("[%0t] %0d records, %0d START, %0d EXPECT, %0d FORMAT", $time, last, starts, expects, formats);
       if (starts == 0 || expects == 0 || last == VECTOR_DEPTH) begin
         $display("BENCH FAIL no usable vectors in %s", file);
         $finish;
@@ -1438,8 +1631,20 @@
             entry.sector = record[25:10];
             entry.abort = record[26];
             entry.source_word = 32'hffff_ffff;
+            entry.level = 16'($signed(record[7:0]));
             expected_queue.push_back(entry);
           end
+          8'h07: begin
+            int waited;
+            front.wait_inputs_sent();
+            waited = 0;
+            while (expected_queue.size() > 0 && waited < 4000) begin
+              @(posedge dclk);
+              waited++;
+            end
+            $display("[%0t] FORMAT %0d", $time, record[0]);
+            axi.write(FORMAT_ADDR, {31'h0, record[0]});
+          end
           default:
             fail($sformatf("record %0d of %s has type 0x%02h", i, file, record[127:120]));
         endcase
@@ -1552,6 +1757,7 @@
       plan_gain[0] = random_range(256, 1023);
       observed_queue.delete();
       observed_abort.delete();
+      observed_symmetric.delete();
       capture_output = 1;
       expect_enable = 0;
       planner.queue_sector(sector, 1, SPLIT_BEFORE, 0, 0);
@@ -1580,6 +1786,7 @@
         for (int i = 0; i < observed_length; i++) begin
           expected_t want;
           want = expected_queue.pop_front();
+          want.sample = apply_format(want.sample, observed_symmetric[i]);
           if (observed_queue[i].sample !== want.sample || observed_queue[i].frag_start !== want.frag_start ||
               observed_queue[i].sector_start !== want.sector_start || observed_queue[i].sector !== want.sector)
             fail($sformatf("overflowed fragment sample %0d: 0x%02h, expected 0x%02h", i,
@@ -1797,6 +2004,7 @@
       axi.expect_register(IRQ_ENABLE_ADDR, 32'h0);
       axi.expect_register(TIMEOUT_ADDR, 32'd1024);
       axi.expect_register(EXPECTED_ADDR, 32'h0);
+      axi.expect_register(FORMAT_ADDR, 32'h1);
       for (int u = 0; u < 32; u++)
         for (int t = 0; t < 8; t++)
           if (u == 0 || u == 31 || t == lead || t == u % 8)
@@ -1817,6 +2025,10 @@
       axi.expect_register(STATUS_ADDR, {11'h0, 5'd0, 7'h0, 5'd16, 1'b0, 3'b000});
       axi.write(EXPECTED_ADDR, 32'hffff_ffff);
       axi.expect_register(EXPECTED_ADDR, 32'h0);
+      axi.write(FORMAT_ADDR, 32'hffff_fffe);
+      axi.expect_register(FORMAT_ADDR, 32'h0);
+      axi.write(FORMAT_ADDR, 32'hffff_ffff);
+      axi.expect_register(FORMAT_ADDR, 32'h1);
       for (int u = 0; u < 32; u += 5)
         for (int t = 0; t < 8; t++) begin
           value = 32'(next_random());
@@ -1832,7 +2044,7 @@
       for (int i = 0; i < 24; i++) begin
         logic [11:0] address;
         case (i % 4)
-          0: address = 12'h020 + 12'(4 * random_range(0, 247));
+          0: address = 12'h024 + 12'(4 * random_range(0, 246));
           1: address = 12'h800 + 12'(4 * random_range(0, 511));
           2: address = 12'hffc;
           default: address = 12'h3fc;
@@ -1841,6 +2053,7 @@
         axi.expect_register(address, 32'h0);
       end
       axi.expect_register(TIMEOUT_ADDR, 32'h0000_1234);
+      axi.expect_register(FORMAT_ADDR, 32'h1);
 
       // Strobes
       $display("[%0t] write strobes", $time);
@@ -2684,6 +2897,249 @@
       check_irq_status(3'b000, 3'b000);
     endtask
 
+    // ---------------------------------------------------------------------------
+    // format: FORMAT register and the output range
+
+    // A dense stream has its split states first and no idle cycles, so that words leave back to back.
+    // Its split states fill the descriptor table unless credits come every cycle.
+    task range_sectors(inout logic [15:0] sector, input int count, input bit dense = 0);
+      for (int n = 0; n < count; n++) begin
+        int fragments;
+        fragments = random_range(1, 5);
+        planner.random_plan(fragments, dense ? 3 : 1, dense ? 6 : 4, 15);
+        if (dense)
+          planner.queue_sector(sector, fragments, SPLIT_BEFORE, 0, 0);
+        else
+          planner.queue_sector(sector, fragments, chance(50) ? SPLIT_SHUFFLED : SPLIT_BEFORE, chance(30) ? 1 : 0,
+                               random_range(0, 3));
+        sector++;
+      end
+    endtask
+
+    function bit stream_busy();
+      return input_queue.size() > 0 || expected_queue.size() > 0;
+    endfunction
+
+    // Write FORMAT at random points until the stream has drained, some writes with partial strobes
+    task format_writer(inout bit value, inout int writes);
+      while (stream_busy()) begin
+        longint unused;
+        while (det_valid !== 1'b1 && stream_busy())
+          @(posedge dclk);
+        wait_dclk(random_range(0, 8));
+        if (chance(20))
+          axi.write_full(FORMAT_ADDR, {31'(next_random()), !value}, 4'(random_range(0, 14)), random_range(0, 2),
+                         unused);
+        else begin
+          if (chance(80))
+            value = !value;
+          axi.write_full(FORMAT_ADDR, {31'(next_random()), value}, 4'hf, random_range(0, 2), unused);
+        end
+        writes++;
+      end
+    endtask
+
+    // Withhold credits and return them at random rates until the stream has drained
+    task credit_stalls();
+      while (stream_busy()) begin
+        credit_mode = CREDIT_WITHHOLD;
+        wait_dclk(random_range(4, 50));
+        credit_mode = CREDIT_RANDOM;
+        credit_percent = random_range(20, 90);
+        wait_dclk(random_range(4, 60));
+      end
+      credit_mode = CREDIT_EVERY_CYCLE;
+    endtask
+
+    // Release one reset just ahead of a rising edge of cfgclk and access FORMAT in that first cycle
+    task reset_then_access(input int which, inout logic [15:0] sector, input bit start_value, input bit new_value);
+      logic [31:0] seen;
+      longint read_cycle;
+      longint write_cycle;
+      bit old;
+      $display("[%0t] FORMAT %0d, %s, then a write of %0d and a read in the first cycle", $time, start_value,
+               reset_name(which), new_value);
+      axi.write(FORMAT_ADDR, {31'h0, start_value});
+      axi.expect_register(FORMAT_ADDR, {31'h0, start_value});
+      if (which == 0)
+        rrst_n = 0;
+      if (which == 1)
+        drst_n = 0;
+      if (which == 2)
+        crst_n = 0;
+      -> drive_pins;
+      credit_noise = 1;
+      #(pulse_length(which));
+      do
+        @(negedge dclk);
+      while (cfgclk);
+      rrst_n = 1;
+      drst_n = 1;
+      crst_n = 1;
+      -> drive_pins;
+      fork
+        axi.write_full(FORMAT_ADDR, {31'h0, new_value}, 4'hf, 0, write_cycle, 1);
+        axi.read_full(FORMAT_ADDR, seen, read_cycle, 1);
+      join
+      credit_noise = 0;
+
+      // The read returns the value start_value the write unless it was accepted later
+      old = (which == 2) ? 1'b1 : start_value;
+      $display("[%0t] read accepted in cfgclk cycle %0d, write in %0d, read 0x%08h", $time, read_cycle,
+               write_cycle, seen);
+      if (read_cycle <= write_cycle && seen !== {31'h0, old})
+        fail($sformatf("FORMAT read after %s gives 0x%08h, expected the old 0x%08h", reset_name(which), seen, old));
+      if (read_cycle > write_cycle && seen !== {31'h0, new_value})
+        fail($sformatf("FORMAT read after %s gives 0x%08h, expected the new 0x%08h", reset_name(which), seen, new_value));
+      axi.expect_register(FORMAT_ADDR, {31'h0, new_value});
+
+      // Traffic with the new_value range
+      wait_dclk(16);
+      if (which != 2)
+        start_sector(sector);
+      range_sectors(sector, 3);
+      drain();
+      check_credits_held();
+    endtask
+
+    task test_format();
+      logic [15:0] sector;
+      logic [31:0] value;
+      bit format_value;
+      int writes;
+      sector = 16'(random_range(0, 65535));
+      bring_up(sector);
+      range_words = 1;
+      count_clips = 1;
+      for (int r = 0; r < 2; r++)
+        for (int j = 0; j < 8; j++)
+          for (int k = 0; k < 4; k++)
+            clip_count[r][j][k] = 0;
+
+      // Reset value, fields, address bits 1:0
+      $display("[%0t] FORMAT reset value and fields", $time);
+      axi.expect_register(FORMAT_ADDR, 32'h1);
+      axi.write(FORMAT_ADDR, 32'hffff_fffe);
+      axi.expect_register(FORMAT_ADDR, 32'h0);
+      axi.write(FORMAT_ADDR, 32'hffff_ffff);
+      axi.expect_register(FORMAT_ADDR, 32'h1);
+      axi.write(FORMAT_ADDR | 12'h3, 32'h0);
+      axi.expect_register(FORMAT_ADDR | 12'h2, 32'h0);
+      axi.write(FORMAT_ADDR | 12'h1, 32'h1);
+      axi.expect_register(FORMAT_ADDR, 32'h1);
+
+      // Partial strobes change nothing
+      $display("[%0t] FORMAT write strobes", $time);
+      for (int setting = 1; setting >= 0; setting--) begin
+        axi.write(FORMAT_ADDR, 32'(setting));
+        for (int strobe = 0; strobe < 15; strobe++) begin
+          longint unused;
+          axi.write_full(FORMAT_ADDR, {31'h7fff_ffff, 1'(!setting)}, 4'(strobe), random_range(0, 2), unused);
+          axi.expect_register(FORMAT_ADDR, 32'(setting));
+        end
+      end
+
+      // Read and write together
+      $display("[%0t] FORMAT read and write together", $time);
+      for (int n = 0; n < 6; n++) begin
+        logic [31:0] seen;
+        logic [31:0] previous;
+        longint read_cycle;
+        longint write_cycle;
+        axi.read(FORMAT_ADDR, previous);
+        value = {31'(next_random()), !previous[0]};
+        fork
+          axi.write_full(FORMAT_ADDR, value, 4'hf, 0, write_cycle);
+          axi.read_full(FORMAT_ADDR, seen, read_cycle);
+        join
+        if (read_cycle <= write_cycle && seen !== previous)
+          fail($sformatf("FORMAT read in cycle %0d, write in cycle %0d: 0x%0h, expected the old 0x%0h",
+                         read_cycle, write_cycle, seen, previous));
+        if (read_cycle > write_cycle && seen !== (value & 32'h1))
+          fail($sformatf("FORMAT read in cycle %0d, write in cycle %0d: 0x%0h, expected the new 0x%0h",
+                         read_cycle, write_cycle, seen, value & 32'h1));
+      end
+
+      // Saturation at each setting with the stream drained between them
+      for (int setting = 1; setting >= 0; setting--) begin
+        $display("[%0t] saturation with FORMAT %0d", $time, setting);
+        axi.write(FORMAT_ADDR, 32'(setting));
+        range_sectors(sector, 8);
+        drain();
+      end
+
+      // Writes at random points of the stream, with and without credit stalls
+      writes = 0;
+      format_value = 0;
+      for (int round = 0; round < 6; round++) begin
+        $display("[%0t] FORMAT writes in mid-traffic, round %0d%s", $time, round,
+                 (round % 2 == 1) ? " with credit stalls" : "");
+        range_sectors(sector, 10, round % 2 == 0);
+        fork
+          drain(20000);
+          format_writer(format_value, writes);
+          if (round % 2 == 1)
+            credit_stalls();
+        join
+        credit_mode = CREDIT_EVERY_CYCLE;
+      end
+      $display("[%0t] %0d FORMAT writes in traffic, %0d changes checked on both sides of the boundary, %0d on the first word after a gap",
+               $time, writes, format_boundaries, format_gaps);
+      if (format_boundaries == 0 || format_gaps == 0)
+        fail("no change of range was seen at a word boundary or after a gap");
+      check_credits_held();
+
+      // An access in the first cycle after each reset
+      reset_then_access(2, sector, 0, 0);
+      reset_then_access(1, sector, 0, 1);
+      reset_then_access(0, sector, 1, 0);
+      reset_then_access(2, sector, 1, 0);
+      reset_then_access(1, sector, 1, 0);
+
+      // crst_n in mid-traffic with FORMAT at 0
+      for (int n = 0; n < 8; n++) begin
+        $display("[%0t] crst_n in mid-traffic with FORMAT 0, round %0d", $time, n);
+        axi.write(FORMAT_ADDR, 32'h0);
+        range_sectors(sector, 4, n % 2 == 0);
+        if (n % 2 == 1) begin
+          credit_mode = CREDIT_RANDOM;
+          credit_percent = 50;
+        end
+        fork
+          drain(20000);
+          begin
+            while (det_valid !== 1'b1)
+              @(posedge dclk);
+            wait_dclk(random_range(2, 12));
+            #(0.5 * random_range(0, 24));
+            pulse_reset(2, pulse_length(2));
+            credit_noise = 0;
+          end
+        join
+        credit_mode = CREDIT_EVERY_CYCLE;
+        axi.expect_register(FORMAT_ADDR, 32'h1);
+      end
+      $display("[%0t] words with -128 checked in %0d of 8 reset windows and right after %0d, the range changed within %0d",
+               $time, reset_windows, reset_edges, reset_switches);
+      if (reset_windows == 0 || reset_edges == 0)
+        fail("no word with -128 left within a reset window or right after one");
+      check_credits_held();
+
+      // Each lane must have clipped high and low and landed on -128 and -127 at both settings
+      for (int r = 0; r < 2; r++)
+        for (int j = 0; j < 8; j++) begin
+          $display("[%0t] FORMAT %0d lane %0d: %0d above 127, %0d below -128, %0d on -128, %0d on -127", $time, r, j,
+                   clip_count[r][j][CLIP_HIGH], clip_count[r][j][CLIP_LOW], clip_count[r][j][ON_MINUS_128],
+                   clip_count[r][j][ON_MINUS_127]);
+          for (int k = 0; k < 4; k++)
+            if (clip_count[r][j][k] == 0)
+              fail($sformatf("FORMAT %0d lane %0d never saw case %0d", r, j, k));
+        end
+      count_clips = 0;
+      range_words = 0;
+      check_irq_status(3'b000, 3'b000);
+    endtask
+
   endclass
 
   bench_tests tests = new();
@@ -2752,6 +3208,8 @@
       tests.test_testmode();
     else if (test_name == "short")
       tests.test_short();
+    else if (test_name == "format")
+      tests.test_format();
     else
       fail($sformatf("unknown test %s", test_name));
   endtask
diff -ruN a/tb/fst_model_pkg.sv b/tb/fst_model_pkg.sv
--- a/tb/fst_model_pkg.sv
+++ b/tb/fst_model_pkg.sv
@@ -3,6 +3,8 @@
 package fst_model_pkg;
 
   // One expected output sample
+  // The sample is saturated to -128 .. 127, and the output checker applies FORMAT to it for the
+  // word that the sample leaves in. The level is the value before saturation.
   typedef struct packed {
     logic [7:0]  sample;
     logic        frag_start;
@@ -10,6 +12,7 @@
     logic [15:0] sector;
     logic        abort;
     logic [31:0] source_word;
+    logic [15:0] level;
   } expected_t;
 
   // Xorshift generator, the same in every simulator
@@ -69,21 +72,32 @@
     return (samples - shift > 1) ? samples - shift : 1;
   endfunction
 
-  // One lane: interpolation, gain, rounding, saturation
-  function automatic logic [7:0] lane_output(int taps, int coef[8], int window[8], int factor);
+  // One lane: interpolation, gain and rounding
+  function automatic int lane_level(int taps, int coef[8], int window[8], int factor);
     int acc;
     int rounded;
     int product;
-    int result;
     acc = 0;
     for (int t = 0; t < taps; t++)
       acc += coef[t] * window[t];
     rounded = (acc + 128) >>> 8;
     product = rounded * factor;
-    result = (product + 512) >>> 10;
-    if (result > 127) result = 127;
-    if (result < -128) result = -128;
+    return (product + 512) >>> 10;
+  endfunction
+
+  function automatic logic [7:0] saturate_sample(int level);
+    int result;
+    result = clamp(level, -128, 127);
     return result[7:0];
   endfunction
 
+  // FORMAT.SYMMETRIC registers -128 as -127
+  function automatic logic [7:0] apply_format(logic [7:0] sample, bit symmetric);
+    return (symmetric && sample == 8'h80) ? 8'h81 : sample;
+  endfunction
+
+  function automatic logic [7:0] lane_output(int taps, int coef[8], int window[8], int factor);
+    return saturate_sample(lane_level(taps, coef, window, factor));
+  endfunction
+
 endpackage
