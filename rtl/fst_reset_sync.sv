// Reset synchronizer

module fst_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  if (ASYNC_ASSERT) begin : g_async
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
  end else begin : g_sync
    // Assert and release after two edges
    // Every flop behind this output sees the assertion on the same edge, so
    // flops that read each other never take it in different cycles. In test
    // mode the pin clears the flops at once as well, so that the domain is
    // still in reset for two edges when test mode ends.
    logic test_clear_n;

    assign test_clear_n = rst_n_pin || !test_mode;

    always_ff @(posedge clk or negedge test_clear_n) begin
      if (!test_clear_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
      end
    end
  end

  // Bypass the flops in test mode
  // The mux is an instantiated cell so that constraints and the scan flow can name it. It takes
  // the reset pin itself, also where the flops follow another synchronizer.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .X (rst_n_out),
    .A0(stage2),
    .A1(rst_n_pin),
    .S (test_mode)
  );

endmodule
