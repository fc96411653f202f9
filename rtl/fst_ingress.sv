// Ingress

module fst_ingress (
  input  logic         rclk, r_rst_n,
  input  logic         dclk, d_rst_n,
  input  logic         scan_en,
  input  logic         fe_valid, fe_first, fe_last, fe_wedge,
  input  logic [63:0]  fe_data,
  input  logic         ts_valid,
  input  logic [9:0]   ts_phase, ts_gain,
  input  logic [15:0]  ts_sector,
  input  logic [2:0]   ts_frag,
  input  logic         d_flush_req, d_arm,
  output logic         d_flush_ack, d_wr_clear, d_overflow, d_split_lost,
  output logic         d_rec_valid, d_rec_end, d_rec_close, d_rec_advance, d_rec_wedge, d_rec_abort,
  input  logic         d_rec_ready,
  output logic [10:0]  d_rec_addr,
  output logic         d_split_valid,
  input  logic         d_split_ready,
  output logic [9:0]   d_split_phase, d_split_gain,
  output logic [15:0]  d_split_sector,
  output logic [2:0]   d_split_frag,
  output logic [39:0]  d_fill,
  input  logic [39:0]  d_read_count,
  input  logic [3:0]   d_rd_en,
  input  logic [35:0]  d_rd_row,
  output logic [255:0] d_rd_data);

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    logic [9:0] value;
    value[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic        flush_ack;
  logic        overflow_toggle;
  logic        split_lost_toggle;
  logic [39:0] fill_gray;
  logic [39:0] read_count_gray;
  logic [3:0]  write_en;
  logic [8:0]  write_row;
  logic [63:0] write_data;
  logic        record_push;
  logic [14:0] record_data;
  logic        record_clear;
  logic [7:0]  record_level;
  logic        record_read_zero;
  logic        split_push;
  logic [38:0] split_data;
  logic        split_clear;
  logic [5:0]  split_level;
  logic        split_read_zero;

  fst_capture u_capture (
    .rclk            (rclk),
    .r_rst_n         (r_rst_n),
    .scan_en         (scan_en),
    .fe_valid        (fe_valid),
    .fe_first        (fe_first),
    .fe_last         (fe_last),
    .fe_wedge        (fe_wedge),
    .fe_data         (fe_data),
    .ts_valid        (ts_valid),
    .ts_phase        (ts_phase),
    .ts_gain         (ts_gain),
    .ts_sector       (ts_sector),
    .ts_frag         (ts_frag),
    .d_flush_req     (d_flush_req),
    .d_arm           (d_arm),
    .read_count_gray (read_count_gray),
    .flush_ack       (flush_ack),
    .overflow_toggle (overflow_toggle),
    .split_lost_toggle(split_lost_toggle),
    .fill_gray       (fill_gray),
    .write_en        (write_en),
    .write_row       (write_row),
    .write_data      (write_data),
    .record_push     (record_push),
    .record_data     (record_data),
    .record_clear    (record_clear),
    .record_level    (record_level),
    .record_read_zero(record_read_zero),
    .split_push      (split_push),
    .split_data      (split_data),
    .split_clear     (split_clear),
    .split_full      (split_level[5]),
    .split_read_zero (split_read_zero)
  );

  fst_buffer u_buffer (
    .write_clk  (rclk),
    .write_rst_n(r_rst_n),
    .write_en   (write_en),
    .write_row  (write_row),
    .write_data (write_data),
    .read_clk   (dclk),
    .read_rst_n (d_rst_n),
    .scan_en    (scan_en),
    .read_en    (d_rd_en),
    .read_row   (d_rd_row),
    .read_data  (d_rd_data)
  );

  // Clear the read side inside the flush handshake
  logic read_clear;

  assign read_clear = d_flush_req && d_flush_ack && d_wr_clear;

  // Cross fragment records
  // A fragment takes two entries, or three when a full bank cuts it.
  logic        record_valid;
  logic        record_pop;
  logic [14:0] record_head;
  logic        record_write_zero;

  fst_async_fifo #(.WIDTH(15), .ADDR_WIDTH(7)) u_record_fifo (
    .scan_en        (scan_en),
    .write_clk      (rclk),
    .write_rst_n    (r_rst_n),
    .write_en       (record_push),
    .write_data     (record_data),
    .write_clear    (record_clear),
    .write_level    (record_level),
    .write_peer_zero(record_read_zero),
    .read_clk       (dclk),
    .read_rst_n     (d_rst_n),
    .read_en        (record_pop),
    .read_clear     (read_clear),
    .read_valid     (record_valid),
    .read_data      (record_head),
    .read_peer_zero (record_write_zero)
  );

  // Present records
  // A one-word fragment leaves capture as a single entry of kind 1, which is
  // shown here as its start record and then its end record.
  logic [1:0]  head_kind;
  logic        head_start;
  logic        head_end;
  logic [10:0] head_address;
  logic        head_abort;
  logic        second_half;

  assign {head_kind, head_address, d_rec_wedge, head_abort} = record_head;
  assign head_start    = !head_kind[1];
  assign head_end      = head_kind != 2'd0;
  assign d_rec_close   = head_kind != 2'd3 || head_abort;
  assign d_rec_advance = head_kind != 2'd3 || !head_abort;

  assign d_rec_valid = record_valid && !d_flush_req;
  assign d_rec_end   = head_end && (!head_start || second_half);
  assign d_rec_abort = head_abort;
  assign d_rec_addr  = head_address;
  assign record_pop  = d_rec_valid && d_rec_ready && (d_rec_end || !head_end);

  always_ff @(posedge dclk or negedge d_rst_n) begin
    if (!d_rst_n) begin
      second_half <= 1'b0;
    end else if (read_clear) begin
      second_half <= 1'b0;
    end else if (d_rec_valid && d_rec_ready && head_start && head_end) begin
      second_half <= !second_half;
    end
  end

  // Cross split states
  logic        split_valid;
  logic [38:0] split_head;
  logic        split_write_zero;

  fst_async_fifo #(.WIDTH(39), .ADDR_WIDTH(5)) u_split_fifo (
    .scan_en        (scan_en),
    .write_clk      (rclk),
    .write_rst_n    (r_rst_n),
    .write_en       (split_push),
    .write_data     (split_data),
    .write_clear    (split_clear),
    .write_level    (split_level),
    .write_peer_zero(split_read_zero),
    .read_clk       (dclk),
    .read_rst_n     (d_rst_n),
    .read_en        (d_split_ready && d_split_valid),
    .read_clear     (read_clear),
    .read_valid     (split_valid),
    .read_data      (split_head),
    .read_peer_zero (split_write_zero)
  );

  assign d_split_valid = split_valid && !d_flush_req;
  assign {d_split_phase, d_split_gain, d_split_sector, d_split_frag} = split_head;

  // Bring fill counts to dclk
  // Three stages here against two for the record pointer keep every record
  // on dclk at least one cycle ahead of the words that follow it.
  logic [39:0] fill_gray_seen;

  fst_sync #(.WIDTH(40), .STAGES(3)) u_fill_sync (
    .clk  (dclk),
    .rst_n(d_rst_n),
    .d    (fill_gray),
    .q    (fill_gray_seen)
  );

  // Convert fill counts and read counts
  for (genvar b = 0; b < 4; b++) begin : g_count
    assign d_fill[10*b +: 10] = from_gray(fill_gray_seen[10*b +: 10]);

    always_ff @(posedge dclk or negedge d_rst_n) begin
      if (!d_rst_n) begin
        read_count_gray[10*b +: 10] <= '0;
      end else begin
        read_count_gray[10*b +: 10] <= to_gray(d_read_count[10*b +: 10]);
      end
    end
  end

  assign d_wr_clear = fill_gray_seen == '0 && record_write_zero && split_write_zero;

  // Return the acknowledge
  fst_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk  (dclk),
    .rst_n(d_rst_n),
    .d    (flush_ack),
    .q    (d_flush_ack)
  );

  // Return overflow and lost split state events
  // A stream reset clears the toggles on rclk at once and this side on a
  // later dclk edge. The third stage keeps that clear from reaching the
  // event outputs before this side is cleared too.
  logic [1:0] event_seen;
  logic [1:0] event_last;

  fst_sync #(.WIDTH(2), .STAGES(3)) u_event_sync (
    .clk  (dclk),
    .rst_n(d_rst_n),
    .d    ({split_lost_toggle, overflow_toggle}),
    .q    (event_seen)
  );

  always_ff @(posedge dclk or negedge d_rst_n) begin
    if (!d_rst_n) begin
      event_last <= '0;
    end else begin
      event_last <= event_seen;
    end
  end

  assign {d_split_lost, d_overflow} = event_seen ^ event_last;

endmodule
