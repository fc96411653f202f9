// Reset synchronizer

module fst_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass the flops in test mode
  // The mux is an instantiated cell so that constraints and the scan flow can name it.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .X (rst_n_out),
    .A0(stage2),
    .A1(rst_n_in),
    .S (test_mode)
  );

endmodule
