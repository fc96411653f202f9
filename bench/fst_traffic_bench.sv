// Traffic bench for flushes and resets

`timescale 1ns / 1ps

`define FST_BUFFER dut.u_ingress.u_buffer
`define FST_JOINER dut.u_joiner
`define FST_MACRO_PINS(pin) { \
  `FST_BUFFER.u_bank3_hi.u_macro.pin, `FST_BUFFER.u_bank3_lo.u_macro.pin, \
  `FST_BUFFER.u_bank2_hi.u_macro.pin, `FST_BUFFER.u_bank2_lo.u_macro.pin, \
  `FST_BUFFER.u_bank1_hi.u_macro.pin, `FST_BUFFER.u_bank1_lo.u_macro.pin, \
  `FST_BUFFER.u_bank0_hi.u_macro.pin, `FST_BUFFER.u_bank0_lo.u_macro.pin}

module fst_traffic_bench;

  localparam logic [11:0] ID_ADDR           = 12'h000;
  localparam logic [11:0] CTRL_ADDR         = 12'h004;
  localparam logic [11:0] START_SECTOR_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR       = 12'h00C;

  localparam realtime DCLK_PERIOD = 12.698;
  localparam realtime RCLK_PERIOD = 13.333;
  localparam int      CREDITS     = 16;

  // Ports
  logic        rclk = 0, rrst_n = 1;
  logic        dclk = 0, drst_n = 1;
  logic        cfgclk = 0, crst_n = 1;
  logic        tclk = 0, test_mode = 0, scan_en = 0;
  logic        fe_valid = 0, fe_first = 0, fe_last = 0, fe_wedge = 0;
  logic [63:0] fe_data = '0;
  logic        ts_valid = 0;
  logic [9:0]  ts_phase = '0, ts_gain = '0;
  logic [15:0] ts_sector = '0;
  logic [2:0]  ts_frag = '0;
  logic        det_valid;
  logic [63:0] det_data;
  logic [3:0]  det_count;
  logic [7:0]  det_frag_start, det_sector_start;
  logic [15:0] det_sector;
  logic        det_abort;
  logic        det_credit = 0;
  logic        axi_awvalid = 0, axi_wvalid = 0, axi_bready = 0, axi_arvalid = 0, axi_rready = 0;
  logic        axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  logic [11:0] axi_awaddr = '0, axi_araddr = '0;
  logic [31:0] axi_wdata = '0, axi_rdata;
  logic [3:0]  axi_wstrb = '0;
  logic [1:0]  axi_bresp, axi_rresp;
  logic        irq;
  logic [15:0] scan_in = '0, scan_out;

  batiste_fst dut (.*);

  fst_gating_checker u_checker (
    .scan_en        (dut.scan_en),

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

  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = $sformatf("[%0t] %s", $time, message);
    if (errors <= 20)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  // Clocks
  // cfgclk toggles in the same step as each dclk rise, so that no dclk flop
  // changes ahead of a cfgclk edge that should see its old value. dclk stays
  // low while dclk_stopped is set, and cfgclk runs on.
  bit dclk_stopped = 0;

  initial begin
    forever begin
      #(DCLK_PERIOD / 2);
      dclk = !dclk_stopped;
      cfgclk = !cfgclk;
      #(DCLK_PERIOD / 2);
      dclk = 0;
    end
  end

  initial begin
    #3.1;
    forever begin
      rclk = 1;
      #(RCLK_PERIOD / 2);
      rclk = 0;
      #(RCLK_PERIOD / 2);
    end
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

  // Return detector credits
  // The credit counter leaves reset two dclk edges after drst_n rises.
  int detector_credits = 0;
  int edges_since_release = 0;

  always @(posedge dclk or negedge drst_n)
    if (!drst_n)
      edges_since_release <= 0;
    else if (edges_since_release < 1000)
      edges_since_release <= edges_since_release + 1;

  always @(negedge drst_n)
    detector_credits = CREDITS;

  always @(negedge dclk) begin
    det_credit = drst_n && edges_since_release >= 2 && detector_credits > 0;
    if (det_credit)
      detector_credits--;
  end

  // Drive the front end, one item a cycle
  typedef struct {
    bit          word;
    logic [63:0] data;
    bit          first;
    bit          last;
    bit          wedge;
    logic [15:0] sector;
    int          fragment;
    int          phase;
  } item_t;

  item_t input_queue[$];

  always @(negedge rclk) begin
    item_t item;
    fe_valid = 0;
    ts_valid = 0;
    if (input_queue.size() > 0) begin
      item = input_queue.pop_front();
      if (item.word) begin
        fe_valid = 1;
        fe_data  = item.data;
        fe_first = item.first;
        fe_last  = item.last;
        fe_wedge = item.wedge;
      end else begin
        ts_valid  = 1;
        ts_phase  = 10'(item.phase);
        ts_gain   = 10'd512;
        ts_sector = item.sector;
        ts_frag   = 3'(item.fragment);
      end
    end
  end

  // Expected stream
  // With the reset coefficients, unity gains and one phase for every fragment
  // of a sector, each output sample is its input sample, with -128 taken to
  // -127 in the symmetric range.
  logic [7:0] expected_queue[$];
  bit         expected_start[$];
  bit         prefix_only = 0;
  bit         outputs_barred = 0;
  int         samples_seen = 0;
  int         samples_after_command = 0;

  task automatic queue_sector(input logic [15:0] sector, input int fragments, input int words);
    int phase;
    phase = $urandom_range(0, 1023);
    for (int f = 0; f < fragments; f++) begin
      item_t item;
      item = '{word: 0, data: '0, first: 0, last: 0, wedge: 0, sector: sector, fragment: f, phase: phase};
      input_queue.push_back(item);
    end
    for (int f = 0; f < fragments; f++)
      for (int w = 0; w < words; w++) begin
        item_t item;
        item = '{word: 1, data: {$urandom, $urandom}, first: w == 0, last: w == words - 1,
                 wedge: w == words - 1 && f < fragments - 1, sector: sector, fragment: f, phase: phase};
        input_queue.push_back(item);
        for (int j = 0; j < 8; j++) begin
          expected_queue.push_back(item.data[8 * j +: 8] == 8'h80 ? 8'h81 : item.data[8 * j +: 8]);
          expected_start.push_back(w == 0 && j == 0);
        end
      end
  endtask

  always @(posedge dclk) begin
    if (drst_n && det_valid === 1'b1) begin
      detector_credits++;
      if (outputs_barred)
        fail("output word after the flush ended");
      for (int j = 0; j < int'(det_count); j++) begin
        samples_seen++;
        if (prefix_only)
          samples_after_command++;
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected sample %h in lane %0d", det_data[8 * j +: 8], j));
          continue;
        end
        if (det_data[8 * j +: 8] !== expected_queue[0] || det_frag_start[j] !== expected_start[0])
          fail($sformatf("lane %0d: sample %h start %b, expected %h start %b", j, det_data[8 * j +: 8],
                         det_frag_start[j], expected_queue[0], expected_start[0]));
        void'(expected_queue.pop_front());
        void'(expected_start.pop_front());
      end
    end
  end

  // Register accesses
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int guard;
    @(negedge cfgclk);
    axi_awvalid = 1;
    axi_awaddr  = address;
    axi_wvalid  = 1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    address_done = 0;
    data_done    = 0;
    guard        = 0;
    while (!(address_done && data_done) && guard < 200) begin
      @(posedge cfgclk);
      address_done |= axi_awready === 1'b1;
      data_done    |= axi_wready === 1'b1;
      @(negedge cfgclk);
      if (address_done)
        axi_awvalid = 0;
      if (data_done)
        axi_wvalid = 0;
      guard++;
    end
    axi_bready = 1;
    do begin
      @(posedge cfgclk);
      guard++;
    end while (axi_bvalid !== 1'b1 && guard < 400);
    @(negedge cfgclk);
    axi_bready = 0;
    if (guard >= 400)
      fail($sformatf("write to 0x%03h not completed", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int guard;
    @(negedge cfgclk);
    axi_arvalid = 1;
    axi_araddr  = address;
    guard       = 0;
    do begin
      @(posedge cfgclk);
      guard++;
    end while (axi_arready !== 1'b1 && guard < 200);
    @(negedge cfgclk);
    axi_arvalid = 0;
    axi_rready  = 1;
    do begin
      @(posedge cfgclk);
      guard++;
    end while (axi_rvalid !== 1'b1 && guard < 400);
    data = axi_rdata;
    @(negedge cfgclk);
    axi_rready = 0;
    if (guard >= 400)
      fail($sformatf("read of 0x%03h not completed", address));
  endtask

  task automatic start_sector(input logic [15:0] sector);
    logic [31:0] status;
    int          guard;
    axi_write(START_SECTOR_ADDR, {16'h0, sector});
    guard = 0;
    do begin
      axi_read(STATUS_ADDR, status);
      guard++;
    end while (status[1:0] !== 2'b10 && guard < 100);
    if (guard >= 100)
      fail($sformatf("capture not armed after START_SECTOR, STATUS %h", status));
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((input_queue.size() > 0 || expected_queue.size() > 0) && waited < limit) begin
      @(posedge dclk);
      waited++;
    end
    if (expected_queue.size() > 0)
      fail($sformatf("%0d expected samples never left", expected_queue.size()));
  endtask

  // Macro ports, bank 0 lo in bit 0
  localparam int MACROS = 8;

  logic [7:0]   write_select_n;
  logic [7:0]   read_select_n;
  logic [7:0]   write_port_clk;
  logic [7:0]   read_port_clk;
  logic [71:0]  write_rows_held;
  logic [255:0] write_words_held;
  logic [7:0]   write_select_held;
  logic [7:0]   read_select_held;

  assign write_select_n   = `FST_MACRO_PINS(csb0);
  assign read_select_n    = `FST_MACRO_PINS(csb1);
  assign write_port_clk   = `FST_MACRO_PINS(clk0);
  assign read_port_clk    = `FST_MACRO_PINS(clk1);
  assign write_rows_held  = `FST_MACRO_PINS(addr0_reg);
  assign write_words_held = `FST_MACRO_PINS(din0_reg);

  // Selects of each port's last rising edge
  assign write_select_held = `FST_MACRO_PINS(csb0_reg);
  assign read_select_held  = `FST_MACRO_PINS(csb1_reg);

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

  // Track the selects of each side's current cycle
  // A side is busy at a flush when a port was selected in one of the four
  // cycles up to the edge at which the flush stops it. Capture stops on
  // stop, and the reader on hold.
  logic [7:0] write_cycle_mask = '0;
  logic [7:0] read_cycle_mask  = '0;
  realtime    write_cycle_start = 0;
  realtime    read_cycle_start  = 0;
  logic [3:0] write_recent = '0;
  logic [3:0] read_recent = '0;
  bit         command_sent = 0;
  int         write_busy = -1;
  int         read_busy = -1;

  always @(posedge `FST_BUFFER.write_clk) begin
    write_cycle_mask  = $isunknown(write_select_n) ? 8'h00 : ~write_select_n;
    write_cycle_start = $realtime;
    write_recent      = {write_recent[2:0], write_cycle_mask != 0};
    if (command_sent && write_busy < 0 && dut.u_ingress.u_capture.stop === 1'b1)
      write_busy = $countones(write_recent);
  end

  always @(posedge `FST_BUFFER.read_clk) begin
    read_cycle_mask  = $isunknown(read_select_n) ? 8'h00 : ~read_select_n;
    read_cycle_start = $realtime;
    read_recent      = {read_recent[2:0], read_cycle_mask != 0};
    if (command_sent && read_busy < 0 && dut.d_flush_req === 1'b1)
      read_busy = $countones(read_recent);
  end

  // Common sequences
  task automatic bring_up();
    logic [31:0] value;
    #1;
    rrst_n = 0;
    drst_n = 0;
    crst_n = 0;
    #200;
    @(negedge dclk);
    rrst_n = 1;
    drst_n = 1;
    crst_n = 1;
    repeat (30)
      @(posedge dclk);
    axi_read(ID_ADDR, value);
    if (value[31:8] !== 24'h465354)
      fail($sformatf("ID reads %h", value));
  endtask

  task automatic check_sector(input logic [15:0] sector, input int fragments, input int words);
    start_sector(sector);
    queue_sector(sector, fragments, words);
    wait_drained(3000);
    repeat (40)
      @(posedge dclk);
  endtask

  // Drop what a flush or reset lost
  task automatic drop_stream();
    while (input_queue.size() > 0)
      @(posedge rclk);
    repeat (40)
      @(posedge dclk);
    expected_queue.delete();
    expected_start.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Flush while both ports are busy

  task automatic flush_case(inout logic [15:0] sector);
    logic [31:0] value;
    int          guard;
    int          written;

    $display("[%0t] flush: sectors %h and %h, 3 fragments of 24 words each", $time, sector, sector + 16'd1);
    start_sector(sector);
    queue_sector(sector, 3, 24);
    queue_sector(sector + 16'd1, 3, 24);
    written = 0;
    while (written < 60) begin
      @(posedge `FST_BUFFER.write_clk);
      if (write_select_n !== 8'hff)
        written++;
    end
    $display("[%0t] flush: CTRL.FLUSH after %0d write edges, %0d samples out, %0d items still queued",
             $time, written, samples_seen, input_queue.size());
    prefix_only  = 1;
    command_sent = 1;
    axi_write(CTRL_ADDR, 32'h1);
    guard = 0;
    do begin
      axi_read(CTRL_ADDR, value);
      guard++;
    end while (value[0] !== 1'b0 && guard < 100);
    if (guard >= 100)
      fail("CTRL.FLUSH does not clear");
    outputs_barred = 1;
    $display("[%0t] flush: done, %0d samples left after the command, %0d dropped", $time, samples_after_command,
             expected_queue.size());
    drop_stream();
    axi_read(STATUS_ADDR, value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("STATUS %h after the flush, expected neither FLUSHING nor ARMED", value));
    outputs_barred = 0;
    prefix_only    = 0;

    // A new sector must check out
    sector += 16'd10;
    $display("[%0t] flush: sector %h after the flush, 3 fragments of 8 words", $time, sector);
    check_sector(sector, 3, 8);
    sector++;

    $display("SCENARIO flush_in_traffic selected write edges in the 4 rclk cycles up to capture's stop: %0d", write_busy);
    $display("SCENARIO flush_in_traffic selected read edges in the 4 dclk cycles up to the reader's hold: %0d", read_busy);
    if (write_busy < 1)
      fail("no write port was selected when the flush stopped capture");
    if (read_busy < 1)
      fail("no read port was selected when the flush stopped the reader");
  endtask

  // ---------------------------------------------------------------------------
  // Reset of one side in a selected cycle
  // The pin falls after a selected edge of the chosen kind, inside that cycle
  // and ahead of the port's next edge: in the high phase, in the low phase, or
  // 0.3 ns before the next rising edge.

  localparam realtime RESET_LENGTH = 120.0;
  localparam int      OFFSETS      = 3;

  int reset_cases [2][2][OFFSETS];

  function automatic string pin_name(int pin);
    return pin == 0 ? "rrst_n" : "drst_n";
  endfunction

  function automatic string kind_name(int kind);
    return kind == 0 ? "write" : "read";
  endfunction

  function automatic string offset_name(int offset);
    case (offset)
      0:       return "in the high phase";
      1:       return "in the low phase";
      default: return "just before the next rising edge";
    endcase
  endfunction

  function automatic realtime offset_delay(int kind, int offset);
    realtime period;
    period = kind == 0 ? RCLK_PERIOD : DCLK_PERIOD;
    case (offset)
      0:       return 2.0;
      1:       return period / 2 + 2.0;
      default: return period - 0.3;
    endcase
  endfunction

  task automatic reset_case(input int pin, input int kind, input int offset, inout logic [15:0] sector);
    logic [7:0]  write_mask;
    logic [7:0]  read_mask;
    logic [8:0]  rows [MACROS];
    logic [31:0] words [MACROS];
    int          write_before [MACROS];
    int          read_before [MACROS];
    bit          write_trailed;
    bit          read_trailed;
    int          written;

    start_sector(sector);
    queue_sector(sector, 3, 24);
    written = 0;
    while (written < 24) begin
      @(posedge `FST_BUFFER.write_clk);
      if (write_select_n !== 8'hff)
        written++;
    end

    // Wait for a selected edge of the chosen kind
    do begin
      if (kind == 0)
        @(posedge `FST_BUFFER.write_clk);
      else
        @(posedge `FST_BUFFER.read_clk);
      #0.001;
    end while ((kind == 0 ? write_cycle_mask : read_cycle_mask) == 8'h00);
    #(offset_delay(kind, offset) - 0.001);

    // Pulse the pin
    write_mask = write_cycle_start < $realtime ? write_cycle_mask : 8'h00;
    read_mask  = read_cycle_start < $realtime ? read_cycle_mask : 8'h00;
    for (int m = 0; m < MACROS; m++) begin
      write_before[m] = write_rises[m];
      read_before[m]  = read_rises[m];
      rows[m]         = write_rows_held[9*m +: 9];
      words[m]        = write_words_held[32*m +: 32];
    end
    prefix_only = 1;
    if (pin == 0)
      rrst_n = 0;
    else
      drst_n = 0;
    write_trailed = write_mask != 0;
    read_trailed  = read_mask != 0;
    fork
      if (write_mask != 0) begin
        @(posedge `FST_BUFFER.write_clk);
        @(negedge `FST_BUFFER.write_clk);
        for (int m = 0; m < MACROS; m++)
          if (write_mask[m]) begin
            if (write_rises[m] < write_before[m] + 1) begin
              write_trailed = 0;
              fail($sformatf("%s fell after a selected write edge: %s write port missed its next edge",
                             pin_name(pin), macro_name(m)));
            end
            if (macro_word(m, rows[m]) !== words[m]) begin
              write_trailed = 0;
              fail($sformatf("%s fell after a selected write edge: %s row %0d holds %h, not %h", pin_name(pin),
                             macro_name(m), rows[m], macro_word(m, rows[m]), words[m]));
            end
          end
      end
      if (read_mask != 0) begin
        @(posedge `FST_BUFFER.read_clk);
        @(negedge `FST_BUFFER.read_clk);
        for (int m = 0; m < MACROS; m++)
          if (read_mask[m] && read_rises[m] < read_before[m] + 1) begin
            read_trailed = 0;
            fail($sformatf("%s fell after a selected read edge: %s read port missed its next edge",
                           pin_name(pin), macro_name(m)));
          end
      end
      #(RESET_LENGTH);
    join
    @(negedge dclk);
    rrst_n = 1;
    drst_n = 1;
    if (kind == 0 ? write_trailed : read_trailed)
      reset_cases[pin][kind][offset]++;
    $display("[%0t] resets: %s alone %.3f ns after a selected %s edge (%s), selected ports %b write and %b read, next edges %s",
             $time, pin_name(pin), offset_delay(kind, offset), kind_name(kind), offset_name(offset), write_mask, read_mask,
             (kind == 0 ? write_trailed : read_trailed) ? "seen" : "missing");

    // Restart with a sector that must check out
    outputs_barred = 1;
    drop_stream();
    outputs_barred = 0;
    prefix_only    = 0;
    sector += 16'd10;
    check_sector(sector, 2, 8);
    sector++;
  endtask

  task automatic resets_case(inout logic [15:0] sector);
    for (int pin = 0; pin < 2; pin++)
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset < OFFSETS; offset++)
          reset_cases[pin][kind][offset] = 0;
    for (int pin = 0; pin < 2; pin++)
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset < OFFSETS; offset++)
          reset_case(pin, kind, offset, sector);
    for (int pin = 0; pin < 2; pin++)
      $display("SCENARIO reset_sides %s alone in a selected write cycle %0d %0d %0d, in a selected read cycle %0d %0d %0d (high phase, low phase, before the next edge)",
               pin_name(pin), reset_cases[pin][0][0], reset_cases[pin][0][1], reset_cases[pin][0][2],
               reset_cases[pin][1][0], reset_cases[pin][1][1], reset_cases[pin][1][2]);
    for (int pin = 0; pin < 2; pin++)
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset < OFFSETS; offset++)
          if (reset_cases[pin][kind][offset] == 0)
            fail($sformatf("no pulse of %s alone %s of a selected %s cycle", pin_name(pin), offset_name(offset),
                           kind_name(kind)));
  endtask

  // ---------------------------------------------------------------------------
  // dclk stopped in reset
  // drst_n falls 2 ns after a selected read edge, and dclk stops low after the
  // given number of rising edges in reset (four by the integration rule, since
  // the dclk side takes the reset on its second or third edge) while rclk runs
  // on. With no edge in reset (+dclk_edges_in_reset=0), or with drst_n left high
  // (+dclk_stop_outside_reset), the integration rule is broken on purpose and
  // the checks below must fail.

  task automatic dclk_stop_case(inout logic [15:0] sector);
    int          edges_in_reset;
    realtime     length;
    bit          in_reset;
    int          written;
    logic [7:0]  read_mask;
    logic [7:0]  read_resting;
    logic [7:0]  write_resting;
    int          write_before [MACROS];
    int          read_before [MACROS];
    int          chosen_before [MACROS];
    int          write_edges;
    int          write_chosen;
    int          read_edges;
    int          stopped_after;
    int          restart_samples;

    edges_in_reset = 4;
    length         = 3000.0;
    void'($value$plusargs("dclk_edges_in_reset=%d", edges_in_reset));
    void'($value$plusargs("dclk_stop_ns=%f", length));
    in_reset = !$test$plusargs("dclk_stop_outside_reset");

    $display("[%0t] dclk stop: sectors %h and %h, 3 fragments of 24 words each", $time, sector, sector + 16'd1);
    start_sector(sector);
    queue_sector(sector, 3, 24);
    queue_sector(sector + 16'd1, 3, 24);
    written = 0;
    while (written < 24) begin
      @(posedge `FST_BUFFER.write_clk);
      if (write_select_n !== 8'hff)
        written++;
    end

    // Assert drst_n in a selected read cycle
    do begin
      @(posedge `FST_BUFFER.read_clk);
      #0.001;
    end while (read_cycle_mask == 8'h00);
    #2.0;
    read_mask = read_cycle_mask;
    if (in_reset) begin
      prefix_only = 1;
      drst_n      = 0;
    end

    // Stop dclk after the edges in reset
    repeat (edges_in_reset)
      @(posedge dclk);
    #1.0;
    dclk_stopped = 1;
    @(negedge dclk);
    #1.0;
    read_resting = read_select_held;
    for (int m = 0; m < MACROS; m++) begin
      write_before[m]  = write_rises[m];
      read_before[m]   = read_rises[m];
      chosen_before[m] = write_selected[m];
    end
    $display("[%0t] dclk stop: %s, %0d dclk edges after the selected read on ports %b, read ports resting %b, stopped for %.0f ns",
             $time, in_reset ? "drst_n asserted" : "outside reset", edges_in_reset, read_mask, read_resting, length);
    for (int m = 0; m < MACROS; m++)
      if (read_resting[m] !== 1'b1)
        fail($sformatf("dclk stopped after a selected edge of the %s read port", macro_name(m)));

    // Hold dclk low while rclk runs
    #(length);
    write_resting = write_select_held;
    write_edges   = 0;
    write_chosen  = 0;
    read_edges    = 0;
    for (int m = 0; m < MACROS; m++) begin
      write_edges  += write_rises[m] - write_before[m];
      write_chosen += write_selected[m] - chosen_before[m];
      read_edges   += read_rises[m] - read_before[m];
      if (write_resting[m] !== 1'b1)
        fail($sformatf("the %s write port's last edge in the dclk stop was selected", macro_name(m)));
    end
    if (read_edges != 0)
      fail($sformatf("%0d read port edges while dclk stood", read_edges));
    if (in_reset && write_chosen != 0)
      fail($sformatf("%0d selected write edges while drst_n was asserted", write_chosen));

    // Run dclk again, then release drst_n
    dclk_stopped = 0;
    repeat (8)
      @(posedge dclk);
    @(negedge dclk);
    drst_n = 1;
    stopped_after = $countones(~read_resting);
    $display("[%0t] dclk stop: dclk running again, %0d write port edges (%0d selected) and %0d read port edges while it stood, write ports resting %b",
             $time, write_edges, write_chosen, read_edges, write_resting);

    // Restart with a sector that must check out
    if (in_reset) begin
      outputs_barred = 1;
      drop_stream();
      outputs_barred = 0;
      prefix_only    = 0;
    end else begin
      wait_drained(6000);
    end
    sector += 16'd10;
    restart_samples = samples_seen;
    check_sector(sector, 2, 8);
    restart_samples = samples_seen - restart_samples;
    sector++;
    if (restart_samples != 128)
      fail($sformatf("%0d samples of the sector after the restart, expected 128", restart_samples));

    $display("SCENARIO dclk_stop %0d dclk edges in reset, %.0f ns stopped, %0d read ports stopped after a selected edge, %0d write port edges (%0d selected) while it stood, %0d samples after the restart",
             in_reset ? edges_in_reset : 0, length, stopped_after, write_edges, write_chosen, restart_samples);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    string       name;
    logic [15:0] sector;

    name = "flush";
    void'($value$plusargs("case=%s", name));
    $display("[%0t] traffic bench: case %s", $time, name);
    bring_up();

    // Check one sector first
    sector = 16'h3a00;
    $display("[%0t] sector %h, 2 fragments of 6 words", $time, sector);
    check_sector(sector, 2, 6);
    sector++;

    if (name == "flush")
      flush_case(sector);
    else if (name == "resets")
      resets_case(sector);
    else if (name == "dclk_stop")
      dclk_stop_case(sector);
    else
      fail($sformatf("unknown case %s", name));

    $display("[%0t] %0d samples checked, %0d errors", $time, samples_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $display("SCENARIO PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first %s", errors, first_error);
      $display("SCENARIO FAIL %0d errors, first %s", errors, first_error);
    end
    $finish;
  end

endmodule

`undef FST_MACRO_PINS
`undef FST_JOINER
`undef FST_BUFFER
