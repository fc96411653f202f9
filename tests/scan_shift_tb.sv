// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PORTS = 16;
  localparam time PERIOD = 50ns;
  localparam int EXTRA = 64;

  logic              tclk = 1'b0;
  logic [PORTS-1:0]  scan_in = '0;
  wire  [PORTS-1:0]  scan_out;

  wire               det_valid;
  wire  [63:0]       det_data;
  wire  [3:0]        det_count;
  wire  [7:0]        det_frag_start;
  wire  [7:0]        det_sector_start;
  wire  [15:0]       det_sector;
  wire               det_abort;
  wire               axi_awready;
  wire               axi_wready;
  wire               axi_bvalid;
  wire  [1:0]        axi_bresp;
  wire               axi_arready;
  wire               axi_rvalid;
  wire  [31:0]       axi_rdata;
  wire  [1:0]        axi_rresp;
  wire               irq;

  // Hold the block in shift
  // Functional clocks stay low, resets stay released and every other input is 0.
  batiste_fst dut (
    .rclk            (1'b0),
    .rrst_n          (1'b1),
    .fe_valid        (1'b0),
    .fe_data         (64'd0),
    .fe_first        (1'b0),
    .fe_last         (1'b0),
    .fe_wedge        (1'b0),
    .ts_valid        (1'b0),
    .ts_phase        (10'd0),
    .ts_gain         (10'd0),
    .ts_sector       (16'd0),
    .ts_frag         (3'd0),
    .dclk            (1'b0),
    .drst_n          (1'b1),
    .det_valid       (det_valid),
    .det_data        (det_data),
    .det_count       (det_count),
    .det_frag_start  (det_frag_start),
    .det_sector_start(det_sector_start),
    .det_sector      (det_sector),
    .det_abort       (det_abort),
    .det_credit      (1'b0),
    .cfgclk          (1'b0),
    .crst_n          (1'b1),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_awaddr      (12'd0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_wdata       (32'd0),
    .axi_wstrb       (4'd0),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b0),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_araddr      (12'd0),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b0),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .irq             (irq),
    .tclk            (tclk),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Quiet the SRAM models
  defparam dut.\u_ingress/u_buffer/u_bank0_lo/u_macro .VERBOSE = 0;
  defparam dut.\u_ingress/u_buffer/u_bank0_hi/u_macro .VERBOSE = 0;
  defparam dut.\u_ingress/u_buffer/u_bank1_lo/u_macro .VERBOSE = 0;
  defparam dut.\u_ingress/u_buffer/u_bank1_hi/u_macro .VERBOSE = 0;
  defparam dut.\u_ingress/u_buffer/u_bank2_lo/u_macro .VERBOSE = 0;
  defparam dut.\u_ingress/u_buffer/u_bank2_hi/u_macro .VERBOSE = 0;
  defparam dut.\u_ingress/u_buffer/u_bank3_lo/u_macro .VERBOSE = 0;
  defparam dut.\u_ingress/u_buffer/u_bank3_hi/u_macro .VERBOSE = 0;

  always #(PERIOD / 2) tclk = ~tclk;

  // Make a repeatable bit stream for each chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  bit pattern [PORTS][];
  int longest;
  int total;
  int compared [PORTS];
  int mismatches [PORTS];
  int failed_chains;

  initial begin
    logic [31:0] state;

    longest = 0;
    foreach (CHAIN_CYCLES[chain]) begin
      longest = CHAIN_CYCLES[chain] > longest ? CHAIN_CYCLES[chain] : longest;
    end
    total = longest + EXTRA;
    $display("scan_shift: %0d flops on %0d chains, longest shift %0d cycles, %0d cycles in all", CHAIN_FLOPS,
             PORTS, longest, total);

    for (int chain = 0; chain < PORTS; chain++) begin
      pattern[chain] = new[total];
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < total; cycle++) begin
        state = next_state(state);
        pattern[chain][cycle] = state[0];
      end
    end

    // Shift the stream in and compare what comes out
    // Each bit goes in just after a rising edge, and scan_out is sampled just before the next one,
    // so a chain of n rising-edge flops returns bit k in cycle k + n.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(posedge tclk);
      #5ns;
      for (int chain = 0; chain < PORTS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD - 10ns);
      for (int chain = 0; chain < PORTS; chain++) begin
        if (cycle >= CHAIN_CYCLES[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - CHAIN_CYCLES[chain]] ^ CHAIN_INVERTED[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - CHAIN_CYCLES[chain]] ^ CHAIN_INVERTED[chain]);
            end
          end
        end
      end
      if (cycle % 100 == 99) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, total);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < PORTS; chain++) begin
      $display("scan_shift: chain %2d, %4d flops, shift %4d cycles, %3d bits compared, %3d wrong: %s", chain,
               CHAIN_LENGTH[chain], CHAIN_CYCLES[chain], compared[chain], mismatches[chain],
               mismatches[chain] == 0 && compared[chain] > 0 ? "pass" : "fail");
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $fatal(1, "scan_shift: %0d of %0d chains failed", failed_chains, PORTS);
    end
    $display("scan_shift: all %0d chains pass", PORTS);
    $finish;
  end

endmodule
