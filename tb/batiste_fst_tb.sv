// Stitcher top-level testbench

`timescale 1ns / 1ps

interface fst_bench_pins;
  logic        rrst_n = 1, drst_n = 1, crst_n = 1;
  logic        test_mode = 0;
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

  localparam int VECTOR_DEPTH = 65536;

  // Format rule: words in a sector and between consecutive wedges, at the least
  localparam int FORMAT_WORDS = 8;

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
    .tclk            (tclk),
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

  initial begin
    realtime high;
    #(rclk_offset);
    forever begin
      high = $rtoi(rclk_period * 500.0) / 1000.0;
      rclk = 1;
      #(high);
      rclk = 0;
      #(rclk_period - high);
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
  // word from the next cycle on has the new one. After crst_n falls the bit returns to 1 on a
  // cfgclk edge at most one cfgclk cycle later, so the words up to that edge may have either
  // range, but the range can only change once.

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

  always @(negedge pins.crst_n) begin
    bit at_edge;
    at_edge = $realtime == last_dclk_rise;
    if (!reset_open)
      reset_old = symmetric_now;
    else if (reset_new_seen)
      reset_old = 1;
    reset_open = 1;
    reset_new_seen = 0;
    reset_probed = 0;
    reset_followed = 0;
    reset_first_cycle = at_edge ? dclk_cycle : dclk_cycle + 1;
    reset_last_cycle = cfgclk ? dclk_cycle + 2 : dclk_cycle + 1;
    symmetric_pending = 0;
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

    function logic [63:0] random_word();
      logic [63:0] word;
      int style;
      if (range_words)
        return range_word();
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
  int      detector_credits = 0;
  int      block_credits = 0;
  int      edges_since_release = 0;
  bit      credit_noise = 0;
  bit      monitor_enable = 0;
  bit      capture_output = 0;
  expected_t observed_queue[$];
  bit      observed_abort[$];
  bit      observed_symmetric[$];
  longint  words_seen = 0;
  longint  samples_seen = 0;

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
        default: give = 0;
      endcase
    if (counted) begin
      det_credit = give;
      if (give)
        detector_credits--;
    end else
      det_credit = credit_noise ? bit'(next_random()) : 1'b0;
  end

  class output_checker;

    // Decide the range of this word from its lanes that hold -128 before FORMAT
    task word_range(input int wide, input int narrow, output bit symmetric);
      bit probed;
      bit seen;
      probed = wide + narrow > 0;
      seen = narrow > 0;
      if (wide > 0 && narrow > 0)
        fail($sformatf("output word %0d in dclk cycle %0d mixes ranges: %0d lanes at -128, %0d at -127",
                       words_seen, dclk_cycle, wide, narrow));

      // Within the window after crst_n either range may show, but only once changed
      if (reset_open && dclk_cycle >= reset_first_cycle) begin
        symmetric = reset_new_seen ? 1'b1 : reset_old;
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
    if (monitor_enable && !pins.drst_n && edges_in_reset >= 1 && det_valid === 1'b1)
      fail("det_valid while pins.drst_n is asserted");
    if (pins.drst_n && edges_since_release >= 2) begin
      block_credits += int'(det_credit) - int'(det_valid === 1'b1);
      if (det_valid === 1'b1)
        detector_credits++;
    end
  end

  logic [127:0] vectors[VECTOR_DEPTH];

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

    task test_workload();
      logic [15:0] sector;
      int latency_slow;
      int latency_fast;
      int latency;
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
      measure_zone_latency(13.333, sector);
      latency_fast = worst_latency;
      latency = (latency_slow > latency_fast) ? latency_slow : latency_fast;
      $display("[%0t] worst latency %0d dclk cycles at 37.5 MHz, %0d at 75 MHz", $time, latency_slow, latency_fast);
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

      // Full table: sixteen held, the seventeenth dropped
      $display("[%0t] full descriptor table", $time);
      begin
        int phases[16];
        int gains[16];
        for (int s = 0; s < 2; s++) begin
          planner.random_plan(8, 1, 2, 8);
          for (int f = 0; f < 8; f++) begin
            phases[8 * s + f] = plan_phase[f];
            gains[8 * s + f] = plan_gain[f];
            front.push_split(plan_phase[f], plan_gain[f], sector + 16'(s), f, 0);
          end
        end
        front.push_split(random_range(0, 1023), planner.random_gain(), sector + 16'd2, 0, 0);
        front.wait_inputs_sent();
        wait_dclk(12);
        axi.read(STATUS_ADDR, value);
        if (value[20:16] !== 5'd16)
          fail($sformatf("STATUS shows %0d descriptor entries, expected 16", value[20:16]));
        check_irq_status(3'b100, 3'b111);
        axi.write(IRQ_STATUS_ADDR, 32'h4);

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
      end
      drain();
      check_irq_status(3'b000, 3'b111);
      sector += 2;

      // The dropped key is taken when it comes again
      planner.random_plan(2, 2, 3, 8);
      planner.queue_sector(sector, 2, SPLIT_SHUFFLED, 0, 1);
      drain();
      check_irq_status(3'b000, 3'b111);
      sector++;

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
      axi.write(IRQ_ENABLE_ADDR, 32'hffff_fff8);
      axi.expect_register(IRQ_ENABLE_ADDR, 32'h0);
      axi.write(IRQ_ENABLE_ADDR, 32'hffff_ffff);
      axi.expect_register(IRQ_ENABLE_ADDR, 32'h7);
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
        rclk_period = chance(50) ? 13.333 : 26.667;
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
        rclk_period = (step % 8 < 4) ? 13.333 : 26.667;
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
        rclk_period = (zone == 0) ? 26.667 : 13.333;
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
      $display("[%0t] record FIFO full", $time);
      axi.write(TIMEOUT_ADDR, 32'd0);
      expect_enable = 0;
      for (int n = 0; n < 36; n++) begin
        plan_words[0] = 1;
        plan_phase[0] = 0;
        plan_gain[0] = 512;
        planner.queue_sector(sector + 16'(n), 1, SPLIT_WITHHELD, 0, random_range(0, 2));
        planner.discard_withheld();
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
      sector += 16'd40;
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
        rclk_period = (n % 2 == 0) ? 13.333 : 26.667;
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

    task test_testmode();
      logic [15:0] sector;
      sector = 16'(random_range(0, 65535));

      // Default coefficients, which a reset of the register slave leaves as they are
      bring_up(sector);

      for (int round = 0; round < 8; round++) begin
        int which;
        which = round % 4;
        rclk_period = (round < 4) ? 13.333 : 26.667;
        $display("[%0t] %s in test_mode", $time, reset_name(which));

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
      end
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
        range_sectors(sector, 4, n % 2 == 0);
        if (n % 2 == 1) begin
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

  endclass

  bench_tests tests = new();

  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", dclk_period));
    trace = $test$plusargs("trace");
    source.start(32'(seed));
    rclk_offset = 0.5 + (next_random() % 12000) / 1000.0;
    model.default_coefficients();
    $display("[%0t] test %s, seed %0d, dclk %.3f ns", $time, test_name, seed, dclk_period);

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
    else
      fail($sformatf("unknown test %s", test_name));
  endtask

endmodule
