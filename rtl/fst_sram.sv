// Buffer macro, one write port and one read port

module fst_sram (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [8:0]  write_row,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [8:0]  read_row,
  output logic [31:0] read_data
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (write_clk),
    .csb0  (!write_en),
    .web0  (1'b0),
    .wmask0(4'hf),
    .addr0 (write_row),
    .din0  (write_data),
    .dout0 (),
    .clk1  (read_clk),
    .csb1  (!read_en),
    .addr1 (read_row),
    .dout1 (read_data)
  );

endmodule
