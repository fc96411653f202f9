// Batiste-FST fragment stitcher

module batiste_fst #(
  parameter int TAPS = 5
) (
  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         fe_valid,
  input  logic [63:0]  fe_data,
  input  logic         fe_first,
  input  logic         fe_last,
  input  logic         fe_wedge,
  input  logic         ts_valid,
  input  logic [9:0]   ts_phase,
  input  logic [9:0]   ts_gain,
  input  logic [15:0]  ts_sector,
  input  logic [2:0]   ts_frag,

  input  logic         dclk,
  input  logic         drst_n,
  output logic         det_valid,
  output logic [63:0]  det_data,
  output logic [3:0]   det_count,
  output logic [7:0]   det_frag_start,
  output logic [7:0]   det_sector_start,
  output logic [15:0]  det_sector,
  output logic         det_abort,
  input  logic         det_credit,

  input  logic         cfgclk,
  input  logic         crst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  input  logic         tclk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // Clock tree roots
  logic clk_r;
  logic clk_d;
  logic clk_c;

  fst_clock_mux u_clock_mux_r (
    .clk_func(rclk),
    .clk_test(tclk),
    .select  (test_mode),
    .clk_out (clk_r)
  );

  fst_clock_mux u_clock_mux_d (
    .clk_func(dclk),
    .clk_test(tclk),
    .select  (test_mode),
    .clk_out (clk_d)
  );

  fst_clock_mux u_clock_mux_c (
    .clk_func(cfgclk),
    .clk_test(tclk),
    .select  (test_mode),
    .clk_out (clk_c)
  );

  // Resets
  // Either stream reset stops both sides of the buffer. rclk takes it at once,
  // since rclk may be stopped. Inside the dclk and cfgclk domains every reset
  // asserts and releases on a clock edge. Only the port signals that must
  // drop at once (det_valid and the AXI ready and valid outputs) also take
  // an immediate copy.
  logic stream_rst_n;
  logic r_rst_n;
  logic d_stream_rst_n;
  logic d_front_rst_n;
  logic d_rst_n;
  logic d_port_rst_n;
  logic c_rst_n;
  logic c_port_rst_n;

  assign stream_rst_n = rrst_n & drst_n;

  fst_reset_sync u_reset_sync_r (
    .clk      (clk_r),
    .rst_n_in (stream_rst_n),
    .rst_n_pin(stream_rst_n),
    .test_mode(test_mode),
    .rst_n_out(r_rst_n)
  );

  fst_reset_sync #(.ASYNC_ASSERT(1'b0)) u_reset_sync_front (
    .clk      (clk_d),
    .rst_n_in (rrst_n),
    .rst_n_pin(rrst_n),
    .test_mode(test_mode),
    .rst_n_out(d_front_rst_n)
  );

  fst_reset_sync #(.ASYNC_ASSERT(1'b0)) u_reset_sync_d (
    .clk      (clk_d),
    .rst_n_in (drst_n),
    .rst_n_pin(drst_n),
    .test_mode(test_mode),
    .rst_n_out(d_rst_n)
  );

  assign d_stream_rst_n = d_front_rst_n & d_rst_n;

  fst_reset_sync u_reset_sync_d_port (
    .clk      (clk_d),
    .rst_n_in (drst_n),
    .rst_n_pin(drst_n),
    .test_mode(test_mode),
    .rst_n_out(d_port_rst_n)
  );

  fst_reset_sync u_reset_sync_c_port (
    .clk      (clk_c),
    .rst_n_in (crst_n),
    .rst_n_pin(crst_n),
    .test_mode(test_mode),
    .rst_n_out(c_port_rst_n)
  );

  // Follow the port copy, so that the flops never leave reset before the ready outputs
  fst_reset_sync #(.ASYNC_ASSERT(1'b0)) u_reset_sync_c (
    .clk      (clk_c),
    .rst_n_in (c_port_rst_n),
    .rst_n_pin(crst_n),
    .test_mode(test_mode),
    .rst_n_out(c_rst_n)
  );

  // Ingress to dclk logic
  logic         d_flush_req;
  logic         d_flush_ack;
  logic         d_wr_clear;
  logic         d_arm;
  logic         d_overflow;
  logic         d_split_lost;
  logic         d_rec_valid;
  logic         d_rec_ready;
  logic         d_rec_end;
  logic         d_rec_close;
  logic         d_rec_advance;
  logic [10:0]  d_rec_addr;
  logic         d_rec_wedge;
  logic         d_rec_abort;
  logic         d_split_valid;
  logic         d_split_ready;
  logic [9:0]   d_split_phase;
  logic [9:0]   d_split_gain;
  logic [15:0]  d_split_sector;
  logic [2:0]   d_split_frag;
  logic [39:0]  d_fill;
  logic [39:0]  d_read_count;
  logic [3:0]   d_rd_en;
  logic [35:0]  d_rd_row;
  logic [255:0] d_rd_data;

  fst_ingress u_ingress (
    .rclk          (clk_r),
    .r_rst_n       (r_rst_n),
    .dclk          (clk_d),
    .d_rst_n       (d_stream_rst_n),
    .scan_en       (scan_en),
    .fe_valid      (fe_valid),
    .fe_first      (fe_first),
    .fe_last       (fe_last),
    .fe_wedge      (fe_wedge),
    .fe_data       (fe_data),
    .ts_valid      (ts_valid),
    .ts_phase      (ts_phase),
    .ts_gain       (ts_gain),
    .ts_sector     (ts_sector),
    .ts_frag       (ts_frag),
    .d_flush_req   (d_flush_req),
    .d_arm         (d_arm),
    .d_flush_ack   (d_flush_ack),
    .d_wr_clear    (d_wr_clear),
    .d_overflow    (d_overflow),
    .d_split_lost  (d_split_lost),
    .d_rec_valid   (d_rec_valid),
    .d_rec_end     (d_rec_end),
    .d_rec_close   (d_rec_close),
    .d_rec_advance (d_rec_advance),
    .d_rec_wedge   (d_rec_wedge),
    .d_rec_abort   (d_rec_abort),
    .d_rec_ready   (d_rec_ready),
    .d_rec_addr    (d_rec_addr),
    .d_split_valid (d_split_valid),
    .d_split_ready (d_split_ready),
    .d_split_phase (d_split_phase),
    .d_split_gain  (d_split_gain),
    .d_split_sector(d_split_sector),
    .d_split_frag  (d_split_frag),
    .d_fill        (d_fill),
    .d_read_count  (d_read_count),
    .d_rd_en       (d_rd_en),
    .d_rd_row      (d_rd_row),
    .d_rd_data     (d_rd_data)
  );

  // Register slave
  logic                  c_live;
  logic                  c_flush_toggle;
  logic                  c_flush_arm;
  logic [15:0]           c_start_sector;
  logic [15:0]           c_timeout;
  logic                  c_format;
  logic [32*TAPS*10-1:0] c_coef;
  logic [31:0]           d_status;
  logic [2:0]            d_event;
  logic                  d_full;

  fst_regs #(.TAPS(TAPS)) u_regs (
    .clk           (clk_c),
    .rst_n         (c_rst_n),
    .port_rst_n    (c_port_rst_n),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq           (irq),
    .d_status      (d_status),
    .d_event       (d_event),
    .d_full        (d_full),
    .c_live        (c_live),
    .c_flush_toggle(c_flush_toggle),
    .c_flush_arm   (c_flush_arm),
    .c_start_sector(c_start_sector),
    .c_timeout     (c_timeout),
    .c_format      (c_format),
    .c_coef        (c_coef)
  );

  // Flush control and status
  logic        flush;
  logic        waiting;
  logic        timeout_event;
  logic        dropped;
  logic        table_dropped;
  logic [4:0]  entries;
  logic [15:0] expected_sector;
  logic [2:0]  expected_frag;
  logic [4:0]  credits;

  fst_control u_control (
    .clk            (clk_d),
    .stream_rst_n   (d_stream_rst_n),
    .rst_n          (d_rst_n),
    .c_live         (c_live),
    .c_flush_toggle (c_flush_toggle),
    .c_flush_arm    (c_flush_arm),
    .d_flush_req    (d_flush_req),
    .d_arm          (d_arm),
    .d_flush_ack    (d_flush_ack),
    .d_wr_clear     (d_wr_clear),
    .flush          (flush),
    .waiting        (waiting),
    .entries        (entries),
    .expected_sector(expected_sector),
    .expected_frag  (expected_frag),
    .credits        (credits),
    .overflow       (d_overflow),
    .timeout_event  (timeout_event),
    .dropped        (dropped),
    .d_status       (d_status),
    .d_event        (d_event)
  );

  // Descriptor table
  logic        release_valid;
  logic        release_take;
  logic [9:0]  release_phase;
  logic [9:0]  release_gain;
  logic [15:0] release_sector;
  logic [2:0]  release_frag;
  logic        advance;
  logic        advance_wedge;

  fst_descriptor_table u_table (
    .clk            (clk_d),
    .rst_n          (d_stream_rst_n),
    .scan_en        (scan_en),
    .hold           (d_flush_req),
    .clear          (flush),
    .start_sector   (c_start_sector),
    .split_valid    (d_split_valid),
    .split_ready    (d_split_ready),
    .split_phase    (d_split_phase),
    .split_gain     (d_split_gain),
    .split_sector   (d_split_sector),
    .split_frag     (d_split_frag),
    .advance        (advance),
    .advance_wedge  (advance_wedge),
    .expected_sector(expected_sector),
    .expected_frag  (expected_frag),
    .release_valid  (release_valid),
    .release_take   (release_take),
    .release_phase  (release_phase),
    .release_gain   (release_gain),
    .release_sector (release_sector),
    .release_frag   (release_frag),
    .entries        (entries),
    .dropped        (table_dropped)
  );

  assign dropped = table_dropped || d_split_lost;

  // Reader
  logic         jc_valid;
  logic         jc_ready;
  logic [9:0]   jc_phase;
  logic [9:0]   jc_gain;
  logic [15:0]  jc_sector;
  logic [2:0]   jc_frag;
  logic [2:0]   jw_count;
  logic [255:0] jw_data;
  logic [3:0]   jw_first;
  logic [3:0]   jw_last;
  logic [3:0]   jw_abort;
  logic [4:0]   jq_space;

  fst_reader u_reader (
    .clk           (clk_d),
    .rst_n         (d_stream_rst_n),
    .hold          (d_flush_req),
    .clear         (flush),
    .timeout       (c_timeout),
    .d_rec_valid   (d_rec_valid),
    .d_rec_ready   (d_rec_ready),
    .d_rec_end     (d_rec_end),
    .d_rec_close   (d_rec_close),
    .d_rec_advance (d_rec_advance),
    .d_rec_addr    (d_rec_addr),
    .d_rec_wedge   (d_rec_wedge),
    .d_rec_abort   (d_rec_abort),
    .release_valid (release_valid),
    .release_take  (release_take),
    .release_phase (release_phase),
    .release_gain  (release_gain),
    .release_sector(release_sector),
    .release_frag  (release_frag),
    .advance       (advance),
    .advance_wedge (advance_wedge),
    .d_fill        (d_fill),
    .d_read_count  (d_read_count),
    .d_rd_en       (d_rd_en),
    .d_rd_row      (d_rd_row),
    .d_rd_data     (d_rd_data),
    .jc_valid      (jc_valid),
    .jc_ready      (jc_ready),
    .jc_phase      (jc_phase),
    .jc_gain       (jc_gain),
    .jc_sector     (jc_sector),
    .jc_frag       (jc_frag),
    .jw_count      (jw_count),
    .jw_data       (jw_data),
    .jw_first      (jw_first),
    .jw_last       (jw_last),
    .jw_abort      (jw_abort),
    .jq_space      (jq_space),
    .waiting       (waiting),
    .timeout_event (timeout_event)
  );

  // Joiner
  logic        ow_valid;
  logic        ow_ready;
  logic [63:0] ow_data;
  logic [3:0]  ow_count;
  logic [7:0]  ow_frag_start;
  logic [7:0]  ow_sector_start;
  logic [15:0] ow_sector;
  logic        ow_abort;

  fst_joiner #(.TAPS(TAPS)) u_joiner (
    .clk            (clk_d),
    .rst_n          (d_stream_rst_n),
    .flush          (flush),
    .scan_en        (scan_en),
    .jc_valid       (jc_valid),
    .jc_ready       (jc_ready),
    .jc_phase       (jc_phase),
    .jc_gain        (jc_gain),
    .jc_sector      (jc_sector),
    .jc_frag        (jc_frag),
    .jw_count       (jw_count),
    .jw_data        (jw_data),
    .jw_first       (jw_first),
    .jw_last        (jw_last),
    .jw_abort       (jw_abort),
    .jq_space       (jq_space),
    .coef           (c_coef),
    .ow_valid       (ow_valid),
    .ow_ready       (ow_ready),
    .ow_data        (ow_data),
    .ow_count       (ow_count),
    .ow_frag_start  (ow_frag_start),
    .ow_sector_start(ow_sector_start),
    .ow_sector      (ow_sector),
    .ow_abort       (ow_abort)
  );

  // Output stage
  fst_output u_output (
    .clk             (clk_d),
    .rst_n           (d_rst_n),
    .port_rst_n      (d_port_rst_n),
    .ow_valid        (ow_valid),
    .ow_ready        (ow_ready),
    .ow_data         (ow_data),
    .ow_count        (ow_count),
    .ow_frag_start   (ow_frag_start),
    .ow_sector_start (ow_sector_start),
    .ow_sector       (ow_sector),
    .ow_abort        (ow_abort),
    .det_credit      (det_credit),
    .symmetric       (c_format),
    .d_full          (d_full),
    .det_valid       (det_valid),
    .det_data        (det_data),
    .det_count       (det_count),
    .det_frag_start  (det_frag_start),
    .det_sector_start(det_sector_start),
    .det_sector      (det_sector),
    .det_abort       (det_abort),
    .credits         (credits)
  );

endmodule
