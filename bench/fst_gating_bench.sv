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

endmodule

`undef FST_MACRO_PINS
`undef FST_JOINER
`undef FST_BUFFER
