// Buffer macro, one write port and one read port

module fst_sram (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [8:0]  write_row,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [8:0]  read_row,
  output logic [31:0] read_data,
  input  logic        test_enable
);

  logic write_gclk;
  logic read_gclk;

  // Clock each port only in the cycles it is selected
  // The macro draws its clock energy on every edge, selected or not. The
  // enables are registered, and the gate latches them in the low phase ahead
  // of the edge that the macro samples them on.
  fst_clock_gate u_write_gate (
    .clk        (write_clk),
    .enable     (write_en),
    .test_enable(test_enable),
    .gclk       (write_gclk)
  );

  fst_clock_gate u_read_gate (
    .clk        (read_clk),
    .enable     (read_en),
    .test_enable(test_enable),
    .gclk       (read_gclk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (write_gclk),
    .csb0  (!write_en),
    .web0  (1'b0),
    .wmask0(4'hf),
    .addr0 (write_row),
    .din0  (write_data),
    .dout0 (),
    .clk1  (read_gclk),
    .csb1  (!read_en),
    .addr1 (read_row),
    .dout1 (read_data)
  );

endmodule
