// Buffer macro, one write port and one read port

module fst_sram (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic        write_trail,
  input  logic [8:0]  write_row,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_en,
  input  logic        read_trail,
  input  logic [8:0]  read_row,
  output logic [31:0] read_data,
  input  logic        test_enable
);

  logic write_gclk;
  logic read_gclk;
  logic write_select;
  logic read_select;

  // Clock each port in its selected cycles and the cycle after
  // A port's word line stays on after a selected edge until its next rising edge, so the gate
  // passes one more, deselected edge and the port clock stops only at rest (review row P2). In
  // scan shift the test enable opens the gates and the selects are held off.
  assign write_select = write_en && !test_enable;
  assign read_select  = read_en && !test_enable;

  fst_clock_gate u_write_gate (
    .clk        (write_clk),
    .enable     (write_en || write_trail),
    .test_enable(test_enable),
    .gclk       (write_gclk)
  );

  fst_clock_gate u_read_gate (
    .clk        (read_clk),
    .enable     (read_en || read_trail),
    .test_enable(test_enable),
    .gclk       (read_gclk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (write_gclk),
    .csb0  (!write_select),
    .web0  (1'b0),
    .wmask0(4'hf),
    .addr0 (write_row),
    .din0  (write_data),
    .dout0 (),
    .clk1  (read_gclk),
    .csb1  (!read_select),
    .addr1 (read_row),
    .dout1 (read_data)
  );

endmodule
