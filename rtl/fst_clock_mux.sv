// Clock multiplexer

module fst_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_1 u_mux (
    .X (clk_out),
    .A0(clk_func),
    .A1(clk_test),
    .S (select)
  );

endmodule
