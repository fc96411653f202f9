// Clock gate

module fst_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_gate (
    .GCLK(gclk),
    .SCE (test_enable),
    .GATE(enable),
    .CLK (clk)
  );

endmodule
