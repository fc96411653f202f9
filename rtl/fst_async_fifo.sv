// Gray-pointer asynchronous FIFO

module fst_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int ADDR_WIDTH = 3
) (
  input  logic                scan_en,

  input  logic                write_clk,
  input  logic                write_rst_n,
  input  logic                write_en,
  input  logic [WIDTH-1:0]    write_data,
  input  logic                write_clear,
  output logic [ADDR_WIDTH:0] write_level,
  output logic                write_peer_zero,

  input  logic                read_clk,
  input  logic                read_rst_n,
  input  logic                read_en,
  input  logic                read_clear,
  output logic                read_valid,
  output logic [WIDTH-1:0]    read_data,
  output logic                read_peer_zero
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_WIDTH:0] from_gray(input logic [ADDR_WIDTH:0] gray);
    logic [ADDR_WIDTH:0] value;
    value[ADDR_WIDTH] = gray[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [ADDR_WIDTH:0] write_ptr;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] read_ptr;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_gray_seen;
  logic [ADDR_WIDTH:0] write_gray_seen;
  logic                write_full;
  logic                push;
  logic                pop;
  logic [WIDTH-1:0]    entries [DEPTH];

  // Advance the write pointer
  assign write_level     = write_ptr - from_gray(read_gray_seen);
  assign write_full      = write_level[ADDR_WIDTH];
  assign write_peer_zero = read_gray_seen == '0;
  assign push            = write_en && !write_full;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_ptr  <= write_ptr + 1'b1;
      write_gray <= to_gray(write_ptr + 1'b1);
    end
  end

  // Store each entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    fst_clock_gate u_gate (
      .clk        (write_clk),
      .enable     (push && write_ptr[ADDR_WIDTH-1:0] == i),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
  end

  // Read the head entry
  // The head is read straight from the write-clock flops. Its pointer reaches
  // the read side two flops after the entry settles, within the crossing bound.
  // A one-hot copy of the read pointer selects it, so that the head needs no
  // address decode.
  logic [DEPTH-1:0] read_select;

  assign read_valid     = read_gray != write_gray_seen;
  assign read_peer_zero = write_gray_seen == '0;
  assign pop            = read_en && read_valid;

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | (entries[i] & {WIDTH{read_select[i]}});
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr    <= '0;
      read_gray   <= '0;
      read_select <= DEPTH'(1);
    end else if (read_clear) begin
      read_ptr    <= '0;
      read_gray   <= '0;
      read_select <= DEPTH'(1);
    end else if (pop) begin
      read_ptr    <= read_ptr + 1'b1;
      read_gray   <= to_gray(read_ptr + 1'b1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // Cross the pointers
  fst_sync #(.WIDTH(ADDR_WIDTH + 1), .STAGES(2)) u_write_to_read (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_seen)
  );

  fst_sync #(.WIDTH(ADDR_WIDTH + 1), .STAGES(2)) u_read_to_write (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_seen)
  );

endmodule
