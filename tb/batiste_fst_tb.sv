// Stitcher top-level testbench

`timescale 1ns / 1ps

interface fst_bench_pins;
  logic        rrst_n = 1, drst_n = 1, crst_n = 1;
  logic        test_mode = 0, tclk = 0;
  logic        axi_awvalid = 0, axi_wvalid = 0, axi_bready = 0, axi_arvalid = 0, axi_rready = 0;
  logic [11:0] axi_awaddr = '0, axi_araddr = '0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
endinterface

module batiste_fst_tb;

  import fst_model_pkg::*;

  // Register map
  localparam logic [11:0] ID_ADDR           = 12'h000;
  localparam logic [11:0] CTRL_ADDR         = 12'h004;
  localparam logic [11:0] START_SECTOR_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR       = 12'h00C;
  localparam logic [11:0] IRQ_STATUS_ADDR   = 12'h010;
  localparam logic [11:0] IRQ_ENABLE_ADDR   = 12'h014;
  localparam logic [11:0] TIMEOUT_ADDR      = 12'h018;
  localparam logic [11:0] EXPECTED_ADDR     = 12'h01C;
  localparam logic [11:0] FORMAT_ADDR       = 12'h020;
  localparam logic [11:0] COEF_ADDR         = 12'h400;

  localparam int OVERFLOW_BIT      = 0;
  localparam int TIMEOUT_BIT       = 1;
  localparam int SPLIT_DROPPED_BIT = 2;
  localparam int FULL_SCALE_BIT    = 3;

  localparam int VECTOR_DEPTH = 65536;

  // Format rule: words in a sector and between consecutive wedges, at the least
  localparam int FORMAT_WORDS = 8;

  // Steps of rclk's phase across one dclk period in the latency sweep
  // The narrowest window of the worst latency is 0.25 of a dclk period (the 37.5 MHz zone of the
  // standard grade), so a step of 1/12 puts at least two points in every window.
  localparam int SWEEP_STEPS = 12;

  // Ports
  // Resets start high and fall when the first test begins, so that their falling edge clears
  // every flop from whatever state it starts in.
  logic        rclk = 0, rrst_n = 1;
  logic        dclk = 0, drst_n = 1;
  logic        cfgclk = 0, crst_n = 1;
  logic        tclk = 0;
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
  logic        test_mode = 0, scan_en = 0;
  logic [15:0] scan_in = '0, scan_out;

  // Resets and register requests on the pins
  // The sequences run in class methods, and the simulator does not re-evaluate the logic behind
  // a module variable that a class method writes. So a sequence writes the variables above and
  // triggers drive_pins, and this module process copies them to the pins.
  fst_bench_pins pins ();
  event          drive_pins;

  always @(drive_pins) begin
    pins.rrst_n = rrst_n;
    pins.drst_n = drst_n;
    pins.crst_n = crst_n;
    pins.test_mode = test_mode;
    pins.tclk = tclk;
    pins.axi_awvalid = axi_awvalid;
    pins.axi_awaddr = axi_awaddr;
    pins.axi_wvalid = axi_wvalid;
    pins.axi_wdata = axi_wdata;
    pins.axi_wstrb = axi_wstrb;
    pins.axi_bready = axi_bready;
    pins.axi_arvalid = axi_arvalid;
    pins.axi_araddr = axi_araddr;
    pins.axi_rready = axi_rready;
  end

  batiste_fst dut (
    .rclk            (rclk),
    .rrst_n          (pins.rrst_n),
    .dclk            (dclk),
    .drst_n          (pins.drst_n),
    .cfgclk          (cfgclk),
    .crst_n          (pins.crst_n),
    .tclk            (pins.tclk),
    .fe_valid        (fe_valid),
    .fe_data         (fe_data),
    .fe_first        (fe_first),
    .fe_last         (fe_last),
    .fe_wedge        (fe_wedge),
    .ts_valid        (ts_valid),
    .ts_phase        (ts_phase),
    .ts_gain         (ts_gain),
    .ts_sector       (ts_sector),
    .ts_frag         (ts_frag),
    .det_valid       (det_valid),
    .det_data        (det_data),
    .det_count       (det_count),
    .det_frag_start  (det_frag_start),
    .det_sector_start(det_sector_start),
    .det_sector      (det_sector),
    .det_abort       (det_abort),
    .det_credit      (det_credit),
    .axi_awvalid     (pins.axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (pins.axi_awaddr),
    .axi_wvalid      (pins.axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (pins.axi_wdata),
    .axi_wstrb       (pins.axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (pins.axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (pins.axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (pins.axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (pins.axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .irq             (irq),
    .test_mode       (pins.test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run state
  string       test_name = "workload";
  bit          trace = 0;
  int          seed = 1;
  int          errors = 0;
  int          taps = 4;
  int          lead = 1;

  realtime     dclk_period = 12.698;
  realtime     rclk_period = 13.333;
  // Fastest rclk zone: dclk runs 5% above it, so it follows dclk's period (13.333 ns at 12.698 ns,
  // 12.121 ns at 11.544 ns); the slowest zone is 26.667 ns in every grade
  realtime     rclk_fast_period = 13.333;
  // Extra low time for one rclk cycle, taken at its falling edge and then cleared
  realtime     rclk_stretch = 0;
  realtime     rclk_offset = 3.1;
  realtime     last_dclk_rise = 0;
  realtime     last_rclk_rise = 0;
  longint      dclk_cycle = 0;
  longint      cfg_cycle = 0;
  event        dclk_sample, cfg_sample;

  // Shared randomness
  // Held in a class so that each call stays a call in the compiled testbench
  random_source source = new();

  function automatic int unsigned next_random();
    return source.next();
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // Stop early on a broken design, so that failing runs stay short
  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("[%0t] ERROR %s", $time, message);
    if (errors >= 200) begin
      $display("BENCH FAIL %0d errors in test %s, run stopped", errors, test_name);
      $finish;
    end
  endtask

  // Clocks
  // cfgclk toggles on each dclk rising edge, so its rising edges coincide with every other one of dclk.
  // The sample events fire 10 ps ahead of a rising edge, where every input and output has settled.
  initial begin
    realtime high;
    realtime low;
    forever begin
      high = $rtoi(dclk_period * 500.0) / 1000.0;
      low = dclk_period - high;
      #(low - 0.010);
      -> dclk_sample;
      if (!cfgclk)
        -> cfg_sample;
      #0.010;
      dclk = 1;
      cfgclk = !cfgclk;
      last_dclk_rise = $realtime;
      dclk_cycle++;
      if (cfgclk)
        cfg_cycle++;
      #(high);
      dclk = 0;
    end
  end

  // Hold each cycle's period from its rising edge, so that a zone change never cuts a low phase short
  initial begin
    realtime high;
    realtime low;
    #(rclk_offset);
    forever begin
      high = $rtoi(rclk_period * 500.0) / 1000.0;
      low = rclk_period - high;
      rclk = 1;
      #(high);
      rclk = 0;
      low = low + rclk_stretch;
      rclk_stretch = 0;
      #(low);
    end
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog expired in test %s", test_name);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Output range
  // The range of each output word follows FORMAT.SYMMETRIC by the interface's rule. A word on
  // det_data in the dclk cycle in which the write response rises has the old range, and every
  // word from the next cycle on has the new one. After crst_n falls the bit returns to 1 at
  // cfgclk edge E + 2 or E + 3, where E is the first cfgclk edge with crst_n low. The words of
  // the dclk cycles up to the one that begins at E + 2 keep the old range, the next two may have
  // either, but the range can only change once.

  bit      format_write_open = 0;
  bit      format_write_value = 1;
  bit      symmetric_now = 1;
  bit      symmetric_pending = 0;
  bit      symmetric_next = 1;
  longint  symmetric_switch_cycle = 0;
  bit      response_before = 0;
  longint  response_cycle = -1;
  bit      response_changes = 0;
  bit      response_probed = 0;
  bit      response_followed = 1;
  bit      reset_open = 0;
  longint  reset_edge_cycle = 0;
  longint  reset_first_cycle = 0;
  longint  reset_last_cycle = 0;
  bit      reset_old = 1;
  bit      reset_new_seen = 0;
  bit      reset_probed = 0;
  int      format_boundaries = 0;
  int      format_gaps = 0;
  int      reset_switches = 0;
  int      reset_windows = 0;
  int      reset_edges = 0;
  bit      reset_followed = 1;
  bit      count_clips = 0;
  int      clip_count[2][8][4];

  localparam int CLIP_HIGH = 0;
  localparam int CLIP_LOW = 1;
  localparam int ON_MINUS_128 = 2;
  localparam int ON_MINUS_127 = 3;

  // Place the window from edge E
  // A fall on a rising cfgclk edge takes that edge as E. A switch already due from a write
  // response still takes place ahead of the window.
  always @(negedge pins.crst_n) begin
    longint first_edge;
    if ($realtime == last_dclk_rise && cfgclk)
      first_edge = dclk_cycle;
    else
      first_edge = cfgclk ? dclk_cycle + 2 : dclk_cycle + 1;
    if (!reset_open)
      reset_old = symmetric_pending ? symmetric_next : symmetric_now;
    else if (reset_new_seen)
      reset_old = 1;
    reset_open = 1;
    reset_new_seen = 0;
    reset_probed = 0;
    reset_followed = 0;
    reset_edge_cycle = first_edge + 4;
    reset_first_cycle = first_edge + 5;
    reset_last_cycle = first_edge + 6;
    format_write_open = 0;
  end

  // Track the range at each dclk sample point, ahead of the output check
  function automatic void track_format();
    if (symmetric_pending && dclk_cycle >= symmetric_switch_cycle) begin
      symmetric_now = symmetric_next;
      symmetric_pending = 0;
    end
    if (reset_open && dclk_cycle > reset_last_cycle) begin
      reset_open = 0;
      symmetric_now = 1;
    end
    if (axi_bvalid === 1'b1 && !response_before && format_write_open) begin
      format_write_open = 0;
      symmetric_pending = 1;
      symmetric_next = format_write_value;
      symmetric_switch_cycle = dclk_cycle + 1;
      response_cycle = dclk_cycle;
      response_changes = format_write_value != symmetric_now;
      response_probed = 0;
      response_followed = 0;
    end
    response_before = axi_bvalid === 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Register slave master

  int axi_reset_count = 0;
  bit axi_aborted = 0;

  always @(negedge pins.crst_n)
    axi_reset_count++;

  class register_master;

    // A reset of the slave ends the transfer on the master side too
    task abort();
      axi_aborted = 1;
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      axi_bready = 0;
      axi_rready = 0;
      -> drive_pins;
    endtask

    // With immediate the request goes out at once instead of at the next falling edge of cfgclk
    task write_full(input logic [11:0] address, input logic [31:0] data,
                    input logic [3:0] strobe, input int order,
                    output longint accept_cycle, input bit immediate = 0);
      bit address_done;
      bit data_done;
      int guard;
      int lag;
      int resets;
      if (!immediate)
        @(negedge cfgclk);
      resets = axi_reset_count;
      axi_aborted = 0;
      format_write_open = (address & 12'hffc) == FORMAT_ADDR && strobe == 4'hf;
      format_write_value = data[0];
      address_done = 0;
      data_done = 0;
      guard = 0;
      lag = random_range(1, 3);
      if (order != 2) begin
        axi_awvalid = 1;
        axi_awaddr = address;
        -> drive_pins;
      end
      if (order != 1) begin
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = strobe;
        -> drive_pins;
      end
      while (!(address_done && data_done)) begin
        @(cfg_sample);
        if (axi_awvalid && axi_awready)
          address_done = 1;
        if (axi_wvalid && axi_wready)
          data_done = 1;
        accept_cycle = cfg_cycle + 1;
        @(negedge cfgclk);
        if (resets != axi_reset_count) begin
          abort();
          return;
        end
        if (axi_awvalid && address_done) begin
          axi_awvalid = 0;
          axi_awaddr = 12'(next_random());
          -> drive_pins;
        end
        if (axi_wvalid && data_done) begin
          axi_wvalid = 0;
          axi_wdata = next_random();
          axi_wstrb = 4'(next_random());
          -> drive_pins;
        end
        if (lag > 0)
          lag--;
        if (order == 1 && address_done && !data_done && !axi_wvalid && lag == 0) begin
          axi_wvalid = 1;
          axi_wdata = data;
          axi_wstrb = strobe;
          -> drive_pins;
        end
        if (order == 2 && data_done && !address_done && !axi_awvalid && lag == 0) begin
          axi_awvalid = 1;
          axi_awaddr = address;
          -> drive_pins;
        end
        guard++;
        if (guard > 2000) begin
          fail($sformatf("write to 0x%03h not accepted", address));
          axi_awvalid = 0;
          axi_wvalid = 0;
          -> drive_pins;
          return;
        end
      end

      // Take the response, sometimes late
      repeat (random_range(0, 2)) @(negedge cfgclk);
      axi_bready = 1;
      -> drive_pins;
      guard = 0;
      do begin
        @(cfg_sample);
        guard++;
      end while (!axi_bvalid && guard < 2000 && resets == axi_reset_count);
      if (resets != axi_reset_count) begin
        abort();
        return;
      end
      if (!axi_bvalid)
        fail($sformatf("no write response for 0x%03h", address));
      else if (axi_bresp !== 2'b00)
        fail($sformatf("write response %0d for 0x%03h", axi_bresp, address));
      @(negedge cfgclk);
      axi_bready = 0;
      -> drive_pins;
    endtask

    task write(input logic [11:0] address, input logic [31:0] data);
      longint unused;
      write_full(address, data, 4'hf, random_range(0, 2), unused);
    endtask

    task read_full(input logic [11:0] address, output logic [31:0] data,
                   output longint accept_cycle, input bit immediate = 0);
      int guard;
      int resets;
      if (!immediate)
        @(negedge cfgclk);
      resets = axi_reset_count;
      axi_aborted = 0;
      data = '0;
      axi_arvalid = 1;
      axi_araddr = address;
      -> drive_pins;
      guard = 0;
      do begin
        @(cfg_sample);
        accept_cycle = cfg_cycle + 1;
        guard++;
      end while (!axi_arready && guard < 2000 && resets == axi_reset_count);
      @(negedge cfgclk);
      if (resets != axi_reset_count) begin
        abort();
        return;
      end
      axi_arvalid = 0;
      axi_araddr = 12'(next_random());
      -> drive_pins;
      if (guard >= 2000) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        data = '0;
        return;
      end
      repeat (random_range(0, 2)) @(negedge cfgclk);
      axi_rready = 1;
      -> drive_pins;
      guard = 0;
      do begin
        @(cfg_sample);
        guard++;
      end while (!axi_rvalid && guard < 2000 && resets == axi_reset_count);
      if (resets != axi_reset_count) begin
        abort();
        return;
      end
      data = axi_rdata;
      if (!axi_rvalid)
        fail($sformatf("no read data for 0x%03h", address));
      else if (axi_rresp !== 2'b00)
        fail($sformatf("read response %0d for 0x%03h", axi_rresp, address));
      @(negedge cfgclk);
      axi_rready = 0;
      -> drive_pins;
    endtask

    task read(input logic [11:0] address, output logic [31:0] data);
      longint unused;
      read_full(address, data, unused);
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] expected,
                         input logic [31:0] mask = 32'hffff_ffff);
      logic [31:0] value;
      read(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                       address, value, expected, mask));
    endtask

  endclass

  register_master axi = new();

  // Ready and valid stay low while the slave is in reset
  always @(cfg_sample)
    if (!pins.crst_n && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail("register slave handshakes while pins.crst_n is asserted");

  // ---------------------------------------------------------------------------
  // Front end and timing loop

  typedef struct packed {
    logic        word_valid;
    logic [63:0] data;
    logic        first;
    logic        last;
    logic        wedge;
    logic [31:0] word_id;
    logic        split_valid;
    logic [9:0]  phase;
    logic [9:0]  gain;
    logic [15:0] sector;
    logic [2:0]  fragment;
    logic [15:0] idle_before;
  } cycle_t;

  cycle_t      input_queue[$];
  logic [63:0] word_store[$];
  realtime     word_time[$];
  int          stamp_word = -1;
  bit          input_noise = 1;

  // Drive at the falling edge, registered at the next rising edge
  always @(negedge rclk) begin
    cycle_t item;
    fe_valid = 0;
    ts_valid = 0;
    if (input_noise) begin
      fe_data = {next_random(), next_random()};
      {fe_first, fe_last, fe_wedge} = 3'(next_random());
      {ts_phase, ts_gain} = 20'(next_random());
      {ts_sector, ts_frag} = 19'(next_random());
    end
    if (input_queue.size() > 0) begin
      if (input_queue[0].idle_before > 0) begin
        input_queue[0].idle_before--;
      end else begin
        item = input_queue.pop_front();
        if (trace)
          $display("[%0t] input word %b first %b last %b wedge %b data %h, split %b phase %0d gain %0d key %h.%0d",
                   $time, item.word_valid, item.first, item.last, item.wedge, item.data, item.split_valid,
                   item.phase, item.gain, item.sector, item.fragment);
        if (item.word_valid) begin
          fe_valid = 1;
          fe_data = item.data;
          fe_first = item.first;
          fe_last = item.last;
          fe_wedge = item.wedge;
          stamp_word = int'(item.word_id);
        end
        if (item.split_valid) begin
          ts_valid = 1;
          ts_phase = item.phase;
          ts_gain = item.gain;
          ts_sector = item.sector;
          ts_frag = item.fragment;
        end
      end
    end
  end

  always @(posedge rclk)
    last_rclk_rise = $realtime;

  always @(posedge rclk) begin
    if (stamp_word >= 0)
      word_time[stamp_word] = $realtime;
    stamp_word = -1;
  end

  class front_end_driver;

    function cycle_t empty_cycle();
      cycle_t item;
      item = '0;
      return item;
    endfunction

    function int new_word(input logic [63:0] data);
      word_store.push_back(data);
      word_time.push_back(0);
      return word_store.size() - 1;
    endfunction

    function void push_word(input int word_id, input bit first, input bit last,
                            input bit wedge, input int idle);
      cycle_t item;
      item = empty_cycle();
      item.word_valid = 1;
      item.data = word_store[word_id];
      item.first = first;
      item.last = last;
      item.wedge = wedge;
      item.word_id = word_id;
      item.idle_before = 16'(idle);
      input_queue.push_back(item);
    endfunction

    function void push_split(input int phase, input int gain, input logic [15:0] sector,
                             input int fragment, input int idle);
      cycle_t item;
      item = empty_cycle();
      item.split_valid = 1;
      item.phase = 10'(phase);
      item.gain = 10'(gain);
      item.sector = sector;
      item.fragment = 3'(fragment);
      item.idle_before = 16'(idle);
      input_queue.push_back(item);
    endfunction

    function void push_idle(input int idle);
      cycle_t item;
      item = empty_cycle();
      item.idle_before = 16'(idle);
      input_queue.push_back(item);
    endfunction

    task wait_inputs_sent();
      while (input_queue.size() > 0)
        @(posedge rclk);
      @(posedge rclk);
    endtask

  endclass

  front_end_driver front = new();

  // ---------------------------------------------------------------------------
  // Reference model

  int coef_table[32][8];

  expected_t expected_queue[$];
  bit        expect_enable = 1;

  // Sector plan, filled by each test before queue_sector
  int          plan_words[8];
  int          plan_phase[8];
  int          plan_gain[8];
  int          plan_first_word[8];
  int          split_order[8];

  localparam int SPLIT_BEFORE = 0;
  localparam int SPLIT_SHUFFLED = 1;
  localparam int SPLIT_AFTER = 2;
  localparam int SPLIT_WITHHELD = 3;

  int          withheld_phase[$];
  int          withheld_gain[$];
  logic [15:0] withheld_sector[$];
  int          withheld_fragment[$];

  class reference_model;

    function void default_coefficients();
      for (int u = 0; u < 32; u++)
        for (int t = 0; t < 8; t++)
          coef_table[u][t] = (t == lead) ? 256 : 0;
    endfunction

    function int input_sample(input int first_word, input int index);
      logic [63:0] word;
      logic [7:0] sample;
      word = word_store[first_word + index / 8];
      sample = word[8 * (index % 8) +: 8];
      return int'($signed(sample));
    endfunction

    // Expected samples of one fragment, appended to the stream
    function void expect_fragment(input int first_word, input int words,
                                  input int phase, input int gain,
                                  input int reference_phase, input int reference_gain,
                                  input logic [15:0] sector, input int fragment,
                                  input bit aborted);
      int difference;
      int shift;
      int row;
      int samples;
      int length;
      int factor;
      int coef[8];
      int window[8];
      expected_t entry;
      difference = phase_difference(phase, reference_phase);
      shift = integer_shift(difference);
      row = fraction(difference);
      samples = 8 * words;
      length = output_length(samples, shift);
      factor = gain_factor(reference_gain, gain);
      for (int t = 0; t < 8; t++) begin
        coef[t] = coef_table[row][t];
        window[t] = 0;
      end
      for (int k = 0; k < length; k++) begin
        for (int t = 0; t < taps; t++)
          window[t] = input_sample(first_word, clamp(k + shift + t - lead, 0, samples - 1));
        entry.level = 16'(lane_level(taps, coef, window, factor));
        entry.sample = saturate_sample(int'($signed(entry.level)));
        entry.frag_start = (k == 0);
        entry.sector_start = (k == 0) && (fragment == 0);
        entry.sector = sector;
        entry.abort = aborted && (k == length - 1);
        entry.source_word = 32'(first_word + clamp(k + shift, 0, samples - 1) / 8);
        expected_queue.push_back(entry);
      end
    endfunction

  endclass

  reference_model model = new();

  bit range_words = 0;

  class sector_planner;

    // Limit words: lanes at a limit in permille, the limits to use and one lane forced to a value
    // These are members rather than module variables so that Verilator keeps each setting that a test
    // makes around a call.
    int limit_permille = 0;
    int limit_values = 0;
    int forced_lane = -1;
    logic [7:0] forced_value = '0;

    // Samples at -128 and -127, and samples that clip at a gain factor above 1024
    function logic [63:0] range_word();
      logic [63:0] word;
      for (int lane = 0; lane < 8; lane++)
        case (random_range(0, 9))
          0, 1, 2: word[8 * lane +: 8] = 8'h80;
          3: word[8 * lane +: 8] = 8'h81;
          4: word[8 * lane +: 8] = 8'h7f;
          5, 6: word[8 * lane +: 8] = 8'(random_range(-90, -40));
          7: word[8 * lane +: 8] = 8'(random_range(40, 90));
          default: word[8 * lane +: 8] = 8'(next_random());
        endcase
      return word;
    endfunction

    // Lanes at and near the limits among ordinary values
    // limit_values picks the limits: 1 gives +127 only and 2 gives -127 only.
    function logic [63:0] limit_word();
      logic [63:0] word;
      for (int lane = 0; lane < 8; lane++) begin
        int pick;
        pick = random_range(0, 999);
        if (forced_lane >= 0)
          word[8 * lane +: 8] = (lane == forced_lane) ? forced_value : 8'(random_range(-125, 125));
        else if (pick < limit_permille)
          case (limit_values)
            1: word[8 * lane +: 8] = 8'h7f;
            2: word[8 * lane +: 8] = 8'h81;
            default: word[8 * lane +: 8] = chance(50) ? 8'h7f : (chance(50) ? 8'h80 : 8'h81);
          endcase
        else if (pick < limit_permille + 40)
          word[8 * lane +: 8] = chance(50) ? 8'h7e : 8'h82;
        else
          word[8 * lane +: 8] = 8'(random_range(-125, 125));
      end
      return word;
    endfunction

    function logic [63:0] random_word();
      logic [63:0] word;
      int style;
      if (range_words)
        return range_word();
      if (limit_permille > 0 || forced_lane >= 0)
        return limit_word();
      style = random_range(0, 9);
      word = {next_random(), next_random()};
      if (style == 0)
        for (int lane = 0; lane < 8; lane++)
          word[8 * lane +: 8] = chance(50) ? 8'h7f : 8'h80;
      else if (style == 1)
        for (int lane = 0; lane < 8; lane++)
          word[8 * lane +: 8] = 8'(random_range(-6, 6));
      return word;
    endfunction

    function int random_gain();
      int style;
      style = random_range(0, 9);
      if (style == 0)
        return random_range(0, 255);
      if (style == 1)
        return chance(50) ? 256 : 1023;
      return random_range(256, 1023);
    endfunction

    // Split state and words of one sector onto the rclk queue
    function void queue_sector(input logic [15:0] sector, input int fragments,
                               input int split_mode, input int word_gap,
                               input int wedge_gap);
      int position;
      int split_at[8];
      int swap;
      int temp;
      for (int f = 0; f < fragments; f++) begin
        plan_first_word[f] = -1;
        for (int w = 0; w < plan_words[f]; w++) begin
          int id;
          id = front.new_word(random_word());
          if (w == 0)
            plan_first_word[f] = id;
        end
        if (expect_enable)
          model.expect_fragment(plan_first_word[f], plan_words[f], plan_phase[f], plan_gain[f],
                                plan_phase[0], plan_gain[0], sector, f, 0);
        split_order[f] = f;
      end

      if (split_mode == SPLIT_SHUFFLED || split_mode == SPLIT_AFTER)
        for (int f = fragments - 1; f > 0; f--) begin
          swap = random_range(0, f);
          temp = split_order[f];
          split_order[f] = split_order[swap];
          split_order[swap] = temp;
        end

      // Split states ahead of the words
      if (split_mode == SPLIT_BEFORE)
        for (int f = 0; f < fragments; f++)
          front.push_split(plan_phase[f], plan_gain[f], sector, f, 0);
      if (split_mode == SPLIT_WITHHELD)
        for (int f = 0; f < fragments; f++) begin
          withheld_phase.push_back(plan_phase[f]);
          withheld_gain.push_back(plan_gain[f]);
          withheld_sector.push_back(sector);
          withheld_fragment.push_back(f);
        end

      // Shuffled split states land on random words of the sector
      for (int f = 0; f < fragments; f++)
        split_at[f] = -1;
      if (split_mode == SPLIT_SHUFFLED) begin
        int total;
        total = 0;
        for (int f = 0; f < fragments; f++)
          total += plan_words[f];
        for (int f = 0; f < fragments; f++)
          split_at[f] = random_range(0, total - 1);
      end

      position = 0;
      for (int f = 0; f < fragments; f++)
        for (int w = 0; w < plan_words[f]; w++) begin
          int idle;
          idle = (w == 0) ? ((f == 0) ? 0 : wedge_gap) : ((word_gap > 0) ? random_range(0, word_gap) : 0);
          front.push_word(plan_first_word[f] + w, w == 0, w == plan_words[f] - 1,
                          (w == plan_words[f] - 1) ? (f != fragments - 1) : bit'(next_random()), idle);
          for (int g = 0; g < fragments; g++)
            if (split_at[g] == position) begin
              int h;
              h = split_order[g];
              if (chance(50) && !input_queue[input_queue.size() - 1].split_valid) begin
                input_queue[input_queue.size() - 1].split_valid = 1;
                input_queue[input_queue.size() - 1].phase = 10'(plan_phase[h]);
                input_queue[input_queue.size() - 1].gain = 10'(plan_gain[h]);
                input_queue[input_queue.size() - 1].sector = sector;
                input_queue[input_queue.size() - 1].fragment = 3'(h);
              end else
                front.push_split(plan_phase[h], plan_gain[h], sector, h, 0);
            end
          position++;
        end

      if (split_mode == SPLIT_AFTER)
        for (int f = 0; f < fragments; f++)
          front.push_split(plan_phase[split_order[f]], plan_gain[split_order[f]], sector, split_order[f],
                           random_range(0, 4));
    endfunction

    // With first_last the oldest key comes last, so that every other entry waits in the table
    function void release_withheld(input bit first_last = 0);
      int count;
      int order[$];
      int swap;
      int temp;
      count = withheld_phase.size();
      for (int i = first_last ? 1 : 0; i < count; i++)
        order.push_back(i);
      for (int i = order.size() - 1; i > 0; i--) begin
        swap = random_range(0, i);
        temp = order[i];
        order[i] = order[swap];
        order[swap] = temp;
      end
      if (first_last && count > 0)
        order.push_back(0);
      for (int i = 0; i < count; i++)
        front.push_split(withheld_phase[order[i]], withheld_gain[order[i]], withheld_sector[order[i]],
                         withheld_fragment[order[i]], 0);
      discard_withheld();
    endfunction

    // Random plan of a sector: fragments of a few words, shifts within +-16 samples
    function void random_plan(input int fragments, input int min_words, input int max_words,
                              input int max_shift);
      plan_phase[0] = random_range(0, 1023);
      plan_gain[0] = random_gain();
      plan_words[0] = random_range(min_words, max_words);
      for (int f = 1; f < fragments; f++) begin
        plan_words[f] = random_range(min_words, max_words);
        plan_phase[f] = (plan_phase[0] + random_range(-512, 32 * max_shift + 31)) & 1023;
        plan_gain[f] = random_gain();
      end
    endfunction

    // Phase of fragment f for an integer shift and a random fraction
    function void set_shift(input int f, input int shift);
      plan_phase[f] = (plan_phase[0] + 32 * shift + random_range(0, 31)) & 1023;
    endfunction

    function int shift_of(input int f);
      return integer_shift(phase_difference(plan_phase[f], plan_phase[0]));
    endfunction

    function int plan_samples(input int fragments);
      int total;
      total = 0;
      for (int f = 0; f < fragments; f++)
        total += output_length(8 * plan_words[f], shift_of(f));
      return total;
    endfunction

    // Check the plan against the format rule, from the words since the last wedge
    function bit keeps_format(input int fragments, input int gap);
      int total;
      total = 0;
      for (int f = 0; f < fragments; f++) begin
        total += plan_words[f];
        gap += plan_words[f];
        if (f < fragments - 1) begin
          if (gap < FORMAT_WORDS)
            return 0;
          gap = 0;
        end
      end
      return total >= FORMAT_WORDS;
    endfunction

    function int words_after_wedge(input int fragments, input int gap);
      if (fragments == 1)
        return gap + plan_words[0];
      return plan_words[fragments - 1];
    endfunction

    function void discard_withheld();
      withheld_phase.delete();
      withheld_gain.delete();
      withheld_sector.delete();
      withheld_fragment.delete();
    endfunction

  endclass

  sector_planner planner = new();

  // ---------------------------------------------------------------------------
  // Detector: credits, output check, figures

  int      credit_pool = 16;
  int      credit_mode = 0;
  int      credit_percent = 100;
  int      credit_grants = 0;
  int      detector_credits = 0;
  int      block_credits = 0;
  int      edges_since_release = 0;
  bit      credit_noise = 0;
  bit      monitor_enable = 0;
  bit      capture_output = 0;
  expected_t observed_queue[$];
  bit      observed_abort[$];
  bit      observed_symmetric[$];
  longint  observed_cycle[$];
  longint  words_seen = 0;
  longint  samples_seen = 0;
  longint  fragments_seen = 0;

  bit      measure_latency = 0;
  int      worst_latency = 0;
  bit      measure_throughput = 0;
  longint  throughput_samples = 0;
  longint  throughput_first = -1;
  longint  throughput_last = -1;
  longint  full_word_samples = 0;
  longint  full_word_last = -1;
  longint  drain_words = 0;
  longint  first_partial_word = -1;
  longint  first_idle_word = -1;
  longint  drain_last_cycle = -1;
  longint  last_output_cycle = 0;

  localparam int CREDIT_EVERY_CYCLE = 0;
  localparam int CREDIT_RANDOM = 1;
  localparam int CREDIT_WITHHOLD = 2;

  int edges_in_reset = 0;

  always @(posedge dclk)
    edges_in_reset <= pins.drst_n ? 0 : edges_in_reset + 1;

  always @(posedge dclk or negedge pins.drst_n)
    if (!pins.drst_n)
      edges_since_release <= 0;
    else if (edges_since_release < 1000)
      edges_since_release <= edges_since_release + 1;

  always @(negedge pins.drst_n) begin
    block_credits = 0;
    detector_credits = credit_pool;
  end

  // The synchronizer releases the credit counter after two rising edges of dclk
  always @(negedge dclk) begin
    bit counted;
    bit give;
    counted = pins.drst_n && edges_since_release >= 2;
    give = 0;
    if (counted && detector_credits > 0)
      case (credit_mode)
        CREDIT_EVERY_CYCLE: give = 1;
        CREDIT_RANDOM: give = chance(credit_percent);
        default: give = credit_grants > 0;
      endcase
    if (counted) begin
      det_credit = give;
      if (give)
        detector_credits--;
      if (give && credit_mode == CREDIT_WITHHOLD)
        credit_grants--;
    end else
      det_credit = credit_noise ? bit'(next_random()) : 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Full-scale status
  // A word with a lane at a limit of its own range is registered as an event one dclk edge after it
  // leaves, and sets IRQ_STATUS bit 3 at the first rising cfgclk edge after that. The monitor holds
  // each dclk cycle's words for one cycle before it charges them to an edge. It settles each cfgclk
  // edge at the sample point before the next one, when the pins show whether a write committed at
  // that edge (its axi_bvalid rises) and whether the slave was in reset, and then checks irq and
  // every read of IRQ_STATUS and IRQ_ENABLE against the predicted bits.

  localparam int HIGH_SYMMETRIC = 0;
  localparam int HIGH_WIDE = 1;
  localparam int LOW_SYMMETRIC = 2;
  localparam int LOW_WIDE = 3;

  localparam int NEAR_127_WIDE = 0;
  localparam int NEAR_PLUS_126 = 1;
  localparam int NEAR_MINUS_126 = 2;
  localparam int HELD_IDLE = 3;
  localparam int HELD_STALL = 4;
  localparam int CLEARED = 5;
  localparam int CLEAR_BY_ZERO = 6;
  localparam int CLEAR_BY_PARTIAL = 7;
  localparam int SET_AND_CLEAR = 8;
  localparam int SET_DISABLED = 9;
  localparam int ENABLE_RAISES = 10;
  localparam int OTHER_KEEPS_IRQ = 11;
  localparam int SWITCH_OLD = 12;
  localparam int SWITCH_NEW = 13;
  localparam int CRST_CLEARS = 14;
  localparam int CRST_SET_AT_R = 15;
  localparam int CRST_WORD_LOST = 16;
  localparam int CRST_ACCESS = 17;
  localparam int DRST_ACCESS = 18;
  localparam int RRST_ACCESS = 19;
  localparam int DRST_KEEPS = 20;
  localparam int RRST_KEEPS = 21;
  localparam int CRST_TRAFFIC = 22;
  localparam int DRST_TRAFFIC = 23;
  localparam int RRST_TRAFFIC = 24;
  localparam int DRST_WORD_SET = 25;
  localparam int DRST_WORD_LOST = 26;
  localparam int FULL_CASES = 27;

  localparam logic [9:0] IRQ_STATUS_INDEX = IRQ_STATUS_ADDR[11:2];
  localparam logic [9:0] IRQ_ENABLE_INDEX = IRQ_ENABLE_ADDR[11:2];

  typedef struct packed {
    logic       in_reset;
    logic       set;
    logic       maybe;
    logic [3:0] setters;
    logic       single;
    logic [1:0] kind;
    logic [2:0] lane;
    logic [3:0] marked;
    logic [2:0] close;
    logic [1:0] switch_side;
    logic [3:0] words;
    logic       idle_limit;
    logic       stall_limit;
  } full_edge_t;

  bit          full_monitor = 0;
  bit          full_started = 0;
  bit          full_status = 0;
  bit          full_known = 1;
  logic [3:0]  enable_model = '0;
  logic [2:0]  other_set = '0;
  bit          slave_live = 0;
  bit          bvalid_before = 0;
  logic [9:0]  write_index = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  bit          read_open = 0;
  logic [9:0]  read_index = '0;
  bit          read_known = 0;
  bit          read_status = 0;
  logic [3:0]  read_enable = '0;
  bit          after_reset = 0;
  bit          reset_edge_set = 0;
  bit          set_at_r_open = 0;
  longint      crst_irq_last = -1;
  bit          lost_word_open = 0;
  bit          range_known = 1;
  bit          drst_probe = 0;
  bit          word_symmetric = 1;
  int          full_rises = 0;
  int          full_resolved = 0;
  int          full_lanes[4][8];
  int          full_cases[FULL_CASES];
  full_edge_t  full_cycle;
  full_edge_t  full_next;
  full_edge_t  full_edge;

  function automatic string full_case_name(input int index);
    case (index)
      NEAR_127_WIDE: return "-127 in a word of -128 .. 127 sets nothing";
      NEAR_PLUS_126: return "+126 sets nothing";
      NEAR_MINUS_126: return "-126 sets nothing";
      HELD_IDLE: return "a limit held on det_data with det_valid at 0 sets nothing";
      HELD_STALL: return "a limit word waiting for a credit sets nothing";
      CLEARED: return "a write of 1 clears the bit";
      CLEAR_BY_ZERO: return "a write of 0 leaves the bit";
      CLEAR_BY_PARTIAL: return "a write of 1 with partial strobes leaves the bit";
      SET_AND_CLEAR: return "a set and a clear at one edge leave the bit set";
      SET_DISABLED: return "the bit reads 1 with its enable at 0 and irq low";
      ENABLE_RAISES: return "the enable raises irq at its commit edge";
      OTHER_KEEPS_IRQ: return "a clear keeps irq high for another enabled bit";
      SWITCH_OLD: return "the word at a FORMAT switch judged in the old range";
      SWITCH_NEW: return "the word after a FORMAT switch judged in the new range";
      CRST_CLEARS: return "crst_n clears the bit";
      CRST_SET_AT_R: return "a word of the two dclk edges before R sets the bit at R";
      CRST_WORD_LOST: return "a word whose edge fell in reset sets nothing";
      CRST_ACCESS: return "an access at R after crst_n";
      DRST_ACCESS: return "an access in the first cycle after drst_n";
      RRST_ACCESS: return "an access in the first cycle after rrst_n";
      DRST_KEEPS: return "drst_n keeps the bit and its enable";
      RRST_KEEPS: return "rrst_n keeps the bit and its enable";
      CRST_TRAFFIC: return "a set after crst_n in mid-traffic";
      DRST_TRAFFIC: return "a set after drst_n in mid-traffic";
      RRST_TRAFFIC: return "a set after rrst_n in mid-traffic";
      DRST_WORD_SET: return "a word just before drst_n sets the bit, settled by irq";
      default: return "a word just before drst_n sets nothing, settled by irq";
    endcase
  endfunction

  function automatic string limit_name(input int kind);
    case (kind)
      HIGH_SYMMETRIC: return "+127 in -127 .. 127";
      HIGH_WIDE: return "+127 in -128 .. 127";
      LOW_SYMMETRIC: return "-127 in -127 .. 127";
      default: return "-128 in -128 .. 127";
    endcase
  endfunction

  function automatic void full_clear_next();
    full_next = '0;
    full_next.idle_limit = 1;
    full_next.stall_limit = 1;
  endfunction

  function automatic void full_clear_cycle();
    full_cycle = '0;
    full_cycle.idle_limit = 1;
    full_cycle.stall_limit = 1;
  endfunction

  // Charge the cycle before to the next cfgclk edge, as the event flop does
  function automatic void full_register_cycle();
    if (full_cycle.setters > 0) begin
      full_next.single = full_cycle.single;
      full_next.kind = full_cycle.kind;
      full_next.lane = full_cycle.lane;
    end
    full_next.set |= full_cycle.set;
    full_next.maybe |= full_cycle.maybe;
    full_next.setters += full_cycle.setters;
    full_next.marked += full_cycle.marked;
    full_next.close |= full_cycle.close;
    full_next.switch_side |= full_cycle.switch_side;
    full_next.words += full_cycle.words;
    full_next.idle_limit &= full_cycle.idle_limit;
    full_next.stall_limit &= full_cycle.stall_limit;
    full_clear_cycle();
  endfunction

  // Classify the word on det_data in its own range
  function automatic void full_word(input logic [63:0] data, input bit symmetric, input bit known);
    int limits;
    int lane;
    int kind;
    bit dependent;
    int narrow;
    bit marked;
    limits = 0;
    lane = 0;
    kind = 0;
    dependent = 0;
    narrow = 0;
    marked = 0;
    for (int j = 0; j < 8; j++) begin
      logic [7:0] value;
      value = data[8 * j +: 8];
      if (value == 8'h7f || value == 8'h80 || value == 8'h81)
        marked = 1;
      if (value == 8'h7f) begin
        limits++;
        lane = j;
        kind = symmetric ? HIGH_SYMMETRIC : HIGH_WIDE;
      end else if (value == 8'h80 && !symmetric) begin
        limits++;
        lane = j;
        kind = LOW_WIDE;
      end else if (value == 8'h81) begin
        dependent = 1;
        narrow++;
        if (known && symmetric) begin
          limits++;
          lane = j;
          kind = LOW_SYMMETRIC;
        end else if (known)
          full_cycle.close[NEAR_127_WIDE] = 1;
      end else if (value == 8'h7e)
        full_cycle.close[NEAR_PLUS_126] = 1;
      else if (value == 8'h82)
        full_cycle.close[NEAR_MINUS_126] = 1;
    end
    full_cycle.words++;
    if (marked)
      full_cycle.marked++;
    if (limits > 0) begin
      full_cycle.set = 1;
      full_cycle.setters++;
      full_cycle.single = limits == 1;
      full_cycle.kind = 2'(kind);
      full_cycle.lane = 3'(lane);
    end else if (dependent && !known)
      full_cycle.maybe = 1;

    // Words on both sides of a FORMAT switch whose outcome depends on the range
    // Such a word has -127 lanes and no other limit, and sets the bit in -127 .. 127 only.
    if (response_changes && dependent && limits == (symmetric ? narrow : 0) && known) begin
      if (dclk_cycle == response_cycle)
        full_cycle.switch_side[0] = 1;
      if (dclk_cycle == response_cycle + 1)
        full_cycle.switch_side[1] = 1;
    end
  endfunction

  // A cycle without a word: note a limit held on det_data and a limit word waiting for a credit
  function automatic void full_idle();
    bit held;
    bit waiting;
    held = 0;
    for (int j = 0; j < 8; j++)
      if (det_data[8 * j +: 8] == 8'h7f || det_data[8 * j +: 8] == 8'h80)
        held = 1;
    waiting = 0;
    if (block_credits == 0)
      for (int j = 0; j < 8 && j < expected_queue.size(); j++)
        if (expected_queue[j].sample == 8'h7f || expected_queue[j].sample == 8'h80 ||
            (expected_queue[j].sample == 8'h81 && symmetric_now))
          waiting = 1;
    full_cycle.idle_limit &= held;
    full_cycle.stall_limit &= waiting;
  endfunction

  // Settle the cfgclk edge just passed, check irq and reads, and open the next edge
  task automatic full_cfg_sample();
    full_edge_t edge_done;
    bit commit;
    bit clear;
    bit status_write;
    bit was_set;
    bit known_before;
    bit enable_before;
    bit quiet;
    bit exact;
    bit irq_settled;
    logic [2:0] low_before;

    if (!full_started) begin
      full_started = 1;
      slave_live = 1;
      full_status = 0;
      full_known = 1;
      enable_model = '0;
      other_set = '0;
      bvalid_before = axi_bvalid === 1'b1;
      full_clear_next();
      full_edge = full_next;
      return;
    end
    edge_done = full_edge;

    // Read data of a read taken at that edge, which returns the bits before it
    if (read_open && slave_live) begin
      if (axi_rvalid !== 1'b1)
        fail("no read data in the cycle after the read address was taken");
      else if (read_index == IRQ_STATUS_INDEX) begin
        if (axi_rdata[31:4] !== '0)
          fail($sformatf("IRQ_STATUS reads 0x%08h, bits 31:4 must be 0", axi_rdata));
        if (read_known && axi_rdata[3] !== read_status)
          fail($sformatf("IRQ_STATUS bit 3 reads %b in cfgclk cycle %0d, expected %b", axi_rdata[3], cfg_cycle,
                         read_status));
        other_set |= axi_rdata[2:0];
        if (read_known && read_status && set_at_r_open) begin
          full_cases[CRST_SET_AT_R]++;
          set_at_r_open = 0;
        end
        if (read_known && !read_status && lost_word_open) begin
          full_cases[CRST_WORD_LOST]++;
          lost_word_open = 0;
        end
        if (read_known && read_status && !read_enable[3] && irq === 1'b0)
          full_cases[SET_DISABLED]++;
      end else if (read_index == IRQ_ENABLE_INDEX && axi_rdata !== {28'h0, read_enable})
        fail($sformatf("IRQ_ENABLE reads 0x%08h in cfgclk cycle %0d, expected 0x%08h", axi_rdata, cfg_cycle,
                       {28'h0, read_enable}));
    end
    read_open = 0;

    // The write that committed at that edge, if any
    commit = axi_bvalid === 1'b1 && !bvalid_before;
    bvalid_before = axi_bvalid === 1'b1;
    status_write = commit && write_index == IRQ_STATUS_INDEX;
    clear = status_write && write_strobe == 4'hf && write_data[3];

    was_set = full_status;
    known_before = full_known;
    enable_before = enable_model[3];
    low_before = enable_model[2:0];
    if (edge_done.in_reset) begin
      if (known_before && was_set)
        full_cases[CRST_CLEARS]++;
      full_status = 0;
      full_known = 1;
      enable_model = '0;
      other_set = '0;
      after_reset = 1;
      reset_edge_set = edge_done.set || edge_done.maybe;
      set_at_r_open = 0;
      lost_word_open = 0;
    end else begin
      if (status_write && write_strobe == 4'hf)
        other_set &= ~write_data[2:0];
      if (commit && write_index == IRQ_ENABLE_INDEX && write_strobe == 4'hf)
        enable_model = write_data[3:0];
      if (edge_done.set) begin
        full_status = 1;
        full_known = 1;
      end else begin
        if (clear) begin
          full_status = 0;
          full_known = 1;
        end
        if (edge_done.maybe && !(full_known && full_status))
          full_known = 0;
      end

      // Edge R, the first out of reset
      if (after_reset) begin
        after_reset = 0;
        set_at_r_open = edge_done.set;
        lost_word_open = reset_edge_set && !edge_done.set && !edge_done.maybe;
      end else begin
        if (edge_done.set || edge_done.maybe || clear)
          set_at_r_open = 0;
        if (edge_done.set || edge_done.maybe)
          lost_word_open = 0;
      end

      // Cases seen exactly on irq
      quiet = low_before == 0 && enable_model[2:0] == 0;
      exact = quiet && known_before && full_known && enable_before && enable_model[3];
      if (exact && !was_set && full_status) begin
        full_rises++;
        if (edge_done.setters == 1 && edge_done.single)
          full_lanes[edge_done.kind][edge_done.lane]++;
      end
      if (exact && !was_set && !full_status) begin
        for (int k = 0; k < 3; k++)
          if (edge_done.close[k])
            full_cases[NEAR_127_WIDE + k]++;
        if (edge_done.words == 0 && edge_done.idle_limit)
          full_cases[HELD_IDLE]++;
        if (edge_done.words == 0 && edge_done.stall_limit)
          full_cases[HELD_STALL]++;
      end
      if (exact && !was_set && edge_done.marked == 1) begin
        if (edge_done.switch_side[0])
          full_cases[SWITCH_OLD]++;
        if (edge_done.switch_side[1])
          full_cases[SWITCH_NEW]++;
      end
      if (exact && was_set && clear && !edge_done.set)
        full_cases[CLEARED]++;
      if (exact && was_set && clear && edge_done.set)
        full_cases[SET_AND_CLEAR]++;
      if (exact && was_set && status_write && write_strobe == 4'hf && !write_data[3] && !edge_done.set)
        full_cases[CLEAR_BY_ZERO]++;
      if (exact && was_set && status_write && write_strobe != 4'hf && write_data[3] && !edge_done.set)
        full_cases[CLEAR_BY_PARTIAL]++;
      if (quiet && known_before && was_set && !enable_before && enable_model[3])
        full_cases[ENABLE_RAISES]++;
      if (known_before && was_set && clear && !edge_done.set && (other_set & enable_model[2:0]) != 0 &&
          enable_before && enable_model[3])
        full_cases[OTHER_KEEPS_IRQ]++;
    end

    // irq follows the enabled bits
    // From edge E of a crst_n reset to E + 2 the slave may not have taken the reset yet, so irq
    // may still show the bits from before it.
    irq_settled = cfg_cycle < crst_irq_last - 2 || cfg_cycle > crst_irq_last;
    if (irq_settled && enable_model[2:0] == 0) begin
      if (!full_known && enable_model[3] && (irq === 1'b0 || irq === 1'b1)) begin
        full_status = irq;
        full_known = 1;
        full_resolved++;
        if (drst_probe)
          full_cases[irq ? DRST_WORD_SET : DRST_WORD_LOST]++;
      end
      if (full_known && irq !== (full_status & enable_model[3]))
        fail($sformatf("irq %b after cfgclk cycle %0d, expected %b (FULL_SCALE %b, enable %b)", irq, cfg_cycle,
                       full_status & enable_model[3], full_status, enable_model[3]));
    end else if (irq_settled &&
                 ((other_set & enable_model[2:0]) != 0 || (full_known && full_status && enable_model[3])) &&
                 irq !== 1'b1)
      fail($sformatf("irq %b after cfgclk cycle %0d with an enabled bit set", irq, cfg_cycle));

    // Open the next edge with the handshakes that it takes
    if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1)
      slave_live = 1;
    if (slave_live) begin
      if (pins.axi_awvalid && axi_awready === 1'b1)
        write_index = pins.axi_awaddr[11:2];
      if (pins.axi_wvalid && axi_wready === 1'b1) begin
        write_data = pins.axi_wdata;
        write_strobe = pins.axi_wstrb;
      end
      if (pins.axi_arvalid && axi_arready === 1'b1) begin
        read_open = 1;
        read_index = pins.axi_araddr[11:2];
        read_known = full_known;
        read_status = full_status;
        read_enable = enable_model;
      end
    end
    full_edge = full_next;
    full_edge.in_reset = !slave_live;
    full_clear_next();
  endtask

  always @(negedge pins.crst_n)
    if (full_monitor) begin
      slave_live = 0;
      read_open = 0;
      crst_irq_last = ($realtime == last_dclk_rise && cfgclk) ? cfg_cycle + 2 : cfg_cycle + 3;
    end

  // Make the words of the last two dclk cycles uncertain when drst_n falls
  // A fall exactly on a dclk edge races the synchronous clear of the event flops, so the word
  // charged at the sample point just before is uncertain as well.
  always @(negedge pins.drst_n)
    if (full_monitor) begin
      full_cycle.maybe = 1;
      full_cycle.set = 0;
      full_cycle.setters = 0;
      if ($realtime == last_dclk_rise && full_next.set) begin
        full_next.maybe = 1;
        full_next.set = 0;
        full_next.setters = 0;
      end
    end

  class output_checker;

    // Decide the range of this word from its lanes that hold -128 before FORMAT
    task word_range(input int wide, input int narrow, output bit symmetric);
      bit probed;
      bit seen;
      probed = wide + narrow > 0;
      seen = narrow > 0;
      range_known = 1;
      if (wide > 0 && narrow > 0)
        fail($sformatf("output word %0d in dclk cycle %0d mixes ranges: %0d lanes at -128, %0d at -127",
                       words_seen, dclk_cycle, wide, narrow));

      // Within the window after crst_n either range may show, but only once changed
      if (reset_open && dclk_cycle >= reset_first_cycle) begin
        symmetric = reset_new_seen ? 1'b1 : reset_old;
        range_known = probed || reset_new_seen;
        if (probed) begin
          if (!reset_probed)
            reset_windows++;
          reset_probed = 1;
          if (seen && !reset_old && !reset_new_seen)
            reset_switches++;
          if (seen)
            reset_new_seen = 1;
          else if (reset_new_seen || reset_old)
            fail($sformatf("output word %0d in dclk cycle %0d has the range -128 .. 127 after crst_n (reset in cycles %0d to %0d)",
                           words_seen, dclk_cycle, reset_first_cycle, reset_last_cycle));
          symmetric = seen;
        end
        return;
      end

      if (!reset_followed && dclk_cycle > reset_last_cycle) begin
        reset_followed = 1;
        if (probed && dclk_cycle == reset_last_cycle + 1)
          reset_edges++;
      end

      symmetric = symmetric_now;
      if (probed && seen != symmetric_now)
        fail($sformatf("output word %0d in dclk cycle %0d has the range %s, expected %s (last FORMAT write response in cycle %0d)",
                       words_seen, dclk_cycle, seen ? "-127 .. 127" : "-128 .. 127",
                       symmetric_now ? "-127 .. 127" : "-128 .. 127", response_cycle));

      // Count the writes whose both sides were probed
      if (response_changes && dclk_cycle == response_cycle && probed)
        response_probed = 1;
      if (response_changes && dclk_cycle > response_cycle && !response_followed) begin
        response_followed = 1;
        if (probed && dclk_cycle == response_cycle + 1 && response_probed)
          format_boundaries++;
        else if (probed && dclk_cycle > response_cycle + 1)
          format_gaps++;
      end
    endtask

    task check_word();
      int count;
      int fragments_in_word;
      bit abort_expected;
      bit later_sector;
      bit symmetric;
      int wide;
      int narrow;
      expected_t seen;
      expected_t want;
      count = int'(det_count);
      words_seen++;
      if (trace)
        $display("[%0t] output count %0d start %b/%b sector %h abort %b data %h", $time, det_count,
                 det_frag_start, det_sector_start, det_sector, det_abort, det_data);
      last_output_cycle = dclk_cycle;
      if (count < 1 || count > 8) begin
        fail($sformatf("det_count %0d", count));
        return;
      end
      if (measure_throughput) begin
        drain_words++;
        if (count < 8 && first_partial_word < 0)
          first_partial_word = drain_words;
        if (drain_last_cycle >= 0 && dclk_cycle != drain_last_cycle + 1 && first_idle_word < 0)
          first_idle_word = drain_words;
        drain_last_cycle = dclk_cycle;
      end
      for (int j = count; j < 8; j++)
        if (det_data[8 * j +: 8] !== 8'h00)
          fail($sformatf("lane %0d above det_count %0d reads 0x%02h", j, count, det_data[8 * j +: 8]));
      fragments_in_word = det_frag_start[0] ? 0 : 1;
      for (int j = 0; j < count; j++) begin
        fragments_in_word += det_frag_start[j];
        if (det_sector_start[j] && !det_frag_start[j])
          fail($sformatf("lane %0d starts a sector but not a fragment", j));
      end
      if (fragments_in_word > 3)
        fail($sformatf("output word holds %0d fragments", fragments_in_word));

      // Range of the word
      wide = 0;
      narrow = 0;
      for (int j = 0; j < count && j < expected_queue.size(); j++)
        if (!capture_output && expected_queue[j].sample == 8'h80) begin
          if (det_data[8 * j +: 8] == 8'h80)
            wide++;
          else if (det_data[8 * j +: 8] == 8'h81)
            narrow++;
        end
      word_range(wide, narrow, symmetric);
      word_symmetric = symmetric;

      abort_expected = 0;
      later_sector = 0;
      for (int j = 0; j < count; j++) begin
        if (j > 0 && det_sector_start[j])
          later_sector = 1;
        seen.sample = det_data[8 * j +: 8];
        seen.frag_start = det_frag_start[j];
        seen.sector_start = det_sector_start[j];
        seen.sector = det_sector + 16'(later_sector);
        seen.abort = det_abort;
        seen.source_word = '0;
        samples_seen++;
        if (seen.frag_start)
          fragments_seen++;
        if (measure_throughput) begin
          throughput_samples++;
          if (throughput_first < 0)
            throughput_first = dclk_cycle;
          throughput_last = dclk_cycle;
          if (count == 8) begin
            full_word_samples++;
            full_word_last = dclk_cycle;
          end
        end
        if (capture_output) begin
          observed_queue.push_back(seen);
          observed_abort.push_back(det_abort);
          observed_symmetric.push_back(symmetric);
          observed_cycle.push_back(dclk_cycle);
          continue;
        end
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected sample 0x%02h in lane %0d, sector 0x%04h", seen.sample, j, seen.sector));
          continue;
        end
        want = expected_queue.pop_front();
        if (count_clips && !(reset_open && dclk_cycle >= reset_first_cycle)) begin
          int level;
          level = int'($signed(want.level));
          if (level > 127)
            clip_count[symmetric][j][CLIP_HIGH]++;
          if (level < -128)
            clip_count[symmetric][j][CLIP_LOW]++;
          if (level == -128)
            clip_count[symmetric][j][ON_MINUS_128]++;
          if (level == -127)
            clip_count[symmetric][j][ON_MINUS_127]++;
        end
        want.sample = apply_format(want.sample, symmetric);

        // A lane that continues a fragment the model has already ended lies past that fragment's end
        sample_within_fragment: assert (!(want.frag_start && !seen.frag_start))
        else begin
          errors++;
          $error("sample past the end of a fragment in lane %0d, sector 0x%04h", j, want.sector);
        end

        if (seen.sample !== want.sample || seen.frag_start !== want.frag_start ||
            seen.sector_start !== want.sector_start || seen.sector !== want.sector)
          fail($sformatf("lane %0d of output word %0d: sample 0x%02h start %b/%b sector 0x%04h, expected 0x%02h start %b/%b sector 0x%04h",
                         j, words_seen, seen.sample, seen.frag_start, seen.sector_start, seen.sector,
                         want.sample, want.frag_start, want.sector_start, want.sector));
        abort_expected |= want.abort;
        if (j == 0 && measure_latency && int'(want.source_word) < word_time.size()) begin
          realtime delay;
          int cycles;
          delay = last_dclk_rise - word_time[want.source_word];
          cycles = $rtoi((delay + dclk_period - 0.001) / dclk_period);
          if (cycles > worst_latency)
            worst_latency = cycles;
        end
      end
      if (!capture_output && det_abort !== abort_expected)
        fail($sformatf("det_abort %b on output word %0d, expected %b", det_abort, words_seen, abort_expected));
    endtask

  endclass

  output_checker scoreboard = new();

  always @(dclk_sample) begin
    track_format();
    if (monitor_enable && pins.drst_n && det_valid === 1'b1) begin
      if (block_credits < 1)
        fail("det_valid while the block holds no credit");
      scoreboard.check_word();
    end
    // Classify the word here, not in the output checker, because Verilator can hand a module function that a
    // class method calls a stale copy of det_data
    if (full_monitor) begin
      full_register_cycle();
      if (monitor_enable && pins.drst_n && det_valid === 1'b1)
        full_word(det_data, word_symmetric, range_known);
      else
        full_idle();
      if (!cfgclk)
        full_cfg_sample();
    end
    if (monitor_enable && !pins.drst_n && edges_in_reset >= 1 && det_valid === 1'b1)
      fail("det_valid while pins.drst_n is asserted");
    if (pins.drst_n && edges_since_release >= 2) begin
      block_credits += int'(det_credit) - int'(det_valid === 1'b1);
      if (det_valid === 1'b1)
        detector_credits++;
    end
  end

  logic [127:0] vectors[VECTOR_DEPTH];

  // Fragments of a row round and the rows they may take
  localparam int ROW_BEFORE = 0;
  localparam int ROW_AFTER = 1;
  localparam int ROW_EITHER = 2;

  typedef struct {
    int          first_word;
    int          words;
    int          phase;
    int          gain;
    int          reference_phase;
    int          reference_gain;
    logic [15:0] sector;
    int          fragment;
    int          rows;
  } row_fragment_t;

  row_fragment_t row_fragments[$];
  int            rows_before[32][8];
  int            rows_after[32][8];

  class bench_tests;

    // ---------------------------------------------------------------------------
    // Common sequences

    task wait_dclk(input int cycles);
      repeat (cycles) @(posedge dclk);
    endtask

    function realtime reset_length();
      return 4.0 * ((rclk_period > dclk_period) ? rclk_period : dclk_period) + 1.0;
    endfunction

    task read_taps();
      logic [31:0] value;
      axi.read(ID_ADDR, value);
      if (value[31:8] !== 24'h465354)
        fail($sformatf("ID reads 0x%08h", value));
      taps = int'(value[7:0]);
      if (taps < 3 || taps > 6) begin
        fail($sformatf("ID gives %0d taps", taps));
        taps = 4;
      end
      lead = taps / 2 - 1;
    endtask

    task poll_armed(input int limit, output bit armed);
      logic [31:0] status;
      int guard;
      guard = 0;
      armed = 0;
      do begin
        axi.read(STATUS_ADDR, status);
        armed = !axi_aborted && status[0] === 1'b0 && status[1] === 1'b1;
        guard++;
      end while (!armed && guard < limit);
    endtask

    task wait_armed();
      bit armed;
      poll_armed(200, armed);
      if (!armed)
        fail("flush does not end or capture stays disarmed");
    endtask

    task start_sector(input logic [15:0] sector);
      axi.write(START_SECTOR_ADDR, {16'h0, sector});
      wait_armed();
    endtask

    task all_resets();
      rrst_n = 0;
      drst_n = 0;
      crst_n = 0;
      -> drive_pins;
      #(reset_length() + 2.0 * dclk_period);
      @(negedge dclk);
      crst_n = 1;
      drst_n = 1;
      rrst_n = 1;
      -> drive_pins;
    endtask

    task bring_up(input logic [15:0] sector, input bit arm = 1);
      input_noise = 1;
      all_resets();
      monitor_enable = 1;
      wait_dclk(4);
      read_taps();
      model.default_coefficients();
      wait_dclk(30);
      if (arm)
        start_sector(sector);
    endtask

    // Wait until every expected sample has left, then watch for stray output
    task drain(input int limit = 3000);
      int waited;
      front.wait_inputs_sent();
      waited = 0;
      while (expected_queue.size() > 0 && waited < limit) begin
        @(posedge dclk);
        waited++;
      end
      if (expected_queue.size() > 0)
        fail($sformatf("%0d expected samples never left (next sector 0x%04h)",
                       expected_queue.size(), expected_queue[0].sector));
      expected_queue.delete();
      wait_dclk(40);
    endtask

    task check_irq_status(input logic [2:0] expected, input logic [2:0] enable);
      logic [31:0] value;
      axi.read(IRQ_STATUS_ADDR, value);
      if (value[2:0] !== expected)
        fail($sformatf("IRQ_STATUS 0x%0h, expected 0x%0h", value[2:0], expected));
      @(cfg_sample);
      if (irq !== |(expected & enable))
        fail($sformatf("irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", irq, expected, enable));
    endtask

    task check_credits_held();
      logic [31:0] status;

      // Let the detector return its credits first
      // After a stall it can hold the whole pool, which takes one cycle a credit, and STATUS would
      // then be read while the count still rises.
      for (int guard = 0; guard < 64 && credit_mode == CREDIT_EVERY_CYCLE && detector_credits > 0; guard++)
        @(posedge dclk);
      wait_dclk(8);
      axi.read(STATUS_ADDR, status);
      if (int'(status[8:4]) != block_credits)
        fail($sformatf("STATUS shows %0d credits held, expected %0d", status[8:4], block_credits));
    endtask

    task write_coefficients(input int style);
      for (int u = 0; u < 32; u++)
        for (int t = 0; t < taps; t++) begin
          int value;
          if (style == 0)
            value = random_range(-512, 511);
          else
            value = (t == lead) ? random_range(128, 320) : random_range(-96, 96);
          coef_table[u][t] = value;
          axi.write(COEF_ADDR + 12'(32 * u + 4 * t), 32'(value) & 32'h3ff);
        end
    endtask

    // Release the withheld split states and count output samples per cycle over the drain
    // The count runs from the first word of the drain to the last full word. The stream's last
    // word ends the backlog and is partial whenever the sample count is not a multiple of eight,
    // so it measures the end of the data rather than the rate.
    task drain_backlog(output real rate, output bit full_rate);
      longint window;
      throughput_samples = 0;
      throughput_first = -1;
      throughput_last = -1;
      full_word_samples = 0;
      full_word_last = -1;
      drain_words = 0;
      first_partial_word = -1;
      first_idle_word = -1;
      drain_last_cycle = -1;
      measure_throughput = 1;
      planner.release_withheld(1);
      drain();
      measure_throughput = 0;
      window = full_word_last - throughput_first + 1;
      rate = (full_word_last < 0) ? 0.0 : real'(full_word_samples) / real'(window);
      full_rate = full_word_last >= 0 && full_word_samples == 8 * window;
    endtask

    // Queue one random sector within the format rule, often with a short fragment
    task queue_format_sector(inout logic [15:0] sector, inout int gap, inout int shorts, input int max_words);
      int fragments;
      int tries;
      tries = 0;
      do begin
        case (random_range(0, 3))
          0: begin
            fragments = 3;
            planner.random_plan(3, 1, max_words, 8);
            for (int f = 1; f < 3; f++)
              plan_phase[f] = (plan_phase[0] + random_range(-512, 8 * 32 + 31)) & 1023;
          end
          1: begin
            fragments = 2;
            planner.random_plan(2, 1, max_words, 15);
            plan_words[1] = random_range(1, 2);
            planner.set_shift(1, (plan_words[1] == 1) ? random_range(1, 15) : random_range(9, 15));
          end
          2: begin
            fragments = 2;
            planner.random_plan(2, 1, max_words, 15);
            plan_words[0] = random_range(1, 2);
          end
          default: begin
            fragments = 3;
            planner.random_plan(3, 1, max_words, 15);
            plan_words[2] = random_range(1, 2);
            planner.set_shift(2, (plan_words[2] == 1) ? random_range(1, 15) : random_range(9, 15));
          end
        endcase
        tries++;
      end while (!planner.keeps_format(fragments, gap) && tries < 1000);
      if (tries >= 1000)
        fail("no sector within the format rule");
      gap = planner.words_after_wedge(fragments, gap);
      begin
        string shape;
        shape = "";
        for (int f = 0; f < fragments; f++) begin
          shape = {shape, $sformatf(" %0d words shift %0d", plan_words[f], planner.shift_of(f))};
          if (f > 0 && output_length(8 * plan_words[f], planner.shift_of(f)) < 8) begin
            shape = {shape, " (short)"};
            shorts++;
          end
        end
        $display("[%0t] sector 0x%04h:%s", $time, sector, shape);
      end
      planner.queue_sector(sector, fragments, SPLIT_WITHHELD, 0, random_range(0, 3));
      sector++;
    endtask

    // ---------------------------------------------------------------------------
    // workload: sustained traffic, backlog, latency

    task measure_zone_latency(input realtime period, inout logic [15:0] sector);
      int zone_worst;
      zone_worst = 0;
      rclk_period = period;
      wait_dclk(20);
      for (int offset = 0; offset < 8; offset++) begin
        plan_words[0] = 4;
        plan_words[1] = 4;
        plan_words[2] = 3;
        plan_phase[0] = random_range(0, 1023);
        plan_phase[1] = (plan_phase[0] + 32 * offset + random_range(0, 31)) & 1023;
        plan_phase[2] = (plan_phase[0] + random_range(0, 31)) & 1023;
        for (int f = 0; f < 3; f++)
          plan_gain[f] = random_range(256, 1023);

        // Split states first, then the words back to back
        for (int f = 0; f < 3; f++)
          front.push_split(plan_phase[f], plan_gain[f], sector, f, 0);
        front.wait_inputs_sent();
        wait_dclk(12);
        worst_latency = 0;
        measure_latency = 1;
        planner.queue_sector(sector, 3, SPLIT_WITHHELD, 0, 0);
        planner.discard_withheld();
        drain();
        measure_latency = 0;
        $display("[%0t] latency at rclk %.3f ns, offset %0d: %0d dclk cycles", $time, period, offset,
                 worst_latency);
        if (worst_latency > zone_worst)
          zone_worst = worst_latency;
        sector++;
      end
      worst_latency = zone_worst;
    endtask

    // Sweep the phase of rclk against dclk in one zone
    // The fifth word opens a fragment shifted by 7 samples, so the output word that starts there reads
    // into the seventh word and has two and a half rclk cycles in its path. Each step stretches one low phase
    // of rclk to register the fifth word at the step's offset after a dclk edge. The offsets sit
    // mid-step to keep rclk and dclk edges apart.
    task sweep_zone_latency(input realtime period, inout logic [15:0] sector, inout int sweep_worst);
      int zone_worst;
      int formula;
      zone_worst = 0;
      rclk_period = period;
      wait_dclk(20);
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        realtime offset;
        realtime reference;
        realtime late;
        realtime placed;
        int measured_word;
        offset = (step + 0.5) * dclk_period / SWEEP_STEPS;
        plan_words[0] = 4;
        plan_words[1] = 4;
        plan_words[2] = 3;
        plan_phase[0] = random_range(0, 1023);
        plan_phase[1] = (plan_phase[0] + 32 * 7 + random_range(0, 31)) & 1023;
        plan_phase[2] = (plan_phase[0] + random_range(0, 31)) & 1023;
        for (int f = 0; f < 3; f++)
          plan_gain[f] = random_range(256, 1023);

        // Send the split states ahead
        for (int f = 0; f < 3; f++)
          front.push_split(plan_phase[f], plan_gain[f], sector, f, 0);
        front.wait_inputs_sent();
        wait_dclk(12);

        // Stretch the coming low phase, then queue the words back to back
        @(posedge rclk);
        reference = last_dclk_rise;
        late = $realtime + 5.0 * period - reference - offset;
        rclk_stretch = dclk_period * $ceil(late / dclk_period) - late;
        measured_word = word_store.size() + 4;
        worst_latency = 0;
        measure_latency = 1;
        planner.queue_sector(sector, 3, SPLIT_WITHHELD, 0, 0);
        planner.discard_withheld();
        drain();
        measure_latency = 0;

        // Check the placement and the bound
        placed = word_time[measured_word] - reference;
        placed = placed - dclk_period * $floor(placed / dclk_period);
        $display("[%0t] latency at rclk %.3f ns, edge %.3f ns after dclk: %0d dclk cycles", $time, period, placed,
                 worst_latency);
        if (placed < offset - 0.002 || placed > offset + 0.002)
          fail($sformatf("fifth word registered %.3f ns after dclk, not %.3f ns", placed, offset));
        if (worst_latency > 20)
          fail($sformatf("latency %0d dclk cycles at rclk %.3f ns, edge %.3f ns after dclk, exceeds 20",
                         worst_latency, period, placed));
        if (worst_latency > zone_worst)
          zone_worst = worst_latency;
        sector++;
      end
      // Check that the sweep reaches the worst phase
      formula = $rtoi($ceil(2.5 * period / dclk_period + 13.0));
      $display("[%0t] phase sweep at rclk %.3f ns: worst latency %0d dclk cycles, ceil(2.5 Tr / Td + 13) = %0d", $time,
               period, zone_worst, formula);
      if (zone_worst < formula)
        fail($sformatf("case not reached: sweep at rclk %.3f ns stops at %0d dclk cycles, below the worst case of %0d",
                       period, zone_worst, formula));
      if (zone_worst > sweep_worst)
        sweep_worst = zone_worst;
    endtask

    task test_workload();
      logic [15:0] sector;
      int latency_slow;
      int latency_fast;
      int latency;
      int sweep_worst;
      int gap;
      int shorts;
      real rate;
      bit full_rate;
      sector = 16'(random_range(0, 65535));
      bring_up(sector);
      write_coefficients(1);

      // Sustained traffic
      $display("[%0t] sustained traffic", $time);
      for (int n = 0; n < 24; n++) begin
        int fragments;
        fragments = random_range(1, 6);
        planner.random_plan(fragments, 2, 4, 8);
        planner.queue_sector(sector, fragments, chance(70) ? SPLIT_SHUFFLED : SPLIT_BEFORE, chance(30) ? 2 : 0,
                             chance(50) ? 0 : random_range(1, 12));
        sector++;
        if (n % 4 == 3)
          front.wait_inputs_sent();
      end
      drain();
      $display("[%0t] sustained traffic done, %0d samples checked", $time, samples_seen);

      // Backlog of withheld split states, short fragments included, within the format rule
      axi.write(TIMEOUT_ADDR, 32'd8000);
      gap = 1000;
      shorts = 0;
      for (int n = 0; n < 5; n++)
        queue_format_sector(sector, gap, shorts, FORMAT_WORDS + 4);
      front.wait_inputs_sent();
      wait_dclk(60);
      $display("[%0t] backlog of %0d samples with %0d short fragments buffered, releasing split states", $time,
               expected_queue.size(), shorts);
      drain_backlog(rate, full_rate);
      $display("[%0t] backlog drained: %0d samples, %0d in full words over %0d dclk cycles", $time,
               throughput_samples, full_word_samples, full_word_last - throughput_first + 1);

      // The verdict on the rate belongs to the short run, which sweeps every case of the rule
      $display("FIGURE samples_per_cycle %.3f", rate);
      axi.write(TIMEOUT_ADDR, 32'd1024);

      // Latency in the slowest and the fastest zone
      measure_zone_latency(26.667, sector);
      latency_slow = worst_latency;
      measure_zone_latency(rclk_fast_period, sector);
      latency_fast = worst_latency;
      latency = (latency_slow > latency_fast) ? latency_slow : latency_fast;
      $display("[%0t] worst latency %0d dclk cycles at 37.5 MHz, %0d at %.1f MHz", $time, latency_slow, latency_fast,
               1000.0 / rclk_fast_period);

      // Sweep rclk's phase in both zones, after the power window
      $display("FIGURE sweep_start_ns %0d", $rtoi($realtime));
      sweep_worst = 0;
      sweep_zone_latency(26.667, sector, sweep_worst);
      sweep_zone_latency(rclk_fast_period, sector, sweep_worst);
      latency = (sweep_worst > latency) ? sweep_worst : latency;
      $display("FIGURE latency_cycles %0d", latency);
      if (latency > 20)
        fail($sformatf("latency %0d dclk cycles exceeds 20", latency));
      check_irq_status(3'b000, 3'b000);
    endtask

    // ---------------------------------------------------------------------------
    // shifts: every integer shift and fraction, every remainder

    task test_shifts();
      logic [15:0] sector;
      int fragment_count;
      sector = 16'hfffd;
      bring_up(sector);
      write_coefficients(0);
      fragment_count = 0;
      for (int pass = 0; pass < 2; pass++) begin
        $display("[%0t] shift pass %0d", $time, pass);
        if (pass == 1) begin
          drain();
          write_coefficients(1);
        end
        for (int n = 0; n < 5; n++) begin
          planner.random_plan(8, 1, 4, 15);
          for (int f = 1; f < 8; f++) begin
            int slot;
            int shift;
            int row;
            slot = 7 * n + f - 1;
            shift = slot % 32 - 16;
            row = (pass == 0) ? slot % 32 : (slot * 7 + 3) % 32;
            plan_phase[f] = (plan_phase[0] + 32 * shift + row) & 1023;
            plan_words[f] = 1 + (fragment_count % 4);
            fragment_count++;
          end
          planner.queue_sector(sector, 8, chance(50) ? SPLIT_SHUFFLED : SPLIT_BEFORE, chance(50) ? 1 : 0,
                               random_range(0, 3));
          sector++;
        end
        drain();
      end

      // Shifts 0 and -16 and fraction 0 again with long fragments
      $display("[%0t] long fragments", $time);
      for (int n = 0; n < 3; n++) begin
        planner.random_plan(4, 9, 12, 15);
        plan_phase[1] = plan_phase[0];
        plan_phase[2] = (plan_phase[0] + 512) & 1023;
        plan_phase[3] = (plan_phase[0] + 511) & 1023;
        planner.queue_sector(sector, 4, SPLIT_BEFORE, 0, 0);
        sector++;
      end
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // vectors: reference model files

    // Apply one file of the reference model, from a fresh reset
    task run_vector_file(input string file);
      int starts;
      int expects;
      int formats;
      int last;
      logic [127:0] record;
      expected_t entry;
      for (int i = 0; i < VECTOR_DEPTH; i++)
        vectors[i] = '0;
      $display("[%0t] reading %s", $time, file);
      $readmemh(file, vectors);

      starts = 0;
      expects = 0;
      formats = 0;
      last = VECTOR_DEPTH;
      for (int i = 0; i < VECTOR_DEPTH; i++) begin
        if (vectors[i][127:120] == 8'h00) begin
          last = i;
          break;
        end
        if (vectors[i][127:120] == 8'h02)
          starts++;
        if (vectors[i][127:120] == 8'h06)
          expects++;
        if (vectors[i][127:120] == 8'h07)
          formats++;
      end
      $display("[%0t] %0d records, %0d START, %0d EXPECT, %0d FORMAT", $time, last, starts, expects, formats);
      if (starts == 0 || expects == 0 || last == VECTOR_DEPTH) begin
        $display("BENCH FAIL no usable vectors in %s", file);
        $finish;
      end

      bring_up(16'h0000, 0);
      expect_enable = 0;
      for (int i = 0; i < last; i++) begin
        record = vectors[i];
        case (record[127:120])
          8'h01: begin
            int row;
            int tap;
            row = int'(record[20:16]);
            tap = int'(record[26:24]);
            coef_table[row][tap] = int'($signed(record[9:0]));
            axi.write(COEF_ADDR + 12'(32 * row + 4 * tap), {22'h0, record[9:0]});
          end
          8'h02: begin
            int waited;
            front.wait_inputs_sent();
            waited = 0;
            while (expected_queue.size() > 0 && waited < 4000) begin
              @(posedge dclk);
              waited++;
            end
            $display("[%0t] START sector 0x%04h", $time, record[15:0]);
            start_sector(record[15:0]);
          end
          8'h03: begin
            int id;
            id = front.new_word(record[63:0]);
            front.push_word(id, record[64], record[65], record[66], 0);
          end
          8'h04:
            front.push_split(int'(record[9:0]), int'(record[19:10]), record[35:20], int'(record[38:36]), 0);
          8'h05:
            front.push_idle(int'(record[15:0]));
          8'h06: begin
            entry.sample = record[7:0];
            entry.frag_start = record[8];
            entry.sector_start = record[9];
            entry.sector = record[25:10];
            entry.abort = record[26];
            entry.source_word = 32'hffff_ffff;
            entry.level = 16'($signed(record[7:0]));
            expected_queue.push_back(entry);
          end
          8'h07: begin
            int waited;
            front.wait_inputs_sent();
            waited = 0;
            while (expected_queue.size() > 0 && waited < 4000) begin
              @(posedge dclk);
              waited++;
            end
            $display("[%0t] FORMAT %0d", $time, record[0]);
            axi.write(FORMAT_ADDR, {31'h0, record[0]});
          end
          default:
            fail($sformatf("record %0d of %s has type 0x%02h", i, file, record[127:120]));
        endcase
      end
      drain(20000);
      expect_enable = 1;
      $display("[%0t] %s done, %0d samples checked so far", $time, file, samples_seen);
    endtask

    // Files are separated by commas
    task test_vectors();
      string files;
      int start;
      files = "tests/cases/order.hex,tests/cases/random.hex,tests/cases/shifts.hex";
      void'($value$plusargs("vectors=%s", files));
      start = 0;
      for (int i = 0; i <= files.len(); i++)
        if (i == files.len() || files[i] == ",") begin
          if (i > start)
            run_vector_file(files.substr(start, i - 1));
          start = i + 1;
        end
    endtask

    // ---------------------------------------------------------------------------
    // credits: stalls and overflow

    task test_credits();
      logic [15:0] sector;
      int observed_length;
      int matched_words;
      int first_word;
      logic [31:0] status;
      sector = 16'(random_range(0, 65535));
      bring_up(sector);
      write_coefficients(1);

      // Random stalls
      $display("[%0t] random credit stalls", $time);
      for (int round = 0; round < 2; round++) begin
        credit_mode = CREDIT_RANDOM;
        credit_percent = (round == 0) ? 30 : 10;
        for (int n = 0; n < 4; n++) begin
          int fragments;
          fragments = random_range(1, 4);
          planner.random_plan(fragments, 2, 6, 12);
          planner.queue_sector(sector, fragments, SPLIT_SHUFFLED, 0, random_range(0, 4));
          sector++;
        end
        front.wait_inputs_sent();

        // A long withhold, then every cycle
        credit_mode = CREDIT_WITHHOLD;
        wait_dclk(300);
        credit_mode = CREDIT_EVERY_CYCLE;
        drain();
        check_credits_held();
      end

      // Pool of one credit
      $display("[%0t] pool of one credit", $time);
      credit_pool = 1;
      drst_n = 0;
      -> drive_pins;
      #(reset_length());
      @(negedge dclk);
      drst_n = 1;
      -> drive_pins;
      start_sector(sector);
      credit_mode = CREDIT_RANDOM;
      credit_percent = 60;
      for (int n = 0; n < 3; n++) begin
        planner.random_plan(3, 2, 4, 8);
        planner.queue_sector(sector, 3, SPLIT_BEFORE, 0, 0);
        sector++;
      end
      drain();
      check_credits_held();

      // Full pool of 31 credits
      $display("[%0t] pool of 31 credits", $time);
      credit_pool = 31;
      drst_n = 0;
      -> drive_pins;
      #(reset_length());
      @(negedge dclk);
      drst_n = 1;
      -> drive_pins;
      start_sector(sector);
      credit_mode = CREDIT_WITHHOLD;
      wait_dclk(50);
      credit_mode = CREDIT_EVERY_CYCLE;
      wait_dclk(50);
      check_credits_held();
      for (int n = 0; n < 3; n++) begin
        planner.random_plan(3, 2, 4, 8);
        planner.queue_sector(sector, 3, SPLIT_BEFORE, 0, 0);
        sector++;
      end
      drain();

      // Overflow: one fragment longer than the buffer while credits are withheld
      $display("[%0t] overflow", $time);
      axi.write(IRQ_ENABLE_ADDR, 32'h1);
      check_irq_status(3'b000, 3'b001);
      credit_mode = CREDIT_WITHHOLD;
      wait_dclk(40);
      plan_words[0] = 2400;
      plan_phase[0] = random_range(0, 1023);
      plan_gain[0] = random_range(256, 1023);
      observed_queue.delete();
      observed_abort.delete();
      observed_symmetric.delete();
      capture_output = 1;
      expect_enable = 0;
      planner.queue_sector(sector, 1, SPLIT_BEFORE, 0, 0);
      expect_enable = 1;
      first_word = plan_first_word[0];
      front.wait_inputs_sent();
      wait_dclk(20);
      check_irq_status(3'b001, 3'b001);
      axi.read(STATUS_ADDR, status);
      $display("[%0t] buffer full, STATUS 0x%08h", $time, status);
      credit_mode = CREDIT_EVERY_CYCLE;
      wait_dclk(100);
      while (dclk_cycle - last_output_cycle < 100)
        wait_dclk(10);
      capture_output = 0;

      // The output is the fragment cut after the words that fitted, with det_abort on its last word
      observed_length = observed_queue.size();
      matched_words = observed_length / 8;
      $display("[%0t] %0d samples left, %0d whole words kept", $time, observed_length, matched_words);
      if (observed_length % 8 != 0 || matched_words < 2048 || matched_words >= 2400)
        fail($sformatf("overflowed fragment left %0d samples", observed_length));
      else begin
        model.expect_fragment(first_word, matched_words, plan_phase[0], plan_gain[0], plan_phase[0], plan_gain[0],
                              sector, 0, 1);
        for (int i = 0; i < observed_length; i++) begin
          expected_t want;
          want = expected_queue.pop_front();
          want.sample = apply_format(want.sample, observed_symmetric[i]);
          if (observed_queue[i].sample !== want.sample || observed_queue[i].frag_start !== want.frag_start ||
              observed_queue[i].sector_start !== want.sector_start || observed_queue[i].sector !== want.sector)
            fail($sformatf("overflowed fragment sample %0d: 0x%02h, expected 0x%02h", i,
                           observed_queue[i].sample, want.sample));
          if (i == observed_length - 1 && observed_abort[i] !== 1'b1)
            fail("no det_abort on the last word of the overflowed fragment");
          if (i < observed_length - 8 && observed_abort[i] !== 1'b0)
            fail($sformatf("det_abort on an early word of the overflowed fragment (sample %0d)", i));
        end
      end
      expected_queue.delete();
      sector++;

      // Traffic after the overflow is intact
      axi.write(IRQ_STATUS_ADDR, 32'h1);
      check_irq_status(3'b000, 3'b001);
      for (int n = 0; n < 3; n++) begin
        planner.random_plan(3, 2, 4, 8);
        planner.queue_sector(sector, 3, SPLIT_BEFORE, 0, 0);
        sector++;
      end
      drain();
      check_credits_held();
    endtask

    // ---------------------------------------------------------------------------
    // order: duplicate, late, stale and missing split states

    task test_order();
      logic [15:0] sector;
      logic [31:0] value;
      sector = 16'(random_range(16, 65000));
      bring_up(sector);
      axi.write(IRQ_ENABLE_ADDR, 32'h7);

      // Duplicate of a held split state
      $display("[%0t] duplicate split state", $time);
      planner.random_plan(3, 2, 4, 8);
      for (int f = 0; f < 3; f++)
        front.push_split(plan_phase[f], plan_gain[f], sector, f, 0);
      front.push_split(plan_phase[1] ^ 341, plan_gain[1] ^ 170, sector, 1, 2);
      front.wait_inputs_sent();
      wait_dclk(10);
      planner.queue_sector(sector, 3, SPLIT_WITHHELD, 0, 2);
      planner.discard_withheld();
      drain();
      check_irq_status(3'b100, 3'b111);
      axi.write(IRQ_STATUS_ADDR, 32'h4);
      check_irq_status(3'b000, 3'b111);

      // Stale split states, behind the expected key
      $display("[%0t] stale split states", $time);
      front.push_split(random_range(0, 1023), planner.random_gain(), sector, 0, 0);
      front.wait_inputs_sent();
      wait_dclk(12);
      check_irq_status(3'b100, 3'b111);
      axi.write(IRQ_STATUS_ADDR, 32'h4);
      front.push_split(random_range(0, 1023), planner.random_gain(), sector - 16'd300, 5, 0);
      front.wait_inputs_sent();
      wait_dclk(12);
      check_irq_status(3'b100, 3'b111);
      axi.write(IRQ_STATUS_ADDR, 32'h4);
      sector++;

      // Late split states, after every word, in reverse order
      $display("[%0t] late split states", $time);
      planner.random_plan(4, 1, 3, 15);
      planner.queue_sector(sector, 4, SPLIT_WITHHELD, 1, 3);
      planner.discard_withheld();
      for (int f = 3; f >= 0; f--)
        front.push_split(plan_phase[f], plan_gain[f], sector, f, (f == 3) ? 40 : 5);
      drain();
      sector++;

      // Full table: sixteen held, the seventeenth waits in the split FIFO
      $display("[%0t] full descriptor table", $time);
      begin
        int phases[16];
        int gains[16];
        int waiting_phase;
        int waiting_gain;
        int offset;
        for (int s = 0; s < 2; s++) begin
          planner.random_plan(8, 1, 2, 8);
          for (int f = 0; f < 8; f++) begin
            phases[8 * s + f] = plan_phase[f];
            gains[8 * s + f] = plan_gain[f];
            front.push_split(plan_phase[f], plan_gain[f], sector + 16'(s), f, 0);
          end
        end
        waiting_phase = random_range(0, 1023);
        waiting_gain = planner.random_gain();
        front.push_split(waiting_phase, waiting_gain, sector + 16'd2, 0, 0);
        front.wait_inputs_sent();
        wait_dclk(12);
        check_entries(16);
        check_irq_status(3'b000, 3'b111);

        // Words for both sectors use the held entries
        for (int s = 0; s < 2; s++) begin
          for (int f = 0; f < 8; f++) begin
            plan_phase[f] = phases[8 * s + f];
            plan_gain[f] = gains[8 * s + f];
            plan_words[f] = random_range(1, 3);
          end
          planner.queue_sector(sector + 16'(s), 8, SPLIT_WITHHELD, 0, 1);
          planner.discard_withheld();
        end
        drain();
        check_irq_status(3'b000, 3'b111);

        // The seventeenth has entered the table in the meantime
        check_entries(1);
        sector += 2;

        // The seventeenth is released for its own sector, whose second split state comes after the words
        planner.random_plan(2, 2, 3, 8);
        offset = plan_phase[1] - plan_phase[0];
        plan_phase[0] = waiting_phase;
        plan_phase[1] = (waiting_phase + offset) & 1023;
        plan_gain[0] = waiting_gain;
        planner.queue_sector(sector, 2, SPLIT_WITHHELD, 0, 1);
        planner.discard_withheld();
        front.push_split(plan_phase[1], plan_gain[1], sector, 1, random_range(0, 4));
        drain();
        check_irq_status(3'b000, 3'b111);
        sector++;
      end

      // Split FIFO full while the reader waits for a missing split state
      // The table takes sixteen later keys and the split FIFO 32 more, so the first 48 are all kept.
      $display("[%0t] split FIFO full", $time);
      axi.write(TIMEOUT_ADDR, 32'd0);
      plan_words[0] = 2;
      plan_phase[0] = 0;
      plan_gain[0] = 512;
      expect_enable = 0;
      planner.queue_sector(sector, 1, SPLIT_WITHHELD, 0, 0);
      planner.discard_withheld();
      expect_enable = 1;
      for (int k = 0; k < 48; k++)
        front.push_split(random_range(0, 1023), planner.random_gain(), sector + 16'(1 + k / 8), k % 8, 0);
      front.wait_inputs_sent();
      wait_dclk(12);
      axi.read(STATUS_ADDR, value);
      if (value[2] !== 1'b1 || value[20:16] !== 5'd16)
        fail($sformatf("STATUS 0x%08h with 48 split states waiting, expected WAITING and 16 entries", value));
      check_irq_status(3'b000, 3'b111);
      for (int f = 0; f < 8; f++)
        front.push_split(random_range(0, 1023), planner.random_gain(), sector + 16'd7, f, 0);
      front.wait_inputs_sent();
      wait_dclk(12);
      check_irq_status(3'b100, 3'b111);
      axi.write(IRQ_STATUS_ADDR, 32'h4);
      sector += 8;
      start_sector(sector);
      check_entries(0);
      check_irq_status(3'b000, 3'b111);
      axi.write(TIMEOUT_ADDR, 32'd1024);

      // Wedge on a sector boundary
      $display("[%0t] wedge on a sector boundary", $time);
      planner.random_plan(2, 2, 3, 8);
      planner.queue_sector(sector, 2, SPLIT_BEFORE, 0, 0);
      sector++;
      front.push_idle(60);
      planner.random_plan(3, 2, 3, 8);
      planner.queue_sector(sector, 3, SPLIT_SHUFFLED, 0, 30);
      sector++;
      drain();

      // Duplicate after the release
      $display("[%0t] duplicate after release", $time);
      planner.random_plan(2, 4, 4, 4);
      planner.queue_sector(sector, 2, SPLIT_BEFORE, 2, 0);
      front.push_split(plan_phase[0] ^ 1023, plan_gain[0], sector, 0, 0);
      drain();
      check_irq_status(3'b100, 3'b111);
      axi.write(IRQ_STATUS_ADDR, 32'h4);
      sector++;

      // Missing split state until TIMEOUT
      $display("[%0t] missing split state", $time);
      axi.write(TIMEOUT_ADDR, 32'd300);
      planner.random_plan(3, 2, 3, 8);
      planner.queue_sector(sector, 3, SPLIT_WITHHELD, 0, 0);
      planner.discard_withheld();
      begin
        int keep;
        keep = 0;
        for (int f = 0; f < 1; f++)
          keep += output_length(8 * plan_words[f], integer_shift(phase_difference(plan_phase[f], plan_phase[0])));
        while (expected_queue.size() > keep)
          void'(expected_queue.pop_back());
      end
      front.push_split(plan_phase[0], plan_gain[0], sector, 0, 0);
      front.push_split(plan_phase[2], plan_gain[2], sector, 2, 0);
      front.wait_inputs_sent();
      wait_dclk(100);
      axi.read(STATUS_ADDR, value);
      if (value[2] !== 1'b1)
        fail($sformatf("STATUS 0x%08h does not show WAITING", value));
      check_irq_status(3'b000, 3'b111);
      wait_dclk(300);
      check_irq_status(3'b010, 3'b111);
      drain();

      // Recovery: flush, then retry the sector
      $display("[%0t] recovery after TIMEOUT", $time);
      axi.write(CTRL_ADDR, 32'h1);
      begin
        int guard;
        guard = 0;
        do begin
          axi.read(CTRL_ADDR, value);
          guard++;
        end while (value[0] !== 1'b0 && guard < 200);
        if (guard >= 200)
          fail("CTRL.FLUSH does not clear");
      end
      axi.read(STATUS_ADDR, value);
      if (value[1:0] !== 2'b00 || value[20:16] !== 5'd0)
        fail($sformatf("STATUS 0x%08h after CTRL.FLUSH", value));
      axi.write(IRQ_STATUS_ADDR, 32'h2);
      check_irq_status(3'b000, 3'b111);
      start_sector(sector);
      axi.expect_register(EXPECTED_ADDR, {13'h0, 3'd0, sector});
      planner.random_plan(3, 2, 3, 8);
      planner.queue_sector(sector, 3, SPLIT_SHUFFLED, 0, 2);
      drain();
      sector++;
      planner.random_plan(2, 2, 3, 8);
      planner.queue_sector(sector, 2, SPLIT_AFTER, 0, 2);
      drain();
      check_irq_status(3'b000, 3'b111);
      axi.write(TIMEOUT_ADDR, 32'd1024);
    endtask

    // ---------------------------------------------------------------------------
    // regs: register map

    task test_regs();
      logic [31:0] value;
      logic [31:0] previous;
      longint read_cycle;
      longint write_cycle;
      bring_up(16'h0000, 0);

      // Reset values
      $display("[%0t] reset values", $time);
      axi.expect_register(ID_ADDR, 32'h4653_5400, 32'hffff_ff00);
      axi.expect_register(12'h003, 32'h4653_5400, 32'hffff_ff00);
      axi.expect_register(CTRL_ADDR, 32'h0);
      axi.expect_register(START_SECTOR_ADDR, 32'h0);
      axi.expect_register(STATUS_ADDR, {11'h0, 5'd0, 7'h0, 5'd16, 1'b0, 3'b000});
      axi.expect_register(IRQ_STATUS_ADDR, 32'h0);
      axi.expect_register(IRQ_ENABLE_ADDR, 32'h0);
      axi.expect_register(TIMEOUT_ADDR, 32'd1024);
      axi.expect_register(EXPECTED_ADDR, 32'h0);
      axi.expect_register(FORMAT_ADDR, 32'h1);
      for (int u = 0; u < 32; u++)
        for (int t = 0; t < 8; t++)
          if (u == 0 || u == 31 || t == lead || t == u % 8)
            axi.expect_register(COEF_ADDR + 12'(32 * u + 4 * t), (t == lead) ? 32'd256 : 32'd0);

      // Read and write fields
      $display("[%0t] read and write", $time);
      axi.write(TIMEOUT_ADDR, 32'hffff_1234);
      axi.expect_register(TIMEOUT_ADDR, 32'h0000_1234);
      axi.write(IRQ_ENABLE_ADDR, 32'hffff_fff0);
      axi.expect_register(IRQ_ENABLE_ADDR, 32'h0);
      axi.write(IRQ_ENABLE_ADDR, 32'hffff_ffff);
      axi.expect_register(IRQ_ENABLE_ADDR, 32'hf);
      axi.write(IRQ_ENABLE_ADDR, 32'h8);
      axi.expect_register(IRQ_ENABLE_ADDR, 32'h8);
      axi.write(IRQ_ENABLE_ADDR, 32'h0);
      axi.write(ID_ADDR, 32'h0);
      axi.expect_register(ID_ADDR, 32'h4653_5400 | 32'(taps));
      axi.write(STATUS_ADDR, 32'hffff_ffff);
      axi.expect_register(STATUS_ADDR, {11'h0, 5'd0, 7'h0, 5'd16, 1'b0, 3'b000});
      axi.write(EXPECTED_ADDR, 32'hffff_ffff);
      axi.expect_register(EXPECTED_ADDR, 32'h0);
      axi.write(FORMAT_ADDR, 32'hffff_fffe);
      axi.expect_register(FORMAT_ADDR, 32'h0);
      axi.write(FORMAT_ADDR, 32'hffff_ffff);
      axi.expect_register(FORMAT_ADDR, 32'h1);
      for (int u = 0; u < 32; u += 5)
        for (int t = 0; t < 8; t++) begin
          value = 32'(next_random());
          axi.write(COEF_ADDR + 12'(32 * u + 4 * t), value);
          coef_table[u][t] = (t < taps) ? int'($signed(value[9:0])) : 0;
        end
      for (int u = 0; u < 32; u += 5)
        for (int t = 0; t < 8; t++)
          axi.expect_register(COEF_ADDR + 12'(32 * u + 4 * t), 32'(coef_table[u][t]) & 32'h3ff);

      // Unmapped addresses
      $display("[%0t] unmapped addresses", $time);
      for (int i = 0; i < 24; i++) begin
        logic [11:0] address;
        case (i % 4)
          0: address = 12'h024 + 12'(4 * random_range(0, 246));
          1: address = 12'h800 + 12'(4 * random_range(0, 511));
          2: address = 12'hffc;
          default: address = 12'h3fc;
        endcase
        axi.write(address, 32'(next_random()));
        axi.expect_register(address, 32'h0);
      end
      axi.expect_register(TIMEOUT_ADDR, 32'h0000_1234);
      axi.expect_register(FORMAT_ADDR, 32'h1);

      // Strobes
      $display("[%0t] write strobes", $time);
      for (int strobe = 0; strobe < 15; strobe++) begin
        longint unused;
        axi.write_full(TIMEOUT_ADDR, 32'h0000_5555, 4'(strobe), random_range(0, 2), unused);
        axi.expect_register(TIMEOUT_ADDR, 32'h0000_1234);
      end
      begin
        longint unused;
        axi.write_full(START_SECTOR_ADDR, 32'h0000_0042, 4'b0111, 0, unused);
      end
      axi.expect_register(START_SECTOR_ADDR, 32'h0);

      // Address and data in every order, address bits 1:0 ignored
      $display("[%0t] channel order", $time);
      for (int order = 0; order < 3; order++)
        for (int n = 0; n < 3; n++) begin
          longint unused;
          value = 32'(next_random()) & 32'hffff;
          axi.write_full(TIMEOUT_ADDR | 12'(random_range(0, 3)), value, 4'hf, order, unused);
          axi.expect_register(TIMEOUT_ADDR | 12'(random_range(0, 3)), value);
        end

      // Read and write of one register together
      $display("[%0t] concurrent read and write", $time);
      for (int n = 0; n < 6; n++) begin
        logic [31:0] seen;
        axi.read(TIMEOUT_ADDR, previous);
        value = 32'(next_random()) & 32'hffff;
        fork
          axi.write_full(TIMEOUT_ADDR, value, 4'hf, 0, write_cycle);
          axi.read_full(TIMEOUT_ADDR, seen, read_cycle);
        join
        if (read_cycle <= write_cycle && seen !== previous)
          fail($sformatf("read in cycle %0d, write in cycle %0d: 0x%0h, expected the old 0x%0h",
                         read_cycle, write_cycle, seen, previous));
        if (read_cycle > write_cycle && seen !== value)
          fail($sformatf("read in cycle %0d, write in cycle %0d: 0x%0h, expected the new 0x%0h",
                         read_cycle, write_cycle, seen, value));
        axi.expect_register(TIMEOUT_ADDR, value);
      end
      axi.write(TIMEOUT_ADDR, 32'd1024);

      // START_SECTOR, EXPECTED, CTRL.FLUSH and ARMED
      $display("[%0t] arming", $time);
      axi.write(START_SECTOR_ADDR, 32'hffff_abcd);
      axi.expect_register(START_SECTOR_ADDR, 32'h0000_abcd);
      wait_armed();
      axi.expect_register(EXPECTED_ADDR, 32'h0000_abcd);
      axi.write(CTRL_ADDR, 32'h1);
      begin
        int guard;
        guard = 0;
        do begin
          axi.read(CTRL_ADDR, value);
          guard++;
        end while (value[0] !== 1'b0 && guard < 200);
        if (guard >= 200)
          fail("CTRL.FLUSH does not clear");
      end
      axi.expect_register(STATUS_ADDR, 32'h0, 32'h3);

      // Split states fill descriptor entries and set SPLIT_DROPPED
      $display("[%0t] status and interrupts", $time);
      start_sector(16'h1000);
      for (int f = 0; f < 5; f++)
        front.push_split(random_range(0, 1023), planner.random_gain(), 16'h1001, f, 0);
      front.push_split(random_range(0, 1023), planner.random_gain(), 16'h1001, 3, 0);
      front.wait_inputs_sent();
      wait_dclk(12);
      axi.expect_register(STATUS_ADDR, {11'h0, 5'd5, 7'h0, 5'd16, 1'b0, 3'b010});
      check_irq_status(3'b100, 3'b000);
      axi.write(IRQ_ENABLE_ADDR, 32'h4);
      check_irq_status(3'b100, 3'b100);
      axi.write(IRQ_STATUS_ADDR, 32'h3);
      check_irq_status(3'b100, 3'b100);
      axi.write_full(IRQ_STATUS_ADDR, 32'h4, 4'b1110, 0, write_cycle);
      check_irq_status(3'b100, 3'b100);
      axi.write(IRQ_STATUS_ADDR, 32'h4);
      check_irq_status(3'b000, 3'b100);

      // Words with no split state: WAITING
      plan_words[0] = 2;
      plan_phase[0] = 0;
      plan_gain[0] = 512;
      expect_enable = 0;
      planner.queue_sector(16'h1000, 1, SPLIT_WITHHELD, 0, 0);
      expect_enable = 1;
      planner.discard_withheld();
      front.wait_inputs_sent();
      wait_dclk(30);
      axi.expect_register(STATUS_ADDR, {11'h0, 5'd5, 7'h0, 5'd16, 1'b0, 3'b110});
      axi.write(CTRL_ADDR, 32'h1);
      wait_dclk(60);
      axi.expect_register(STATUS_ADDR, {11'h0, 5'd0, 7'h0, 5'd16, 1'b0, 3'b000});
      axi.write(IRQ_ENABLE_ADDR, 32'h0);
    endtask

    // ---------------------------------------------------------------------------
    // resets

    task short_sector(inout logic [15:0] sector);
      planner.random_plan(2, 2, 3, 8);
      planner.queue_sector(sector, 2, chance(50) ? SPLIT_SHUFFLED : SPLIT_BEFORE, 0, random_range(0, 2));
      sector++;
    endtask

    task pulse_reset(input int which, input realtime length);
      if (which == 0 || which == 3)
        rrst_n = 0;
      if (which == 1 || which == 3)
        drst_n = 0;
      if (which == 2 || which == 3)
        crst_n = 0;
      -> drive_pins;
      credit_noise = 1;
      #(length);
      rrst_n = 1;
      drst_n = 1;
      crst_n = 1;
      -> drive_pins;
    endtask

    function string reset_name(input int which);
      case (which)
        0: return "rrst_n";
        1: return "drst_n";
        2: return "crst_n";
        default: return "all resets";
      endcase
    endfunction

    // Restart the stream after a reset that stopped it, with an access in the first cycle
    task restart_stream(inout logic [15:0] sector);
      logic [31:0] status;
      wait_dclk(16);
      credit_noise = 0;
      expected_queue.delete();
      axi.read(STATUS_ADDR, status);
      if (status[1] !== 1'b0)
        fail($sformatf("capture still armed after the reset, STATUS 0x%08h", status));
      start_sector(sector);
      short_sector(sector);
      drain();
      check_credits_held();
    endtask

    function realtime pulse_length(input int which);
      realtime register_length;
      register_length = 8.0 * dclk_period + 0.5;
      if (which == 2)
        return register_length;
      if (which == 3 && register_length > reset_length())
        return register_length;
      return reset_length();
    endfunction

    task test_resets();
      logic [15:0] sector;
      logic [31:0] value;

      // Random inputs, then every reset at its minimum length
      $display("[%0t] random start state", $time);
      rrst_n = 1;
      drst_n = 1;
      crst_n = 1;
      -> drive_pins;
      rclk_period = 26.667;
      credit_noise = 1;
      axi_awvalid = 1;
      axi_awaddr = 12'(next_random());
      axi_wvalid = 1;
      axi_wdata = next_random();
      axi_wstrb = 4'(next_random());
      axi_arvalid = 1;
      axi_araddr = 12'(next_random());
      axi_bready = 1;
      axi_rready = 1;
      -> drive_pins;
      for (int i = 0; i < 20; i++) begin
        cycle_t item;
        item = front.empty_cycle();
        item.word_valid = 1'(next_random());
        item.data = {next_random(), next_random()};
        {item.first, item.last, item.wedge} = 3'(next_random());
        item.split_valid = 1'(next_random());
        {item.phase, item.gain} = 20'(next_random());
        {item.sector, item.fragment} = 19'(next_random());
        item.word_id = 32'(front.new_word(item.data));
        input_queue.push_back(item);
      end
      #(10.0 * dclk_period);
      rrst_n = 0;
      drst_n = 0;
      crst_n = 0;
      -> drive_pins;
      axi.abort();
      #(pulse_length(3));
      rrst_n = 1;
      drst_n = 1;
      crst_n = 1;
      -> drive_pins;
      input_queue.delete();
      wait_dclk(4);
      credit_noise = 0;
      monitor_enable = 1;
      read_taps();
      model.default_coefficients();
      sector = 16'(random_range(0, 65535));
      restart_stream(sector);

      // Each reset alone and all together in mid-traffic
      for (int which = 0; which < 4; which++) begin
        $display("[%0t] %s in mid-traffic", $time, reset_name(which));
        rclk_period = chance(50) ? rclk_fast_period : 26.667;
        for (int n = 0; n < 3; n++)
          short_sector(sector);
        wait_dclk(random_range(10, 60));
        if (which == 2) begin
          // The stream runs on, and an access waiting on the reset completes right after it
          fork
            pulse_reset(which, pulse_length(which));
            begin
              wait_dclk(1);
              axi.write(TIMEOUT_ADDR, 32'd777);
            end
          join
          credit_noise = 0;
          axi.expect_register(TIMEOUT_ADDR, 32'd777);
          axi.expect_register(IRQ_ENABLE_ADDR, 32'h0);
          axi.expect_register(START_SECTOR_ADDR, 32'h0);
          model.default_coefficients();
          for (int u = 0; u < 32; u += 7)
            axi.expect_register(COEF_ADDR + 12'(32 * u + 4 * lead), 32'd256);
          axi.write(TIMEOUT_ADDR, 32'd1024);
          drain();
          check_credits_held();
        end else begin
          pulse_reset(which, pulse_length(which));
          input_queue.delete();
          restart_stream(sector);
        end
      end

      // Sweep the assertion time across a flush and the first transfers
      for (int step = 0; step < 16; step++) begin
        int which;
        realtime offset;
        which = step % 4;
        rclk_period = (step % 8 < 4) ? rclk_fast_period : 26.667;
        offset = step * 2.37 * dclk_period;
        $display("[%0t] %s at %.1f ns after START_SECTOR", $time, reset_name(which), offset);
        axi.write(START_SECTOR_ADDR, {16'h0, sector});
        fork
          begin
            bit armed;
            poll_armed(which == 2 ? 200 : 12, armed);
            if (armed) begin
              planner.random_plan(2, 2, 3, 8);
              planner.queue_sector(sector, 2, SPLIT_BEFORE, 0, 0);
            end else if (which == 2)
              fail("capture not armed after START_SECTOR and crst_n");
          end
          begin
            #(offset);
            pulse_reset(which, pulse_length(which));
          end
        join
        sector++;
        if (which == 2) begin
          credit_noise = 0;
          drain();
          check_credits_held();
        end else begin
          input_queue.delete();
          restart_stream(sector);
        end
      end
      axi.read(IRQ_STATUS_ADDR, value);
      $display("[%0t] IRQ_STATUS 0x%0h at the end", $time, value[2:0]);

      // Resets again with random rows
      resets_with_rows(sector);
    endtask

    // ---------------------------------------------------------------------------
    // partial: short and partial output words

    task test_partial();
      logic [15:0] sector;
      sector = 16'(random_range(0, 65535));
      bring_up(sector);
      write_coefficients(1);

      // Five samples in the last word and nothing after it, in both zones
      for (int zone = 0; zone < 2; zone++) begin
        rclk_period = (zone == 0) ? 26.667 : rclk_fast_period;
        wait_dclk(20);
        $display("[%0t] last partial word at rclk %.3f ns", $time, rclk_period);
        plan_words[0] = 2;
        plan_words[1] = 2;
        plan_phase[0] = random_range(0, 1023);
        plan_phase[1] = (plan_phase[0] + 3 * 32 + random_range(0, 31)) & 1023;
        plan_gain[0] = planner.random_gain();
        plan_gain[1] = planner.random_gain();
        front.push_split(plan_phase[0], plan_gain[0], sector, 0, 0);
        front.push_split(plan_phase[1], plan_gain[1], sector, 1, 0);
        front.wait_inputs_sent();
        wait_dclk(12);
        worst_latency = 0;
        measure_latency = 1;
        planner.queue_sector(sector, 2, SPLIT_WITHHELD, 0, 0);
        planner.discard_withheld();
        drain();
        measure_latency = 0;
        $display("[%0t] worst latency %0d dclk cycles", $time, worst_latency);
        if (worst_latency > 20)
          fail($sformatf("partial word latency %0d dclk cycles exceeds 20", worst_latency));
        sector++;
      end

      // One-word fragments between two others
      $display("[%0t] one-word fragments", $time);
      for (int n = 0; n < 12; n++) begin
        plan_words[0] = random_range(1, 3);
        plan_words[1] = 1;
        plan_words[2] = random_range(1, 3);
        plan_words[3] = 1;
        plan_words[4] = 1;
        plan_phase[0] = random_range(0, 1023);
        for (int f = 1; f < 5; f++)
          plan_phase[f] = (plan_phase[0] + random_range(-512, 511)) & 1023;
        for (int f = 0; f < 5; f++)
          plan_gain[f] = planner.random_gain();
        planner.queue_sector(sector, 5, SPLIT_BEFORE, 0, chance(50) ? 0 : 2);
        sector++;
      end
      drain();

      // Shift past the end of a one-word fragment
      $display("[%0t] shift past a fragment end", $time);
      for (int n = 0; n < 4; n++) begin
        plan_words[0] = 2;
        plan_words[1] = 1;
        plan_words[2] = 2;
        plan_phase[0] = random_range(0, 1023);
        plan_phase[1] = (plan_phase[0] + 15 * 32 + random_range(0, 31)) & 1023;
        plan_phase[2] = (plan_phase[0] + random_range(0, 31)) & 1023;
        for (int f = 0; f < 3; f++)
          plan_gain[f] = planner.random_gain();
        planner.queue_sector(sector, 3, SPLIT_BEFORE, 0, 0);
        sector++;
      end
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // table: entries that fall behind, a full record FIFO

    task check_entries(input int expected);
      logic [31:0] status;
      axi.read(STATUS_ADDR, status);
      if (int'(status[20:16]) != expected)
        fail($sformatf("STATUS shows %0d descriptor entries, expected %0d", status[20:16], expected));
    endtask

    // Send one single-fragment sector whose split state is already queued
    task single_fragment_sector(input logic [15:0] sector);
      planner.queue_sector(sector, 1, SPLIT_WITHHELD, 0, 0);
      planner.discard_withheld();
      drain();
    endtask

    task test_table();
      logic [15:0] sector;
      logic [31:0] value;
      sector = 16'(random_range(16, 65000));
      bring_up(sector);
      axi.write(IRQ_ENABLE_ADDR, 32'h7);

      // Entry 0 holds the expected key, entries 1 to 15 a later fragment of each following sector
      $display("[%0t] stale entries in every slot", $time);
      planner.random_plan(1, 1, 3, 0);
      front.push_split(plan_phase[0], plan_gain[0], sector, 0, 0);
      for (int k = 1; k < 16; k++)
        front.push_split(random_range(0, 1023), planner.random_gain(), sector + 16'(k), random_range(1, 7), 0);
      front.wait_inputs_sent();
      wait_dclk(12);
      check_entries(16);
      check_irq_status(3'b000, 3'b111);

      // Each sector ends after fragment 0, so the entry of the next sector falls behind
      for (int k = 0; k < 16; k++) begin
        if (k > 0) begin
          planner.random_plan(1, 1, 3, 0);
          front.push_split(plan_phase[0], plan_gain[0], sector, 0, 0);
        end
        single_fragment_sector(sector);
        check_entries(15 - k);
        check_irq_status((k > 0) ? 3'b100 : 3'b000, 3'b111);
        axi.write(IRQ_STATUS_ADDR, 32'h4);
        sector++;
      end

      // A stale key in entry 0
      planner.random_plan(1, 1, 3, 0);
      front.push_split(random_range(0, 1023), planner.random_gain(), sector, random_range(1, 7), 0);
      front.push_split(plan_phase[0], plan_gain[0], sector, 0, 0);
      front.wait_inputs_sent();
      wait_dclk(12);
      check_entries(2);
      check_irq_status(3'b000, 3'b111);
      single_fragment_sector(sector);
      check_entries(0);
      check_irq_status(3'b100, 3'b111);
      axi.write(IRQ_STATUS_ADDR, 32'h4);
      sector++;

      // Traffic over the emptied table
      for (int n = 0; n < 3; n++)
        short_sector(sector);
      drain();
      check_irq_status(3'b000, 3'b111);

      // One-word fragments wait behind a missing split state until capture refuses one
      // Each takes one of the 128 entries of the record FIFO, so 128 fit and four more must overflow.
      $display("[%0t] record FIFO full", $time);
      axi.write(TIMEOUT_ADDR, 32'd0);
      expect_enable = 0;
      for (int n = 0; n < 132; n++) begin
        plan_words[0] = 1;
        plan_phase[0] = 0;
        plan_gain[0] = 512;
        planner.queue_sector(sector + 16'(n), 1, SPLIT_WITHHELD, 0, random_range(0, 2));
        planner.discard_withheld();
        if (n == 127) begin
          front.wait_inputs_sent();
          wait_dclk(20);
          check_irq_status(3'b000, 3'b111);
        end
      end
      expect_enable = 1;
      front.wait_inputs_sent();
      wait_dclk(20);
      axi.read(STATUS_ADDR, value);
      if (value[2] !== 1'b1)
        fail($sformatf("STATUS 0x%08h does not show WAITING", value));
      check_irq_status(3'b001, 3'b111);
      axi.write(IRQ_STATUS_ADDR, 32'h1);
      check_irq_status(3'b000, 3'b111);

      // A stream reset clears the pile without raising OVERFLOW again
      pulse_reset(0, pulse_length(0));
      input_queue.delete();
      sector += 16'd136;
      restart_stream(sector);
      check_irq_status(3'b000, 3'b111);
      axi.write(TIMEOUT_ADDR, 32'd1024);
    endtask

    // ---------------------------------------------------------------------------
    // flushes: a second command while a flush runs

    task wait_flush_end();
      logic [31:0] status;
      int guard;
      guard = 0;
      do begin
        axi.read(STATUS_ADDR, status);
        guard++;
      end while (status[0] !== 1'b0 && guard < 200);
      if (guard >= 200)
        fail("flush does not end");
    endtask

    task test_flushes();
      logic [15:0] sector;
      logic [15:0] loser;
      logic [31:0] value;
      sector = 16'(random_range(0, 65535));
      bring_up(sector);

      // Sweep the second command across the first flush, in both zones
      for (int n = 0; n < 24; n++) begin
        bit first_flush;
        bit last_flush;
        int delay;
        rclk_period = (n % 2 == 0) ? rclk_fast_period : 26.667;
        first_flush = (n % 6 == 5);
        last_flush = (n % 4 == 3);
        delay = (n / 2) % 12;
        loser = sector + 16'd1000;
        $display("[%0t] %s then %s after %0d cfgclk cycles", $time, first_flush ? "CTRL.FLUSH" : "START_SECTOR",
                 last_flush ? "CTRL.FLUSH" : "START_SECTOR", delay);
        if (first_flush)
          axi.write(CTRL_ADDR, 32'h1);
        else
          axi.write(START_SECTOR_ADDR, {16'h0, loser});
        repeat (delay) @(negedge cfgclk);
        if (last_flush)
          axi.write(CTRL_ADDR, 32'h1);
        else
          axi.write(START_SECTOR_ADDR, {16'h0, sector});
        wait_flush_end();

        // The last command decides the arming, and START_SECTOR the expected key
        axi.read(START_SECTOR_ADDR, value);
        axi.expect_register(EXPECTED_ADDR, {13'h0, 3'd0, value[15:0]});
        axi.expect_register(CTRL_ADDR, 32'h0);
        axi.read(STATUS_ADDR, value);
        if (value[1] !== !last_flush)
          fail($sformatf("STATUS 0x%08h, ARMED should be %0d", value, !last_flush));
        if (last_flush)
          start_sector(sector);
        short_sector(sector);
        drain();
      end
      check_irq_status(3'b000, 3'b000);

      // The flushes again with random rows
      flushes_with_rows(sector);
    endtask

    // ---------------------------------------------------------------------------
    // backlog: every shift and one-word fragments over a stalled joiner

    task test_backlog();
      logic [15:0] sector;
      int limit;
      sector = 16'(random_range(0, 65535));

      // Two credits, so that the joiner stalls as soon as they are withheld
      credit_pool = 2;
      bring_up(sector);
      write_coefficients(1);
      axi.write(TIMEOUT_ADDR, 32'd0);

      for (int round = 0; round < 8; round++) begin
        int style;
        int fragments;
        int total;
        int shifts[4];
        style = round % 4;
        $display("[%0t] backlog round %0d, style %0d", $time, round, style);
        credit_mode = CREDIT_WITHHOLD;
        total = 0;

        // Withheld split states keep every record queued, and fourteen fragments fit
        limit = (style == 3) ? 24 : 14;
        while (total < limit - 2) begin
          fragments = random_range(1, (limit - total < 8) ? limit - total : 8);
          case (style)
            0: planner.random_plan(fragments, 1, 1, 15);
            1: planner.random_plan(fragments, 1, 4, 15);
            2: begin
              // A short fragment with a large shift starts a word and leaves a few lanes of it to
              // the long fragment after it, whose window then lies deep in the queue. The shifts
              // add up to a multiple of eight, so that the next sector starts a word again.
              fragments = (fragments % 2 == 0) ? 4 : 3;
              planner.random_plan(fragments, 2, 2, 0);
              plan_words[2] = 4;
              shifts[0] = 0;
              shifts[1] = (fragments == 4) ? 15 : random_range(9, 12);
              shifts[2] = (fragments == 4) ? 15 : 24 - shifts[1];
              shifts[3] = 2;
              for (int f = 1; f < fragments; f++)
                plan_phase[f] = (plan_phase[0] + 32 * shifts[f] + random_range(0, 31)) & 1023;
            end
            default: planner.random_plan(fragments, 1, 1, 15);
          endcase
          planner.queue_sector(sector, fragments, (style == 3) ? SPLIT_BEFORE : SPLIT_WITHHELD, 0,
                               random_range(0, 2));
          sector++;
          total += fragments;
        end
        front.wait_inputs_sent();
        wait_dclk(30);

        // Release the split states into the stalled joiner, then return credits
        planner.release_withheld(round % 2);
        front.wait_inputs_sent();
        wait_dclk(random_range(20, 120));
        if (round % 2 == 0)
          credit_mode = CREDIT_EVERY_CYCLE;
        else begin
          credit_mode = CREDIT_RANDOM;
          credit_percent = 40;
        end
        drain();
        credit_mode = CREDIT_EVERY_CYCLE;
        check_credits_held();
      end
      check_irq_status(3'b000, 3'b000);
      axi.write(TIMEOUT_ADDR, 32'd1024);

      // Coefficient rows rewritten in traffic and between sectors
      rows_during_traffic(sector);
      rows_between_sectors(sector);
    endtask

    // ---------------------------------------------------------------------------
    // Coefficient rows rewritten around traffic, in the backlog, flushes and resets runs

    int row_set[$];
    int rows_ended_before = 0;
    int rows_released_after = 0;
    int rows_in_flight = 0;
    int rows_mixed = 0;
    int held_back_flushes = 0;
    int window_probes = 0;
    bit window_switched = 0;
    longint window_wide_cycle = -1;
    bit feeding = 0;

    // Pick row 0, which every fragment 0 takes, and others at random
    function void pick_rows(input int count);
      row_set.delete();
      row_set.push_back(0);
      while (row_set.size() < count) begin
        int row;
        bit known;
        row = random_range(1, 31);
        known = 0;
        foreach (row_set[i])
          if (row_set[i] == row)
            known = 1;
        if (!known)
          row_set.push_back(row);
      end
    endfunction

    // Write random taps to the picked rows, one tap a write in random order
    task write_rows();
      int order[$];
      int swap;
      int temp;
      foreach (row_set[i])
        for (int t = 0; t < taps; t++)
          order.push_back(8 * row_set[i] + t);
      for (int i = order.size() - 1; i > 0; i--) begin
        swap = random_range(0, i);
        temp = order[i];
        order[i] = order[swap];
        order[swap] = temp;
      end
      foreach (order[i]) begin
        int row;
        int tap;
        int value;
        row = order[i] / 8;
        tap = order[i] % 8;
        value = (tap == lead) ? random_range(128, 320) : random_range(-96, 96);
        axi.write(COEF_ADDR + 12'(32 * row + 4 * tap), 32'(value) & 32'h3ff);
        coef_table[row][tap] = value;
      end
    endtask

    // Queue a sector whose fragments take the picked rows
    // While the stream is captured the fragments go on the round's list, not on the expected stream.
    task queue_row_sector(inout logic [15:0] sector, input int fragments, input int split_mode, input int rows,
                          input int min_words = 1, input int max_words = 4);
      planner.random_plan(fragments, min_words, max_words, 15);
      for (int f = 1; f < fragments; f++)
        plan_phase[f] = (plan_phase[0] + 32 * random_range(-16, 15) + row_set[random_range(0, row_set.size() - 1)])
                        & 1023;
      expect_enable = !capture_output;
      planner.queue_sector(sector, fragments, split_mode, chance(30) ? 1 : 0, random_range(0, 3));
      expect_enable = 1;
      if (capture_output)
        for (int f = 0; f < fragments; f++) begin
          row_fragment_t item;
          item.first_word = plan_first_word[f];
          item.words = plan_words[f];
          item.phase = plan_phase[f];
          item.gain = plan_gain[f];
          item.reference_phase = plan_phase[0];
          item.reference_gain = plan_gain[0];
          item.sector = sector;
          item.fragment = f;
          item.rows = rows;
          row_fragments.push_back(item);
        end
      sector++;
    endtask

    function int row_samples(input row_fragment_t item);
      return output_length(8 * item.words, integer_shift(phase_difference(item.phase, item.reference_phase)));
    endfunction

    function int row_of(input row_fragment_t item);
      return fraction(phase_difference(item.phase, item.reference_phase));
    endfunction

    // Capture the stream for one round
    task open_rows_round();
      observed_queue.delete();
      observed_abort.delete();
      observed_symmetric.delete();
      observed_cycle.delete();
      row_fragments.delete();
      rows_before = coef_table;
      capture_output = 1;
    endtask

    task wait_first_sample();
      int guard;
      guard = 0;
      while (observed_queue.size() == 0 && guard < 2000) begin
        @(posedge dclk);
        guard++;
      end
    endtask

    // Wait for every sample of the round, then for stray ones
    task close_rows_round();
      int total;
      int waited;
      total = 0;
      foreach (row_fragments[i])
        total += row_samples(row_fragments[i]);
      front.wait_inputs_sent();
      waited = 0;
      while (observed_queue.size() < total && waited < 4000) begin
        @(posedge dclk);
        waited++;
      end
      wait_dclk(40);
      capture_output = 0;
      if (observed_queue.size() != total)
        fail($sformatf("%0d samples left during the round, expected %0d", observed_queue.size(), total));
    endtask

    // Compare a fragment's samples with a row that takes tap t from the new row where bit t of mask is set
    // Inside the crst_n window a sample of -128 may leave in either range, but the range changes only once.
    task match_row(input row_fragment_t item, input int position, input int mask, input longint window_first,
                   input longint window_last, input bit final_pass, output bit same);
      int row;
      int saved[8];
      row = row_of(item);
      for (int t = 0; t < 8; t++) begin
        saved[t] = coef_table[row][t];
        coef_table[row][t] = mask[t] ? rows_after[row][t] : rows_before[row][t];
      end
      expected_queue.delete();
      model.expect_fragment(item.first_word, item.words, item.phase, item.gain, item.reference_phase,
                            item.reference_gain, item.sector, item.fragment, 0);
      for (int t = 0; t < 8; t++)
        coef_table[row][t] = saved[t];
      same = 1;
      foreach (expected_queue[k]) begin
        expected_t want;
        expected_t seen;
        bit window;
        bit probe;
        if (position + k >= observed_queue.size()) begin
          same = 0;
          break;
        end
        want = expected_queue[k];
        seen = observed_queue[position + k];
        window = observed_cycle[position + k] >= window_first && observed_cycle[position + k] <= window_last;
        probe = window && want.sample == 8'h80 && (seen.sample == 8'h80 || seen.sample == 8'h81);
        if (probe)
          want.sample = seen.sample;
        else
          want.sample = apply_format(want.sample, observed_symmetric[position + k]);
        if (seen.sample !== want.sample || seen.frag_start !== want.frag_start ||
            seen.sector_start !== want.sector_start || seen.sector !== want.sector ||
            observed_abort[position + k] !== 1'b0) begin
          if (final_pass)
            fail($sformatf("sample %0d of sector 0x%04h fragment %0d: 0x%02h start %b/%b sector 0x%04h abort %b, expected 0x%02h start %b/%b sector 0x%04h with taps mask 0x%0h",
                           k, item.sector, item.fragment, seen.sample, seen.frag_start, seen.sector_start,
                           seen.sector, observed_abort[position + k], want.sample, want.frag_start,
                           want.sector_start, want.sector, mask));
          same = 0;
          break;
        end
        if (final_pass && probe) begin
          window_probes++;
          if (seen.sample == 8'h81) begin
            if (!window_switched && observed_cycle[position + k] == window_wide_cycle)
              fail($sformatf("the word of sample %0d of sector 0x%04h fragment %0d mixes ranges inside the crst_n window",
                             k, item.sector, item.fragment));
            window_switched = 1;
          end else if (window_switched)
            fail($sformatf("sample %0d of sector 0x%04h fragment %0d returns to -128 .. 127 inside the crst_n window",
                           k, item.sector, item.fragment));
          else
            window_wide_cycle = observed_cycle[position + k];
        end
      end
      expected_queue.delete();
    endtask

    // Match each fragment of the round to one row, the same for all of its samples
    // A fragment that ended before the change must show the old row, and one whose split state came after it
    // the new row. Any other fragment may take each tap from either row.
    task check_rows_round(input string label, input longint change_first, input longint window_first,
                          input longint window_last);
      int position;
      int full;
      int failures;
      int ended_before;
      int released_after;
      int older;
      int newer;
      int mixed;
      full = (1 << taps) - 1;
      position = 0;
      failures = 0;
      ended_before = 0;
      released_after = 0;
      older = 0;
      newer = 0;
      mixed = 0;
      window_switched = 0;
      window_wide_cycle = -1;
      foreach (row_fragments[i]) begin
        row_fragment_t item;
        int length;
        int rows;
        int found;
        int masks[$];
        bit same;
        item = row_fragments[i];
        length = row_samples(item);
        if (position + length > observed_queue.size()) begin
          fail($sformatf("%s: sector 0x%04h fragment %0d is missing samples", label, item.sector, item.fragment));
          break;
        end
        rows = item.rows;
        if (rows == ROW_EITHER && observed_cycle[position + length - 1] < change_first)
          rows = ROW_BEFORE;
        if (rows != ROW_AFTER)
          masks.push_back(0);
        if (rows != ROW_BEFORE)
          masks.push_back(full);
        if (rows == ROW_EITHER)
          for (int mask = 1; mask < full; mask++)
            masks.push_back(mask);
        found = -1;
        foreach (masks[m])
          if (found < 0) begin
            match_row(item, position, masks[m], window_first, window_last, 0, same);
            if (same)
              found = masks[m];
          end

        // Report the first difference from the row the fragment must show, or from the old row
        if (found < 0) begin
          string outcome;
          if (rows == ROW_BEFORE)
            outcome = "does not match the old row";
          else if (rows == ROW_AFTER)
            outcome = "does not match the new row";
          else
            outcome = "matches no mix of the old and new taps";
          fail($sformatf("%s: sector 0x%04h fragment %0d (row %0d) %s", label, item.sector, item.fragment,
                         row_of(item), outcome));
          match_row(item, position, masks[0], window_first, window_last, 1, same);
          failures++;
        end else begin
          bit as_old;
          bit as_new;
          match_row(item, position, found, window_first, window_last, 1, same);
          as_old = 1;
          as_new = 1;
          for (int t = 0; t < taps; t++) begin
            int value;
            value = found[t] ? rows_after[row_of(item)][t] : rows_before[row_of(item)][t];
            as_old &= value == rows_before[row_of(item)][t];
            as_new &= value == rows_after[row_of(item)][t];
          end
          if (rows == ROW_BEFORE)
            ended_before++;
          else if (rows == ROW_AFTER)
            released_after++;
          else if (as_old)
            older++;
          else if (as_new)
            newer++;
          else
            mixed++;
        end
        position += length;
        if (failures >= 3)
          break;
      end
      $display("[%0t] %s: %0d fragments, %0d ended before the change, %0d released after it, %0d in flight (%0d old, %0d new, %0d mixed rows)",
               $time, label, row_fragments.size(), ended_before, released_after, older + newer + mixed, older, newer,
               mixed);
      rows_ended_before += ended_before;
      rows_released_after += released_after;
      rows_in_flight += older + newer + mixed;
      rows_mixed += mixed;
    endtask

    function void clear_row_counts();
      rows_ended_before = 0;
      rows_released_after = 0;
      rows_in_flight = 0;
      rows_mixed = 0;
    endfunction

    // Fail unless each kind of fragment came up
    task require_row_counts(input string label);
      $display("[%0t] %s: %0d fragments ended before a change, %0d released after one, %0d in flight (%0d mixed rows)",
               $time, label, rows_ended_before, rows_released_after, rows_in_flight, rows_mixed);
      if (rows_ended_before == 0 || rows_released_after == 0 || rows_in_flight == 0)
        fail($sformatf("%s: a kind of fragment never came up", label));
    endtask

    // Keep sectors coming while feeding is set, so that words leave all the while
    task feed_rows(inout logic [15:0] sector);
      while (feeding) begin
        if (input_queue.size() < 3)
          queue_row_sector(sector, random_range(1, 3), SPLIT_BEFORE, ROW_EITHER, 2, 6);
        @(posedge rclk);
      end
    endtask

    // Rewrite rows while fragments that take them are in flight
    // In even rounds sectors keep coming during the writes, and the sectors after them are queued once
    // the writes are done. In odd rounds the words of the later sectors are buffered first and only
    // their split states wait for the writes, which stop the stream behind them; the joiner is stalled
    // and its credits return at a random point of the writes.
    task rows_during_traffic(inout logic [15:0] sector);
      clear_row_counts();
      axi.write(TIMEOUT_ADDR, 32'd0);
      for (int round = 0; round < 6; round++) begin
        longint change_first;
        $display("[%0t] rows rewritten during traffic, round %0d", $time, round);
        rclk_period = (round % 4 < 2) ? rclk_fast_period : 26.667;
        pick_rows(2 + round % 2);
        open_rows_round();
        credit_mode = (round % 4 == 2) ? CREDIT_RANDOM : CREDIT_EVERY_CYCLE;
        credit_percent = 50;
        for (int n = 0; n < 2; n++)
          queue_row_sector(sector, random_range(1, 4), chance(50) ? SPLIT_SHUFFLED : SPLIT_BEFORE, ROW_EITHER, 1, 5);
        if (round % 2 == 1)
          for (int n = 0; n < 2; n++)
            queue_row_sector(sector, random_range(1, 3), SPLIT_WITHHELD, ROW_AFTER);
        wait_first_sample();
        wait_dclk(random_range(0, 30));
        if (round % 2 == 1) begin
          credit_mode = CREDIT_WITHHOLD;
          wait_dclk(random_range(10, 40));
        end
        change_first = dclk_cycle;
        feeding = round % 2 == 0;
        fork
          begin
            write_rows();
            feeding = 0;
          end
          feed_rows(sector);
          begin
            wait_dclk(random_range(0, 80));
            credit_mode = CREDIT_EVERY_CYCLE;
          end
        join
        rows_after = coef_table;
        if (round % 2 == 1)
          planner.release_withheld();
        else
          for (int n = 0; n < 2; n++)
            queue_row_sector(sector, random_range(1, 3), SPLIT_SHUFFLED, ROW_AFTER);
        close_rows_round();
        check_rows_round("rows during traffic", change_first, -1, -2);
      end
      require_row_counts("rows during traffic");
      axi.write(TIMEOUT_ADDR, 32'd1024);
    endtask

    // Rewrite rows with no fragment in flight, then check the traffic through them exactly
    task rows_between_sectors(inout logic [15:0] sector);
      for (int round = 0; round < 2; round++) begin
        if (round == 0)
          $display("[%0t] rows rewritten after a drain", $time);
        else
          $display("[%0t] rows rewritten after a drain and a flush", $time);
        pick_rows(3);
        if (round == 1) begin
          axi.write(CTRL_ADDR, 32'h1);
          wait_flush_end();
        end
        write_rows();
        if (round == 1)
          start_sector(sector);
        for (int n = 0; n < 4; n++)
          queue_row_sector(sector, random_range(1, 4), chance(50) ? SPLIT_SHUFFLED : SPLIT_BEFORE, ROW_AFTER);
        drain();
      end
    endtask

    // Flush while the rest of two sectors waits behind withheld credits
    // Nothing can leave once the block holds no credit, so the flush discards whole contexts in the store.
    task flush_held_back(inout logic [15:0] sector);
      int guard;
      int held;
      credit_mode = CREDIT_WITHHOLD;
      for (int n = 0; n < 2; n++)
        queue_row_sector(sector, 4, SPLIT_BEFORE, ROW_AFTER, 3, 6);
      front.wait_inputs_sent();
      guard = 0;
      while ((block_credits > 0 || det_valid === 1'b1) && guard < 2000) begin
        @(posedge dclk);
        guard++;
      end
      wait_dclk(30);
      held = expected_queue.size();
      $display("[%0t] flush with %0d samples held back", $time, held);
      if (held > 0)
        held_back_flushes++;
      axi.write(START_SECTOR_ADDR, {16'h0, sector});
      wait_armed();
      expected_queue.delete();
      credit_mode = CREDIT_EVERY_CYCLE;
      wait_dclk(60);
    endtask

    // Flushes with random rows
    // Each flush follows an odd count of contexts, so that the store's pointers stand off entry 0 when it
    // comes, and a row kept from before the flush shows in the next sector.
    task flushes_with_rows(inout logic [15:0] sector);
      $display("[%0t] flushes with random rows", $time);
      pick_rows(4);
      write_rows();
      held_back_flushes = 0;
      for (int n = 0; n < 6; n++) begin
        rclk_period = (n % 2 == 0) ? rclk_fast_period : 26.667;
        $display("[%0t] flush %0d with random rows", $time, n);
        if (n % 3 == 2)
          flush_held_back(sector);
        queue_row_sector(sector, 2 * random_range(0, 1) + 1, chance(50) ? SPLIT_SHUFFLED : SPLIT_BEFORE, ROW_AFTER);
        drain();
        if (n % 2 == 1) begin
          axi.write(CTRL_ADDR, 32'h1);
          wait_flush_end();
        end
        start_sector(sector);
      end
      for (int n = 0; n < 2; n++)
        queue_row_sector(sector, random_range(1, 4), SPLIT_BEFORE, ROW_AFTER);
      drain();
      if (held_back_flushes == 0)
        fail("no flush found samples held back");
      check_irq_status(3'b000, 3'b000);
    endtask

    // crst_n in mid-traffic with random rows and FORMAT at 0
    // Fragments released after the slave leaves reset must take the reset rows, and the range returns
    // to -127 .. 127 within the window that the output checker keeps. The rows change at edge E + 2 at
    // the earliest, so a fragment that ended before that edge must show the old rows. Rounds 0 and 1
    // keep sectors coming across the reset. Round 2 stalls the joiner and buffers the words of the
    // later sectors, whose split states come after the reset.
    task crst_rows_round(inout logic [15:0] sector, input int round);
      longint change_first;
      longint window_first;
      longint window_last;
      int guard;
      $display("[%0t] crst_n in mid-traffic with random rows, round %0d", $time, round);
      rclk_period = (round % 2 == 0) ? rclk_fast_period : 26.667;
      pick_rows(3);
      write_rows();
      axi.write(FORMAT_ADDR, 32'h0);
      axi.write(TIMEOUT_ADDR, 32'd3000);
      range_words = 1;
      open_rows_round();
      credit_mode = (round == 1) ? CREDIT_RANDOM : CREDIT_EVERY_CYCLE;
      credit_percent = 50;
      for (int n = 0; n < 2; n++)
        queue_row_sector(sector, random_range(1, 4), chance(50) ? SPLIT_SHUFFLED : SPLIT_BEFORE, ROW_EITHER, 1, 5);
      if (round == 2)
        for (int n = 0; n < 2; n++)
          queue_row_sector(sector, random_range(1, 3), SPLIT_WITHHELD, ROW_AFTER);
      feeding = round < 2;
      fork
        feed_rows(sector);
        begin
          wait_first_sample();
          wait_dclk(random_range(0, 30) + ((round < 2) ? 20 : 0));
          if (round == 2) begin
            credit_mode = CREDIT_WITHHOLD;
            wait_dclk(random_range(10, 40));
          end
          fork
            pulse_reset(2, pulse_length(2));
            begin
              wait_dclk(random_range(0, 10));
              credit_mode = CREDIT_EVERY_CYCLE;
            end
          join
          credit_noise = 0;
          change_first = reset_edge_cycle;
          window_first = reset_first_cycle;
          window_last = reset_last_cycle;

          // Wait until the slave is out of reset
          guard = 0;
          while (axi_awready !== 1'b1 && guard < 100) begin
            @(cfg_sample);
            guard++;
          end
          repeat (2) @(cfg_sample);
          feeding = 0;
        end
      join
      model.default_coefficients();
      rows_after = coef_table;
      if (round == 2)
        planner.release_withheld();
      else
        for (int n = 0; n < 2; n++)
          queue_row_sector(sector, random_range(1, 3), SPLIT_SHUFFLED, ROW_AFTER);
      close_rows_round();
      range_words = 0;
      check_rows_round("crst_n with random rows", change_first, window_first, window_last);

      // Registers after the reset
      axi.expect_register(FORMAT_ADDR, 32'h1);
      axi.expect_register(TIMEOUT_ADDR, 32'd1024);
      axi.expect_register(IRQ_ENABLE_ADDR, 32'h0);
      axi.expect_register(START_SECTOR_ADDR, 32'h0);
      foreach (row_set[i])
        for (int t = 0; t < taps; t++)
          axi.expect_register(COEF_ADDR + 12'(32 * row_set[i] + 4 * t), (t == lead) ? 32'd256 : 32'd0);
    endtask

    // Resets with random rows
    task resets_with_rows(inout logic [15:0] sector);
      pick_rows(4);
      write_rows();

      // rrst_n and drst_n in mid-traffic, then the stream restarted through the same rows
      for (int which = 0; which < 2; which++) begin
        $display("[%0t] %s in mid-traffic with random rows", $time, reset_name(which));
        rclk_period = chance(50) ? rclk_fast_period : 26.667;
        for (int n = 0; n < 3; n++)
          queue_row_sector(sector, 2, SPLIT_BEFORE, ROW_AFTER, 2, 3);
        wait_dclk(random_range(10, 60));
        pulse_reset(which, pulse_length(which));
        input_queue.delete();
        restart_stream(sector);
        for (int n = 0; n < 2; n++)
          queue_row_sector(sector, 3, SPLIT_SHUFFLED, ROW_AFTER);
        drain();
      end

      // crst_n in mid-traffic
      clear_row_counts();
      window_probes = 0;
      for (int round = 0; round < 3; round++)
        crst_rows_round(sector, round);
      require_row_counts("crst_n with random rows");
      $display("[%0t] %0d samples of -128 left inside a crst_n window", $time, window_probes);

      // New rows after a drain, then two flushes around an odd count of contexts
      $display("[%0t] flushes after crst_n with random rows", $time);
      write_rows();
      start_sector(sector);
      queue_row_sector(sector, 3, SPLIT_BEFORE, ROW_AFTER);
      drain();
      start_sector(sector);
      for (int n = 0; n < 2; n++)
        queue_row_sector(sector, 2, SPLIT_SHUFFLED, ROW_AFTER);
      drain();
      check_credits_held();
    endtask

    // ---------------------------------------------------------------------------
    // testmode: resets straight from their pins

    // Wait until rclk, dclk and cfgclk are low and stay low for at least 3 ns
    task wait_clocks_low();
      forever begin
        @(negedge dclk);
        #0.2;
        if (!cfgclk && !rclk && $realtime + 3.0 < last_rclk_rise + rclk_period)
          return;
      end
    endtask

    // Pulse resets in test_mode while tclk and every other clock stay low
    // In test_mode each reset comes straight from its pin, so it must act and release with no
    // clock edge. Back in function mode the synchronizers, which the pin cleared, release the
    // domain again after two edges of its own clock.
    task test_mode_pulse(input int which);
      wait_clocks_low();
      test_mode = 1;
      -> drive_pins;
      #0.1;
      if (which == 0 || which == 3)
        rrst_n = 0;
      if (which == 1 || which == 3)
        drst_n = 0;
      if (which == 2 || which == 3)
        crst_n = 0;
      -> drive_pins;
      #0.2;
      if (!crst_n && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
                      axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
        fail("register slave still handshakes with crst_n asserted in test_mode");
      if (!drst_n && det_valid !== 1'b0)
        fail("det_valid with drst_n asserted in test_mode");
      rrst_n = 1;
      drst_n = 1;
      crst_n = 1;
      -> drive_pins;
      #0.2;
      if (which >= 2 && (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1))
        fail("register slave still in reset after crst_n was released in test_mode");
      test_mode = 0;
      -> drive_pins;
    endtask

    // Write TIMEOUT and IRQ_ENABLE away from their reset values
    task move_off_reset();
      int timeout_value;
      int enable_value;
      timeout_value = random_range(1025, 65535);
      enable_value = random_range(1, 15);
      axi.write(TIMEOUT_ADDR, 32'(timeout_value));
      axi.write(IRQ_ENABLE_ADDR, 32'(enable_value));
      axi.expect_register(TIMEOUT_ADDR, 32'(timeout_value));
      axi.expect_register(IRQ_ENABLE_ADDR, 32'(enable_value));
    endtask

    task expect_reset_values();
      axi.expect_register(TIMEOUT_ADDR, 32'd1024);
      axi.expect_register(IRQ_ENABLE_ADDR, 32'h0);
    endtask

    // Pulse crst_n across rising edges of tclk in test_mode, with the stream idle
    // The register slave resets synchronously, so the pin must reach it at a tclk edge. Two more
    // edges after the release clear both stages of the slave's synchronizers, so that nothing is
    // left to reset the registers once test_mode falls. Credits are withheld, since the dclk side
    // runs on tclk as well.
    task test_mode_clocked_reset(inout logic [15:0] sector);
      realtime half;
      $display("[%0t] crst_n over tclk edges in test_mode", $time);
      credit_mode = CREDIT_WITHHOLD;
      wait_dclk(8);
      move_off_reset();

      // Enter test_mode, then four tclk cycles with crst_n low and two after it
      half = 25.0;
      wait_clocks_low();
      test_mode = 1;
      -> drive_pins;
      #0.1;
      crst_n = 0;
      -> drive_pins;
      for (int edge_count = 0; edge_count < 6; edge_count++) begin
        #(half);
        tclk = 1;
        -> drive_pins;
        #(half);
        tclk = 0;
        -> drive_pins;
        if (edge_count == 3) begin
          #1.0;
          crst_n = 1;
          -> drive_pins;
        end
      end
      wait_clocks_low();
      test_mode = 0;
      -> drive_pins;

      // Check the registers once the slave accepts again, then the stream
      expect_reset_values();
      credit_mode = CREDIT_EVERY_CYCLE;
      start_sector(sector);
      short_sector(sector);
      drain();
      check_credits_held();
    endtask

    task test_testmode();
      logic [15:0] sector;
      sector = 16'(random_range(0, 65535));

      // Default coefficients, which a reset of the register slave leaves as they are
      bring_up(sector);

      for (int round = 0; round < 8; round++) begin
        int which;
        which = round % 4;
        rclk_period = (round < 4) ? rclk_fast_period : 26.667;
        $display("[%0t] %s in test_mode", $time, reset_name(which));

        // Move TIMEOUT and IRQ_ENABLE off their reset values ahead of a crst_n pulse
        if (which >= 2)
          move_off_reset();

        // A long fragment stalls on the credits while its words still arrive and are read. In odd
        // rounds it keeps flowing, so that the reset finds reads on their way to the joiner.
        planner.random_plan(1, 48, 48, 0);
        if (round % 2 == 0) begin
          credit_mode = CREDIT_WITHHOLD;
          planner.queue_sector(sector, 1, SPLIT_BEFORE, 0, 0);
          while (block_credits > 0 || det_valid === 1'b1)
            @(posedge dclk);
        end else begin
          credit_mode = CREDIT_EVERY_CYCLE;
          planner.queue_sector(sector, 1, SPLIT_BEFORE, 0, 0);
          while (det_valid !== 1'b1)
            @(posedge dclk);
          wait_dclk(random_range(4, 12));
        end
        sector++;

        wait_dclk(random_range(0, 6));
        test_mode_pulse(which);
        credit_mode = CREDIT_EVERY_CYCLE;
        if (which == 2) begin
          drain();
          check_credits_held();
        end else begin
          input_queue.delete();
          restart_stream(sector);
        end

        // Check that the pulse returned both registers to their reset values
        if (which >= 2) begin
          $display("[%0t] TIMEOUT and IRQ_ENABLE after %s in test_mode", $time, reset_name(which));
          expect_reset_values();
        end
      end

      test_mode_clocked_reset(sector);
      check_irq_status(3'b000, 3'b000);
    endtask

    // ---------------------------------------------------------------------------
    // short: fragments of one and two words at sector ends and wedges, at full rate

    // Queue a sector of up to eight fragments with the given shifts, split states withheld
    task queue_shifted(inout logic [15:0] sector, input int fragments, input int shifts[8],
                       inout int gap, inout int samples, input bit checked);
      plan_phase[0] = random_range(0, 1023);
      for (int f = 0; f < fragments; f++) begin
        plan_gain[f] = planner.random_gain();
        if (f > 0)
          planner.set_shift(f, shifts[f]);
      end
      if (checked && !planner.keeps_format(fragments, gap))
        fail($sformatf("sector 0x%04h of the plan breaks the format rule", sector));
      gap = planner.words_after_wedge(fragments, gap);
      samples += planner.plan_samples(fragments);
      planner.queue_sector(sector, fragments, SPLIT_WITHHELD, 0, 0);
      sector++;
    endtask

    task test_short();
      logic [15:0] sector;
      real worst_rate;
      int drains;
      int slow_drains;
      int shifts[8];
      sector = 16'(random_range(0, 65535));
      bring_up(sector);
      write_coefficients(1);
      axi.write(TIMEOUT_ADDR, 32'd8000);
      worst_rate = 8.0;
      drains = 0;
      slow_drains = 0;

      // Cases: the small fragment opens a sector before a wedge or closes it after one, at every
      // lane offset and shift. A pad sector ahead of each case sets the offset, and three cases
      // and a closing sector make one backlog.
      for (int group = 0; group < 1024; group += 3) begin
        int gap;
        int samples;
        real rate;
        bit full_rate;
        gap = 1000;
        samples = 0;
        for (int c = group; c < group + 3 && c < 1024; c++) begin
          int position;
          int size;
          int offset;
          int shift;
          position = c / 512;
          size = 1 + (c / 256) % 2;
          offset = (c / 32) % 8;
          shift = c % 32 - 16;
          if (c % 32 == 0)
            $display("[%0t] %0d-word fragment %s, lane offset %0d, shifts -16 to 15", $time, size,
                     (position == 0) ? "opening a sector" : "closing a sector", offset);

          // Pad of 16 * FORMAT_WORDS - p samples
          plan_words[0] = FORMAT_WORDS;
          plan_words[1] = FORMAT_WORDS;
          shifts[1] = ((samples - offset) % 8 + 8) % 8;
          queue_shifted(sector, 2, shifts, gap, samples, 1);

          if (position == 0) begin
            plan_words[0] = size;
            plan_words[1] = random_range(FORMAT_WORDS - size, FORMAT_WORDS);
          end else begin
            plan_words[0] = random_range(FORMAT_WORDS - size, FORMAT_WORDS);
            plan_words[1] = size;
          end
          shifts[1] = shift;
          if ((samples + 8 * plan_words[0] * position) % 8 != offset)
            fail($sformatf("case %0d starts at lane %0d", c, (samples + 8 * plan_words[0] * position) % 8));
          queue_shifted(sector, 2, shifts, gap, samples, 1);
        end
        plan_words[0] = FORMAT_WORDS;
        queue_shifted(sector, 1, shifts, gap, samples, 1);

        front.wait_inputs_sent();
        wait_dclk(30);
        drain_backlog(rate, full_rate);
        drains++;
        if (!full_rate) begin
          slow_drains++;
          if (slow_drains <= 10)
            fail($sformatf("backlog of cases %0d to %0d: %.3f samples a cycle, first partial word %0d, first idle cycle before word %0d, of %0d words",
                           group, group + 2, rate, first_partial_word, first_idle_word, drain_words));
          else
            errors++;
        end
        if (rate < worst_rate)
          worst_rate = rate;
      end

      // Random sectors close to the rule's limits, from the start of the drain on
      $display("[%0t] random backlogs of short sectors", $time);
      for (int n = 0; n < 24; n++) begin
        int gap;
        int shorts;
        real rate;
        bit full_rate;
        gap = 1000;
        shorts = 0;
        for (int s = 0; s < 5; s++)
          queue_format_sector(sector, gap, shorts, FORMAT_WORDS + 1);
        front.wait_inputs_sent();
        wait_dclk(30);
        drain_backlog(rate, full_rate);
        drains++;
        if (!full_rate) begin
          slow_drains++;
          if (slow_drains <= 10)
            fail($sformatf("random backlog %0d with %0d short fragments: %.3f samples a cycle, first partial word %0d, first idle cycle before word %0d, of %0d words",
                           n, shorts, rate, first_partial_word, first_idle_word, drain_words));
          else
            errors++;
        end
        if (rate < worst_rate)
          worst_rate = rate;
      end
      $display("[%0t] %0d backlogs drained, %0d below eight samples a cycle", $time, drains, slow_drains);
      $display("FIGURE short_samples_per_cycle %.3f", worst_rate);

      // Short fragments in a row break the rule: the samples stay right and the stream goes on
      $display("[%0t] short fragments in a row, outside the format rule", $time);
      for (int round = 0; round < 6; round++) begin
        int gap;
        int samples;
        int fragments;
        real rate;
        bit full_rate;
        gap = 1000;
        samples = 0;
        case (round % 3)
          0: begin
            fragments = 6;
            plan_words = '{5, 1, 1, 1, 1, 5, 0, 0};
            shifts = '{0, 15, 7, 5, 3, random_range(-16, 15), 0, 0};
          end
          1: begin
            fragments = 5;
            plan_words = '{4, 2, 1, 2, 4, 0, 0, 0};
            shifts = '{0, 12, 4, 10, random_range(-16, 15), 0, 0, 0};
          end
          default: begin
            fragments = 8;
            plan_words = '{3, 1, 1, 1, 1, 1, 1, 3};
            shifts = '{0, 15, 15, 14, 13, 15, 12, 15};
          end
        endcase
        plan_words[0] = plan_words[0] + round / 3;
        queue_shifted(sector, fragments, shifts, gap, samples, 0);
        plan_words[0] = 5;
        queue_shifted(sector, 1, shifts, gap, samples, 0);
        front.wait_inputs_sent();
        wait_dclk(30);
        if (round < 3) begin
          drain_backlog(rate, full_rate);
          $display("[%0t] %0d samples, %.3f a cycle up to the last full word", $time, throughput_samples, rate);
        end else begin
          planner.release_withheld(0);
          drain();
        end
      end
      axi.write(TIMEOUT_ADDR, 32'd1024);
      check_irq_status(3'b000, 3'b000);
    endtask

    // ---------------------------------------------------------------------------
    // format: FORMAT register and the output range

    // A dense stream has its split states first and no idle cycles, so that words leave back to back.
    // Its split states fill the descriptor table unless credits come every cycle.
    task range_sectors(inout logic [15:0] sector, input int count, input bit dense = 0);
      for (int n = 0; n < count; n++) begin
        int fragments;
        fragments = random_range(1, 5);
        planner.random_plan(fragments, dense ? 3 : 1, dense ? 6 : 4, 15);
        if (dense)
          planner.queue_sector(sector, fragments, SPLIT_BEFORE, 0, 0);
        else
          planner.queue_sector(sector, fragments, chance(50) ? SPLIT_SHUFFLED : SPLIT_BEFORE, chance(30) ? 1 : 0,
                               random_range(0, 3));
        sector++;
      end
    endtask

    function bit stream_busy();
      return input_queue.size() > 0 || expected_queue.size() > 0;
    endfunction

    // Write FORMAT at random points until the stream has drained, some writes with partial strobes
    task format_writer(inout bit value, inout int writes);
      while (stream_busy()) begin
        longint unused;
        while (det_valid !== 1'b1 && stream_busy())
          @(posedge dclk);
        wait_dclk(random_range(0, 8));
        if (chance(20))
          axi.write_full(FORMAT_ADDR, {31'(next_random()), !value}, 4'(random_range(0, 14)), random_range(0, 2),
                         unused);
        else begin
          if (chance(80))
            value = !value;
          axi.write_full(FORMAT_ADDR, {31'(next_random()), value}, 4'hf, random_range(0, 2), unused);
        end
        writes++;
      end
    endtask

    // Withhold credits and return them at random rates until the stream has drained
    task credit_stalls();
      while (stream_busy()) begin
        credit_mode = CREDIT_WITHHOLD;
        wait_dclk(random_range(4, 50));
        credit_mode = CREDIT_RANDOM;
        credit_percent = random_range(20, 90);
        wait_dclk(random_range(4, 60));
      end
      credit_mode = CREDIT_EVERY_CYCLE;
    endtask

    // Release one reset just ahead of a rising edge of cfgclk and access FORMAT in that first cycle
    task reset_then_access(input int which, inout logic [15:0] sector, input bit start_value, input bit new_value);
      logic [31:0] seen;
      longint read_cycle;
      longint write_cycle;
      bit old;
      $display("[%0t] FORMAT %0d, %s, then a write of %0d and a read in the first cycle", $time, start_value,
               reset_name(which), new_value);
      axi.write(FORMAT_ADDR, {31'h0, start_value});
      axi.expect_register(FORMAT_ADDR, {31'h0, start_value});
      if (which == 0)
        rrst_n = 0;
      if (which == 1)
        drst_n = 0;
      if (which == 2)
        crst_n = 0;
      -> drive_pins;
      credit_noise = 1;
      #(pulse_length(which));
      do
        @(negedge dclk);
      while (cfgclk);
      rrst_n = 1;
      drst_n = 1;
      crst_n = 1;
      -> drive_pins;
      fork
        axi.write_full(FORMAT_ADDR, {31'h0, new_value}, 4'hf, 0, write_cycle, 1);
        axi.read_full(FORMAT_ADDR, seen, read_cycle, 1);
      join
      credit_noise = 0;

      // The read returns the value start_value the write unless it was accepted later
      old = (which == 2) ? 1'b1 : start_value;
      $display("[%0t] read accepted in cfgclk cycle %0d, write in %0d, read 0x%08h", $time, read_cycle,
               write_cycle, seen);
      if (read_cycle <= write_cycle && seen !== {31'h0, old})
        fail($sformatf("FORMAT read after %s gives 0x%08h, expected the old 0x%08h", reset_name(which), seen, old));
      if (read_cycle > write_cycle && seen !== {31'h0, new_value})
        fail($sformatf("FORMAT read after %s gives 0x%08h, expected the new 0x%08h", reset_name(which), seen, new_value));
      axi.expect_register(FORMAT_ADDR, {31'h0, new_value});

      // Traffic with the new_value range
      wait_dclk(16);
      if (which != 2)
        start_sector(sector);
      range_sectors(sector, 3);
      drain();
      check_credits_held();
    endtask

    task test_format();
      logic [15:0] sector;
      logic [31:0] value;
      bit format_value;
      int writes;
      sector = 16'(random_range(0, 65535));
      bring_up(sector);
      range_words = 1;
      count_clips = 1;
      for (int r = 0; r < 2; r++)
        for (int j = 0; j < 8; j++)
          for (int k = 0; k < 4; k++)
            clip_count[r][j][k] = 0;

      // Reset value, fields, address bits 1:0
      $display("[%0t] FORMAT reset value and fields", $time);
      axi.expect_register(FORMAT_ADDR, 32'h1);
      axi.write(FORMAT_ADDR, 32'hffff_fffe);
      axi.expect_register(FORMAT_ADDR, 32'h0);
      axi.write(FORMAT_ADDR, 32'hffff_ffff);
      axi.expect_register(FORMAT_ADDR, 32'h1);
      axi.write(FORMAT_ADDR | 12'h3, 32'h0);
      axi.expect_register(FORMAT_ADDR | 12'h2, 32'h0);
      axi.write(FORMAT_ADDR | 12'h1, 32'h1);
      axi.expect_register(FORMAT_ADDR, 32'h1);

      // Partial strobes change nothing
      $display("[%0t] FORMAT write strobes", $time);
      for (int setting = 1; setting >= 0; setting--) begin
        axi.write(FORMAT_ADDR, 32'(setting));
        for (int strobe = 0; strobe < 15; strobe++) begin
          longint unused;
          axi.write_full(FORMAT_ADDR, {31'h7fff_ffff, 1'(!setting)}, 4'(strobe), random_range(0, 2), unused);
          axi.expect_register(FORMAT_ADDR, 32'(setting));
        end
      end

      // Read and write together
      $display("[%0t] FORMAT read and write together", $time);
      for (int n = 0; n < 6; n++) begin
        logic [31:0] seen;
        logic [31:0] previous;
        longint read_cycle;
        longint write_cycle;
        axi.read(FORMAT_ADDR, previous);
        value = {31'(next_random()), !previous[0]};
        fork
          axi.write_full(FORMAT_ADDR, value, 4'hf, 0, write_cycle);
          axi.read_full(FORMAT_ADDR, seen, read_cycle);
        join
        if (read_cycle <= write_cycle && seen !== previous)
          fail($sformatf("FORMAT read in cycle %0d, write in cycle %0d: 0x%0h, expected the old 0x%0h",
                         read_cycle, write_cycle, seen, previous));
        if (read_cycle > write_cycle && seen !== (value & 32'h1))
          fail($sformatf("FORMAT read in cycle %0d, write in cycle %0d: 0x%0h, expected the new 0x%0h",
                         read_cycle, write_cycle, seen, value & 32'h1));
      end

      // Saturation at each setting with the stream drained between them
      for (int setting = 1; setting >= 0; setting--) begin
        $display("[%0t] saturation with FORMAT %0d", $time, setting);
        axi.write(FORMAT_ADDR, 32'(setting));
        range_sectors(sector, 8);
        drain();
      end

      // Writes at random points of the stream, with and without credit stalls
      writes = 0;
      format_value = 0;
      for (int round = 0; round < 6; round++) begin
        $display("[%0t] FORMAT writes in mid-traffic, round %0d%s", $time, round,
                 (round % 2 == 1) ? " with credit stalls" : "");
        range_sectors(sector, 10, round % 2 == 0);
        fork
          drain(20000);
          format_writer(format_value, writes);
          if (round % 2 == 1)
            credit_stalls();
        join
        credit_mode = CREDIT_EVERY_CYCLE;
      end
      $display("[%0t] %0d FORMAT writes in traffic, %0d changes checked on both sides of the boundary, %0d on the first word after a gap",
               $time, writes, format_boundaries, format_gaps);
      if (format_boundaries == 0 || format_gaps == 0)
        fail("no change of range was seen at a word boundary or after a gap");
      check_credits_held();

      // An access in the first cycle after each reset
      reset_then_access(2, sector, 0, 0);
      reset_then_access(1, sector, 0, 1);
      reset_then_access(0, sector, 1, 0);
      reset_then_access(2, sector, 1, 0);
      reset_then_access(1, sector, 1, 0);

      // crst_n in mid-traffic with FORMAT at 0
      for (int n = 0; n < 8; n++) begin
        $display("[%0t] crst_n in mid-traffic with FORMAT 0, round %0d", $time, n);
        axi.write(FORMAT_ADDR, 32'h0);

        // Build a backlog of 32 words in even rounds, so that a word leaves in every cycle of the window
        // The block first spends the credits that it holds. Sectors of one fragment and 8 words or more
        // keep the format rule, so the backlog leaves without gaps.
        if (n % 2 == 0) begin
          credit_mode = CREDIT_WITHHOLD;
          do begin
            planner.random_plan(1, 8, 12, 15);
            planner.queue_sector(sector, 1, SPLIT_BEFORE, 0, 0);
            sector++;
            front.wait_inputs_sent();
            wait_dclk(40);
          end while (expected_queue.size() < 8 * 32);
          credit_mode = CREDIT_EVERY_CYCLE;
        end else begin
          range_sectors(sector, 4);
          credit_mode = CREDIT_RANDOM;
          credit_percent = 50;
        end
        fork
          drain(20000);
          begin
            while (det_valid !== 1'b1)
              @(posedge dclk);
            wait_dclk(random_range(2, 12));
            #(0.5 * random_range(0, 24));
            pulse_reset(2, pulse_length(2));
            credit_noise = 0;
          end
        join
        credit_mode = CREDIT_EVERY_CYCLE;
        axi.expect_register(FORMAT_ADDR, 32'h1);
      end
      $display("[%0t] words with -128 checked in %0d of 8 reset windows and right after %0d, the range changed within %0d",
               $time, reset_windows, reset_edges, reset_switches);
      if (reset_windows == 0 || reset_edges == 0)
        fail("no word with -128 left within a reset window or right after one");
      check_credits_held();

      // Each lane must have clipped high and low and landed on -128 and -127 at both settings
      for (int r = 0; r < 2; r++)
        for (int j = 0; j < 8; j++) begin
          $display("[%0t] FORMAT %0d lane %0d: %0d above 127, %0d below -128, %0d on -128, %0d on -127", $time, r, j,
                   clip_count[r][j][CLIP_HIGH], clip_count[r][j][CLIP_LOW], clip_count[r][j][ON_MINUS_128],
                   clip_count[r][j][ON_MINUS_127]);
          for (int k = 0; k < 4; k++)
            if (clip_count[r][j][k] == 0)
              fail($sformatf("FORMAT %0d lane %0d never saw case %0d", r, j, k));
        end
      count_clips = 0;
      range_words = 0;
      check_irq_status(3'b000, 3'b000);
    endtask

    // ---------------------------------------------------------------------------
    // fullscale: IRQ_STATUS bit 3, FULL_SCALE, and its interrupt

    // Sectors at unity gain with integer shifts, so that every output sample is an input sample
    task full_sectors(inout logic [15:0] sector, input int count, input bit dense);
      for (int n = 0; n < count; n++) begin
        int fragments;
        fragments = random_range(1, 4);
        plan_phase[0] = random_range(0, 1023);
        for (int f = 0; f < fragments; f++) begin
          plan_words[f] = dense ? random_range(4, 8) : random_range(2, 6);
          plan_gain[f] = 512;
          if (f > 0)
            plan_phase[f] = (plan_phase[0] + 32 * (chance(60) ? 0 : random_range(-3, 3)) + random_range(0, 31)) & 1023;
        end
        if (dense)
          planner.queue_sector(sector, fragments, SPLIT_BEFORE, 0, 0);
        else
          planner.queue_sector(sector, fragments, chance(50) ? SPLIT_SHUFFLED : SPLIT_BEFORE, chance(30) ? 2 : 0,
                               random_range(0, 6));
        sector++;
      end
    endtask

    // Clear, read and enable the bit at random points until the stream has drained
    // With switches set, FORMAT is written among them.
    task full_register_traffic(input bit switches);
      bit enabled;
      bit format_value;
      logic [31:0] value;
      enabled = 1;
      format_value = symmetric_now;
      while (stream_busy()) begin
        int pick;
        longint unused;
        wait_dclk(random_range(0, 5));
        pick = random_range(0, 99);
        if (switches && pick < 30) begin
          format_value = !format_value;
          axi.write_full(FORMAT_ADDR, {31'h0, format_value}, 4'hf, random_range(0, 2), unused);
        end else if (pick < 50)
          axi.write(IRQ_STATUS_ADDR, 32'h8);
        else if (pick < 58)
          axi.write(IRQ_STATUS_ADDR, chance(50) ? 32'h0 : 32'hffff_fff7);
        else if (pick < 64)
          axi.write_full(IRQ_STATUS_ADDR, 32'hffff_ffff, 4'(random_range(0, 14)), random_range(0, 2), unused);
        else if (pick < 76)
          axi.read(IRQ_STATUS_ADDR, value);
        else if (pick < 82)
          axi.read(IRQ_ENABLE_ADDR, value);
        else if (pick < 90 || !enabled) begin
          enabled = !enabled || chance(20);
          axi.write(IRQ_ENABLE_ADDR, enabled ? 32'h8 : 32'hffff_fff0);
        end else
          fork
            axi.write(IRQ_STATUS_ADDR, 32'h8);
            axi.read(IRQ_STATUS_ADDR, value);
          join
      end
      axi.write(IRQ_ENABLE_ADDR, 32'h8);
    endtask

    // One round of traffic with the register traffic beside it
    task full_round(inout logic [15:0] sector, input int count, input bit dense, input bit stalls,
                    input bit switches);
      full_sectors(sector, count, dense);
      fork
        drain(20000);
        full_register_traffic(switches);
        if (stalls)
          credit_stalls();
      join
      credit_mode = CREDIT_EVERY_CYCLE;
    endtask

    // Leave a word with a limit on det_data, clear the bit and watch the idle pins
    task held_word(inout logic [15:0] sector);
      logic [31:0] value;
      plan_words[0] = 2;
      plan_phase[0] = random_range(0, 1023);
      plan_gain[0] = 512;
      planner.limit_permille = 1000;
      planner.queue_sector(sector, 1, SPLIT_BEFORE, 0, 0);
      planner.limit_permille = 0;
      sector++;
      drain();
      axi.write(IRQ_STATUS_ADDR, 32'h8);
      wait_dclk(24);
      axi.read(IRQ_STATUS_ADDR, value);
    endtask

    // Release crst_n half a dclk cycle ahead of a cfgclk edge, with one credit at a chosen offset
    // The backlog waits in the block for credits, so the word leaves one dclk cycle after the edge
    // that counts the credit, and the offsets sweep it across the first edges of the slave.
    task crst_release_sweep(inout logic [15:0] sector);
      logic [31:0] value;
      longint read_cycle;
      $display("[%0t] crst_n released around single words", $time);
      credit_mode = CREDIT_WITHHOLD;
      planner.limit_permille = 1000;
      planner.limit_values = 1;
      for (int n = 0; n < 6; n++) begin
        plan_words[0] = 8;
        plan_phase[0] = random_range(0, 1023);
        plan_gain[0] = 512;
        planner.queue_sector(sector, 1, SPLIT_BEFORE, 0, 0);
        sector++;
      end
      planner.limit_permille = 0;
      planner.limit_values = 0;
      front.wait_inputs_sent();
      wait_dclk(80);
      for (int trial = 0; trial < 20; trial++) begin
        int offset;
        offset = trial % 10 - 2;
        axi.write(IRQ_STATUS_ADDR, 32'h8);
        wait_dclk(4);
        crst_n = 0;
        -> drive_pins;
        #(pulse_length(2));

        // Release at the falling dclk edge after a rising edge that is not a cfgclk edge, or after one that is
        // A negative offset grants the credit up to two edges before that one, so that its word reaches
        // an edge at which the slave is still in reset.
        @(cfg_sample);
        @(posedge dclk);
        if (trial < 10)
          @(posedge dclk);
        for (int edge_index = -2; edge_index <= 0; edge_index++) begin
          if (edge_index > -2)
            @(posedge dclk);
          if (offset == edge_index)
            credit_grants = 1;
        end
        @(negedge dclk);
        crst_n = 1;
        -> drive_pins;
        fork
          axi.read_full(IRQ_STATUS_ADDR, value, read_cycle, 1);
          if (offset > 0) begin
            repeat (offset)
              @(posedge dclk);
            credit_grants = 1;
          end
        join
        $display("[%0t] crst_n released, credit at offset %0d, read accepted in cfgclk cycle %0d", $time, offset,
                 read_cycle);
        if (!axi_aborted)
          full_cases[CRST_ACCESS]++;
        wait_dclk(16);
        axi.read(IRQ_STATUS_ADDR, value);
        axi.read(IRQ_ENABLE_ADDR, value);
      end
      credit_mode = CREDIT_EVERY_CYCLE;
      drain();
    endtask

    // One reset alone in mid-traffic, then an access in the first cycle after it
    // With probe at 0 or above, drst_n falls within two dclk cycles of a lone limit word, with the bit clear
    // Six quiet cycles ahead of the word let the monitor settle every earlier word before the choice.
    // Even probes take a word whose edge D is not a cfgclk edge, and probe / 2 places the fall in sixths of
    // a dclk cycle after D, so that the set at edge D + 2 is both kept and lost.
    task full_reset(input int which, inout logic [15:0] sector, input int probe = -1);
      logic [31:0] value;
      longint read_cycle;
      longint write_cycle;
      int rises;
      bit kept;
      $display("[%0t] FULL_SCALE across %s in mid-traffic%s", $time, reset_name(which),
               probe >= 0 ? $sformatf(", just after a limit word (probe %0d)", probe) : "");
      planner.limit_permille = probe >= 0 ? 15 : 30;
      full_sectors(sector, probe >= 0 ? 12 : 6, 1);
      while (det_valid !== 1'b1)
        @(posedge dclk);
      if (probe >= 0) begin
        int quiet;
        bit found;
        quiet = 0;
        found = 0;
        for (int refill = 0; !found && refill < 4; ) begin
          bit limit;
          if (!stream_busy()) begin
            full_sectors(sector, 4, 1);
            refill++;
          end
          if (full_known && full_status) begin
            axi.write(IRQ_STATUS_ADDR, 32'h8);
            quiet = 0;
          end
          @(posedge dclk);
          #0.001;
          limit = 0;
          if (det_valid === 1'b1)
            for (int j = 0; j < 8; j++)
              if (det_data[8 * j +: 8] == 8'h7f || det_data[8 * j +: 8] == 8'h80 ||
                  (det_data[8 * j +: 8] == 8'h81 && symmetric_now))
                limit = 1;
          found = limit && quiet >= 6 && cfgclk == bit'(probe % 2) && !(full_known && full_status);
          quiet = limit ? 0 : quiet + 1;
        end
        #((probe / 2 + 0.5) * dclk_period / 3.0 - 0.001);
        drst_probe = found;
        if (!found)
          $display("[%0t] no lone limit word found, drst_n falls anyway", $time);
        kept = 0;
      end else begin
        wait_dclk(random_range(4, 20));

        // Wait for a set, so that the reset meets the bit at 1
        for (int guard = 0; guard < 2000 && stream_busy() && !(full_known && full_status); guard++)
          @(posedge dclk);
        kept = full_known && full_status && enable_model[3];
      end
      if (which == 0)
        rrst_n = 0;
      if (which == 1)
        drst_n = 0;
      if (which == 2)
        crst_n = 0;
      -> drive_pins;
      credit_noise = 1;
      #(pulse_length(which) + 0.5 * random_range(0, 20));
      do
        @(negedge dclk);
      while (cfgclk);
      rrst_n = 1;
      drst_n = 1;
      crst_n = 1;
      -> drive_pins;
      fork
        axi.write_full(IRQ_ENABLE_ADDR, 32'h8, 4'hf, 0, write_cycle, 1);
        axi.read_full(IRQ_STATUS_ADDR, value, read_cycle, 1);
      join
      credit_noise = 0;
      drst_probe = 0;
      if (!axi_aborted)
        full_cases[which == 2 ? CRST_ACCESS : (which == 1 ? DRST_ACCESS : RRST_ACCESS)]++;
      kept &= full_known && full_status && enable_model[3];
      if (kept && which == 1)
        full_cases[DRST_KEEPS]++;
      if (kept && which == 0)
        full_cases[RRST_KEEPS]++;
      if (which != 2) begin
        input_queue.delete();
        wait_dclk(16);
        expected_queue.delete();
        start_sector(sector);
      end else
        drain(20000);

      // Words after the reset set the bit by the same rule
      rises = full_rises;
      axi.write(IRQ_STATUS_ADDR, 32'h8);
      full_sectors(sector, 3, 1);
      drain(20000);
      planner.limit_permille = 0;
      if (full_rises > rises)
        full_cases[which == 2 ? CRST_TRAFFIC : (which == 1 ? DRST_TRAFFIC : RRST_TRAFFIC)]++;
      check_credits_held();
    endtask

    // One word with a single lane at a limit, alone on the stream, then a clear
    task lane_alone(inout logic [15:0] sector, input int lane, input logic [7:0] value);
      planner.forced_lane = lane;
      planner.forced_value = value;
      plan_words[0] = 1;
      plan_phase[0] = random_range(0, 1023);
      plan_gain[0] = 512;
      planner.queue_sector(sector, 1, SPLIT_BEFORE, 0, 0);
      planner.forced_lane = -1;
      sector++;
      drain();
      axi.write(IRQ_STATUS_ADDR, 32'h8);
    endtask

    // Place one word on det_data in the dclk cycle in which the response of a FORMAT write rises, or in the next
    // The write goes out at a falling cfgclk edge, both channels at once, and the slave takes it at the next
    // cfgclk edge and commits it at the one after, where axi_bvalid rises. A credit counted one dclk cycle
    // ahead of the commit puts the word on det_data in the response cycle, and one counted at the commit
    // puts it in the cycle after.
    task switch_word(input bit after, inout bit format_value);
      longint write_cycle;
      axi.write(IRQ_STATUS_ADDR, 32'h8);
      wait_dclk(6);
      format_value = !format_value;
      fork
        axi.write_full(FORMAT_ADDR, {31'h0, format_value}, 4'hf, 0, write_cycle);
        begin
          @(negedge cfgclk);
          repeat (after ? 2 : 1)
            @(posedge dclk);
          credit_grants = 1;
        end
      join
      wait_dclk(8);
    endtask

    task test_fullscale();
      logic [15:0] sector;
      logic [31:0] value;
      sector = 16'(random_range(0, 65535));
      bring_up(sector);
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < 8; j++)
          full_lanes[k][j] = 0;
      for (int k = 0; k < FULL_CASES; k++)
        full_cases[k] = 0;
      full_started = 0;
      full_monitor = 1;

      // Reset value and fields
      $display("[%0t] FULL_SCALE reset value and fields", $time);
      axi.expect_register(IRQ_STATUS_ADDR, 32'h0);
      axi.expect_register(IRQ_ENABLE_ADDR, 32'h0);
      axi.write(IRQ_ENABLE_ADDR, 32'hffff_fff8);
      axi.expect_register(IRQ_ENABLE_ADDR, 32'h8);
      axi.write(IRQ_ENABLE_ADDR, 32'hffff_fff7);
      axi.expect_register(IRQ_ENABLE_ADDR, 32'h7);
      axi.write(IRQ_ENABLE_ADDR, 32'h8);

      // Limits and near values at each setting, with stalls, gaps and the enable toggled
      // Credit stalls hold the split states back, so their rounds are short to keep the table from filling.
      for (int setting = 1; setting >= 0; setting--)
        for (int round = 0; round < 15; round++) begin
          $display("[%0t] limits with FORMAT %0d, round %0d", $time, setting, round);
          axi.write(FORMAT_ADDR, 32'(setting));
          planner.limit_permille = 10;
          full_round(sector, (round % 3 == 2) ? 4 : 16, round % 3 == 0, round % 3 == 2, 0);
          held_word(sector);
        end

      // Each lane alone at each limit of each range
      for (int setting = 1; setting >= 0; setting--) begin
        $display("[%0t] one lane at a time with FORMAT %0d", $time, setting);
        axi.write(FORMAT_ADDR, 32'(setting));
        for (int lane = 0; lane < 8; lane++) begin
          lane_alone(sector, lane, 8'h7f);
          lane_alone(sector, lane, setting ? 8'h81 : 8'h80);
          lane_alone(sector, lane, setting ? 8'h80 : 8'h81);
          lane_alone(sector, lane, chance(50) ? 8'h7e : 8'h82);
        end
      end

      // Dense limits, so that clears meet sets
      $display("[%0t] clears among dense limits", $time);
      planner.limit_permille = 200;
      full_round(sector, 8, 1, 0, 0);

      // FORMAT writes in traffic, with -127 as the only lane near a limit
      $display("[%0t] FORMAT writes in traffic", $time);
      planner.limit_permille = 20;
      planner.limit_values = 2;
      for (int round = 0; round < 12; round++)
        full_round(sector, (round % 3 == 2) ? 4 : 12, round % 3 == 0, round % 3 == 2, 1);

      // Single words placed on either side of FORMAT switches, every lane at -127
      $display("[%0t] words next to FORMAT switches", $time);
      begin
        bit format_value;
        format_value = symmetric_now;
        credit_mode = CREDIT_WITHHOLD;
        planner.limit_permille = 1000;

        // Queue sectors until 17 words wait for credits
        // The block first spends the credits that it holds, up to the whole pool, and each switch then
        // takes one word.
        do begin
          full_sectors(sector, 1, 1);
          front.wait_inputs_sent();
          wait_dclk(80);
        end while (expected_queue.size() < 8 * 17);
        $display("[%0t] %0d samples wait for the switches", $time, expected_queue.size());
        for (int n = 0; n < 16; n++)
          switch_word(n % 4 >= 2, format_value);
        credit_mode = CREDIT_EVERY_CYCLE;
        drain();
      end
      planner.limit_values = 0;
      axi.write(FORMAT_ADDR, 32'h1);

      // Set with the enable off, then the enable raises irq; another enabled bit keeps irq
      $display("[%0t] enables", $time);
      for (int n = 0; n < 2; n++) begin
        axi.write(IRQ_ENABLE_ADDR, 32'h0);
        axi.write(IRQ_STATUS_ADDR, 32'h8);
        planner.limit_permille = 100;
        full_sectors(sector, 1, 1);
        drain();
        axi.read(IRQ_STATUS_ADDR, value);
        axi.write(IRQ_ENABLE_ADDR, 32'h8);
        axi.read(IRQ_ENABLE_ADDR, value);
      end
      front.push_split(0, 512, sector - 16'd8, 0, 0);
      front.wait_inputs_sent();
      wait_dclk(12);
      axi.read(IRQ_STATUS_ADDR, value);
      if (value[SPLIT_DROPPED_BIT] !== 1'b1)
        fail("a stale split state does not set SPLIT_DROPPED");
      axi.write(IRQ_ENABLE_ADDR, 32'hc);

      // Set the bit for certain ahead of the clear, with every lane at a limit
      planner.limit_permille = 1000;
      full_sectors(sector, 1, 1);
      drain();
      axi.write(IRQ_STATUS_ADDR, 32'h8);
      axi.write(IRQ_STATUS_ADDR, 32'h4);
      axi.write(IRQ_ENABLE_ADDR, 32'h8);
      planner.limit_permille = 0;

      // Each reset alone in mid-traffic, then an access in its first cycle
      for (int n = 0; n < 2; n++)
        for (int which = 2; which >= 0; which--)
          full_reset(which, sector);
      for (int probe = 0; probe < 12; probe++)
        full_reset(1, sector, probe);
      planner.limit_permille = 0;
      crst_release_sweep(sector);
      full_monitor = 0;

      // Every case must have been reached
      $display("[%0t] FULL_SCALE: %0d rises seen on irq, %0d uncertain edges settled by irq", $time, full_rises,
               full_resolved);
      for (int k = 0; k < 4; k++) begin
        string row;
        row = "";
        for (int j = 0; j < 8; j++) begin
          row = {row, $sformatf(" %0d", full_lanes[k][j])};
          if (full_lanes[k][j] == 0)
            fail($sformatf("no set by lane %0d alone at %s", j, limit_name(k)));
        end
        $display("[%0t] sets by one lane at %s, lanes 0 to 7:%s", $time, limit_name(k), row);
      end
      for (int k = 0; k < FULL_CASES; k++) begin
        $display("[%0t] %4d  %s", $time, full_cases[k], full_case_name(k));
        if (full_cases[k] == 0)
          fail($sformatf("case not reached: %s", full_case_name(k)));
      end
      check_irq_status(3'b000, 3'b000);
    endtask

    // ---------------------------------------------------------------------------
    // Compare the captured stream with the model, det_abort word by word

    task check_captured(input string label);
      int index;
      index = 0;
      while (index < observed_queue.size()) begin
        longint cycle;
        bit abort_expected;
        int first;
        first = index;
        cycle = observed_cycle[index];
        abort_expected = 0;
        while (index < observed_queue.size() && observed_cycle[index] == cycle) begin
          expected_t want;
          if (expected_queue.size() == 0) begin
            fail($sformatf("%s: unexpected sample %0d, 0x%02h", label, index, observed_queue[index].sample));
            expected_queue.delete();
            return;
          end
          want = expected_queue.pop_front();
          want.sample = apply_format(want.sample, observed_symmetric[index]);
          if (observed_queue[index].sample !== want.sample || observed_queue[index].frag_start !== want.frag_start ||
              observed_queue[index].sector_start !== want.sector_start || observed_queue[index].sector !== want.sector)
            fail($sformatf("%s: sample %0d is 0x%02h start %b/%b sector 0x%04h, expected 0x%02h start %b/%b sector 0x%04h",
                           label, index, observed_queue[index].sample, observed_queue[index].frag_start,
                           observed_queue[index].sector_start, observed_queue[index].sector, want.sample,
                           want.frag_start, want.sector_start, want.sector));
          abort_expected |= want.abort;
          index++;
        end
        if (observed_abort[first] !== abort_expected)
          fail($sformatf("%s: det_abort %b on the word with samples %0d to %0d, expected %b", label,
                         observed_abort[first], first, index - 1, abort_expected));
      end
      if (expected_queue.size() > 0)
        fail($sformatf("%s: %0d expected samples never left (next sector 0x%04h)", label, expected_queue.size(),
                       expected_queue[0].sector));
      expected_queue.delete();
    endtask

    // Wait until an input word has been registered
    task wait_word_sent(input int word_id);
      int guard;
      guard = 0;
      while (word_time[word_id] == 0 && guard < 20000) begin
        @(posedge rclk);
        guard++;
      end
      if (word_time[word_id] == 0)
        fail($sformatf("input word %0d never sent", word_id));
    endtask

    // ---------------------------------------------------------------------------
    // long: fragments of the buffer's size and longer, split states after their words

    int buffer_address = 0;

    // Send one fragment as a sector of its own, its split state after its last word, then a short sector
    task long_fragment(inout logic [15:0] sector, input int words);
      int kept;
      int delay;
      kept = (words > 2048) ? 2048 : words;
      delay = random_range(5, 200);
      $display("[%0t] %0d-word fragment at address %0d, rclk %.3f ns, split state %0d rclk cycles after its last word",
               $time, words, buffer_address, rclk_period, delay);
      planner.random_plan(1, words, words, 0);
      expect_enable = 0;
      planner.queue_sector(sector, 1, SPLIT_WITHHELD, 0, 0);
      planner.discard_withheld();
      expect_enable = 1;
      model.expect_fragment(plan_first_word[0], kept, plan_phase[0], plan_gain[0], plan_phase[0], plan_gain[0],
                            sector, 0, words > 2048);
      front.push_split(plan_phase[0], plan_gain[0], sector, 0, delay - 1);
      buffer_address = (buffer_address + kept) % 2048;
      sector++;

      // Hold the next sector back until the reader has freed the first rows
      front.push_idle(100);
      planner.random_plan(1, 3, 40, 0);
      planner.queue_sector(sector, 1, SPLIT_BEFORE, 0, 0);
      buffer_address = (buffer_address + plan_words[0]) % 2048;
      sector++;
      drain(4000);
      check_irq_status((words > 2048) ? 3'b001 : 3'b000, 3'b001);
      if (words > 2048)
        axi.write(IRQ_STATUS_ADDR, 32'h1);
    endtask

    task test_long();
      logic [15:0] sector;
      sector = 16'(random_range(0, 65535));
      bring_up(sector, 0);
      write_coefficients(1);
      axi.write(TIMEOUT_ADDR, 32'd0);
      axi.write(IRQ_ENABLE_ADDR, 32'h1);

      // Start at address 0 and after a short sector, in both zones
      for (int zone = 0; zone < 2; zone++) begin
        rclk_period = (zone == 0) ? rclk_fast_period : 26.667;
        wait_dclk(20);
        start_sector(sector);
        buffer_address = 0;
        long_fragment(sector, 2048);
        long_fragment(sector, random_range(2049, 2400));
        start_sector(sector);
        buffer_address = 0;
        long_fragment(sector, random_range(2049, 2400));
        long_fragment(sector, 2048);
      end
      check_irq_status(3'b000, 3'b001);
      axi.write(TIMEOUT_ADDR, 32'd1024);
    endtask

    // ---------------------------------------------------------------------------
    // cut: the words of a fragment after the first one that found its bank full

    // Queue a sector of two fragments of 8 to 40 words, split states ahead
    task queue_pair(inout logic [15:0] sector, output int samples);
      planner.random_plan(2, 8, 40, 8);
      planner.queue_sector(sector, 2, SPLIT_BEFORE, 0, random_range(0, 2));
      samples = planner.plan_samples(2);
      sector++;
    endtask

    // Send A with its split state after its 2,300th word, credits every cycle
    task cut_late_split(inout logic [15:0] sector);
      int words;
      int first_word;
      int position;
      int later_samples;
      words = random_range(4900, 5100);
      $display("[%0t] %0d-word fragment, split state after word 2300, credits every cycle", $time, words);
      planner.random_plan(1, words, words, 0);
      expect_enable = 0;
      planner.queue_sector(sector, 1, SPLIT_WITHHELD, 0, 0);
      planner.discard_withheld();
      expect_enable = 1;
      first_word = plan_first_word[0];
      position = input_queue.size() - words + 2300;
      input_queue[position].split_valid = 1;
      input_queue[position].phase = 10'(plan_phase[0]);
      input_queue[position].gain = 10'(plan_gain[0]);
      input_queue[position].sector = sector;
      input_queue[position].fragment = 3'd0;
      model.expect_fragment(first_word, 2048, plan_phase[0], plan_gain[0], plan_phase[0], plan_gain[0],
                            sector, 0, 1);
      sector++;
      queue_pair(sector, later_samples);

      // Check that the reader has read every kept word when the last word of A arrives
      // Only the last output word of A may still wait, since its taps need A's end record.
      wait_word_sent(first_word + words - 1);
      if (expected_queue.size() > later_samples + 8)
        fail($sformatf("%0d samples of the cut fragment still waiting at its last word",
                       expected_queue.size() - later_samples));
      drain(3000);
      check_irq_status(3'b001, 3'b001);
      axi.write(IRQ_STATUS_ADDR, 32'h1);

      // Check that the stream goes on
      short_sector(sector);
      drain();
      check_irq_status(3'b000, 3'b001);
    endtask

    // Send every split state ahead, then A with no credit while 2,400 of its words arrive
    task cut_withheld_credits(inout logic [15:0] sector);
      int words;
      int first_word;
      int phase;
      int gain;
      int pair_words[2];
      int pair_phase[2];
      int pair_gain[2];
      int pair_first[2];
      int length;
      int kept;
      int guard;
      words = random_range(4900, 5100);
      $display("[%0t] %0d-word fragment, split states ahead, no credit for 2400 rclk cycles", $time, words);
      planner.random_plan(2, 8, 40, 8);
      for (int f = 0; f < 2; f++) begin
        pair_words[f] = plan_words[f];
        pair_phase[f] = plan_phase[f];
        pair_gain[f] = plan_gain[f];
      end
      phase = random_range(0, 1023);
      gain = planner.random_gain();
      front.push_split(phase, gain, sector, 0, 0);
      for (int f = 0; f < 2; f++)
        front.push_split(pair_phase[f], pair_gain[f], sector + 16'd1, f, 0);

      // Queue the words and capture the output, since A's length is known only after it leaves
      observed_queue.delete();
      observed_abort.delete();
      observed_symmetric.delete();
      observed_cycle.delete();
      capture_output = 1;
      credit_mode = CREDIT_WITHHOLD;
      expect_enable = 0;
      plan_words[0] = words;
      plan_phase[0] = phase;
      plan_gain[0] = gain;
      planner.queue_sector(sector, 1, SPLIT_WITHHELD, 0, 0);
      planner.discard_withheld();
      first_word = plan_first_word[0];
      for (int f = 0; f < 2; f++) begin
        plan_words[f] = pair_words[f];
        plan_phase[f] = pair_phase[f];
        plan_gain[f] = pair_gain[f];
      end
      planner.queue_sector(sector + 16'd1, 2, SPLIT_WITHHELD, 0, random_range(0, 2));
      planner.discard_withheld();
      expect_enable = 1;
      for (int f = 0; f < 2; f++)
        pair_first[f] = plan_first_word[f];

      // Return credits after 2,400 rclk cycles of A
      wait_word_sent(first_word);
      repeat (2400) @(posedge rclk);
      credit_mode = CREDIT_EVERY_CYCLE;
      front.wait_inputs_sent();
      guard = 0;
      while (dclk_cycle - last_output_cycle < 200 && guard < 8000) begin
        @(posedge dclk);
        guard++;
      end
      capture_output = 0;

      // Match A up to its kept words, then B and C
      length = observed_queue.size();
      for (int i = 1; i < observed_queue.size(); i++)
        if (observed_queue[i].frag_start) begin
          length = i;
          break;
        end
      kept = length / 8;
      $display("[%0t] %0d samples of the cut fragment left, %0d words kept", $time, length, kept);
      if (length % 8 != 0 || kept < 2048 || kept >= words)
        fail($sformatf("cut fragment of %0d words left %0d samples", words, length));
      model.expect_fragment(first_word, clamp(kept, 1, words), phase, gain, phase, gain, sector, 0, 1);
      for (int f = 0; f < 2; f++)
        model.expect_fragment(pair_first[f], pair_words[f], pair_phase[f], pair_gain[f], pair_phase[0], pair_gain[0],
                              sector + 16'd1, f, 0);
      check_captured("cut fragment");
      sector += 16'd2;
      check_irq_status(3'b001, 3'b001);
      axi.write(IRQ_STATUS_ADDR, 32'h1);

      // Check that the stream goes on
      short_sector(sector);
      drain();
      check_irq_status(3'b000, 3'b001);
    endtask

    // Fill the buffer with A while credits are withheld, then send V, a one-fragment sector whose
    // first word finds its bank full, and C once credits flow again
    // A and V are both with the reader when V's start record comes, so V is paired while A is
    // still read. V keeps no word and leaves as one word of undefined samples with det_abort.
    task cut_void_fragment(inout logic [15:0] sector);
      int words;
      int void_words;
      int first_word;
      int phase;
      int gain;
      int pair_words[2];
      int pair_phase[2];
      int pair_gain[2];
      int pair_first[2];
      int length;
      int kept;
      int void_end;
      int guard;
      words = random_range(2300, 2500);
      void_words = random_range(1, 6);
      $display("[%0t] %0d-word fragment and a %0d-word fragment behind it, no credit until both have arrived",
               $time, words, void_words);
      planner.random_plan(2, 2, 6, 8);
      for (int f = 0; f < 2; f++) begin
        pair_words[f] = plan_words[f];
        pair_phase[f] = plan_phase[f];
        pair_gain[f] = plan_gain[f];
      end
      phase = random_range(0, 1023);
      gain = planner.random_gain();
      front.push_split(phase, gain, sector, 0, 0);
      front.push_split(random_range(0, 1023), planner.random_gain(), sector + 16'd1, 0, 0);
      for (int f = 0; f < 2; f++)
        front.push_split(pair_phase[f], pair_gain[f], sector + 16'd2, f, 0);

      // Queue A and V back to back, and C well after them
      observed_queue.delete();
      observed_abort.delete();
      observed_symmetric.delete();
      observed_cycle.delete();
      capture_output = 1;
      credit_mode = CREDIT_WITHHOLD;
      expect_enable = 0;
      plan_words[0] = words;
      plan_phase[0] = phase;
      plan_gain[0] = gain;
      planner.queue_sector(sector, 1, SPLIT_WITHHELD, 0, 0);
      first_word = plan_first_word[0];
      plan_words[0] = void_words;
      planner.queue_sector(sector + 16'd1, 1, SPLIT_WITHHELD, 0, random_range(0, 2));
      front.push_idle(300);
      for (int f = 0; f < 2; f++) begin
        plan_words[f] = pair_words[f];
        plan_phase[f] = pair_phase[f];
        plan_gain[f] = pair_gain[f];
      end
      planner.queue_sector(sector + 16'd2, 2, SPLIT_WITHHELD, 0, random_range(0, 2));
      planner.discard_withheld();
      expect_enable = 1;
      for (int f = 0; f < 2; f++)
        pair_first[f] = plan_first_word[f];

      // Return credits 20 rclk cycles after V's last word
      wait_word_sent(first_word + words + void_words - 1);
      repeat (20) @(posedge rclk);
      credit_mode = CREDIT_EVERY_CYCLE;
      front.wait_inputs_sent();
      guard = 0;
      while (dclk_cycle - last_output_cycle < 200 && guard < 8000) begin
        @(posedge dclk);
        guard++;
      end
      capture_output = 0;

      // Find the end of A's kept words and of V
      length = observed_queue.size();
      for (int i = 1; i < observed_queue.size(); i++)
        if (observed_queue[i].frag_start) begin
          length = i;
          break;
        end
      void_end = observed_queue.size();
      for (int i = length + 1; i < observed_queue.size(); i++)
        if (observed_queue[i].frag_start) begin
          void_end = i;
          break;
        end
      kept = length / 8;
      $display("[%0t] %0d words of A kept, %0d samples for V", $time, kept, void_end - length);
      if (length % 8 != 0 || kept < 2048 || kept >= words)
        fail($sformatf("cut fragment of %0d words left %0d samples", words, length));

      // Check V's word: one fragment and one sector start, its sector, det_abort
      // Its samples are undefined and stay unchecked.
      if (void_end - length != 8)
        fail($sformatf("fragment with no kept word left %0d samples, expected one word of 8", void_end - length));
      else begin
        if (!observed_queue[length].sector_start)
          fail("fragment with no kept word does not start its sector");
        for (int i = length; i < void_end; i++) begin
          if (observed_cycle[i] != observed_cycle[length])
            fail($sformatf("fragment with no kept word spans two output words (sample %0d)", i - length));
          if (observed_queue[i].sector !== sector + 16'd1)
            fail($sformatf("fragment with no kept word in sector 0x%04h, expected 0x%04h", observed_queue[i].sector,
                           sector + 16'd1));
          if (i > length && (observed_queue[i].frag_start || observed_queue[i].sector_start))
            fail($sformatf("start flag in lane %0d of the fragment with no kept word", i - length));
        end
        if (observed_abort[void_end - 1] !== 1'b1)
          fail("no det_abort on the word that ends the fragment with no kept word");
        if (length > 0 && observed_cycle[length - 1] == observed_cycle[length])
          fail("fragment with no kept word shares an output word with the cut fragment");
        if (void_end < observed_queue.size() && observed_cycle[void_end] == observed_cycle[length])
          fail("fragment with no kept word shares an output word with the next sector");
      end

      // Match A and C around V
      for (int i = void_end - 1; i >= length; i--) begin
        observed_queue.delete(i);
        observed_abort.delete(i);
        observed_symmetric.delete(i);
        observed_cycle.delete(i);
      end
      model.expect_fragment(first_word, clamp(kept, 1, words), phase, gain, phase, gain, sector, 0, 1);
      for (int f = 0; f < 2; f++)
        model.expect_fragment(pair_first[f], pair_words[f], pair_phase[f], pair_gain[f], pair_phase[0], pair_gain[0],
                              sector + 16'd2, f, 0);
      check_captured("cut fragment and fragment with no kept word");
      sector += 16'd3;
      check_irq_status(3'b001, 3'b001);
      axi.write(IRQ_STATUS_ADDR, 32'h1);

      // Check that the stream goes on
      short_sector(sector);
      drain();
      check_irq_status(3'b000, 3'b001);
    endtask

    task test_cut();
      logic [15:0] sector;
      sector = 16'(random_range(0, 65535));
      rclk_period = rclk_fast_period;
      bring_up(sector);
      write_coefficients(1);
      axi.write(TIMEOUT_ADDR, 32'd0);
      axi.write(IRQ_ENABLE_ADDR, 32'h1);
      cut_late_split(sector);
      cut_withheld_credits(sector);
      cut_void_fragment(sector);
      axi.write(TIMEOUT_ADDR, 32'd1024);
    endtask

    // ---------------------------------------------------------------------------
    // stall: credits withheld while one-fragment sectors arrive back to back

    // Send one-fragment sectors back to back while credits are withheld
    // Each split state rides on a word of the sector before, a few cycles ahead of its own words.
    task stall_round(inout logic [15:0] sector, input int stall_cycles, input int words, input int fragments);
      int phase[$];
      int gain[$];
      int first_word;
      int guard;
      longint fragments_before;
      logic [31:0] value;
      $display("[%0t] %0d sectors of %0d words back to back, no credit for %0d rclk cycles", $time, fragments, words,
               stall_cycles);
      for (int n = 0; n < fragments; n++) begin
        phase.push_back(random_range(0, 1023));
        gain.push_back(planner.random_gain());
      end
      credit_mode = CREDIT_WITHHOLD;
      fragments_before = fragments_seen;
      front.push_split(phase[0], gain[0], sector, 0, 0);
      first_word = -1;
      for (int n = 0; n < fragments; n++) begin
        int first;
        int position;
        first = front.new_word(planner.random_word());
        for (int w = 1; w < words; w++)
          void'(front.new_word(planner.random_word()));
        if (n == 0)
          first_word = first;
        model.expect_fragment(first, words, phase[n], gain[n], phase[n], gain[n], sector + 16'(n), 0, 0);
        for (int w = 0; w < words; w++)
          front.push_word(first + w, w == 0, w == words - 1, 0, (n == 0 && w == 0) ? 2 : 0);
        if (n < fragments - 1) begin
          position = input_queue.size() - random_range(2, 5);
          if (position < input_queue.size() - words)
            position = input_queue.size() - words;
          input_queue[position].split_valid = 1;
          input_queue[position].phase = 10'(phase[n + 1]);
          input_queue[position].gain = 10'(gain[n + 1]);
          input_queue[position].sector = sector + 16'(n + 1);
          input_queue[position].fragment = 3'd0;
        end
      end

      // Withhold credits from the first word on, then return one every cycle
      wait_word_sent(first_word);
      repeat (stall_cycles) @(posedge rclk);
      credit_mode = CREDIT_EVERY_CYCLE;
      front.wait_inputs_sent();
      guard = 0;
      while (expected_queue.size() > 0 && guard < 5000) begin
        @(posedge dclk);
        guard++;
      end
      wait_dclk(40);
      axi.read(IRQ_STATUS_ADDR, value);
      $display("[%0t] stall of %0d rclk cycles: %0d fragments sent, %0d out, IRQ_STATUS 0x%0h", $time, stall_cycles,
               fragments, fragments_seen - fragments_before, value[3:0]);
      if (fragments_seen - fragments_before != fragments || expected_queue.size() > 0)
        fail($sformatf("stall of %0d rclk cycles: %0d of %0d fragments left, %0d expected samples missing",
                       stall_cycles, fragments_seen - fragments_before, fragments, expected_queue.size()));
      if (value[OVERFLOW_BIT] !== 1'b0 || value[SPLIT_DROPPED_BIT] !== 1'b0)
        fail($sformatf("stall of %0d rclk cycles: IRQ_STATUS 0x%0h", stall_cycles, value[3:0]));
      expected_queue.delete();
      axi.write(IRQ_STATUS_ADDR, 32'h7);
      sector += 16'(fragments);

      // Send a further sector after the drain
      short_sector(sector);
      drain();
      check_irq_status(3'b000, 3'b101);
    endtask

    task test_stall();
      logic [15:0] sector;
      sector = 16'(random_range(0, 65535));
      rclk_period = rclk_fast_period;

      // Take the full pool again, since the backlog test before it in a run leaves two credits
      credit_pool = 16;
      bring_up(sector);
      write_coefficients(1);
      axi.write(IRQ_ENABLE_ADDR, 32'h5);
      stall_round(sector, 400, FORMAT_WORDS, 80);

      // Stay at 90 % of the longest stall that passed, 419 rclk cycles, in which 53 fragments begin
      stall_round(sector, 377, FORMAT_WORDS, 80);
    endtask

  endclass

  bench_tests tests = new();

  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", dclk_period));
    rclk_fast_period = $rtoi(dclk_period * 1.05 * 1000.0 + 0.5) / 1000.0;
    rclk_period = rclk_fast_period;
    trace = $test$plusargs("trace");
    source.start(32'(seed));
    rclk_offset = 0.5 + (next_random() % 12000) / 1000.0;
    model.default_coefficients();
    $display("[%0t] test %s, seed %0d, dclk %.3f ns", $time, test_name, seed, dclk_period);
    $display("[%0t] rclk zones %.3f and 26.667 ns", $time, rclk_fast_period);

    detector_credits = credit_pool;
    begin
      string names;
      int start;
      names = test_name;
      start = 0;
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names[i] == ",") begin
          test_name = names.substr(start, i - 1);
          run_test();
          start = i + 1;
        end
      test_name = names;
    end

    tests.wait_dclk(20);
    $display("[%0t] %0d output words, %0d samples, %0d errors", $time, words_seen, samples_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  task automatic run_test();
    $display("[%0t] running %s", $time, test_name);
    if (test_name == "workload")
      tests.test_workload();
    else if (test_name == "shifts")
      tests.test_shifts();
    else if (test_name == "vectors")
      tests.test_vectors();
    else if (test_name == "credits")
      tests.test_credits();
    else if (test_name == "order")
      tests.test_order();
    else if (test_name == "regs")
      tests.test_regs();
    else if (test_name == "resets")
      tests.test_resets();
    else if (test_name == "partial")
      tests.test_partial();
    else if (test_name == "table")
      tests.test_table();
    else if (test_name == "flushes")
      tests.test_flushes();
    else if (test_name == "backlog")
      tests.test_backlog();
    else if (test_name == "testmode")
      tests.test_testmode();
    else if (test_name == "short")
      tests.test_short();
    else if (test_name == "format")
      tests.test_format();
    else if (test_name == "fullscale")
      tests.test_fullscale();
    else if (test_name == "long")
      tests.test_long();
    else if (test_name == "cut")
      tests.test_cut();
    else if (test_name == "stall")
      tests.test_stall();
    else
      fail($sformatf("unknown test %s", test_name));
  endtask

endmodule
