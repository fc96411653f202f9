// Reset edge check

`timescale 1ns / 1ps

module reset_edges_tb;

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

  realtime dclk_edge = -100.0;
  realtime cfgclk_edge = -100.0;

  always @(posedge dclk) dclk_edge = $realtime;
  always @(posedge cfgclk) cfgclk_edge = $realtime;

  // Watch the resets that flops of the dclk and cfgclk domains take
  // Each must change within the flops' clock-to-output delay after a rising edge of its own
  // clock, so that every flop behind it takes the change on the same edge.
  int changes = 0;
  int misses = 0;

  task automatic judge(input string name, input realtime edge_time, input logic value);
    realtime since;
    // Leave out the start, before the clock's first edge
    if (edge_time < 0.0)
      return;
    since = $realtime - edge_time;
    changes++;
    if (since > 1.0) begin
      misses++;
      $display("[%0t] ERROR reset_edges: %s changed to %b %.3f ns after the last rising edge of its clock",
               $time, name, value, since);
    end
  endtask

  always @(dut.u_regs.rst_n) judge("u_regs.rst_n (cfgclk)", cfgclk_edge, dut.u_regs.rst_n);
  always @(dut.u_control.stream_rst_n) judge("u_control.stream_rst_n (dclk)", dclk_edge, dut.u_control.stream_rst_n);
  always @(dut.u_control.rst_n) judge("u_control.rst_n (dclk)", dclk_edge, dut.u_control.rst_n);
  always @(dut.u_output.rst_n) judge("u_output.rst_n (dclk)", dclk_edge, dut.u_output.rst_n);
  always @(dut.u_joiner.rst_n) judge("u_joiner.rst_n (dclk)", dclk_edge, dut.u_joiner.rst_n);
  always @(dut.u_reader.rst_n) judge("u_reader.rst_n (dclk)", dclk_edge, dut.u_reader.rst_n);
  always @(dut.u_table.rst_n) judge("u_table.rst_n (dclk)", dclk_edge, dut.u_table.rst_n);
  always @(dut.u_ingress.d_rst_n) judge("u_ingress.d_rst_n (dclk)", dclk_edge, dut.u_ingress.d_rst_n);

  // Assert and release each reset between edges
  // Each change lands 3.1 to 9.6 ns after a dclk edge, well away from every dclk and cfgclk edge.
  task automatic pulse(input int which, input int length);
    repeat (3) @(posedge dclk);
    #(3.1 + 0.5 * which);
    case (which)
      0: rrst_n = 1'b0;
      1: drst_n = 1'b0;
      2: crst_n = 1'b0;
      default: begin
        rrst_n = 1'b0;
        drst_n = 1'b0;
        crst_n = 1'b0;
      end
    endcase
    repeat (length) @(posedge cfgclk);
    #(4.7 + 1.3 * which);
    rrst_n = 1'b1;
    drst_n = 1'b1;
    crst_n = 1'b1;
    repeat (12) @(posedge cfgclk);
  endtask

  initial begin
    repeat (10) @(posedge cfgclk);
    #4.2;
    rrst_n = 1'b1;
    drst_n = 1'b1;
    crst_n = 1'b1;
    repeat (12) @(posedge cfgclk);
    $display("[%0t] reset_edges: power-on reset released", $time);
    for (int round = 0; round < 8; round++) begin
      pulse(round % 4, 4 + round);
      $display("[%0t] reset_edges: round %0d done, %0d changes, %0d off an edge", $time, round, changes, misses);
    end
    if (changes < 40) begin
      $display("reset_edges: FAIL only %0d reset changes seen", changes);
    end else if (misses != 0) begin
      $display("reset_edges: FAIL %0d of %0d reset changes off a clock edge", misses, changes);
    end else begin
      $display("reset_edges: PASS %0d reset changes, each on a rising edge of its clock", changes);
    end
    $finish;
  end

endmodule
