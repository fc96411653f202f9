// Clock gating bench

`timescale 1ns / 1ps

`define FST_BUFFER bench.dut.u_ingress.u_buffer
`define FST_JOINER bench.dut.u_joiner
`define FST_MACRO_PINS(pin) { \
  `FST_BUFFER.u_bank3_hi.u_macro.pin, `FST_BUFFER.u_bank3_lo.u_macro.pin, \
  `FST_BUFFER.u_bank2_hi.u_macro.pin, `FST_BUFFER.u_bank2_lo.u_macro.pin, \
  `FST_BUFFER.u_bank1_hi.u_macro.pin, `FST_BUFFER.u_bank1_lo.u_macro.pin, \
  `FST_BUFFER.u_bank0_hi.u_macro.pin, `FST_BUFFER.u_bank0_lo.u_macro.pin}

module fst_gating_bench;

  batiste_fst_tb bench ();

  fst_gating_checker u_checker (
    .scan_en        (bench.dut.scan_en),

    .write_clk      (`FST_BUFFER.write_clk),
    .write_rst_n    (`FST_BUFFER.write_rst_n),
    .write_pin_clk  (`FST_MACRO_PINS(clk0)),
    .write_select_n (`FST_MACRO_PINS(csb0)),
    .read_clk       (`FST_BUFFER.read_clk),
    .read_rst_n     (`FST_BUFFER.read_rst_n),
    .read_pin_clk   (`FST_MACRO_PINS(clk1)),
    .read_select_n  (`FST_MACRO_PINS(csb1)),
    .register_clk   ({`FST_BUFFER.g_read[3].u_gate.gclk, `FST_BUFFER.g_read[2].u_gate.gclk,
                      `FST_BUFFER.g_read[1].u_gate.gclk, `FST_BUFFER.g_read[0].u_gate.gclk}),

    .joiner_clk     (`FST_JOINER.clk),
    .stage_clk      ({`FST_JOINER.g_stage[4].u_gate.gclk, `FST_JOINER.g_stage[3].u_gate.gclk,
                      `FST_JOINER.g_stage[2].u_gate.gclk, `FST_JOINER.g_stage[1].u_gate.gclk,
                      `FST_JOINER.g_stage[0].u_gate.gclk}),
    .queue_clk      (`FST_JOINER.u_queue_gate.gclk),
    .emit           (`FST_JOINER.emit),
    .ow_valid       (`FST_JOINER.ow_valid),
    .ow_ready       (`FST_JOINER.ow_ready),
    .stage_valid    ({`FST_JOINER.s4_valid, `FST_JOINER.s3_valid, `FST_JOINER.s2_valid, `FST_JOINER.s1_valid}),
    .arrivals       (`FST_JOINER.jw_count)
  );

  // Macro ports, bank 0 lo in bit 0
  localparam int MACROS = 8;

  logic [7:0]   write_port_clk;
  logic [7:0]   write_select_n;
  logic [7:0]   read_port_clk;
  logic [7:0]   read_select_n;
  logic [71:0]  read_rows;
  logic [255:0] read_words;

  assign write_port_clk = `FST_MACRO_PINS(clk0);
  assign write_select_n = `FST_MACRO_PINS(csb0);
  assign read_port_clk  = `FST_MACRO_PINS(clk1);
  assign read_select_n  = `FST_MACRO_PINS(csb1);
  assign read_rows      = `FST_MACRO_PINS(addr1);
  assign read_words     = `FST_MACRO_PINS(dout1);

  function automatic logic [31:0] macro_word(int macro, int row);
    case (macro)
      0:       return `FST_BUFFER.u_bank0_lo.u_macro.mem[row];
      1:       return `FST_BUFFER.u_bank0_hi.u_macro.mem[row];
      2:       return `FST_BUFFER.u_bank1_lo.u_macro.mem[row];
      3:       return `FST_BUFFER.u_bank1_hi.u_macro.mem[row];
      4:       return `FST_BUFFER.u_bank2_lo.u_macro.mem[row];
      5:       return `FST_BUFFER.u_bank2_hi.u_macro.mem[row];
      6:       return `FST_BUFFER.u_bank3_lo.u_macro.mem[row];
      default: return `FST_BUFFER.u_bank3_hi.u_macro.mem[row];
    endcase
  endfunction

  // Macro registers of the last rising edge
  logic [7:0]   write_select_held;
  logic [7:0]   read_select_held;
  logic [71:0]  write_rows_held;
  logic [255:0] write_words_held;

  assign write_select_held = `FST_MACRO_PINS(csb0_reg);
  assign read_select_held  = `FST_MACRO_PINS(csb1_reg);
  assign write_rows_held   = `FST_MACRO_PINS(addr0_reg);
  assign write_words_held  = `FST_MACRO_PINS(din0_reg);

  function automatic string macro_name(int macro);
    return $sformatf("u_bank%0d_%s", macro / 2, macro % 2 ? "hi" : "lo");
  endfunction

  // Count port edges
  int write_rises    [MACROS];
  int read_rises     [MACROS];
  int write_selected [MACROS];
  int read_selected  [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_count
    initial begin
      write_rises[m]    = 0;
      read_rises[m]     = 0;
      write_selected[m] = 0;
      read_selected[m]  = 0;
    end

    always @(posedge write_port_clk[m]) begin
      write_rises[m]++;
      if (write_select_n[m] === 1'b0)
        write_selected[m]++;
    end

    always @(posedge read_port_clk[m]) begin
      read_rises[m]++;
      if (read_select_n[m] === 1'b0)
        read_selected[m]++;
    end
  end

  // Scenario errors
  int    scenario_errors = 0;
  string scenario_first  = "";

  function automatic void scenario_error(string message);
    scenario_errors++;
    if (scenario_errors == 1)
      scenario_first = $sformatf("[%0t] %s", $time, message);
    if (scenario_errors <= 20)
      $display("[%0t] SCENARIO ERROR %s", $time, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Resets in selected cycles
  // A pin that falls in the same time step as a source edge is counted at that
  // edge. The testbench pulses its resets right after a dclk edge, so all of
  // its read cases fall there.

  logic [7:0] write_cycle_mask = '0;
  logic [7:0] read_cycle_mask  = '0;
  realtime    write_cycle_start = 0;
  realtime    read_cycle_start  = 0;
  bit         reset_cases_needed = 0;
  int         reset_cases [2][2][2];
  int         reset_pulses [2];

  initial begin
    reset_cases_needed = $test$plusargs("reset_cases");
    for (int pin = 0; pin < 2; pin++) begin
      reset_pulses[pin] = 0;
      for (int kind = 0; kind < 2; kind++)
        for (int at_edge = 0; at_edge < 2; at_edge++)
          reset_cases[pin][kind][at_edge] = 0;
    end
  end

  always @(posedge `FST_BUFFER.write_clk) begin
    write_cycle_mask  = $isunknown(write_select_n) ? 8'h00 : ~write_select_n;
    write_cycle_start = $realtime;
  end

  always @(posedge `FST_BUFFER.read_clk) begin
    read_cycle_mask  = $isunknown(read_select_n) ? 8'h00 : ~read_select_n;
    read_cycle_start = $realtime;
  end

  function automatic string pin_name(int pin);
    return pin == 0 ? "rrst_n" : "drst_n";
  endfunction

  function automatic logic other_pin(int pin);
    return pin == 0 ? bench.pins.drst_n : bench.pins.rrst_n;
  endfunction

  function automatic logic own_pin(int pin);
    return pin == 0 ? bench.pins.rrst_n : bench.pins.drst_n;
  endfunction

  task automatic watch_reset(input int pin);
    realtime     fell;
    logic [7:0]  write_mask;
    logic [7:0]  read_mask;
    bit          write_at_edge;
    bit          read_at_edge;
    logic [8:0]  rows [MACROS];
    logic [31:0] words [MACROS];
    int          write_before [MACROS];
    int          read_before [MACROS];
    bit          alone;
    bit          write_trailed;
    bit          read_trailed;

    // Let the edge processes of this step run
    fell  = $realtime;
    alone = other_pin(pin) === 1'b1;
    #0.001;
    write_mask    = write_cycle_mask;
    read_mask     = read_cycle_mask;
    write_at_edge = write_cycle_start == fell;
    read_at_edge  = read_cycle_start == fell;
    for (int m = 0; m < MACROS; m++) begin
      write_before[m] = write_rises[m];
      read_before[m]  = read_rises[m];
      rows[m]         = write_rows_held[9*m +: 9];
      words[m]        = write_words_held[32*m +: 32];
    end
    write_trailed = write_mask != 0;
    read_trailed  = read_mask != 0;

    // Wait for each side's next edge
    fork
      if (write_mask != 0) begin
        @(posedge `FST_BUFFER.write_clk);
        @(negedge `FST_BUFFER.write_clk);
        for (int m = 0; m < MACROS; m++)
          if (write_mask[m]) begin
            if (write_rises[m] < write_before[m] + 1) begin
              write_trailed = 0;
              scenario_error($sformatf("%s asserted after a selected write edge: %s write port missed its next edge",
                                       pin_name(pin), macro_name(m)));
            end
            if (macro_word(m, rows[m]) !== words[m]) begin
              write_trailed = 0;
              scenario_error($sformatf("%s asserted after a selected write edge: %s row %0d holds %h, not %h",
                                       pin_name(pin), macro_name(m), rows[m], macro_word(m, rows[m]), words[m]));
            end
          end
      end
      if (read_mask != 0) begin
        @(posedge `FST_BUFFER.read_clk);
        @(negedge `FST_BUFFER.read_clk);
        for (int m = 0; m < MACROS; m++)
          if (read_mask[m] && read_rises[m] < read_before[m] + 1) begin
            read_trailed = 0;
            scenario_error($sformatf("%s asserted after a selected read edge: %s read port missed its next edge",
                                     pin_name(pin), macro_name(m)));
          end
      end
    join

    // Count the pulse if the other pin stayed high
    while (own_pin(pin) !== 1'b1)
      @(own_pin(pin));
    if (!alone || other_pin(pin) !== 1'b1)
      return;
    reset_pulses[pin]++;
    if (write_trailed)
      reset_cases[pin][0][write_at_edge]++;
    if (read_trailed)
      reset_cases[pin][1][read_at_edge]++;
    $display("[%0t] SCENARIO reset %s alone, selected write ports %b%s, selected read ports %b%s", $time,
             pin_name(pin), write_mask, write_mask != 0 && write_at_edge ? " at the edge" : "",
             read_mask, read_mask != 0 && read_at_edge ? " at the edge" : "");
  endtask

  always @(negedge bench.pins.rrst_n)
    watch_reset(0);

  always @(negedge bench.pins.drst_n)
    watch_reset(1);

  // ---------------------------------------------------------------------------
  // rclk stop after a selected write edge
  // The testbench's rclk is forced, not the pin, so that its front end pauses
  // with the clock instead of sending words that the block never sees. The
  // stop follows the write's trailing edge, as the integration notes ask.
  // +rclk_stop_before_trailing stops it between the two instead, which leaves
  // the write port's word line on, so the held word line rule must fire.

  bit          stop_wanted = 0;
  bit          stop_done = 0;
  bit          stop_active = 0;
  logic [7:0]  stop_mask = '0;
  logic [8:0]  stop_rows [MACROS];
  logic [31:0] stop_words [MACROS];
  int          stop_reads = 0;
  int          stop_write_edges = 0;
  int          stop_dclk_edges = 0;
  int          stop_resumed = 0;
  int          stop_outputs = 0;

  for (genvar m = 0; m < MACROS; m++) begin : g_stop
    always @(posedge read_port_clk[m]) begin
      if (stop_active && stop_mask[m] && read_select_n[m] === 1'b0 && read_rows[9*m +: 9] === stop_rows[m]) begin
        @(negedge read_port_clk[m]);
        #0.1;
        if (read_words[32*m +: 32] !== stop_words[m])
          scenario_error($sformatf("%s read row %0d while rclk stood and got %h, not the word written, %h",
                                   macro_name(m), stop_rows[m], read_words[32*m +: 32], stop_words[m]));
        stop_reads++;
      end
    end
  end

  always @(posedge `FST_BUFFER.write_clk)
    if (stop_active)
      stop_write_edges++;

  always @(posedge `FST_BUFFER.read_clk)
    if (stop_active) begin
      stop_dclk_edges++;
      if (bench.det_valid === 1'b1)
        stop_outputs++;
    end

  function automatic bit front_end_quiet();
    return `FST_BUFFER.write_en === 4'h0 && bench.input_queue.size() == 0 && bench.fe_valid === 1'b0 &&
           bench.ts_valid === 1'b0;
  endfunction

  task automatic rclk_stop(input realtime after, input realtime length, input bit before_trailing);
    logic [7:0] mask;
    logic [7:0] resting;
    int         rises [MACROS];
    int         expected;

    #(after);

    // Find the write of the last queued word
    // No write may follow it and nothing may wait on the pins or in capture's
    // split state register, so that the reader has all it needs to read the
    // word while rclk stands.
    forever begin
      @(posedge `FST_BUFFER.write_clk);
      mask = $isunknown(write_select_n) ? 8'h00 : ~write_select_n;
      if (mask == 0)
        continue;
      @(negedge bench.rclk);
      #0.001;
      if (!front_end_quiet())
        continue;
      for (int m = 0; m < MACROS; m++)
        if (mask[m]) begin
          stop_rows[m]  = write_rows_held[9*m +: 9];
          stop_words[m] = write_words_held[32*m +: 32];
        end
      if (before_trailing)
        break;

      // Let the trailing edge through
      @(posedge `FST_BUFFER.write_clk);
      @(negedge bench.rclk);
      #0.001;
      if (write_select_held === 8'hff && front_end_quiet())
        break;
    end

    // Hold rclk low
    force bench.rclk = 0;
    #1;
    resting = write_select_held;
    for (int m = 0; m < MACROS; m++) begin
      rises[m] = write_rises[m];
      if (mask[m] && macro_word(m, stop_rows[m]) !== stop_words[m])
        scenario_error($sformatf("rclk stopped: %s row %0d holds %h, the write of %h has not landed",
                                 macro_name(m), stop_rows[m], macro_word(m, stop_rows[m]), stop_words[m]));
      if (!before_trailing && resting[m] !== 1'b1)
        scenario_error($sformatf("rclk stopped after a selected edge of the %s write port", macro_name(m)));
    end
    stop_mask   = mask;
    stop_active = 1;
    $display("[%0t] SCENARIO rclk stopped low %s the trailing edge of a write on ports %b, write ports resting %b, for %.0f ns",
             $time, before_trailing ? "before" : "after", mask, resting, length);
    #(length - 1.0);

    // Run rclk again
    // Only a port stopped before its trailing edge takes the first edge.
    stop_active = 0;
    release bench.rclk;
    @(posedge `FST_BUFFER.write_clk);
    #0.1;
    expected = before_trailing ? 1 : 0;
    for (int m = 0; m < MACROS; m++)
      if (mask[m]) begin
        if (write_rises[m] != rises[m] + expected)
          scenario_error($sformatf("%s write port took %0d edges at the first rclk edge after the stop, not %0d",
                                   macro_name(m), write_rises[m] - rises[m], expected));
        else if (write_select_held[m] !== 1'b1)
          scenario_error($sformatf("%s write port was selected at the first rclk edge after the stop", macro_name(m)));
        else
          stop_resumed++;
      end
    $display("[%0t] SCENARIO rclk running again: %0d write edges, %0d dclk edges, %0d reads of the stopped words and %0d output words while it stood, %0d ports resumed at rest",
             $time, stop_write_edges, stop_dclk_edges, stop_reads, stop_outputs, stop_resumed);
    if (stop_write_edges != 0)
      scenario_error($sformatf("%0d write port edges while rclk stood", stop_write_edges));
    if (stop_dclk_edges == 0)
      scenario_error("dclk did not run while rclk stood");
    if (stop_reads == 0)
      scenario_error("no stopped word was read while rclk stood");
    stop_done = 1;
  endtask

  initial begin
    realtime after;
    realtime length;
    length = 3000.0;
    if ($value$plusargs("rclk_stop_after_ns=%f", after)) begin
      stop_wanted = 1;
      void'($value$plusargs("rclk_stop_ns=%f", length));
      rclk_stop(after, length, $test$plusargs("rclk_stop_before_trailing"));
    end
  end

  // ---------------------------------------------------------------------------
  // Scan shift after traffic
  // The testbench's clocks are held low through the shift, so that none of
  // its waits moves while tclk runs the block. The port enables are forced to
  // random values in shift, as shifted chains would leave them, because the
  // RTL has no chains. The shift also reloads every register behind a clock
  // gate, the register slave's among them, so it must come after the last
  // check of the stream.

  localparam realtime TCLK_PERIOD = 50.0;

  bit          scan_wanted = 0;
  bit          scan_done = 0;
  logic [3:0]  shift_write_en = '0;
  logic [3:0]  shift_read_en = '0;
  logic [31:0] snapshot [MACROS][512];

  function automatic bit quiet();
    return bench.input_queue.size() == 0 && bench.expected_queue.size() == 0 &&
           bench.pins.axi_awvalid === 1'b0 && bench.pins.axi_wvalid === 1'b0 &&
           bench.pins.axi_arvalid === 1'b0 && bench.pins.axi_bready === 1'b0 &&
           bench.pins.axi_rready === 1'b0 && bench.det_credit === 1'b0 && bench.det_valid === 1'b0 &&
           bench.fe_valid === 1'b0 && bench.ts_valid === 1'b0 &&
           `FST_BUFFER.write_en === 4'h0 && `FST_BUFFER.read_en === 4'h0;
  endfunction

  task automatic tclk_cycle();
    #(TCLK_PERIOD / 2 - 5.0);
    force bench.pins.tclk = 1'b1;
    #(TCLK_PERIOD / 2);
    force bench.pins.tclk = 1'b0;
    #5.0;
  endtask

  task automatic scan_shift(input realtime after, input int cycles);
    int  calm;
    int  known;
    int  changed;
    int  enabled_edges;
    int  write_before [MACROS];
    int  read_before [MACROS];
    int  write_chosen [MACROS];
    int  read_chosen [MACROS];
    int  rest_edges;
    int  chosen;

    #(after);

    // Wait for a quiet testbench
    calm = 0;
    while (calm < 24) begin
      @(posedge bench.dclk);
      calm = quiet() ? calm + 1 : 0;
    end

    // Hold its clocks where all three are low
    forever begin
      @(negedge bench.dclk);
      #0.2;
      if (!bench.cfgclk && !bench.rclk && $realtime + 3.0 < bench.last_rclk_rise + bench.rclk_period && quiet())
        break;
    end
    force bench.dclk = 1'b0;
    force bench.rclk = 1'b0;
    force bench.cfgclk = 1'b0;

    // Copy the macro contents
    known = 0;
    for (int m = 0; m < MACROS; m++)
      for (int row = 0; row < 512; row++) begin
        snapshot[m][row] = macro_word(m, row);
        if (!$isunknown(snapshot[m][row]))
          known++;
      end
    for (int m = 0; m < MACROS; m++) begin
      write_before[m] = write_rises[m];
      read_before[m]  = read_rises[m];
      write_chosen[m] = write_selected[m];
      read_chosen[m]  = read_selected[m];
    end
    $display("[%0t] SCENARIO scan shift: clocks held, %0d macro words known, test_mode and scan_en rise", $time, known);

    // Enter test mode, then shift
    force bench.pins.tclk = 1'b0;
    force bench.pins.test_mode = 1'b1;
    #5.0;
    force bench.scan_en = 1'b1;
    #5.0;
    force `FST_BUFFER.write_en = shift_write_en;
    force `FST_BUFFER.read_en  = shift_read_en;
    enabled_edges = 0;
    for (int n = 0; n < cycles; n++) begin
      if (n < cycles - 8) begin
        shift_write_en = 4'($urandom);
        shift_read_en  = 4'($urandom);
        enabled_edges += $countones({shift_write_en, shift_read_en});
      end else if (n == cycles - 8) begin
        release `FST_BUFFER.write_en;
        release `FST_BUFFER.read_en;
      end
      tclk_cycle();
    end

    // Check the shift edges
    chosen = 0;
    for (int m = 0; m < MACROS; m++) begin
      chosen += write_selected[m] - write_chosen[m] + read_selected[m] - read_chosen[m];
      if (write_rises[m] - write_before[m] != cycles || read_rises[m] - read_before[m] != cycles)
        scenario_error($sformatf("%s ports took %0d write and %0d read edges in %0d shift cycles", macro_name(m),
                                 write_rises[m] - write_before[m], read_rises[m] - read_before[m], cycles));
      if (write_selected[m] != write_chosen[m] || read_selected[m] != read_chosen[m])
        scenario_error($sformatf("%s ports selected on %0d write and %0d read edges in scan shift", macro_name(m),
                                 write_selected[m] - write_chosen[m], read_selected[m] - read_chosen[m]));
    end

    // Lower scan_en and check that the ports rest
    force bench.scan_en = 1'b0;
    #5.0;
    for (int m = 0; m < MACROS; m++)
      if (write_select_held[m] !== 1'b1 || read_select_held[m] !== 1'b1)
        scenario_error($sformatf("%s ports did not rest after a deselected edge, csb0 %b and csb1 %b at the last edge",
                                 macro_name(m), write_select_held[m], read_select_held[m]));
    for (int m = 0; m < MACROS; m++) begin
      write_before[m] = write_rises[m];
      read_before[m]  = read_rises[m];
    end
    repeat (4)
      tclk_cycle();
    rest_edges = 0;
    for (int m = 0; m < MACROS; m++)
      rest_edges += write_rises[m] - write_before[m] + read_rises[m] - read_before[m];
    if (rest_edges != 0)
      scenario_error($sformatf("%0d port edges in 4 tclk cycles after scan_en fell", rest_edges));

    // Leave test mode and compare the contents
    force bench.pins.test_mode = 1'b0;
    #5.0;
    release bench.pins.test_mode;
    release bench.scan_en;
    release bench.pins.tclk;
    changed = 0;
    for (int m = 0; m < MACROS; m++)
      for (int row = 0; row < 512; row++)
        if (macro_word(m, row) !== snapshot[m][row]) begin
          changed++;
          if (changed <= 4)
            scenario_error($sformatf("%s row %0d changed in scan shift from %h to %h", macro_name(m), row,
                                     snapshot[m][row], macro_word(m, row)));
        end
    $display("[%0t] SCENARIO scan shift done: %0d tclk cycles, %0d port edges with the enable driven high, %0d selected port edges, %0d port edges after scan_en fell, %0d of %0d macro words changed",
             $time, cycles, enabled_edges, chosen, rest_edges, changed, MACROS * 512);
    if (known < 64)
      scenario_error($sformatf("only %0d macro words known before the shift, the traffic wrote too little", known));

    // Let the testbench run on
    release bench.dclk;
    release bench.rclk;
    release bench.cfgclk;
    scan_done = 1;
  endtask

  initial begin
    realtime after;
    int      cycles;
    cycles = 300;
    if ($value$plusargs("scan_after_ns=%f", after)) begin
      scan_wanted = 1;
      void'($value$plusargs("scan_cycles=%d", cycles));
      scan_shift(after, cycles);
    end
  end

  // ---------------------------------------------------------------------------
  // Verdicts

  final begin
    if (reset_cases_needed) begin
      for (int pin = 0; pin < 2; pin++)
        $display("SCENARIO reset_cases %s pulses %0d, in a selected write cycle %0d (%0d at the edge), in a selected read cycle %0d (%0d at the edge)",
                 pin_name(pin), reset_pulses[pin], reset_cases[pin][0][0] + reset_cases[pin][0][1], reset_cases[pin][0][1],
                 reset_cases[pin][1][0] + reset_cases[pin][1][1], reset_cases[pin][1][1]);
      for (int pin = 0; pin < 2; pin++)
        for (int kind = 0; kind < 2; kind++)
          if (reset_cases[pin][kind][0] + reset_cases[pin][kind][1] == 0)
            scenario_error($sformatf("no pulse of %s alone in a selected %s cycle", pin_name(pin),
                                     kind == 0 ? "write" : "read"));
    end
    if (stop_wanted && !stop_done)
      scenario_error("the run ended before rclk ran again");
    if (scan_wanted && !scan_done)
      scenario_error("the run ended before the scan shift was done");
    if (reset_cases_needed || stop_wanted || scan_wanted) begin
      if (scenario_errors == 0)
        $display("SCENARIO PASS");
      else
        $display("SCENARIO FAIL %0d errors, first %s", scenario_errors, scenario_first);
    end
  end

endmodule

`undef FST_MACRO_PINS
`undef FST_JOINER
`undef FST_BUFFER
