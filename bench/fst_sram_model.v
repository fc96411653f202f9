// Testbench SRAM model with read data unknown after each rising edge

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];

  // Start deselected, so that a falling edge ahead of the first rising edge does nothing
  reg        csb0_reg = 1'b1;
  reg        web0_reg = 1'b1;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg = 1'b1;
  reg [8:0]  addr1_reg;

  wire [31:0] write_bits = {{8{wmask0_reg[3]}}, {8{wmask0_reg[2]}}, {8{wmask0_reg[1]}}, {8{wmask0_reg[0]}}};

  // Register port 0
  // The read data turns unknown at every rising edge, selected or not, as in the kit's model. It
  // changes in the edge's own time step rather than 1 ns later, so a register must take it no later
  // than on the edge that ends its read cycle.
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= 32'bx;
  end

  // Register port 1
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= 32'bx;
  end

  // Write and read port 0 on the falling edge
  // The array is written with a nonblocking assignment, so that a read on port 1 at the same
  // falling edge returns the old word in every simulator.
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg)
      mem[addr0_reg] <= (mem[addr0_reg] & ~write_bits) | (din0_reg & write_bits);
    if (!csb0_reg && web0_reg)
      dout0 <= mem[addr0_reg];
  end

  // Read port 1 on the falling edge
  always @(negedge clk1)
    if (!csb1_reg)
      dout1 <= mem[addr1_reg];

endmodule
