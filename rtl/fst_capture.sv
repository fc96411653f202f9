// Fragment capture

module fst_capture (
  input  logic         rclk,
  input  logic         r_rst_n,
  input  logic         scan_en,

  input  logic         fe_valid,
  input  logic         fe_first,
  input  logic         fe_last,
  input  logic         fe_wedge,
  input  logic [63:0]  fe_data,

  input  logic         ts_valid,
  input  logic [9:0]   ts_phase,
  input  logic [9:0]   ts_gain,
  input  logic [15:0]  ts_sector,
  input  logic [2:0]   ts_frag,

  input  logic         d_flush_req,
  input  logic         d_arm,
  input  logic [39:0]  read_count_gray,
  output logic         flush_ack,
  output logic         overflow_toggle,
  output logic         split_lost_toggle,
  output logic [39:0]  fill_gray,

  output logic [3:0]   write_en,
  output logic [8:0]   write_row,
  output logic [63:0]  write_data,

  output logic         record_push,
  output logic [14:0]  record_data,
  output logic         record_clear,
  input  logic [7:0]   record_level,
  input  logic         record_read_zero,

  output logic         split_push,
  output logic [38:0]  split_data,
  output logic         split_clear,
  input  logic         split_full,
  input  logic         split_read_zero
);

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

  // Synchronize dclk controls and read counts
  logic        flush_seen;
  logic        arm_seen;
  logic [39:0] read_gray_seen;

  fst_sync #(.WIDTH(2), .STAGES(2)) u_control_sync (
    .clk  (rclk),
    .rst_n(r_rst_n),
    .d    ({d_flush_req, d_arm}),
    .q    ({flush_seen, arm_seen})
  );

  fst_sync #(.WIDTH(40), .STAGES(2)) u_read_sync (
    .clk  (rclk),
    .rst_n(r_rst_n),
    .d    (read_count_gray),
    .q    (read_gray_seen)
  );

  // Run the flush handshake
  // Capture stays stopped after the request falls until it has taken the arm
  // level and every read-side pointer it sees is 0, so that no stale read
  // count enters the full test.
  logic flushing;
  logic stop;
  logic read_side_zero;
  logic request_fell;
  logic arm_sample;
  logic armed;

  assign read_side_zero = read_gray_seen == '0 && record_read_zero && split_read_zero;
  assign stop           = flush_seen || flushing;
  assign request_fell   = flush_ack && !flush_seen;

  always_ff @(posedge rclk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      flushing   <= 1'b0;
      flush_ack  <= 1'b0;
      arm_sample <= 1'b0;
    end else begin
      flushing   <= flush_seen || (flushing && (flush_ack || arm_sample || !read_side_zero));
      flush_ack  <= flush_seen && flushing;
      arm_sample <= request_fell;
    end
  end

  // Arm at the end of a flush
  // The arm level and the request change on the same dclk edge but cross on
  // separate flops, so the arm level is sampled one rclk after the fall.
  always_ff @(posedge rclk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      armed <= 1'b0;
    end else if (flush_seen) begin
      armed <= 1'b0;
    end else if (arm_sample) begin
      armed <= arm_seen;
    end
  end

  assign record_clear = stop;
  assign split_clear  = stop;

  // Test the bank of the next address for room
  logic [10:0] address;
  logic [9:0]  fill_count [4];
  logic [9:0]  read_count [4];
  logic        bank_full;

  for (genvar b = 0; b < 4; b++) begin : g_read
    assign read_count[b] = from_gray(read_gray_seen[10*b +: 10]);
  end

  assign bank_full = (fill_count[address[1:0]] ^ read_count[address[1:0]]) == 10'h200;

  // Frame fragments
  // A fragment that finds no room for its records is dropped, and capture
  // then halts until a flush, because the reader would pair every later
  // fragment with the split state of the dropped one. Room is kept for three
  // records, since a fragment cut by a full bank takes one more.
  logic active;
  logic aborted;
  logic closed;
  logic halted;
  logic record_room;
  logic opening;
  logic start;
  logic member;
  logic take;
  logic lost;
  logic first_loss;
  logic cut;
  logic refused;

  assign record_room = record_level <= (fe_last ? 8'd127 : 8'd125);
  assign opening     = fe_valid && fe_first && armed && !halted && !stop;
  assign start       = opening && record_room;
  assign refused     = opening && !record_room;
  assign member      = start || (fe_valid && !fe_first && active && !stop);
  assign take        = member && !bank_full && !(aborted && !start);
  assign lost        = member && !take;
  assign first_loss  = lost && !(aborted && !start);
  assign cut         = first_loss && !start && !fe_last;

  always_ff @(posedge rclk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      address         <= '0;
      active          <= 1'b0;
      aborted         <= 1'b0;
      closed          <= 1'b0;
      halted          <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (stop) begin
        address <= '0;
        active  <= 1'b0;
        aborted <= 1'b0;
        closed  <= 1'b0;
        halted  <= 1'b0;
      end else begin
        if (refused) begin
          halted <= 1'b1;
        end
        if (take) begin
          address <= address + 1'b1;
        end
        if (fe_valid && (fe_first || active)) begin
          active  <= member && !fe_last;
          aborted <= lost && !fe_last;
          closed  <= (cut || (closed && !start)) && !fe_last;
        end
      end
      if (first_loss || refused) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // Push records ahead of the write
  // Records leave from the pins on the edge that loads the input register, a
  // full rclk before the buffer write, so that each record reaches dclk before
  // the fill count that exposes its word. An end record holds the fragment's
  // last kept address, the one before the next free address where its word is
  // lost, and the reader's path from the FIFO head then needs no decrement.
  //
  // A fragment cut by a full bank is closed at once, so that the reader ends
  // it after its kept words even if it has read them all before the front
  // end's last word. That last word then pushes an entry that only advances
  // the expected key and carries the wedge flag. A fragment whose first word
  // is lost keeps no word, and its start record carries the abort flag.
  //
  // Kind  Entry
  // 0     start, abort when the first word is lost
  // 1     start and end of a one-word fragment
  // 2     end, closing the fragment and advancing the key
  // 3     with abort, closing a cut fragment; without, advancing the key
  logic       end_record;
  logic       advance_only;
  logic [1:0] record_kind;

  assign end_record   = member && fe_last;
  assign advance_only = end_record && closed && !start;
  assign record_push  = start || end_record || cut;

  always_comb begin
    if (start) begin
      record_kind = end_record ? 2'd1 : 2'd0;
    end else if (cut || advance_only) begin
      record_kind = 2'd3;
    end else begin
      record_kind = 2'd2;
    end
  end

  assign record_data = {record_kind, lost ? address - 11'd1 : address, fe_wedge && end_record, lost && !advance_only};

  // Register the word
  logic       word_clk;
  logic [3:0] bank_select;

  fst_clock_gate u_word_gate (
    .clk        (rclk),
    .enable     (fe_valid),
    .test_enable(scan_en),
    .gclk       (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_data <= fe_data;
    write_row  <= address[10:2];
  end

  assign bank_select = 4'b0001 << address[1:0];

  always_ff @(posedge rclk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      write_en <= '0;
    end else begin
      write_en <= take ? bank_select : 4'b0000;
    end
  end

  // Count written words
  for (genvar b = 0; b < 4; b++) begin : g_fill
    always_ff @(posedge rclk or negedge r_rst_n) begin
      if (!r_rst_n) begin
        fill_count[b] <= '0;
      end else if (stop) begin
        fill_count[b] <= '0;
      end else if (write_en[b]) begin
        fill_count[b] <= fill_count[b] + 1'b1;
      end
    end

    // Publish the count half a cycle early
    // The Gray copy changes on the falling edge within the cycle in which
    // write_en is set, half an rclk before the macro takes the address and
    // a whole rclk before it writes. The reader's read of the word comes at
    // least four dclk edges after the change, later than the write in every
    // zone, and the half cycle comes off the latency in the slow zones.
    always_ff @(negedge rclk or negedge r_rst_n) begin
      if (!r_rst_n) begin
        fill_gray[10*b +: 10] <= '0;
      end else if (stop) begin
        fill_gray[10*b +: 10] <= '0;
      end else if (write_en[b]) begin
        fill_gray[10*b +: 10] <= to_gray(fill_count[b] + 1'b1);
      end
    end
  end

  // Push split states
  // A split state goes from the pins into its FIFO on the edge that would
  // register it, and one that finds the FIFO full is dropped and reported.
  assign split_push = ts_valid && !stop;
  assign split_data = {ts_phase, ts_gain, ts_sector, ts_frag};

  always_ff @(posedge rclk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      split_lost_toggle <= 1'b0;
    end else if (split_push && split_full) begin
      split_lost_toggle <= !split_lost_toggle;
    end
  end

endmodule
