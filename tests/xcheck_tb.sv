// Four-state check of the control outputs

`timescale 1ns / 1ps

module xcheck_tb;

  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] START_SECTOR = 12'h008;
  localparam logic [11:0] STATUS       = 12'h00C;
  localparam logic [11:0] IRQ_STATUS   = 12'h010;
  localparam logic [11:0] IRQ_ENABLE   = 12'h014;
  localparam logic [11:0] TIMEOUT      = 12'h018;
  localparam logic [11:0] EXPECTED     = 12'h01C;
  localparam logic [11:0] UNMAPPED     = 12'h100;
  localparam int DCLK_CYCLES = 400;

  logic        rclk = 1'b0;
  logic        dclk = 1'b0;
  logic        cfgclk = 1'b0;
  logic        rrst_n = 1'b0;
  logic        drst_n = 1'b0;
  logic        crst_n = 1'b0;

  logic        fe_valid = 1'b0;
  logic [63:0] fe_data = '0;
  logic        fe_first = 1'b0;
  logic        fe_last = 1'b0;
  logic        fe_wedge = 1'b0;
  logic        ts_valid = 1'b0;
  logic [9:0]  ts_phase = '0;
  logic [9:0]  ts_gain = '0;
  logic [15:0] ts_sector = '0;
  logic [2:0]  ts_frag = '0;
  logic        det_credit = 1'b0;

  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bready = 1'b0;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_rready = 1'b0;

  wire         det_valid;
  wire  [63:0] det_data;
  wire  [3:0]  det_count;
  wire  [7:0]  det_frag_start;
  wire  [7:0]  det_sector_start;
  wire  [15:0] det_sector;
  wire         det_abort;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         irq;
  wire  [15:0] scan_out;

  batiste_fst dut (
    .rclk            (rclk),
    .rrst_n          (rrst_n),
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
    .dclk            (dclk),
    .drst_n          (drst_n),
    .det_valid       (det_valid),
    .det_data        (det_data),
    .det_count       (det_count),
    .det_frag_start  (det_frag_start),
    .det_sector_start(det_sector_start),
    .det_sector      (det_sector),
    .det_abort       (det_abort),
    .det_credit      (det_credit),
    .cfgclk          (cfgclk),
    .crst_n          (crst_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .irq             (irq),
    .tclk            (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // Clocks
  // cfgclk toggles on every dclk rising edge, so its rising edges meet every other dclk rising edge.
  always #6.6665ns rclk = ~rclk;
  always #6.349ns dclk = ~dclk;
  always @(posedge dclk) cfgclk <= ~cfgclk;

  // Check the outputs in every cycle after the resets
  bit released = 1'b0;
  int checks = 0;
  int unknowns = 0;
  string first_seen [string];

  function automatic void note(string name, bit unknown);
    checks++;
    if (unknown) begin
      unknowns++;
      if (!first_seen.exists(name)) begin
        first_seen[name] = $sformatf("%0t", $time);
        $error("xcheck: %s is X or Z at %0t", name, $time);
      end
    end
  endfunction

  always @(negedge dclk) begin
    if (released) begin
      note("det_valid", $isunknown(det_valid));
      note("det_count", $isunknown(det_count));
      note("det_frag_start", $isunknown(det_frag_start));
      note("det_sector_start", $isunknown(det_sector_start));
      note("det_abort", $isunknown(det_abort));
    end
  end

  always @(negedge cfgclk) begin
    if (released) begin
      note("irq", $isunknown(irq));
      note("axi_awready", $isunknown(axi_awready));
      note("axi_wready", $isunknown(axi_wready));
      note("axi_bvalid", $isunknown(axi_bvalid));
      note("axi_arready", $isunknown(axi_arready));
      note("axi_rvalid", $isunknown(axi_rvalid));
      note("axi_bresp", $isunknown(axi_bresp));
      note("axi_rresp", $isunknown(axi_rresp));
    end
  end

  // Count cycles and output words
  int cycles = 0;
  int words = 0;
  always @(posedge dclk) begin
    if (released) begin
      cycles++;
      words += det_valid === 1'b1;
    end
  end

  // Register access
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hf);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(posedge cfgclk);
    #1ns;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobes;
    for (int wait_cycles = 0; !(address_done && data_done); wait_cycles++) begin
      if (wait_cycles == 32) begin
        $fatal(1, "xcheck: write to 0x%03h not taken", address);
      end
      @(posedge cfgclk);
      address_done |= axi_awready === 1'b1;
      data_done |= axi_wready === 1'b1;
      #1ns;
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    axi_bready = 1'b1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      if (wait_cycles == 32) begin
        $fatal(1, "xcheck: no write response for 0x%03h", address);
      end
      @(posedge cfgclk);
      if (axi_bvalid === 1'b1) break;
    end
    #1ns;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge cfgclk);
    #1ns;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      if (wait_cycles == 32) begin
        $fatal(1, "xcheck: read of 0x%03h not taken", address);
      end
      @(posedge cfgclk);
      if (axi_arready === 1'b1) break;
    end
    #1ns;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      if (wait_cycles == 32) begin
        $fatal(1, "xcheck: no read data for 0x%03h", address);
      end
      @(posedge cfgclk);
      if (axi_rvalid === 1'b1) break;
    end
    data = axi_rdata;
    #1ns;
    axi_rready = 1'b0;
  endtask

  // Send one fragment of two words with its split state
  task automatic send_fragment(input logic [15:0] sector);
    @(posedge rclk);
    #1ns;
    ts_valid = 1'b1;
    ts_phase = 10'd0;
    ts_gain = 10'd512;
    ts_sector = sector;
    ts_frag = 3'd0;
    fe_valid = 1'b1;
    fe_first = 1'b1;
    fe_data = 64'h0807_0605_0403_0201;
    @(posedge rclk);
    #1ns;
    ts_valid = 1'b0;
    fe_first = 1'b0;
    fe_last = 1'b1;
    fe_wedge = 1'b0;
    fe_data = 64'hf8f9_fafb_fcfd_feff;
    @(posedge rclk);
    #1ns;
    fe_valid = 1'b0;
    fe_last = 1'b0;
    fe_data = '0;
  endtask

  // Run the traffic
  initial begin
    logic [31:0] data;

    $display("xcheck: resets asserted");
    #200ns;
    @(posedge dclk);
    #1ns;
    rrst_n = 1'b1;
    drst_n = 1'b1;
    crst_n = 1'b1;
    released = 1'b1;
    $display("xcheck: resets released at %0t, checking every cycle", $time);

    repeat (8) @(posedge cfgclk);
    axi_read(ID, data);
    $display("xcheck: ID reads 0x%08h", data);
    axi_write(IRQ_ENABLE, 32'h7);
    axi_write(TIMEOUT, 32'd100);
    axi_write(START_SECTOR, 32'd5);
    for (int tries = 0; tries < 64; tries++) begin
      axi_read(STATUS, data);
      if (data[0] === 1'b0) break;
    end
    $display("xcheck: STATUS reads 0x%08h after the flush", data);

    // Return credits
    @(posedge dclk);
    #1ns;
    det_credit = 1'b1;
    repeat (8) @(posedge dclk);
    #1ns;
    det_credit = 1'b0;

    send_fragment(16'd5);
    repeat (60) @(posedge dclk);
    axi_read(EXPECTED, data);
    $display("xcheck: EXPECTED reads 0x%08h, %0d output words so far", data, words);
    axi_read(IRQ_STATUS, data);
    $display("xcheck: IRQ_STATUS reads 0x%08h, irq is %b", data, irq);
    axi_write(IRQ_STATUS, 32'h7);
    axi_write(UNMAPPED, 32'hffff_ffff, 4'h3);
    axi_read(UNMAPPED, data);

    // Let the timeout run out while the reader waits for a split state that never comes
    send_fragment(16'd99);
    wait (cycles >= DCLK_CYCLES);
    axi_read(IRQ_STATUS, data);
    $display("xcheck: IRQ_STATUS reads 0x%08h at the end, irq is %b, %0d output words", data, irq, words);

    // Report
    $display("xcheck: %0d checks, %0d unknown", checks, unknowns);
    foreach (first_seen[name]) begin
      $display("xcheck: %s first unknown at %s", name, first_seen[name]);
    end
    if (checks == 0 || unknowns > 0) begin
      $fatal(1, "xcheck: fail");
    end
    $display("xcheck: pass, no control output was X or Z after the resets");
    $finish;
  end

endmodule
