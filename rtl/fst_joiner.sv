// Fragment joiner

module fst_joiner #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  scan_en,
  input  logic                  jc_valid,
  output logic                  jc_ready,
  input  logic [9:0]            jc_phase,
  input  logic [9:0]            jc_gain,
  input  logic [15:0]           jc_sector,
  input  logic [2:0]            jc_frag,
  input  logic [2:0]            jw_count,
  input  logic [255:0]          jw_data,
  input  logic [3:0]            jw_first,
  input  logic [3:0]            jw_last,
  input  logic [3:0]            jw_abort,
  output logic [4:0]            jq_space,
  input  logic [32*TAPS*10-1:0] coef,
  output logic                  ow_valid,
  input  logic                  ow_ready,
  output logic [63:0]           ow_data,
  output logic [3:0]            ow_count,
  output logic [7:0]            ow_frag_start,
  output logic [7:0]            ow_sector_start,
  output logic [15:0]           ow_sector,
  output logic                  ow_abort
);

  localparam int DEPTH = 12;
  localparam int LEAD  = TAPS / 2 - 1;
  localparam int SPAN  = 8 + TAPS - 1;
  localparam int ROW   = TAPS * 10;

  function automatic logic [3:0] wrap(input logic [4:0] index);
    return (index >= 5'(DEPTH)) ? 4'(index - 5'(DEPTH)) : index[3:0];
  endfunction

  // Word of the window that holds a sample index, capped at the window
  function automatic logic [1:0] word_of(input logic signed [7:0] index, input logic [1:0] limit);
    if (index < 0) begin
      return 2'd0;
    end else if (index[6:3] > {2'd0, limit}) begin
      return limit;
    end else begin
      return index[4:3];
    end
  endfunction

  // Context records from setup
  logic                  ctx_valid;
  logic                  ctx_take;
  logic signed [4:0]     ctx_shift;
  logic [ROW-1:0]        ctx_row;
  logic [11:0]           ctx_factor;
  logic [15:0]           ctx_sector;
  logic                  ctx_first;

  // Word queue
  logic [63:0]           queue_data [DEPTH];
  logic [DEPTH-1:0]      queue_last;
  logic [DEPTH-1:0]      queue_abort;
  logic [3:0]            head;
  logic [3:0]            fill;
  logic [3:0]            tail;
  logic [2:0]            pop;
  logic [3:0]            fill_next;
  logic [5:0]            present;
  logic [5:0]            last_at;
  logic [5:0]            abort_at;
  logic [63:0]           word_at [6];
  logic [3:0]            arrival [6];

  // Context A, the fragment being emitted
  logic                  a_valid;
  logic                  a_fresh;
  logic                  a_first;
  logic signed [7:0]     a_center;
  logic [ROW-1:0]        a_row;
  logic [11:0]           a_factor;
  logic [15:0]           a_sector;

  // Context B, the next fragment
  logic                  b_valid;
  logic                  b_first;
  logic signed [4:0]     b_shift;
  logic [ROW-1:0]        b_row;
  logic [11:0]           b_factor;
  logic [15:0]           b_sector;

  // Word decision
  logic signed [7:0]     a_base;
  logic signed [7:0]     a_left;
  logic [1:0]            a_need;
  logic [1:0]            a_last;
  logic                  a_end_seen;
  logic                  a_ends;
  logic                  a_ready;
  logic [3:0]            a_lanes;
  logic signed [7:0]     a_span;
  logic signed [7:0]     b_base;
  logic signed [7:0]     b_left;
  logic [1:0]            b_need;
  logic [1:0]            b_last;
  logic                  b_end_seen;
  logic                  b_cont;
  logic [2:0]            b_start;
  logic [3:0]            b_present;
  logic [3:0]            b_last_at;
  logic                  join_b;
  logic                  advance;
  logic                  emit;
  logic                  retire;
  logic                  promote;
  logic signed [7:0]     next_shift;
  logic signed [7:0]     step;
  logic [1:0]            extra;
  logic signed [7:0]     center_next;
  logic                  fresh_next;

  // Word fields
  logic [3:0]            word_count;
  logic [3:0]            word_split;
  logic [7:0]            word_frag_start;
  logic [7:0]            word_sector_start;
  logic                  word_abort;
  logic [4*64-1:0]       a_words;
  logic [4*64-1:0]       b_words;
  logic [SPAN*8-1:0]     a_samples;
  logic [SPAN*8-1:0]     b_samples;

  // Pipeline
  logic                  gclk;
  logic                  s1_valid;
  logic                  s2_valid;
  logic                  s3_valid;
  logic                  s4_valid;
  logic [SPAN*8-1:0]     s1_a_samples;
  logic [SPAN*8-1:0]     s1_b_samples;
  logic [ROW-1:0]        s1_a_row;
  logic [ROW-1:0]        s1_b_row;
  logic [11:0]           s1_a_factor;
  logic [11:0]           s1_b_factor;
  logic [11:0]           s2_a_factor;
  logic [11:0]           s2_b_factor;
  logic [11:0]           s3_a_factor;
  logic [11:0]           s3_b_factor;
  logic [3:0]            s1_split;
  logic [3:0]            s2_split;
  logic [3:0]            s3_split;
  logic [3:0]            s1_count;
  logic [3:0]            s2_count;
  logic [3:0]            s3_count;
  logic [3:0]            s4_count;
  logic [7:0]            s1_frag_start;
  logic [7:0]            s2_frag_start;
  logic [7:0]            s3_frag_start;
  logic [7:0]            s4_frag_start;
  logic [7:0]            s1_sector_start;
  logic [7:0]            s2_sector_start;
  logic [7:0]            s3_sector_start;
  logic [7:0]            s4_sector_start;
  logic [15:0]           s1_sector;
  logic [15:0]           s2_sector;
  logic [15:0]           s3_sector;
  logic [15:0]           s4_sector;
  logic                  s1_abort;
  logic                  s2_abort;
  logic                  s3_abort;
  logic                  s4_abort;
  logic [TAPS*8-1:0]     lane_samples [8];
  logic [ROW-1:0]        lane_coefs   [8];

  fst_fragment_setup #(
    .TAPS (TAPS)
  ) u_setup (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .jc_valid   (jc_valid),
    .jc_ready   (jc_ready),
    .jc_phase   (jc_phase),
    .jc_gain    (jc_gain),
    .jc_sector  (jc_sector),
    .jc_frag    (jc_frag),
    .coef       (coef),
    .ctx_valid  (ctx_valid),
    .ctx_take   (ctx_take),
    .ctx_shift  (ctx_shift),
    .ctx_row    (ctx_row),
    .ctx_factor (ctx_factor),
    .ctx_sector (ctx_sector),
    .ctx_first  (ctx_first)
  );

  // Look at the first six entries, queue first, then the arriving words
  // Words are taken from the transport register in the cycle they arrive,
  // so that the queue write adds no cycle to the latency.
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      arrival[i] = 4'(i) - fill;
      if (fill > 4'(i)) begin
        present[i]  = 1'b1;
        last_at[i]  = queue_last[wrap(5'(head) + 5'(i))];
        abort_at[i] = queue_abort[wrap(5'(head) + 5'(i))];
        word_at[i]  = queue_data[wrap(5'(head) + 5'(i))];
      end else begin
        present[i]  = arrival[i] < 4'(jw_count);
        last_at[i]  = present[i] && jw_last[arrival[i][1:0]];
        abort_at[i] = jw_abort[arrival[i][1:0]];
        word_at[i]  = jw_data[64*arrival[i][1:0] +: 64];
      end
    end
  end

  // Decide how much of A and B the next word holds
  always_comb begin
    a_base = a_center - 8'(LEAD);
    a_need = word_of((a_base + 8'(SPAN - 1) > a_center + 8'sd8) ? a_base + 8'(SPAN - 1) : a_center + 8'sd8, 2'd3);

    a_end_seen = 1'b0;
    a_last     = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (last_at[i]) begin
        a_end_seen = 1'b1;
        a_last     = 2'(i);
      end
    end

    // A fragment that its shift runs past still gives one sample
    a_left = {3'd0, a_last, 3'd0} + 8'sd8 - a_center;
    if (a_fresh && a_left < 8'sd1) begin
      a_left = 8'sd1;
    end
    a_ends  = a_end_seen && a_left <= 8'sd8;
    a_lanes = a_ends ? a_left[3:0] : 4'd8;
    a_span  = {4'd0, a_lanes};
    a_ready = a_valid && (a_end_seen || present[3'(a_need)]);

    // The centre of A stays at or below 15, so A ends only in its first two
    // words and B starts in entry 1 or 2.
    b_start = a_last[0] ? 3'd2 : 3'd1;
    for (int k = 0; k < 4; k++) begin
      b_present[k] = present[b_start + 3'(k)];
      b_last_at[k] = last_at[b_start + 3'(k)];
    end
    b_base = 8'(b_shift) - 8'(LEAD);
    b_need = word_of((b_base + 8'(SPAN - 1) > 8'(b_shift) + 8'sd8) ? b_base + 8'(SPAN - 1) - a_span : 8'(b_shift) + 8'sd8 - a_span, 2'd3);

    b_end_seen = 1'b0;
    b_last     = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (b_last_at[k]) begin
        b_end_seen = 1'b1;
        b_last     = 2'(k);
      end
    end
    b_left = {3'd0, b_last, 3'd0} + 8'sd8 - 8'(b_shift);
    b_cont = !b_end_seen || b_left > 8'sd8 - a_span;
    join_b = a_ends && a_lanes != 4'd8 && b_valid && (b_end_seen || b_present[b_need]) && b_cont;
  end

  assign advance = !ow_valid || ow_ready;
  assign emit    = a_ready && advance;
  assign retire  = emit && a_ends;
  assign promote = retire || !a_valid;

  // Next position of A and the words it frees
  always_comb begin
    next_shift  = b_valid ? 8'(b_shift) : 8'(ctx_shift);
    pop         = 3'd0;
    center_next = a_center;
    fresh_next  = a_fresh;
    step        = '0;
    extra       = 2'd0;
    if (emit && !a_ends) begin
      step = a_center + 8'sd8;
      if (step - 8'(LEAD) >= 8'sd0) begin
        extra = 2'(8'(step - 8'(LEAD)) >> 3);
      end
      pop         = 3'(extra);
      center_next = step - {3'd0, extra, 3'd0};
      fresh_next  = 1'b0;
    end else if (emit && join_b) begin
      // B's unused head words go with A's words
      step = 8'(b_shift) + 8'sd8 - a_span;
      if (step - 8'(LEAD) >= 8'sd0) begin
        extra = 2'(8'(step - 8'(LEAD)) >> 3);
      end
      pop         = b_start + 3'(extra);
      center_next = step - {3'd0, extra, 3'd0};
      fresh_next  = 1'b0;
    end else if (promote) begin
      pop         = retire ? b_start : 3'd0;
      center_next = next_shift;
      fresh_next  = 1'b1;
    end
  end

  assign ctx_take = ctx_valid && (promote || !b_valid);

  // Fields of the word
  always_comb begin
    word_count        = join_b ? 4'd8 : a_lanes;
    word_split        = join_b ? a_lanes : 4'd8;
    word_frag_start   = {7'd0, a_fresh};
    word_sector_start = {7'd0, a_fresh && a_first};
    if (join_b) begin
      word_frag_start[a_lanes[2:0]]   = 1'b1;
      word_sector_start[a_lanes[2:0]] = b_first;
    end
    word_abort = a_ends && abort_at[3'(a_last)];
  end

  // Contexts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid  <= 1'b0;
      a_fresh  <= 1'b0;
      a_center <= '0;
      b_valid  <= 1'b0;
    end else if (flush) begin
      a_valid  <= 1'b0;
      a_fresh  <= 1'b0;
      a_center <= '0;
      b_valid  <= 1'b0;
    end else begin
      a_center <= center_next;
      a_fresh  <= fresh_next;
      if (promote) begin
        a_valid <= b_valid || ctx_valid;
        b_valid <= b_valid && ctx_valid;
      end else if (!b_valid) begin
        b_valid <= ctx_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (promote && b_valid) begin
      a_first  <= b_first;
      a_row    <= b_row;
      a_factor <= b_factor;
      a_sector <= b_sector;
    end else if (promote) begin
      a_first  <= ctx_first;
      a_row    <= ctx_row;
      a_factor <= ctx_factor;
      a_sector <= ctx_sector;
    end
    if (ctx_take && (b_valid || !promote)) begin
      b_first  <= ctx_first;
      b_shift  <= ctx_shift;
      b_row    <= ctx_row;
      b_factor <= ctx_factor;
      b_sector <= ctx_sector;
    end
  end

  // Queue pointers and the space register
  // Arriving words are always written, even those popped in the same cycle.
  assign tail      = wrap(5'(head) + 5'(fill));
  assign fill_next = fill + 4'(jw_count) - 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head     <= '0;
      fill     <= '0;
      jq_space <= 5'(DEPTH);
    end else if (flush) begin
      head     <= '0;
      fill     <= '0;
      jq_space <= 5'(DEPTH);
    end else begin
      head     <= wrap(5'(head) + 5'(pop));
      fill     <= fill_next;
      jq_space <= 5'(DEPTH) - 5'(fill_next);
    end
  end

  // Write the incoming words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_last  <= '0;
      queue_abort <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (3'(e) < jw_count) begin
          queue_last[wrap(5'(tail) + 5'(e))]  <= jw_last[e];
          queue_abort[wrap(5'(tail) + 5'(e))] <= jw_abort[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (3'(e) < jw_count) begin
        queue_data[wrap(5'(tail) + 5'(e))] <= jw_data[64*e +: 64];
      end
    end
  end

  // Sample windows of A and B
  assign a_words = {word_at[3], word_at[2], word_at[1], word_at[0]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      b_words[64*k +: 64] = word_at[b_start + 3'(k)];
    end
  end

  fst_joiner_window #(
    .TAPS  (TAPS),
    .WORDS (4)
  ) u_window_a (
    .words     (a_words),
    .end_seen  (a_end_seen),
    .last_word (a_last),
    .base      (a_base),
    .samples   (a_samples)
  );

  fst_joiner_window #(
    .TAPS  (TAPS),
    .WORDS (4)
  ) u_window_b (
    .words     (b_words),
    .end_seen  (b_end_seen),
    .last_word (b_last),
    .base      (b_base),
    .samples   (b_samples)
  );

  // Gate the datapath while the output stage holds a word
  fst_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      ow_valid <= 1'b0;
    end else if (flush) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      ow_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= emit;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      ow_valid <= s4_valid;
    end
  end

  // Stage 1: windows and word fields
  always_ff @(posedge gclk) begin
    s1_a_samples    <= a_samples;
    s1_b_samples    <= b_samples;
    s1_a_row        <= a_row;
    s1_b_row        <= b_row;
    s1_a_factor     <= a_factor;
    s1_b_factor     <= b_factor;
    s1_split        <= word_split;
    s1_count        <= word_count;
    s1_frag_start   <= word_frag_start;
    s1_sector_start <= word_sector_start;
    s1_sector       <= a_sector;
    s1_abort        <= word_abort;
  end

  // Pick each lane's taps from A or from B
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane_coefs[j] = (4'(j) < s1_split) ? s1_a_row : s1_b_row;
      for (int t = 0; t < TAPS; t++) begin
        lane_samples[j][8*t +: 8] = s1_a_samples[8*(j+t) +: 8];
        for (int k = 1; k <= j; k++) begin
          if (s1_split == 4'(k)) begin
            lane_samples[j][8*t +: 8] = s1_b_samples[8*(j+t-k) +: 8];
          end
        end
      end
    end
  end

  // Stages 2 to 4: word fields follow the lanes
  always_ff @(posedge gclk) begin
    s2_a_factor     <= s1_a_factor;
    s2_b_factor     <= s1_b_factor;
    s2_split        <= s1_split;
    s2_count        <= s1_count;
    s2_frag_start   <= s1_frag_start;
    s2_sector_start <= s1_sector_start;
    s2_sector       <= s1_sector;
    s2_abort        <= s1_abort;
    s3_a_factor     <= s2_a_factor;
    s3_b_factor     <= s2_b_factor;
    s3_split        <= s2_split;
    s3_count        <= s2_count;
    s3_frag_start   <= s2_frag_start;
    s3_sector_start <= s2_sector_start;
    s3_sector       <= s2_sector;
    s3_abort        <= s2_abort;
    s4_count        <= s3_count;
    s4_frag_start   <= s3_frag_start;
    s4_sector_start <= s3_sector_start;
    s4_sector       <= s3_sector;
    s4_abort        <= s3_abort;
    ow_count        <= s4_count;
    ow_frag_start   <= s4_frag_start;
    ow_sector_start <= s4_sector_start;
    ow_sector       <= s4_sector;
    ow_abort        <= s4_abort;
  end

  // Lanes
  for (genvar j = 0; j < 8; j++) begin : g_lane
    fst_lane #(
      .TAPS (TAPS)
    ) u_lane (
      .clk     (gclk),
      .samples (lane_samples[j]),
      .coefs   (lane_coefs[j]),
      .factor  ((4'(j) < s3_split) ? s3_a_factor : s3_b_factor),
      .keep    (4'(j) < s4_count),
      .result  (ow_data[8*j +: 8])
    );
  end

endmodule
