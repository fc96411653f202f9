// Fragment buffer

module fst_buffer (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic [3:0]   write_en,
  input  logic [8:0]   write_row,
  input  logic [63:0]  write_data,

  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   read_en,
  input  logic [35:0]  read_row,
  output logic [255:0] read_data
);

  logic [31:0] macro_lo [4];
  logic [31:0] macro_hi [4];
  logic [3:0]  read_pending;
  logic [3:0]  write_trail;
  logic [3:0]  read_trail;

  // Place two macros a bank, named for the floorplan
  fst_sram u_bank0_lo (
    .write_clk  (write_clk),
    .write_en   (write_en[0]),
    .write_trail(write_trail[0]),
    .write_row  (write_row),
    .write_data (write_data[31:0]),
    .read_clk   (read_clk),
    .read_en    (read_en[0]),
    .read_trail (read_trail[0]),
    .read_row   (read_row[8:0]),
    .read_data  (macro_lo[0]),
    .test_enable(scan_en)
  );

  fst_sram u_bank0_hi (
    .write_clk  (write_clk),
    .write_en   (write_en[0]),
    .write_trail(write_trail[0]),
    .write_row  (write_row),
    .write_data (write_data[63:32]),
    .read_clk   (read_clk),
    .read_en    (read_en[0]),
    .read_trail (read_trail[0]),
    .read_row   (read_row[8:0]),
    .read_data  (macro_hi[0]),
    .test_enable(scan_en)
  );

  fst_sram u_bank1_lo (
    .write_clk  (write_clk),
    .write_en   (write_en[1]),
    .write_trail(write_trail[1]),
    .write_row  (write_row),
    .write_data (write_data[31:0]),
    .read_clk   (read_clk),
    .read_en    (read_en[1]),
    .read_trail (read_trail[1]),
    .read_row   (read_row[17:9]),
    .read_data  (macro_lo[1]),
    .test_enable(scan_en)
  );

  fst_sram u_bank1_hi (
    .write_clk  (write_clk),
    .write_en   (write_en[1]),
    .write_trail(write_trail[1]),
    .write_row  (write_row),
    .write_data (write_data[63:32]),
    .read_clk   (read_clk),
    .read_en    (read_en[1]),
    .read_trail (read_trail[1]),
    .read_row   (read_row[17:9]),
    .read_data  (macro_hi[1]),
    .test_enable(scan_en)
  );

  fst_sram u_bank2_lo (
    .write_clk  (write_clk),
    .write_en   (write_en[2]),
    .write_trail(write_trail[2]),
    .write_row  (write_row),
    .write_data (write_data[31:0]),
    .read_clk   (read_clk),
    .read_en    (read_en[2]),
    .read_trail (read_trail[2]),
    .read_row   (read_row[26:18]),
    .read_data  (macro_lo[2]),
    .test_enable(scan_en)
  );

  fst_sram u_bank2_hi (
    .write_clk  (write_clk),
    .write_en   (write_en[2]),
    .write_trail(write_trail[2]),
    .write_row  (write_row),
    .write_data (write_data[63:32]),
    .read_clk   (read_clk),
    .read_en    (read_en[2]),
    .read_trail (read_trail[2]),
    .read_row   (read_row[26:18]),
    .read_data  (macro_hi[2]),
    .test_enable(scan_en)
  );

  fst_sram u_bank3_lo (
    .write_clk  (write_clk),
    .write_en   (write_en[3]),
    .write_trail(write_trail[3]),
    .write_row  (write_row),
    .write_data (write_data[31:0]),
    .read_clk   (read_clk),
    .read_en    (read_en[3]),
    .read_trail (read_trail[3]),
    .read_row   (read_row[35:27]),
    .read_data  (macro_lo[3]),
    .test_enable(scan_en)
  );

  fst_sram u_bank3_hi (
    .write_clk  (write_clk),
    .write_en   (write_en[3]),
    .write_trail(write_trail[3]),
    .write_row  (write_row),
    .write_data (write_data[63:32]),
    .read_clk   (read_clk),
    .read_en    (read_en[3]),
    .read_trail (read_trail[3]),
    .read_row   (read_row[35:27]),
    .read_data  (macro_hi[3]),
    .test_enable(scan_en)
  );

  // Mark each port's cycle after a selected one
  // A reset sets the marks, so that a port selected in the cycle of the reset still gets its next
  // edge (review row P2).
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_trail <= '1;
    end else begin
      write_trail <= write_en;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_trail <= '1;
    end else begin
      read_trail <= read_en;
    end
  end

  // Track reads one cycle after the macros sample them
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= read_en;
    end
  end

  // Load each read register on the edge after the macro output settles
  for (genvar b = 0; b < 4; b++) begin : g_read
    logic        load_clk;
    logic [63:0] word;

    fst_clock_gate u_gate (
      .clk        (read_clk),
      .enable     (read_pending[b]),
      .test_enable(scan_en),
      .gclk       (load_clk)
    );

    always_ff @(posedge load_clk) begin
      word <= {macro_hi[b], macro_lo[b]};
    end

    assign read_data[64*b +: 64] = word;
  end

endmodule
