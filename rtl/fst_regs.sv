// Register slave

module fst_regs #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  irq,

  input  logic [31:0]           d_status,
  input  logic [2:0]            d_event,
  input  logic                  d_full,
  output logic                  c_live,
  output logic                  c_flush_toggle,
  output logic                  c_flush_arm,
  output logic [15:0]           c_start_sector,
  output logic [15:0]           c_timeout,
  output logic                  c_format,
  output logic [32*TAPS*10-1:0] c_coef
);

  localparam int LEAD = TAPS / 2 - 1;

  localparam logic [9:0] INDEX_ID           = 10'h000;
  localparam logic [9:0] INDEX_CTRL         = 10'h001;
  localparam logic [9:0] INDEX_START_SECTOR = 10'h002;
  localparam logic [9:0] INDEX_STATUS       = 10'h003;
  localparam logic [9:0] INDEX_IRQ_STATUS   = 10'h004;
  localparam logic [9:0] INDEX_IRQ_ENABLE   = 10'h005;
  localparam logic [9:0] INDEX_TIMEOUT      = 10'h006;
  localparam logic [9:0] INDEX_EXPECTED     = 10'h007;
  localparam logic [9:0] INDEX_FORMAT       = 10'h008;

  // Unpack dclk status
  logic        status_flushing;
  logic        status_armed;
  logic        status_waiting;
  logic [4:0]  status_credits;
  logic [4:0]  status_entries;
  logic [15:0] status_sector;
  logic [2:0]  status_frag;

  assign {status_frag, status_sector, status_entries, status_credits, status_waiting, status_armed, status_flushing} = d_status;

  // Leave reset
  // c_live tells the dclk side that c_flush_toggle is no longer held at 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_live <= 1'b0;
    end else begin
      c_live <= 1'b1;
    end
  end

  // Take write address and data
  logic       aw_full;
  logic [9:0] aw_index;
  logic       w_full;
  logic [15:0] w_data;
  logic       w_whole;
  logic       b_pending;
  logic       aw_open;
  logic       w_open;
  logic       commit;
  logic       write;

  // Drop the handshakes at once in reset
  // The flops take the handshakes without the immediate copy of the reset,
  // which asserts between edges, so that they all see one edge.
  assign aw_open     = rst_n && !aw_full;
  assign w_open      = rst_n && !w_full;
  assign axi_awready = port_rst_n && aw_open;
  assign axi_wready  = port_rst_n && w_open;
  assign axi_bvalid  = port_rst_n && rst_n && b_pending;
  assign axi_bresp   = 2'b00;

  assign commit = aw_full && w_full && !b_pending;
  assign write  = commit && w_whole;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full   <= 1'b0;
      aw_index  <= '0;
      w_full    <= 1'b0;
      w_data    <= '0;
      w_whole   <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      if (axi_awvalid && aw_open) begin
        aw_full  <= 1'b1;
        aw_index <= axi_awaddr[11:2];
      end else if (commit) begin
        aw_full <= 1'b0;
      end
      if (axi_wvalid && w_open) begin
        w_full  <= 1'b1;
        w_data  <= axi_wdata[15:0];
        w_whole <= &axi_wstrb;
      end else if (commit) begin
        w_full <= 1'b0;
      end
      if (commit) begin
        b_pending <= 1'b1;
      end else if (axi_bready) begin
        b_pending <= 1'b0;
      end
    end
  end

  // Control registers
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;
  logic       flush_write;
  logic       start_write;

  assign flush_write = write && aw_index == INDEX_CTRL && w_data[0];
  assign start_write = write && aw_index == INDEX_START_SECTOR;

  // Keep an event that meets a clear of the same bit
  assign irq_status_next = (irq_status & ~(write && aw_index == INDEX_IRQ_STATUS ? w_data[3:0] : 4'b0000)) | {d_full, d_event};
  assign irq_enable_next = write && aw_index == INDEX_IRQ_ENABLE ? w_data[3:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_flush_toggle <= 1'b0;
      c_flush_arm    <= 1'b0;
      c_start_sector <= '0;
      c_timeout      <= 16'd1024;
      c_format       <= 1'b1;
      irq_status     <= '0;
      irq_enable     <= '0;
      irq            <= 1'b0;
    end else begin
      if (flush_write || start_write) begin
        c_flush_toggle <= !c_flush_toggle;
        c_flush_arm    <= start_write;
      end
      if (start_write) begin
        c_start_sector <= w_data[15:0];
      end
      if (write && aw_index == INDEX_TIMEOUT) begin
        c_timeout <= w_data[15:0];
      end
      if (write && aw_index == INDEX_FORMAT) begin
        c_format <= w_data[0];
      end
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // Coefficient table
  // Each tap has its own clock gate, which is also open during reset so
  // that the synchronous reset value can load. The data inputs are shared
  // by every tap, so the reset costs no logic per flop.
  logic [9:0] coef_zero_data;
  logic [9:0] coef_lead_data;

  assign coef_zero_data = rst_n ? w_data[9:0] : 10'd0;
  assign coef_lead_data = rst_n ? w_data[9:0] : 10'd256;

  logic [9:0] coef_view [32][8];

  for (genvar u = 0; u < 32; u++) begin : g_row
    for (genvar t = 0; t < 8; t++) begin : g_tap
      if (t < TAPS) begin : g_used
        logic       coef_clk;
        logic       coef_write;
        logic [9:0] value;

        assign coef_write = write && aw_index == {2'b01, 5'(u), 3'(t)};

        fst_clock_gate u_gate (
          .clk        (clk),
          .enable     (coef_write || !rst_n),
          .test_enable(scan_en),
          .gclk       (coef_clk)
        );

        always_ff @(posedge coef_clk) begin
          value <= t == LEAD ? coef_lead_data : coef_zero_data;
        end

        assign c_coef[(u*TAPS+t)*10 +: 10] = value;
        assign coef_view[u][t]             = value;
      end else begin : g_unused
        assign coef_view[u][t] = '0;
      end
    end
  end

  // Read registers
  // Reads sample the registers before a write on the same edge takes effect.
  logic [9:0]  ar_index;
  logic [31:0] read_value;
  logic        r_pending;
  logic        ar_open;

  assign ar_index    = axi_araddr[11:2];
  assign ar_open     = rst_n && !r_pending;
  assign axi_arready = port_rst_n && ar_open;
  assign axi_rvalid  = port_rst_n && rst_n && r_pending;
  assign axi_rresp   = 2'b00;

  always_comb begin
    read_value = '0;
    case (ar_index)
      INDEX_ID:           read_value = {24'h465354, 8'(TAPS)};
      INDEX_CTRL:         read_value = {31'd0, status_flushing};
      INDEX_START_SECTOR: read_value = {16'd0, c_start_sector};
      INDEX_STATUS:       read_value = {11'd0, status_entries, 7'd0, status_credits, 1'b0, status_waiting, status_armed, status_flushing};
      INDEX_IRQ_STATUS:   read_value = {28'd0, irq_status};
      INDEX_IRQ_ENABLE:   read_value = {28'd0, irq_enable};
      INDEX_TIMEOUT:      read_value = {16'd0, c_timeout};
      INDEX_EXPECTED:     read_value = {13'd0, status_frag, status_sector};
      INDEX_FORMAT:       read_value = {31'd0, c_format};
      default: begin
        if (ar_index[9:8] == 2'b01) begin
          read_value = {22'd0, coef_view[ar_index[7:3]][ar_index[2:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_pending <= 1'b0;
      axi_rdata <= '0;
    end else begin
      if (axi_arvalid && ar_open) begin
        r_pending <= 1'b1;
        axi_rdata <= read_value;
      end else if (axi_rready) begin
        r_pending <= 1'b0;
      end
    end
  end

endmodule
