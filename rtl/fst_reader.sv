// Fragment reader

module fst_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         clear,
  input  logic [15:0]  timeout,

  input  logic         d_rec_valid,
  output logic         d_rec_ready,
  input  logic         d_rec_end,
  input  logic         d_rec_close,
  input  logic         d_rec_advance,
  input  logic [10:0]  d_rec_addr,
  input  logic         d_rec_wedge,
  input  logic         d_rec_abort,

  input  logic         release_valid,
  output logic         release_take,
  input  logic [9:0]   release_phase,
  input  logic [9:0]   release_gain,
  input  logic [15:0]  release_sector,
  input  logic [2:0]   release_frag,
  output logic         advance,
  output logic         advance_wedge,

  input  logic [39:0]  d_fill,
  output logic [39:0]  d_read_count,
  output logic [3:0]   d_rd_en,
  output logic [35:0]  d_rd_row,
  input  logic [255:0] d_rd_data,

  output logic         jc_valid,
  input  logic         jc_ready,
  output logic [9:0]   jc_phase,
  output logic [9:0]   jc_gain,
  output logic [15:0]  jc_sector,
  output logic [2:0]   jc_frag,
  output logic [2:0]   jw_count,
  output logic [255:0] jw_data,
  output logic [3:0]   jw_first,
  output logic [3:0]   jw_last,
  output logic [3:0]   jw_abort,
  input  logic [4:0]   jq_space,

  output logic         waiting,
  output logic         timeout_event
);

  // Read position
  logic [10:0] word_address;
  logic [9:0]  next_row [4];

  // Current fragment (A) and the one after it (B)
  logic        a_busy;
  logic        a_first;
  logic        a_void;
  logic        a_end_known;
  logic [10:0] a_end;
  logic        a_abort;
  logic        b_busy;
  logic        b_void;
  logic        b_end_known;
  logic [10:0] b_end;
  logic        b_abort;
  logic [10:0] b_last_offset;
  logic        split_pending;

  // Timeout
  logic [15:0] wait_count;
  logic [16:0] wait_next;
  logic        stopped;

  // Pipeline towards the joiner
  logic [4:0]  in_flight;
  logic [2:0]  stage_count [3];
  logic [1:0]  stage_bank  [3];
  logic [3:0]  stage_first [3];
  logic [3:0]  stage_last  [3];
  logic [3:0]  stage_abort [3];

  // Find written words
  // The fill counts arrive late, so bank_ready feeds the issue logic only
  // through the masks below and never through a mux on word_address.
  logic [3:0] bank_ready;
  logic [1:0] bank_entry [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank_ready
    assign bank_ready[b] = d_fill[10*b +: 10] != next_row[b];
    assign bank_entry[b] = 2'(b) - word_address[1:0];
  end

  // Keep within the joiner queue
  logic [5:0] space_left;
  logic [3:0] room;

  assign space_left = {1'b0, jq_space} - {1'b0, in_flight};

  for (genvar k = 0; k < 4; k++) begin : g_room
    assign room[k] = !space_left[5] && space_left[4:0] > 5'(k);
  end

  // Distrust an end record that waited behind a start record
  // A record is visible one cycle before any word after it only from the
  // cycle in which it enters the FIFO. An end record that reaches the head
  // while records were already queued may have been there for long, and
  // the words past its end may be written, so the fragment that it closes
  // issues nothing until the record has been taken.
  logic record_seen;
  logic end_stale;

  assign end_stale = d_rec_valid && d_rec_end && d_rec_close && record_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_seen <= 1'b0;
    end else if (clear) begin
      record_seen <= 1'b0;
    end else begin
      record_seen <= d_rec_valid;
    end
  end

  // Contexts already with the joiner
  // Only the newest fragment can be without its split state or have its
  // context still in jc_*, and its words wait until the context has left.
  // jc_ready is kept out of the issue logic to keep that path short.
  logic newest_held;
  logic a_ready;
  logic b_ready;

  assign a_ready = a_busy && !(newest_held && !b_busy) && !(end_stale && !b_busy);
  assign b_ready = b_busy && !newest_held && !end_stale;

  // Place fragment ends in the group
  // A fragment keeps no word only when its first word was lost, which its
  // start record tells. Its addresses cannot: a last address one before the
  // first stands for no words or for 2,048.
  logic [10:0] a_offset;
  logic        a_empty;
  logic        b_empty;
  logic [3:0]  a_last;
  logic [3:0]  b_last;
  logic [3:0]  past_a;
  logic [3:0]  past_b;

  assign a_offset = a_end - word_address;
  assign a_empty  = a_end_known && a_void;
  assign b_empty  = b_end_known && b_void;

  for (genvar k = 0; k < 4; k++) begin : g_last
    assign a_last[k] = a_end_known && a_offset == 11'(k);
  end

  assign past_a[0] = 1'b0;
  assign past_a[1] = a_last[0];
  assign past_a[2] = |a_last[1:0];
  assign past_a[3] = |a_last[2:0];
  assign b_last[0] = 1'b0;
  assign b_last[1] = b_end_known && a_last[0] && b_last_offset == 11'd0;
  assign b_last[2] = b_end_known && ((a_last[0] && b_last_offset == 11'd1) || (a_last[1] && b_last_offset == 11'd0));
  assign b_last[3] = b_end_known && ((a_last[0] && b_last_offset == 11'd2) || (a_last[1] && b_last_offset == 11'd1) || (a_last[2] && b_last_offset == 11'd0));
  assign past_b[0] = 1'b0;
  assign past_b[1] = b_last[0];
  assign past_b[2] = |b_last[1:0];
  assign past_b[3] = |b_last[2:0];

  // Choose the words of this cycle
  // A fragment whose every word was lost to an overflow has no address. It
  // goes out as one entry with no read, marked first, last and abort, so
  // that the joiner can close its context.
  logic [3:0] entry_ok;
  logic [3:0] entry_run;
  logic [3:0] entry_ready [4];
  logic [3:0] issue;
  logic       empty_issue;
  logic [4:0] issue_size;
  logic [2:0] issue_count;
  logic [3:0] bank_issue;

  for (genvar k = 0; k < 4; k++) begin : g_entry_ok
    assign entry_ok[k] = room[k] && !hold && !a_empty && (past_a[k] ? b_ready && !b_empty && !past_b[k] : a_ready);
  end

  assign entry_run[0] = entry_ok[0];
  assign entry_run[1] = entry_ok[1] && entry_run[0];
  assign entry_run[2] = entry_ok[2] && entry_run[1];
  assign entry_run[3] = entry_ok[3] && entry_run[2];

  // Require every bank up to the entry
  for (genvar k = 0; k < 4; k++) begin : g_issue
    for (genvar b = 0; b < 4; b++) begin : g_mask
      assign entry_ready[k][b] = bank_ready[b] || {1'b0, bank_entry[b]} > 3'(k);
    end

    assign issue[k] = entry_run[k] && &entry_ready[k];
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_issue
    logic [3:0] ready_before;

    for (genvar c = 0; c < 4; c++) begin : g_mask
      assign ready_before[c] = bank_ready[c] || bank_entry[c] > bank_entry[b];
    end

    assign bank_issue[b] = entry_run[bank_entry[b]] && &ready_before;
  end

  assign empty_issue = a_empty && a_ready && room[0] && !hold;

  // Decode the issue count
  assign issue_size[0] = !issue[0];
  assign issue_size[1] = issue[0] && !issue[1];
  assign issue_size[2] = issue[1] && !issue[2];
  assign issue_size[3] = issue[2] && !issue[3];
  assign issue_size[4] = issue[3];

  always_comb begin
    issue_count = '0;
    for (int n = 1; n < 5; n++) begin
      issue_count = issue_count | ({3{issue_size[n]}} & 3'(n));
    end
  end

  // Flag the entries
  logic [3:0] group_first;
  logic [3:0] group_last;
  logic [3:0] group_abort;
  logic [2:0] group_count;
  logic       a_done;
  logic       b_done;
  logic       b_started;

  assign group_first = empty_issue ? 4'b0001 : issue & {a_last[2:0], a_first};
  assign group_last  = empty_issue ? 4'b0001 : issue & (a_last | b_last);
  assign group_abort = empty_issue ? {3'b000, a_abort} : issue & ((a_last & {4{a_abort}}) | (b_last & {4{b_abort}}));
  assign group_count = empty_issue ? 3'd1 : issue_count;

  assign a_done    = empty_issue || |(issue & a_last);
  assign b_done    = |(issue & b_last);
  assign b_started = |(issue & past_a);

  // Take records and split states
  // A start record is taken without waiting for its split state, which is
  // paired with it in a later cycle. A backlog then starts its drain with
  // the first start record already taken, and the end record can go in
  // the cycle of the release. A record that advances must never go before
  // the release, because the advance would move the table past the key.
  // An end record of a cut fragment closes it without an advance, so it
  // goes at once.
  logic release_ok;
  logic start_pop;
  logic end_pop;
  logic close_pop;

  assign release_ok    = release_valid && (!jc_valid || jc_ready) && !hold && !stopped;
  assign start_pop     = d_rec_valid && !d_rec_end && !hold && !stopped && !b_busy && !split_pending;
  assign release_take  = release_ok && (split_pending || start_pop);
  assign end_pop       = d_rec_valid && d_rec_end && !hold && (!d_rec_advance || !split_pending || release_ok);
  assign close_pop     = end_pop && d_rec_close;
  assign d_rec_ready   = end_pop || start_pop;
  assign advance       = end_pop && d_rec_advance;
  assign advance_wedge = d_rec_wedge;

  // Next fragment state
  logic        a_busy_next;
  logic        a_first_next;
  logic        a_void_next;
  logic        a_end_known_next;
  logic [10:0] a_end_next;
  logic        a_abort_next;
  logic        b_busy_next;
  logic        b_void_next;
  logic        b_end_known_next;
  logic [10:0] b_end_next;
  logic        b_abort_next;
  logic [10:0] b_last_offset_next;

  always_comb begin
    a_busy_next        = a_busy;
    a_first_next       = a_first && !issue[0];
    a_void_next        = a_void;
    a_end_known_next   = a_end_known;
    a_end_next         = a_end;
    a_abort_next       = a_abort;
    b_busy_next        = b_busy;
    b_void_next        = b_void;
    b_end_known_next   = b_end_known;
    b_end_next         = b_end;
    b_abort_next       = b_abort;
    b_last_offset_next = b_last_offset;

    // Retire A and move B up
    if (a_done) begin
      a_busy_next      = b_busy && !b_done;
      a_first_next     = !b_started;
      a_void_next      = b_void;
      a_end_known_next = b_end_known;
      a_end_next       = b_end;
      a_abort_next     = b_abort;
      b_busy_next      = 1'b0;
      b_end_known_next = 1'b0;
    end

    // Close the newest fragment
    if (close_pop && b_busy_next) begin
      b_end_known_next   = 1'b1;
      b_end_next         = d_rec_addr;
      b_abort_next       = d_rec_abort;
      b_last_offset_next = d_rec_addr - a_end - 11'd1;
    end else if (close_pop) begin
      a_end_known_next = 1'b1;
      a_end_next       = d_rec_addr;
      a_abort_next     = d_rec_abort;
    end

    // Open a fragment
    if (start_pop && a_busy_next) begin
      b_busy_next      = 1'b1;
      b_void_next      = d_rec_abort;
      b_end_known_next = 1'b0;
    end else if (start_pop) begin
      a_busy_next      = 1'b1;
      a_first_next     = 1'b1;
      a_void_next      = d_rec_abort;
      a_end_known_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_busy        <= 1'b0;
      a_first       <= 1'b0;
      a_void        <= 1'b0;
      a_end_known   <= 1'b0;
      a_end         <= '0;
      a_abort       <= 1'b0;
      b_busy        <= 1'b0;
      b_void        <= 1'b0;
      b_end_known   <= 1'b0;
      b_end         <= '0;
      b_abort       <= 1'b0;
      b_last_offset <= '0;
    end else if (clear) begin
      a_busy        <= 1'b0;
      a_first       <= 1'b0;
      a_void        <= 1'b0;
      a_end_known   <= 1'b0;
      a_end         <= '0;
      a_abort       <= 1'b0;
      b_busy        <= 1'b0;
      b_void        <= 1'b0;
      b_end_known   <= 1'b0;
      b_end         <= '0;
      b_abort       <= 1'b0;
      b_last_offset <= '0;
    end else begin
      a_busy        <= a_busy_next;
      a_first       <= a_first_next;
      a_void        <= a_void_next;
      a_end_known   <= a_end_known_next;
      a_end         <= a_end_next;
      a_abort       <= a_abort_next;
      b_busy        <= b_busy_next;
      b_void        <= b_void_next;
      b_end_known   <= b_end_known_next;
      b_end         <= b_end_next;
      b_abort       <= b_abort_next;
      b_last_offset <= b_last_offset_next;
    end
  end

  // Hand the split state to the joiner
  // newest_held is jc_valid || split_pending kept in a flop of its own, so
  // that the issue logic sees one register.
  logic jc_valid_next;
  logic split_pending_next;

  always_comb begin
    jc_valid_next      = jc_valid;
    split_pending_next = split_pending;
    if (release_take) begin
      jc_valid_next = 1'b1;
    end else if (jc_ready) begin
      jc_valid_next = 1'b0;
    end
    if (start_pop || release_take) begin
      split_pending_next = !release_take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jc_valid      <= 1'b0;
      split_pending <= 1'b0;
      newest_held   <= 1'b0;
    end else if (clear) begin
      jc_valid      <= 1'b0;
      split_pending <= 1'b0;
      newest_held   <= 1'b0;
    end else begin
      jc_valid      <= jc_valid_next;
      split_pending <= split_pending_next;
      newest_held   <= jc_valid_next || split_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (release_take) begin
      jc_phase  <= release_phase;
      jc_gain   <= release_gain;
      jc_sector <= release_sector;
      jc_frag   <= release_frag;
    end
  end

  // Prepare the next read position
  // Every sum is formed from registers alone, and the issue decode only
  // selects among them.
  logic [10:0] address_step [5];
  logic [10:0] word_address_next;
  logic [9:0]  row_step [4];

  always_comb begin
    word_address_next = '0;
    for (int n = 0; n < 5; n++) begin
      address_step[n]   = word_address + 11'(n);
      word_address_next = word_address_next | ({11{issue_size[n]}} & address_step[n]);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_row_step
    assign row_step[b] = next_row[b] + 10'd1;
  end

  // Issue reads
  // A row counts as freed on the edge at which its macro samples the read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_address <= '0;
      d_rd_en      <= '0;
      d_rd_row     <= '0;
      d_read_count <= '0;
      for (int b = 0; b < 4; b++) begin
        next_row[b] <= '0;
      end
    end else if (clear) begin
      word_address <= '0;
      d_rd_en      <= '0;
      d_rd_row     <= '0;
      d_read_count <= '0;
      for (int b = 0; b < 4; b++) begin
        next_row[b] <= '0;
      end
    end else begin
      word_address <= word_address_next;
      d_rd_en      <= bank_issue;
      for (int b = 0; b < 4; b++) begin
        d_rd_row[9*b +: 9]      <= next_row[b][8:0];
        d_read_count[10*b +: 10] <= next_row[b];
        next_row[b]             <= bank_issue[b] ? row_step[b] : next_row[b];
      end
    end
  end

  // Count the words in flight
  logic [4:0] flight_base;
  logic [4:0] in_flight_next;

  assign flight_base = in_flight - 5'(jw_count);

  always_comb begin
    in_flight_next = empty_issue ? flight_base + 5'd1 : '0;
    for (int n = 0; n < 5; n++) begin
      in_flight_next = in_flight_next | ({5{issue_size[n] && !empty_issue}} & (flight_base + 5'(n)));
    end
  end

  // Follow the reads through the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      for (int s = 0; s < 3; s++) begin
        stage_count[s] <= '0;
        stage_bank[s]  <= '0;
        stage_first[s] <= '0;
        stage_last[s]  <= '0;
        stage_abort[s] <= '0;
      end
    end else if (clear) begin
      in_flight <= '0;
      for (int s = 0; s < 3; s++) begin
        stage_count[s] <= '0;
        stage_bank[s]  <= '0;
        stage_first[s] <= '0;
        stage_last[s]  <= '0;
        stage_abort[s] <= '0;
      end
    end else begin
      in_flight      <= in_flight_next;
      stage_count[0] <= group_count;
      stage_bank[0]  <= word_address[1:0];
      stage_first[0] <= group_first;
      stage_last[0]  <= group_last;
      stage_abort[0] <= group_abort;
      for (int s = 1; s < 3; s++) begin
        stage_count[s] <= stage_count[s-1];
        stage_bank[s]  <= stage_bank[s-1];
        stage_first[s] <= stage_first[s-1];
        stage_last[s]  <= stage_last[s-1];
        stage_abort[s] <= stage_abort[s-1];
      end
    end
  end

  // Carry the words to the joiner in address order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jw_count <= '0;
      jw_first <= '0;
      jw_last  <= '0;
      jw_abort <= '0;
    end else if (clear) begin
      jw_count <= '0;
      jw_first <= '0;
      jw_last  <= '0;
      jw_abort <= '0;
    end else begin
      jw_count <= stage_count[2];
      jw_first <= stage_first[2];
      jw_last  <= stage_last[2];
      jw_abort <= stage_abort[2];
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_transport
    logic [1:0] bank;

    assign bank = stage_bank[2] + 2'(e);

    always_ff @(posedge clk) begin
      jw_data[64*e +: 64] <= d_rd_data[64*bank +: 64];
    end
  end

  // Time out on a missing split state
  assign waiting       = (split_pending || (d_rec_valid && !d_rec_end)) && !release_valid && !hold;
  assign wait_next     = {1'b0, wait_count} + 17'd1;
  assign timeout_event = waiting && !stopped && timeout != 16'd0 && wait_next >= {1'b0, timeout};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      stopped    <= 1'b0;
    end else if (clear) begin
      wait_count <= '0;
      stopped    <= 1'b0;
    end else begin
      if (timeout_event) begin
        stopped <= 1'b1;
      end
      if (waiting && !stopped) begin
        wait_count <= wait_next[15:0];
      end else if (!waiting) begin
        wait_count <= '0;
      end
    end
  end

endmodule
