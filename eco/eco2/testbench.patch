--- a/tb/batiste_fst_tb.sv
+++ b/tb/batiste_fst_tb.sv
@@ -30,6 +30,7 @@
   localparam int OVERFLOW_BIT      = 0;
   localparam int TIMEOUT_BIT       = 1;
   localparam int SPLIT_DROPPED_BIT = 2;
+  localparam int FULL_SCALE_BIT    = 3;
 
   localparam int VECTOR_DEPTH = 65536;
 
@@ -725,6 +726,14 @@
 
   class sector_planner;
 
+    // Limit words: lanes at a limit in permille, the limits to use and one lane forced to a value
+    // These are members rather than module variables so that Verilator keeps each setting that a test
+    // makes around a call.
+    int limit_permille = 0;
+    int limit_values = 0;
+    int forced_lane = -1;
+    logic [7:0] forced_value = '0;
+
     // Samples at -128 and -127, and samples that clip at a gain factor above 1024
     function logic [63:0] range_word();
       logic [63:0] word;
@@ -740,11 +749,36 @@
       return word;
     endfunction
 
+    // Lanes at and near the limits among ordinary values
+    // limit_values picks the limits: 1 gives +127 only and 2 gives -127 only.
+    function logic [63:0] limit_word();
+      logic [63:0] word;
+      for (int lane = 0; lane < 8; lane++) begin
+        int pick;
+        pick = random_range(0, 999);
+        if (forced_lane >= 0)
+          word[8 * lane +: 8] = (lane == forced_lane) ? forced_value : 8'(random_range(-125, 125));
+        else if (pick < limit_permille)
+          case (limit_values)
+            1: word[8 * lane +: 8] = 8'h7f;
+            2: word[8 * lane +: 8] = 8'h81;
+            default: word[8 * lane +: 8] = chance(50) ? 8'h7f : (chance(50) ? 8'h80 : 8'h81);
+          endcase
+        else if (pick < limit_permille + 40)
+          word[8 * lane +: 8] = chance(50) ? 8'h7e : 8'h82;
+        else
+          word[8 * lane +: 8] = 8'(random_range(-125, 125));
+      end
+      return word;
+    endfunction
+
     function logic [63:0] random_word();
       logic [63:0] word;
       int style;
       if (range_words)
         return range_word();
+      if (limit_permille > 0 || forced_lane >= 0)
+        return limit_word();
       style = random_range(0, 9);
       word = {next_random(), next_random()};
       if (style == 0)
@@ -941,6 +975,7 @@
   int      credit_pool = 16;
   int      credit_mode = 0;
   int      credit_percent = 100;
+  int      credit_grants = 0;
   int      detector_credits = 0;
   int      block_credits = 0;
   int      edges_since_release = 0;
@@ -997,16 +1032,462 @@
       case (credit_mode)
         CREDIT_EVERY_CYCLE: give = 1;
         CREDIT_RANDOM: give = chance(credit_percent);
-        default: give = 0;
+        default: give = credit_grants > 0;
       endcase
     if (counted) begin
       det_credit = give;
       if (give)
         detector_credits--;
+      if (give && credit_mode == CREDIT_WITHHOLD)
+        credit_grants--;
     end else
       det_credit = credit_noise ? bit'(next_random()) : 1'b0;
   end
 
+  // ---------------------------------------------------------------------------
+  // Full-scale status
+  // A word with a lane at a limit of its own range is registered as an event one dclk edge after it
+  // leaves, and sets IRQ_STATUS bit 3 at the first rising cfgclk edge after that. The monitor holds
+  // each dclk cycle's words for one cycle before it charges them to an edge. It settles each cfgclk
+  // edge at the sample point before the next one, when the pins show whether a write committed at
+  // that edge (its axi_bvalid rises) and whether the slave was in reset, and then checks irq and
+  // every read of IRQ_STATUS and IRQ_ENABLE against the predicted bits.
+
+  localparam int HIGH_SYMMETRIC = 0;
+  localparam int HIGH_WIDE = 1;
+  localparam int LOW_SYMMETRIC = 2;
+  localparam int LOW_WIDE = 3;
+
+  localparam int NEAR_127_WIDE = 0;
+  localparam int NEAR_PLUS_126 = 1;
+  localparam int NEAR_MINUS_126 = 2;
+  localparam int HELD_IDLE = 3;
+  localparam int HELD_STALL = 4;
+  localparam int CLEARED = 5;
+  localparam int CLEAR_BY_ZERO = 6;
+  localparam int CLEAR_BY_PARTIAL = 7;
+  localparam int SET_AND_CLEAR = 8;
+  localparam int SET_DISABLED = 9;
+  localparam int ENABLE_RAISES = 10;
+  localparam int OTHER_KEEPS_IRQ = 11;
+  localparam int SWITCH_OLD = 12;
+  localparam int SWITCH_NEW = 13;
+  localparam int CRST_CLEARS = 14;
+  localparam int CRST_SET_AT_R = 15;
+  localparam int CRST_WORD_LOST = 16;
+  localparam int CRST_ACCESS = 17;
+  localparam int DRST_ACCESS = 18;
+  localparam int RRST_ACCESS = 19;
+  localparam int DRST_KEEPS = 20;
+  localparam int RRST_KEEPS = 21;
+  localparam int CRST_TRAFFIC = 22;
+  localparam int DRST_TRAFFIC = 23;
+  localparam int RRST_TRAFFIC = 24;
+  localparam int DRST_WORD_SET = 25;
+  localparam int DRST_WORD_LOST = 26;
+  localparam int FULL_CASES = 27;
+
+  localparam logic [9:0] IRQ_STATUS_INDEX = IRQ_STATUS_ADDR[11:2];
+  localparam logic [9:0] IRQ_ENABLE_INDEX = IRQ_ENABLE_ADDR[11:2];
+
+  typedef struct packed {
+    logic       in_reset;
+    logic       set;
+    logic       maybe;
+    logic [3:0] setters;
+    logic       single;
+    logic [1:0] kind;
+    logic [2:0] lane;
+    logic [3:0] marked;
+    logic [2:0] close;
+    logic [1:0] switch_side;
+    logic [3:0] words;
+    logic       idle_limit;
+    logic       stall_limit;
+  } full_edge_t;
+
+  bit          full_monitor = 0;
+  bit          full_started = 0;
+  bit          full_status = 0;
+  bit          full_known = 1;
+  logic [3:0]  enable_model = '0;
+  logic [2:0]  other_set = '0;
+  bit          slave_live = 0;
+  bit          bvalid_before = 0;
+  logic [9:0]  write_index = '0;
+  logic [31:0] write_data = '0;
+  logic [3:0]  write_strobe = '0;
+  bit          read_open = 0;
+  logic [9:0]  read_index = '0;
+  bit          read_known = 0;
+  bit          read_status = 0;
+  logic [3:0]  read_enable = '0;
+  bit          after_reset = 0;
+  bit          reset_edge_set = 0;
+  bit          set_at_r_open = 0;
+  bit          lost_word_open = 0;
+  bit          range_known = 1;
+  bit          drst_probe = 0;
+  bit          word_symmetric = 1;
+  int          full_rises = 0;
+  int          full_resolved = 0;
+  int          full_lanes[4][8];
+  int          full_cases[FULL_CASES];
+  full_edge_t  full_cycle;
+  full_edge_t  full_next;
+  full_edge_t  full_edge;
+
+  function automatic string full_case_name(input int index);
+    case (index)
+      NEAR_127_WIDE: return "-127 in a word of -128 .. 127 sets nothing";
+      NEAR_PLUS_126: return "+126 sets nothing";
+      NEAR_MINUS_126: return "-126 sets nothing";
+      HELD_IDLE: return "a limit held on det_data with det_valid at 0 sets nothing";
+      HELD_STALL: return "a limit word waiting for a credit sets nothing";
+      CLEARED: return "a write of 1 clears the bit";
+      CLEAR_BY_ZERO: return "a write of 0 leaves the bit";
+      CLEAR_BY_PARTIAL: return "a write of 1 with partial strobes leaves the bit";
+      SET_AND_CLEAR: return "a set and a clear at one edge leave the bit set";
+      SET_DISABLED: return "the bit reads 1 with its enable at 0 and irq low";
+      ENABLE_RAISES: return "the enable raises irq at its commit edge";
+      OTHER_KEEPS_IRQ: return "a clear keeps irq high for another enabled bit";
+      SWITCH_OLD: return "the word at a FORMAT switch judged in the old range";
+      SWITCH_NEW: return "the word after a FORMAT switch judged in the new range";
+      CRST_CLEARS: return "crst_n clears the bit";
+      CRST_SET_AT_R: return "a word of the two dclk edges before R sets the bit at R";
+      CRST_WORD_LOST: return "a word whose edge fell in reset sets nothing";
+      CRST_ACCESS: return "an access at R after crst_n";
+      DRST_ACCESS: return "an access in the first cycle after drst_n";
+      RRST_ACCESS: return "an access in the first cycle after rrst_n";
+      DRST_KEEPS: return "drst_n keeps the bit and its enable";
+      RRST_KEEPS: return "rrst_n keeps the bit and its enable";
+      CRST_TRAFFIC: return "a set after crst_n in mid-traffic";
+      DRST_TRAFFIC: return "a set after drst_n in mid-traffic";
+      RRST_TRAFFIC: return "a set after rrst_n in mid-traffic";
+      DRST_WORD_SET: return "a word just before drst_n sets the bit, settled by irq";
+      default: return "a word just before drst_n sets nothing, settled by irq";
+    endcase
+  endfunction
+
+  function automatic string limit_name(input int kind);
+    case (kind)
+      HIGH_SYMMETRIC: return "+127 in -127 .. 127";
+      HIGH_WIDE: return "+127 in -128 .. 127";
+      LOW_SYMMETRIC: return "-127 in -127 .. 127";
+      default: return "-128 in -128 .. 127";
+    endcase
+  endfunction
+
+  function automatic void full_clear_next();
+    full_next = '0;
+    full_next.idle_limit = 1;
+    full_next.stall_limit = 1;
+  endfunction
+
+  function automatic void full_clear_cycle();
+    full_cycle = '0;
+    full_cycle.idle_limit = 1;
+    full_cycle.stall_limit = 1;
+  endfunction
+
+  // Charge the cycle before to the next cfgclk edge, as the event flop does
+  function automatic void full_register_cycle();
+    if (full_cycle.setters > 0) begin
+      full_next.single = full_cycle.single;
+      full_next.kind = full_cycle.kind;
+      full_next.lane = full_cycle.lane;
+    end
+    full_next.set |= full_cycle.set;
+    full_next.maybe |= full_cycle.maybe;
+    full_next.setters += full_cycle.setters;
+    full_next.marked += full_cycle.marked;
+    full_next.close |= full_cycle.close;
+    full_next.switch_side |= full_cycle.switch_side;
+    full_next.words += full_cycle.words;
+    full_next.idle_limit &= full_cycle.idle_limit;
+    full_next.stall_limit &= full_cycle.stall_limit;
+    full_clear_cycle();
+  endfunction
+
+  // Classify the word on det_data in its own range
+  function automatic void full_word(input logic [63:0] data, input bit symmetric, input bit known);
+    int limits;
+    int lane;
+    int kind;
+    bit dependent;
+    bit marked;
+    limits = 0;
+    lane = 0;
+    kind = 0;
+    dependent = 0;
+    marked = 0;
+    for (int j = 0; j < 8; j++) begin
+      logic [7:0] value;
+      value = data[8 * j +: 8];
+      if (value == 8'h7f || value == 8'h80 || value == 8'h81)
+        marked = 1;
+      if (value == 8'h7f) begin
+        limits++;
+        lane = j;
+        kind = symmetric ? HIGH_SYMMETRIC : HIGH_WIDE;
+      end else if (value == 8'h80 && !symmetric) begin
+        limits++;
+        lane = j;
+        kind = LOW_WIDE;
+      end else if (value == 8'h81) begin
+        dependent = 1;
+        if (known && symmetric) begin
+          limits++;
+          lane = j;
+          kind = LOW_SYMMETRIC;
+        end else if (known)
+          full_cycle.close[NEAR_127_WIDE] = 1;
+      end else if (value == 8'h7e)
+        full_cycle.close[NEAR_PLUS_126] = 1;
+      else if (value == 8'h82)
+        full_cycle.close[NEAR_MINUS_126] = 1;
+    end
+    full_cycle.words++;
+    if (marked)
+      full_cycle.marked++;
+    if (limits > 0) begin
+      full_cycle.set = 1;
+      full_cycle.setters++;
+      full_cycle.single = limits == 1;
+      full_cycle.kind = 2'(kind);
+      full_cycle.lane = 3'(lane);
+    end else if (dependent && !known)
+      full_cycle.maybe = 1;
+
+    // Words on both sides of a FORMAT switch whose outcome depends on the range
+    if (response_changes && dependent && limits == (symmetric ? 1 : 0) && known) begin
+      if (dclk_cycle == response_cycle)
+        full_cycle.switch_side[0] = 1;
+      if (dclk_cycle == response_cycle + 1)
+        full_cycle.switch_side[1] = 1;
+    end
+  endfunction
+
+  // A cycle without a word: note a limit held on det_data and a limit word waiting for a credit
+  function automatic void full_idle();
+    bit held;
+    bit waiting;
+    held = 0;
+    for (int j = 0; j < 8; j++)
+      if (det_data[8 * j +: 8] == 8'h7f || det_data[8 * j +: 8] == 8'h80)
+        held = 1;
+    waiting = 0;
+    if (block_credits == 0)
+      for (int j = 0; j < 8 && j < expected_queue.size(); j++)
+        if (expected_queue[j].sample == 8'h7f || expected_queue[j].sample == 8'h80 ||
+            (expected_queue[j].sample == 8'h81 && symmetric_now))
+          waiting = 1;
+    full_cycle.idle_limit &= held;
+    full_cycle.stall_limit &= waiting;
+  endfunction
+
+  // Settle the cfgclk edge just passed, check irq and reads, and open the next edge
+  task automatic full_cfg_sample();
+    full_edge_t edge_done;
+    bit commit;
+    bit clear;
+    bit status_write;
+    bit was_set;
+    bit known_before;
+    bit enable_before;
+    bit quiet;
+    bit exact;
+    logic [2:0] low_before;
+
+    if (!full_started) begin
+      full_started = 1;
+      slave_live = 1;
+      full_status = 0;
+      full_known = 1;
+      enable_model = '0;
+      other_set = '0;
+      bvalid_before = axi_bvalid === 1'b1;
+      full_clear_next();
+      full_edge = full_next;
+      return;
+    end
+    edge_done = full_edge;
+
+    // Read data of a read taken at that edge, which returns the bits before it
+    if (read_open && slave_live) begin
+      if (axi_rvalid !== 1'b1)
+        fail("no read data in the cycle after the read address was taken");
+      else if (read_index == IRQ_STATUS_INDEX) begin
+        if (axi_rdata[31:4] !== '0)
+          fail($sformatf("IRQ_STATUS reads 0x%08h, bits 31:4 must be 0", axi_rdata));
+        if (read_known && axi_rdata[3] !== read_status)
+          fail($sformatf("IRQ_STATUS bit 3 reads %b in cfgclk cycle %0d, expected %b", axi_rdata[3], cfg_cycle,
+                         read_status));
+        other_set |= axi_rdata[2:0];
+        if (read_known && read_status && set_at_r_open) begin
+          full_cases[CRST_SET_AT_R]++;
+          set_at_r_open = 0;
+        end
+        if (read_known && !read_status && lost_word_open) begin
+          full_cases[CRST_WORD_LOST]++;
+          lost_word_open = 0;
+        end
+        if (read_known && read_status && !read_enable[3] && irq === 1'b0)
+          full_cases[SET_DISABLED]++;
+      end else if (read_index == IRQ_ENABLE_INDEX && axi_rdata !== {28'h0, read_enable})
+        fail($sformatf("IRQ_ENABLE reads 0x%08h in cfgclk cycle %0d, expected 0x%08h", axi_rdata, cfg_cycle,
+                       {28'h0, read_enable}));
+    end
+    read_open = 0;
+
+    // The write that committed at that edge, if any
+    commit = axi_bvalid === 1'b1 && !bvalid_before;
+    bvalid_before = axi_bvalid === 1'b1;
+    status_write = commit && write_index == IRQ_STATUS_INDEX;
+    clear = status_write && write_strobe == 4'hf && write_data[3];
+
+    was_set = full_status;
+    known_before = full_known;
+    enable_before = enable_model[3];
+    low_before = enable_model[2:0];
+    if (edge_done.in_reset) begin
+      if (known_before && was_set)
+        full_cases[CRST_CLEARS]++;
+      full_status = 0;
+      full_known = 1;
+      enable_model = '0;
+      other_set = '0;
+      after_reset = 1;
+      reset_edge_set = edge_done.set || edge_done.maybe;
+      set_at_r_open = 0;
+      lost_word_open = 0;
+    end else begin
+      if (status_write && write_strobe == 4'hf)
+        other_set &= ~write_data[2:0];
+      if (commit && write_index == IRQ_ENABLE_INDEX && write_strobe == 4'hf)
+        enable_model = write_data[3:0];
+      if (edge_done.set) begin
+        full_status = 1;
+        full_known = 1;
+      end else begin
+        if (clear) begin
+          full_status = 0;
+          full_known = 1;
+        end
+        if (edge_done.maybe && !(full_known && full_status))
+          full_known = 0;
+      end
+
+      // Edge R, the first out of reset
+      if (after_reset) begin
+        after_reset = 0;
+        set_at_r_open = edge_done.set;
+        lost_word_open = reset_edge_set && !edge_done.set && !edge_done.maybe;
+      end else begin
+        if (edge_done.set || edge_done.maybe || clear)
+          set_at_r_open = 0;
+        if (edge_done.set || edge_done.maybe)
+          lost_word_open = 0;
+      end
+
+      // Cases seen exactly on irq
+      quiet = low_before == 0 && enable_model[2:0] == 0;
+      exact = quiet && known_before && full_known && enable_before && enable_model[3];
+      if (exact && !was_set && full_status) begin
+        full_rises++;
+        if (edge_done.setters == 1 && edge_done.single)
+          full_lanes[edge_done.kind][edge_done.lane]++;
+      end
+      if (exact && !was_set && !full_status) begin
+        for (int k = 0; k < 3; k++)
+          if (edge_done.close[k])
+            full_cases[NEAR_127_WIDE + k]++;
+        if (edge_done.words == 0 && edge_done.idle_limit)
+          full_cases[HELD_IDLE]++;
+        if (edge_done.words == 0 && edge_done.stall_limit)
+          full_cases[HELD_STALL]++;
+      end
+      if (exact && !was_set && edge_done.marked == 1) begin
+        if (edge_done.switch_side[0])
+          full_cases[SWITCH_OLD]++;
+        if (edge_done.switch_side[1])
+          full_cases[SWITCH_NEW]++;
+      end
+      if (exact && was_set && clear && !edge_done.set)
+        full_cases[CLEARED]++;
+      if (exact && was_set && clear && edge_done.set)
+        full_cases[SET_AND_CLEAR]++;
+      if (exact && was_set && status_write && write_strobe == 4'hf && !write_data[3] && !edge_done.set)
+        full_cases[CLEAR_BY_ZERO]++;
+      if (exact && was_set && status_write && write_strobe != 4'hf && write_data[3] && !edge_done.set)
+        full_cases[CLEAR_BY_PARTIAL]++;
+      if (quiet && known_before && was_set && !enable_before && enable_model[3])
+        full_cases[ENABLE_RAISES]++;
+      if (known_before && was_set && clear && !edge_done.set && (other_set & enable_model[2:0]) != 0 &&
+          enable_before && enable_model[3])
+        full_cases[OTHER_KEEPS_IRQ]++;
+    end
+
+    // irq follows the enabled bits
+    if (enable_model[2:0] == 0) begin
+      if (!full_known && enable_model[3] && (irq === 1'b0 || irq === 1'b1)) begin
+        full_status = irq;
+        full_known = 1;
+        full_resolved++;
+        if (drst_probe)
+          full_cases[irq ? DRST_WORD_SET : DRST_WORD_LOST]++;
+      end
+      if (full_known && irq !== (full_status & enable_model[3]))
+        fail($sformatf("irq %b after cfgclk cycle %0d, expected %b (FULL_SCALE %b, enable %b)", irq, cfg_cycle,
+                       full_status & enable_model[3], full_status, enable_model[3]));
+    end else if (((other_set & enable_model[2:0]) != 0 || (full_known && full_status && enable_model[3])) &&
+                 irq !== 1'b1)
+      fail($sformatf("irq %b after cfgclk cycle %0d with an enabled bit set", irq, cfg_cycle));
+
+    // Open the next edge with the handshakes that it takes
+    if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1)
+      slave_live = 1;
+    if (slave_live) begin
+      if (pins.axi_awvalid && axi_awready === 1'b1)
+        write_index = pins.axi_awaddr[11:2];
+      if (pins.axi_wvalid && axi_wready === 1'b1) begin
+        write_data = pins.axi_wdata;
+        write_strobe = pins.axi_wstrb;
+      end
+      if (pins.axi_arvalid && axi_arready === 1'b1) begin
+        read_open = 1;
+        read_index = pins.axi_araddr[11:2];
+        read_known = full_known;
+        read_status = full_status;
+        read_enable = enable_model;
+      end
+    end
+    full_edge = full_next;
+    full_edge.in_reset = !slave_live;
+    full_clear_next();
+  endtask
+
+  always @(negedge pins.crst_n)
+    if (full_monitor) begin
+      slave_live = 0;
+      read_open = 0;
+    end
+
+  // Make the words of the last two dclk cycles uncertain when drst_n falls
+  // A fall exactly on a dclk edge races the synchronous clear of the event flops, so the word
+  // charged at the sample point just before is uncertain as well.
+  always @(negedge pins.drst_n)
+    if (full_monitor) begin
+      full_cycle.maybe = 1;
+      full_cycle.set = 0;
+      full_cycle.setters = 0;
+      if ($realtime == last_dclk_rise && full_next.set) begin
+        full_next.maybe = 1;
+        full_next.set = 0;
+        full_next.setters = 0;
+      end
+    end
+
   class output_checker;
 
     // Decide the range of this word from its lanes that hold -128 before FORMAT
@@ -1015,6 +1496,7 @@
       bit seen;
       probed = wide + narrow > 0;
       seen = narrow > 0;
+      range_known = 1;
       if (wide > 0 && narrow > 0)
         fail($sformatf("output word %0d in dclk cycle %0d mixes ranges: %0d lanes at -128, %0d at -127",
                        words_seen, dclk_cycle, wide, narrow));
@@ -1022,6 +1504,7 @@
       // Within the window after crst_n either range may show, but only once changed
       if (reset_open && dclk_cycle >= reset_first_cycle) begin
         symmetric = reset_new_seen ? 1'b1 : reset_old;
+        range_known = probed || reset_new_seen;
         if (probed) begin
           if (!reset_probed)
             reset_windows++;
@@ -1113,6 +1596,7 @@
             narrow++;
         end
       word_range(wide, narrow, symmetric);
+      word_symmetric = symmetric;
 
       abort_expected = 0;
       later_sector = 0;
@@ -1198,6 +1682,17 @@
         fail("det_valid while the block holds no credit");
       scoreboard.check_word();
     end
+    // Classify the word here, not in the output checker, because Verilator can hand a module function that a
+    // class method calls a stale copy of det_data
+    if (full_monitor) begin
+      full_register_cycle();
+      if (monitor_enable && pins.drst_n && det_valid === 1'b1)
+        full_word(det_data, word_symmetric, range_known);
+      else
+        full_idle();
+      if (!cfgclk)
+        full_cfg_sample();
+    end
     if (monitor_enable && !pins.drst_n && edges_in_reset >= 1 && det_valid === 1'b1)
       fail("det_valid while pins.drst_n is asserted");
     if (pins.drst_n && edges_since_release >= 2) begin
@@ -2014,10 +2509,12 @@
       $display("[%0t] read and write", $time);
       axi.write(TIMEOUT_ADDR, 32'hffff_1234);
       axi.expect_register(TIMEOUT_ADDR, 32'h0000_1234);
-      axi.write(IRQ_ENABLE_ADDR, 32'hffff_fff8);
+      axi.write(IRQ_ENABLE_ADDR, 32'hffff_fff0);
       axi.expect_register(IRQ_ENABLE_ADDR, 32'h0);
       axi.write(IRQ_ENABLE_ADDR, 32'hffff_ffff);
-      axi.expect_register(IRQ_ENABLE_ADDR, 32'h7);
+      axi.expect_register(IRQ_ENABLE_ADDR, 32'hf);
+      axi.write(IRQ_ENABLE_ADDR, 32'h8);
+      axi.expect_register(IRQ_ENABLE_ADDR, 32'h8);
       axi.write(IRQ_ENABLE_ADDR, 32'h0);
       axi.write(ID_ADDR, 32'h0);
       axi.expect_register(ID_ADDR, 32'h4653_5400 | 32'(taps));
@@ -3140,6 +3637,433 @@
       check_irq_status(3'b000, 3'b000);
     endtask
 
+    // ---------------------------------------------------------------------------
+    // fullscale: IRQ_STATUS bit 3, FULL_SCALE, and its interrupt
+
+    // Sectors at unity gain with integer shifts, so that every output sample is an input sample
+    task full_sectors(inout logic [15:0] sector, input int count, input bit dense);
+      for (int n = 0; n < count; n++) begin
+        int fragments;
+        fragments = random_range(1, 4);
+        plan_phase[0] = random_range(0, 1023);
+        for (int f = 0; f < fragments; f++) begin
+          plan_words[f] = dense ? random_range(4, 8) : random_range(2, 6);
+          plan_gain[f] = 512;
+          if (f > 0)
+            plan_phase[f] = (plan_phase[0] + 32 * (chance(60) ? 0 : random_range(-3, 3)) + random_range(0, 31)) & 1023;
+        end
+        if (dense)
+          planner.queue_sector(sector, fragments, SPLIT_BEFORE, 0, 0);
+        else
+          planner.queue_sector(sector, fragments, chance(50) ? SPLIT_SHUFFLED : SPLIT_BEFORE, chance(30) ? 2 : 0,
+                               random_range(0, 6));
+        sector++;
+      end
+    endtask
+
+    // Clear, read and enable the bit at random points until the stream has drained
+    // With switches set, FORMAT is written among them.
+    task full_register_traffic(input bit switches);
+      bit enabled;
+      bit format_value;
+      logic [31:0] value;
+      enabled = 1;
+      format_value = symmetric_now;
+      while (stream_busy()) begin
+        int pick;
+        longint unused;
+        wait_dclk(random_range(0, 5));
+        pick = random_range(0, 99);
+        if (switches && pick < 30) begin
+          format_value = !format_value;
+          axi.write_full(FORMAT_ADDR, {31'h0, format_value}, 4'hf, random_range(0, 2), unused);
+        end else if (pick < 50)
+          axi.write(IRQ_STATUS_ADDR, 32'h8);
+        else if (pick < 58)
+          axi.write(IRQ_STATUS_ADDR, chance(50) ? 32'h0 : 32'hffff_fff7);
+        else if (pick < 64)
+          axi.write_full(IRQ_STATUS_ADDR, 32'hffff_ffff, 4'(random_range(0, 14)), random_range(0, 2), unused);
+        else if (pick < 76)
+          axi.read(IRQ_STATUS_ADDR, value);
+        else if (pick < 82)
+          axi.read(IRQ_ENABLE_ADDR, value);
+        else if (pick < 90 || !enabled) begin
+          enabled = !enabled || chance(20);
+          axi.write(IRQ_ENABLE_ADDR, enabled ? 32'h8 : 32'hffff_fff0);
+        end else
+          fork
+            axi.write(IRQ_STATUS_ADDR, 32'h8);
+            axi.read(IRQ_STATUS_ADDR, value);
+          join
+      end
+      axi.write(IRQ_ENABLE_ADDR, 32'h8);
+    endtask
+
+    // One round of traffic with the register traffic beside it
+    task full_round(inout logic [15:0] sector, input int count, input bit dense, input bit stalls,
+                    input bit switches);
+      full_sectors(sector, count, dense);
+      fork
+        drain(20000);
+        full_register_traffic(switches);
+        if (stalls)
+          credit_stalls();
+      join
+      credit_mode = CREDIT_EVERY_CYCLE;
+    endtask
+
+    // Leave a word with a limit on det_data, clear the bit and watch the idle pins
+    task held_word(inout logic [15:0] sector);
+      logic [31:0] value;
+      plan_words[0] = 2;
+      plan_phase[0] = random_range(0, 1023);
+      plan_gain[0] = 512;
+      planner.limit_permille = 1000;
+      planner.queue_sector(sector, 1, SPLIT_BEFORE, 0, 0);
+      planner.limit_permille = 0;
+      sector++;
+      drain();
+      axi.write(IRQ_STATUS_ADDR, 32'h8);
+      wait_dclk(24);
+      axi.read(IRQ_STATUS_ADDR, value);
+    endtask
+
+    // Release crst_n half a dclk cycle ahead of a cfgclk edge, with one credit at a chosen offset
+    // The backlog waits in the block for credits, so the word leaves one dclk cycle after the edge
+    // that counts the credit, and the offsets sweep it across the first edges of the slave.
+    task crst_release_sweep(inout logic [15:0] sector);
+      logic [31:0] value;
+      longint read_cycle;
+      $display("[%0t] crst_n released around single words", $time);
+      credit_mode = CREDIT_WITHHOLD;
+      planner.limit_permille = 1000;
+      planner.limit_values = 1;
+      for (int n = 0; n < 6; n++) begin
+        plan_words[0] = 8;
+        plan_phase[0] = random_range(0, 1023);
+        plan_gain[0] = 512;
+        planner.queue_sector(sector, 1, SPLIT_BEFORE, 0, 0);
+        sector++;
+      end
+      planner.limit_permille = 0;
+      planner.limit_values = 0;
+      front.wait_inputs_sent();
+      wait_dclk(80);
+      for (int trial = 0; trial < 20; trial++) begin
+        int offset;
+        offset = trial % 10 - 2;
+        axi.write(IRQ_STATUS_ADDR, 32'h8);
+        wait_dclk(4);
+        crst_n = 0;
+        -> drive_pins;
+        #(pulse_length(2));
+
+        // Release at the falling dclk edge after a rising edge that is not a cfgclk edge, or after one that is
+        // A negative offset grants the credit up to two edges before that one, so that its word reaches
+        // an edge at which the slave is still in reset.
+        @(cfg_sample);
+        @(posedge dclk);
+        if (trial < 10)
+          @(posedge dclk);
+        for (int edge_index = -2; edge_index <= 0; edge_index++) begin
+          if (edge_index > -2)
+            @(posedge dclk);
+          if (offset == edge_index)
+            credit_grants = 1;
+        end
+        @(negedge dclk);
+        crst_n = 1;
+        -> drive_pins;
+        fork
+          axi.read_full(IRQ_STATUS_ADDR, value, read_cycle, 1);
+          if (offset > 0) begin
+            repeat (offset)
+              @(posedge dclk);
+            credit_grants = 1;
+          end
+        join
+        $display("[%0t] crst_n released, credit at offset %0d, read accepted in cfgclk cycle %0d", $time, offset,
+                 read_cycle);
+        if (!axi_aborted)
+          full_cases[CRST_ACCESS]++;
+        wait_dclk(16);
+        axi.read(IRQ_STATUS_ADDR, value);
+        axi.read(IRQ_ENABLE_ADDR, value);
+      end
+      credit_mode = CREDIT_EVERY_CYCLE;
+      drain();
+    endtask
+
+    // One reset alone in mid-traffic, then an access in the first cycle after it
+    // With probe at 0 or above, drst_n falls within two dclk cycles of a lone limit word, with the bit clear
+    // Six quiet cycles ahead of the word let the monitor settle every earlier word before the choice.
+    // Even probes take a word whose edge D is not a cfgclk edge, and probe / 2 places the fall in sixths of
+    // a dclk cycle after D, so that the set at edge D + 2 is both kept and lost.
+    task full_reset(input int which, inout logic [15:0] sector, input int probe = -1);
+      logic [31:0] value;
+      longint read_cycle;
+      longint write_cycle;
+      int rises;
+      bit kept;
+      $display("[%0t] FULL_SCALE across %s in mid-traffic%s", $time, reset_name(which),
+               probe >= 0 ? $sformatf(", just after a limit word (probe %0d)", probe) : "");
+      planner.limit_permille = probe >= 0 ? 15 : 30;
+      full_sectors(sector, probe >= 0 ? 12 : 6, 1);
+      while (det_valid !== 1'b1)
+        @(posedge dclk);
+      if (probe >= 0) begin
+        int quiet;
+        bit found;
+        quiet = 0;
+        found = 0;
+        for (int refill = 0; !found && refill < 4; ) begin
+          bit limit;
+          if (!stream_busy()) begin
+            full_sectors(sector, 4, 1);
+            refill++;
+          end
+          if (full_known && full_status) begin
+            axi.write(IRQ_STATUS_ADDR, 32'h8);
+            quiet = 0;
+          end
+          @(posedge dclk);
+          #0.001;
+          limit = 0;
+          if (det_valid === 1'b1)
+            for (int j = 0; j < 8; j++)
+              if (det_data[8 * j +: 8] == 8'h7f || det_data[8 * j +: 8] == 8'h80 ||
+                  (det_data[8 * j +: 8] == 8'h81 && symmetric_now))
+                limit = 1;
+          found = limit && quiet >= 6 && cfgclk == bit'(probe % 2) && !(full_known && full_status);
+          quiet = limit ? 0 : quiet + 1;
+        end
+        #((probe / 2 + 0.5) * dclk_period / 3.0 - 0.001);
+        drst_probe = found;
+        if (!found)
+          $display("[%0t] no lone limit word found, drst_n falls anyway", $time);
+        kept = 0;
+      end else begin
+        wait_dclk(random_range(4, 20));
+        kept = full_known && full_status && enable_model[3];
+      end
+      if (which == 0)
+        rrst_n = 0;
+      if (which == 1)
+        drst_n = 0;
+      if (which == 2)
+        crst_n = 0;
+      -> drive_pins;
+      credit_noise = 1;
+      #(pulse_length(which) + 0.5 * random_range(0, 20));
+      do
+        @(negedge dclk);
+      while (cfgclk);
+      rrst_n = 1;
+      drst_n = 1;
+      crst_n = 1;
+      -> drive_pins;
+      fork
+        axi.write_full(IRQ_ENABLE_ADDR, 32'h8, 4'hf, 0, write_cycle, 1);
+        axi.read_full(IRQ_STATUS_ADDR, value, read_cycle, 1);
+      join
+      credit_noise = 0;
+      drst_probe = 0;
+      if (!axi_aborted)
+        full_cases[which == 2 ? CRST_ACCESS : (which == 1 ? DRST_ACCESS : RRST_ACCESS)]++;
+      kept &= full_known && full_status && enable_model[3];
+      if (kept && which == 1)
+        full_cases[DRST_KEEPS]++;
+      if (kept && which == 0)
+        full_cases[RRST_KEEPS]++;
+      if (which != 2) begin
+        input_queue.delete();
+        wait_dclk(16);
+        expected_queue.delete();
+        start_sector(sector);
+      end else
+        drain(20000);
+
+      // Words after the reset set the bit by the same rule
+      rises = full_rises;
+      axi.write(IRQ_STATUS_ADDR, 32'h8);
+      full_sectors(sector, 3, 1);
+      drain(20000);
+      planner.limit_permille = 0;
+      if (full_rises > rises)
+        full_cases[which == 2 ? CRST_TRAFFIC : (which == 1 ? DRST_TRAFFIC : RRST_TRAFFIC)]++;
+      check_credits_held();
+    endtask
+
+    // One word with a single lane at a limit, alone on the stream, then a clear
+    task lane_alone(inout logic [15:0] sector, input int lane, input logic [7:0] value);
+      planner.forced_lane = lane;
+      planner.forced_value = value;
+      plan_words[0] = 1;
+      plan_phase[0] = random_range(0, 1023);
+      plan_gain[0] = 512;
+      planner.queue_sector(sector, 1, SPLIT_BEFORE, 0, 0);
+      planner.forced_lane = -1;
+      sector++;
+      drain();
+      axi.write(IRQ_STATUS_ADDR, 32'h8);
+    endtask
+
+    // Place one word on det_data in the dclk cycle in which the response of a FORMAT write rises, or in the next
+    // The write goes out at a falling cfgclk edge, both channels at once, and the slave takes it at the next
+    // cfgclk edge and commits it at the one after, where axi_bvalid rises. A credit counted one dclk cycle
+    // ahead of the commit puts the word on det_data in the response cycle, and one counted at the commit
+    // puts it in the cycle after.
+    task switch_word(input bit after, inout bit format_value);
+      longint write_cycle;
+      axi.write(IRQ_STATUS_ADDR, 32'h8);
+      wait_dclk(6);
+      format_value = !format_value;
+      fork
+        axi.write_full(FORMAT_ADDR, {31'h0, format_value}, 4'hf, 0, write_cycle);
+        begin
+          @(negedge cfgclk);
+          repeat (after ? 2 : 1)
+            @(posedge dclk);
+          credit_grants = 1;
+        end
+      join
+      wait_dclk(8);
+    endtask
+
+    task test_fullscale();
+      logic [15:0] sector;
+      logic [31:0] value;
+      sector = 16'(random_range(0, 65535));
+      bring_up(sector);
+      for (int k = 0; k < 4; k++)
+        for (int j = 0; j < 8; j++)
+          full_lanes[k][j] = 0;
+      for (int k = 0; k < FULL_CASES; k++)
+        full_cases[k] = 0;
+      full_started = 0;
+      full_monitor = 1;
+
+      // Reset value and fields
+      $display("[%0t] FULL_SCALE reset value and fields", $time);
+      axi.expect_register(IRQ_STATUS_ADDR, 32'h0);
+      axi.expect_register(IRQ_ENABLE_ADDR, 32'h0);
+      axi.write(IRQ_ENABLE_ADDR, 32'hffff_fff8);
+      axi.expect_register(IRQ_ENABLE_ADDR, 32'h8);
+      axi.write(IRQ_ENABLE_ADDR, 32'hffff_fff7);
+      axi.expect_register(IRQ_ENABLE_ADDR, 32'h7);
+      axi.write(IRQ_ENABLE_ADDR, 32'h8);
+
+      // Limits and near values at each setting, with stalls, gaps and the enable toggled
+      // Credit stalls hold the split states back, so their rounds are short to keep the table from filling.
+      for (int setting = 1; setting >= 0; setting--)
+        for (int round = 0; round < 15; round++) begin
+          $display("[%0t] limits with FORMAT %0d, round %0d", $time, setting, round);
+          axi.write(FORMAT_ADDR, 32'(setting));
+          planner.limit_permille = 10;
+          full_round(sector, (round % 3 == 2) ? 4 : 16, round % 3 == 0, round % 3 == 2, 0);
+          held_word(sector);
+        end
+
+      // Each lane alone at each limit of each range
+      for (int setting = 1; setting >= 0; setting--) begin
+        $display("[%0t] one lane at a time with FORMAT %0d", $time, setting);
+        axi.write(FORMAT_ADDR, 32'(setting));
+        for (int lane = 0; lane < 8; lane++) begin
+          lane_alone(sector, lane, 8'h7f);
+          lane_alone(sector, lane, setting ? 8'h81 : 8'h80);
+          lane_alone(sector, lane, setting ? 8'h80 : 8'h81);
+          lane_alone(sector, lane, chance(50) ? 8'h7e : 8'h82);
+        end
+      end
+
+      // Dense limits, so that clears meet sets
+      $display("[%0t] clears among dense limits", $time);
+      planner.limit_permille = 200;
+      full_round(sector, 8, 1, 0, 0);
+
+      // FORMAT writes in traffic, with -127 as the only lane near a limit
+      $display("[%0t] FORMAT writes in traffic", $time);
+      planner.limit_permille = 20;
+      planner.limit_values = 2;
+      for (int round = 0; round < 12; round++)
+        full_round(sector, (round % 3 == 2) ? 4 : 12, round % 3 == 0, round % 3 == 2, 1);
+
+      // Single words placed on either side of FORMAT switches, every lane at -127
+      $display("[%0t] words next to FORMAT switches", $time);
+      begin
+        bit format_value;
+        format_value = symmetric_now;
+        credit_mode = CREDIT_WITHHOLD;
+        planner.limit_permille = 1000;
+        for (int n = 0; n < 3; n++)
+          full_sectors(sector, 1, 1);
+        front.wait_inputs_sent();
+        wait_dclk(80);
+        for (int n = 0; n < 16; n++)
+          switch_word(n % 4 >= 2, format_value);
+        credit_mode = CREDIT_EVERY_CYCLE;
+        drain();
+      end
+      planner.limit_values = 0;
+      axi.write(FORMAT_ADDR, 32'h1);
+
+      // Set with the enable off, then the enable raises irq; another enabled bit keeps irq
+      $display("[%0t] enables", $time);
+      for (int n = 0; n < 2; n++) begin
+        axi.write(IRQ_ENABLE_ADDR, 32'h0);
+        axi.write(IRQ_STATUS_ADDR, 32'h8);
+        planner.limit_permille = 100;
+        full_sectors(sector, 1, 1);
+        drain();
+        axi.read(IRQ_STATUS_ADDR, value);
+        axi.write(IRQ_ENABLE_ADDR, 32'h8);
+        axi.read(IRQ_ENABLE_ADDR, value);
+      end
+      front.push_split(0, 512, sector - 16'd8, 0, 0);
+      front.wait_inputs_sent();
+      wait_dclk(12);
+      axi.read(IRQ_STATUS_ADDR, value);
+      if (value[SPLIT_DROPPED_BIT] !== 1'b1)
+        fail("a stale split state does not set SPLIT_DROPPED");
+      axi.write(IRQ_ENABLE_ADDR, 32'hc);
+      full_sectors(sector, 1, 1);
+      drain();
+      axi.write(IRQ_STATUS_ADDR, 32'h8);
+      axi.write(IRQ_STATUS_ADDR, 32'h4);
+      axi.write(IRQ_ENABLE_ADDR, 32'h8);
+      planner.limit_permille = 0;
+
+      // Each reset alone in mid-traffic, then an access in its first cycle
+      for (int n = 0; n < 2; n++)
+        for (int which = 2; which >= 0; which--)
+          full_reset(which, sector);
+      for (int probe = 0; probe < 12; probe++)
+        full_reset(1, sector, probe);
+      planner.limit_permille = 0;
+      crst_release_sweep(sector);
+      full_monitor = 0;
+
+      // Every case must have been reached
+      $display("[%0t] FULL_SCALE: %0d rises seen on irq, %0d uncertain edges settled by irq", $time, full_rises,
+               full_resolved);
+      for (int k = 0; k < 4; k++) begin
+        string row;
+        row = "";
+        for (int j = 0; j < 8; j++) begin
+          row = {row, $sformatf(" %0d", full_lanes[k][j])};
+          if (full_lanes[k][j] == 0)
+            fail($sformatf("no set by lane %0d alone at %s", j, limit_name(k)));
+        end
+        $display("[%0t] sets by one lane at %s, lanes 0 to 7:%s", $time, limit_name(k), row);
+      end
+      for (int k = 0; k < FULL_CASES; k++) begin
+        $display("[%0t] %4d  %s", $time, full_cases[k], full_case_name(k));
+        if (full_cases[k] == 0)
+          fail($sformatf("case not reached: %s", full_case_name(k)));
+      end
+      check_irq_status(3'b000, 3'b000);
+    endtask
+
   endclass
 
   bench_tests tests = new();
@@ -3210,6 +4134,8 @@
       tests.test_short();
     else if (test_name == "format")
       tests.test_format();
+    else if (test_name == "fullscale")
+      tests.test_fullscale();
     else
       fail($sformatf("unknown test %s", test_name));
   endtask
