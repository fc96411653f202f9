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

  // Word queue, entry 0 first
  logic [63:0]           queue_data [DEPTH];
  logic                  queue_enable;
  logic                  queue_clk;
  logic [DEPTH-1:0]      queue_last;
  logic [DEPTH-1:0]      queue_abort;
  logic [3:0]            fill;
  logic [2:0]            pop;
  logic [3:0]            fill_next;
  logic [DEPTH-1:0]      queue_held;
  logic [3:0]            arrival_lane [DEPTH];
  logic [3:0]            jw_valid;
  logic [63:0]           stream_data [DEPTH];
  logic [DEPTH-1:0]      stream_last;
  logic [DEPTH-1:0]      stream_abort;
  logic [DEPTH-1:0]      stream_present;
  logic [5:0]            present;
  logic [5:0]            last_at;
  logic [5:0]            abort_at;
  logic [63:0]           word_at [6];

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

  // Context C, the fragment after B
  logic                  c_valid;
  logic                  c_first;
  logic signed [4:0]     c_shift;
  logic [ROW-1:0]        c_row;
  logic [11:0]           c_factor;
  logic [15:0]           c_sector;

  // Word decision
  logic signed [7:0]     a_base;
  logic signed [7:0]     a_left;
  logic [1:0]            a_need;
  logic [1:0]            a_last;
  logic                  a_end_seen;
  logic                  a_ends;
  logic                  a_ready;
  logic [3:0]            a_lanes;
  logic signed [7:0]     b_base;
  logic signed [7:0]     b_left;
  logic signed [7:0]     b_room;
  logic [1:0]            b_need;
  logic [1:0]            b_last;
  logic                  b_end_seen;
  logic                  b_ends;
  logic [2:0]            b_start;
  logic [3:0]            b_present;
  logic [3:0]            b_last_at;
  logic [3:0]            ab_lanes;
  logic signed [7:0]     a_left_options [2];
  logic signed [7:0]     b_base_options [2];
  logic signed [7:0]     b_room_options [2];
  logic [1:0]            b_need_options [2];
  logic signed [7:0]     b_left_near;
  logic signed [7:0]     b_left_far;
  logic signed [7:0]     c_base_options [2];
  logic signed [7:0]     c_room_options [2];
  logic [1:0]            c_need_options [2];
  logic signed [7:0]     c_base;
  logic signed [7:0]     c_left;
  logic signed [7:0]     c_room;
  logic [1:0]            c_need;
  logic [1:0]            c_last;
  logic                  c_end_seen;
  logic                  c_ends;
  logic                  c_ready;
  logic [2:0]            c_start;
  logic [2:0]            c_present;
  logic [2:0]            c_last_at;
  logic                  join_b;
  logic                  join_c;
  logic                  advance;
  logic                  emit;
  logic [1:0]            retired;
  logic                  promote;
  logic signed [7:0]     next_shift;
  logic signed [7:0]     step;
  logic [1:0]            extra;
  logic signed [7:0]     center_next;
  logic                  fresh_next;

  // Word fields
  logic [3:0]            word_count;
  logic [7:0]            word_past_a;
  logic [7:2]            word_past_b;
  logic [7:0]            word_frag_start;
  logic [7:0]            word_sector_start;
  logic                  word_abort;
  logic [4*64-1:0]       a_words;
  logic [4*64-1:0]       b_words;
  logic [3*64-1:0]       c_words;
  logic [SPAN*8-1:0]     a_samples;
  logic [SPAN*8-1:0]     b_samples;
  logic [SPAN*8-1:0]     c_samples;

  // Pipeline
  logic [4:0]            stage_enable;
  logic [4:0]            stage_clk;
  logic                  s1_valid;
  logic                  s2_valid;
  logic                  s3_valid;
  logic                  s4_valid;
  logic [SPAN*8-1:0]     s1_a_samples;
  logic [SPAN*8-1:0]     s1_b_samples;
  logic [SPAN*8-1:16]    s1_c_samples;
  logic [ROW-1:0]        s1_a_row;
  logic [ROW-1:0]        s1_b_row;
  logic [ROW-1:0]        s1_c_row;
  logic [11:0]           s1_a_factor;
  logic [11:0]           s1_b_factor;
  logic [11:0]           s1_c_factor;
  logic [11:0]           s2_a_factor;
  logic [11:0]           s2_b_factor;
  logic [11:0]           s2_c_factor;
  logic [11:0]           s3_a_factor;
  logic [11:0]           s3_b_factor;
  logic [11:0]           s3_c_factor;
  logic [7:0]            s1_past_a;
  logic [7:0]            s2_past_a;
  logic [7:0]            s3_past_a;
  logic [7:2]            s1_past_b;
  logic [7:2]            s2_past_b;
  logic [7:2]            s3_past_b;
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
  logic [11:0]           lane_factor  [8];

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

  // Line up the queue and the arriving words behind it
  // Words are taken from the transport register in the cycle they arrive,
  // so that the queue write adds no cycle to the latency. The queue shifts
  // down by the words popped, so entry i is always the i-th word. Each
  // entry has its own selects, decoded from the next fill count and
  // registered, so that no single fill register drives every bit of the queue.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      jw_valid[e] = 3'(e) < jw_count;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_held[i]) begin
        stream_present[i] = 1'b1;
        stream_last[i]    = queue_last[i];
        stream_abort[i]   = queue_abort[i];
        stream_data[i]    = queue_data[i];
      end else begin
        stream_present[i] = |(arrival_lane[i] & jw_valid);
        stream_last[i]    = |(arrival_lane[i] & jw_valid & jw_last);
        stream_abort[i]   = |(arrival_lane[i] & jw_abort);
        stream_data[i]    = '0;
        for (int e = 0; e < 4; e++) begin
          if (arrival_lane[i][e]) begin
            stream_data[i] = stream_data[i] | jw_data[64*e +: 64];
          end
        end
      end
    end
  end

  // Look at the first six words
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      present[i]  = stream_present[i];
      last_at[i]  = stream_last[i];
      abort_at[i] = stream_abort[i];
      word_at[i]  = stream_data[i];
    end
  end

  // Decide how much of A, B and C the next word holds
  // Each window base carries the lanes before its fragment, so that lane j
  // reads samples j to j + TAPS - 1 of whichever window it takes.
  always_comb begin
    a_base = a_center - 8'(LEAD);
    a_need = word_of(a_base + 8'(SPAN - 1), 2'd3);

    // Work out B's and C's bases for each place where A and B can end
    // The flags of the queue arrive late, so they only pick among sums
    // formed from the context registers.
    for (int w = 0; w < 2; w++) begin
      a_left_options[w] = 8'(8 * w + 8) - a_center;
      if (a_fresh && a_left_options[w] < 8'sd1) begin
        a_left_options[w] = 8'sd1;
      end
      b_base_options[w] = 8'(b_shift) - 8'(LEAD) - a_left_options[w];
      b_room_options[w] = 8'sd8 - a_left_options[w];
      b_need_options[w] = word_of(b_base_options[w] + 8'(SPAN - 1), 2'd3);
    end
    b_left_near = 8'sd8 - 8'(b_shift);
    if (b_left_near < 8'sd1) begin
      b_left_near = 8'sd1;
    end
    b_left_far = 8'sd16 - 8'(b_shift);
    if (b_left_far < 8'sd1) begin
      b_left_far = 8'sd1;
    end
    c_room_options[0] = 8'sd8 - a_left_options[0] - b_left_far;
    c_room_options[1] = 8'sd8 - a_left_options[0] - b_left_near;
    for (int w = 0; w < 2; w++) begin
      c_base_options[w] = 8'(c_shift) - 8'(LEAD) - 8'sd8 + c_room_options[w];
      c_need_options[w] = word_of(c_base_options[w] + 8'(SPAN - 1), 2'd2);
    end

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
    a_ready = a_valid && (a_end_seen || present[3'(a_need)]);

    // The centre of A stays at or below 15, so A ends only in its first two
    // words and B starts in entry 1 or 2.
    b_start = a_last[0] ? 3'd2 : 3'd1;
    for (int k = 0; k < 4; k++) begin
      b_present[k] = present[b_start + 3'(k)];
      b_last_at[k] = last_at[b_start + 3'(k)];
    end
    // B's sums hold only for an A that ends in entry 0 or 1, and B never
    // ends behind an A that ends later.
    b_base = b_base_options[a_last[0]];
    b_need = b_need_options[a_last[0]];
    b_room = b_room_options[a_last[0]];

    b_end_seen = 1'b0;
    b_last     = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (b_last_at[k]) begin
        b_end_seen = 1'b1;
        b_last     = 2'(k);
      end
    end
    b_left = {3'd0, b_last, 3'd0} + 8'sd8 - 8'(b_shift);
    if (b_left < 8'sd1) begin
      b_left = 8'sd1;
    end
    b_ends   = b_end_seen && !a_last[1] && b_left <= b_room;
    ab_lanes = b_ends ? 4'(a_left + b_left) : 4'd8;
    join_b   = a_ends && a_lanes != 4'd8 && b_valid && (b_end_seen || b_present[b_need]);

    // C follows a B that ends in entry 1 or 2. A B after a short A, which
    // starts in entry 2, happens only when the format rule is broken, and
    // then C waits for the next word. C's base and room therefore come from
    // the registers and the flag of entry 1 alone, ahead of A's and B's ends.
    c_start = last_at[1] ? 3'd2 : 3'd3;
    for (int k = 0; k < 3; k++) begin
      c_present[k] = present[c_start + 3'(k)];
      c_last_at[k] = last_at[c_start + 3'(k)];
    end
    c_room = c_room_options[last_at[1]];
    c_base = c_base_options[last_at[1]];
    c_need = c_need_options[last_at[1]];

    c_end_seen = 1'b0;
    c_last     = 2'd0;
    for (int k = 2; k >= 0; k--) begin
      if (c_last_at[k]) begin
        c_end_seen = 1'b1;
        c_last     = 2'(k);
      end
    end
    c_left = {3'd0, c_last, 3'd0} + 8'sd8 - 8'(c_shift);
    if (c_left < 8'sd1) begin
      c_left = 8'sd1;
    end
    c_ready = c_end_seen || (c_need == 2'd2 ? c_present[2] : c_present[{1'b0, c_need[0]}]);
    c_ends = c_end_seen && c_left <= c_room;
    join_c = join_b && b_ends && ab_lanes != 4'd8 && !a_last[0] && c_valid && c_ready;
  end

  assign advance = !ow_valid || ow_ready;
  assign emit    = a_ready && advance;
  assign promote = (emit && a_ends) || !a_valid;

  // Fragments that end in the word
  always_comb begin
    retired = 2'd0;
    if (emit && join_c && c_ends) begin
      retired = 2'd3;
    end else if (emit && join_b && b_ends) begin
      retired = 2'd2;
    end else if (emit && a_ends) begin
      retired = 2'd1;
    end
  end

  // Next position of A and the words it frees
  always_comb begin
    case (retired)
      2'd1:    next_shift = b_valid ? 8'(b_shift) : 8'(ctx_shift);
      2'd2:    next_shift = c_valid ? 8'(c_shift) : 8'(ctx_shift);
      default: next_shift = 8'(ctx_shift);
    endcase
    pop         = 3'd0;
    center_next = a_center;
    fresh_next  = a_fresh;
    step        = '0;
    extra       = 2'd0;
    if (emit && !a_ends) begin
      step = a_center + 8'sd8;
    end else if (emit && join_c && !c_ends) begin
      // B's words and C's unused head words go with A's words
      step = 8'(c_shift) + c_room;
    end else if (emit && join_b && !b_ends) begin
      // B's unused head words go with A's words
      step = 8'(b_shift) + b_room;
    end
    if (step - 8'(LEAD) >= 8'sd0) begin
      extra = 2'(8'(step - 8'(LEAD)) >> 3);
    end

    if (emit && !a_ends) begin
      pop         = 3'(extra);
      center_next = step - {3'd0, extra, 3'd0};
      fresh_next  = 1'b0;
    end else if (emit && join_c && !c_ends) begin
      pop         = c_start + 3'(extra);
      center_next = step - {3'd0, extra, 3'd0};
      fresh_next  = 1'b0;
    end else if (emit && join_b && !b_ends) begin
      pop         = b_start + 3'(extra);
      center_next = step - {3'd0, extra, 3'd0};
      fresh_next  = 1'b0;
    end else if (promote) begin
      case (retired)
        2'd3:    pop = c_start + 3'(c_last) + 3'd1;
        2'd2:    pop = b_start + 3'(b_last) + 3'd1;
        2'd1:    pop = b_start;
        default: pop = 3'd0;
      endcase
      center_next = next_shift;
      fresh_next  = 1'b1;
    end
  end

  // Contexts move up by the fragments retired, and setup fills the first free one
  assign ctx_take = ctx_valid && (retired != 2'd0 || !c_valid);

  // Fields of the word
  always_comb begin
    if (join_c) begin
      word_count = c_ends ? 4'(ab_lanes + 4'(c_left)) : 4'd8;
    end else if (join_b) begin
      word_count = ab_lanes;
    end else begin
      word_count = a_lanes;
    end
    for (int j = 0; j < 8; j++) begin
      word_past_a[j] = 4'(j) >= a_lanes;
    end
    for (int j = 2; j < 8; j++) begin
      word_past_b[j] = 4'(j) >= ab_lanes;
    end
    word_frag_start   = {7'd0, a_fresh};
    word_sector_start = {7'd0, a_fresh && a_first};
    if (join_b) begin
      word_frag_start[a_lanes[2:0]]   = 1'b1;
      word_sector_start[a_lanes[2:0]] = b_first;
    end
    if (join_c) begin
      word_frag_start[ab_lanes[2:0]]   = 1'b1;
      word_sector_start[ab_lanes[2:0]] = c_first;
    end
    word_abort = (a_ends && abort_at[3'(a_last)])
               || (join_b && b_ends && abort_at[b_start + 3'(b_last)])
               || (join_c && c_ends && abort_at[c_start + 3'(c_last)]);
  end

  // Contexts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid  <= 1'b0;
      a_fresh  <= 1'b0;
      a_center <= '0;
      b_valid  <= 1'b0;
      c_valid  <= 1'b0;
    end else if (flush) begin
      a_valid  <= 1'b0;
      a_fresh  <= 1'b0;
      a_center <= '0;
      b_valid  <= 1'b0;
      c_valid  <= 1'b0;
    end else begin
      a_center <= center_next;
      a_fresh  <= fresh_next;
      case (retired)
        2'd3: begin
          a_valid <= ctx_valid;
          b_valid <= 1'b0;
          c_valid <= 1'b0;
        end
        2'd2: begin
          a_valid <= c_valid || ctx_valid;
          b_valid <= c_valid && ctx_valid;
          c_valid <= 1'b0;
        end
        2'd1: begin
          a_valid <= b_valid || ctx_valid;
          b_valid <= c_valid || (b_valid && ctx_valid);
          c_valid <= c_valid && ctx_valid;
        end
        default: begin
          a_valid <= a_valid || ctx_valid;
          b_valid <= b_valid || (a_valid && ctx_valid);
          c_valid <= c_valid || (b_valid && ctx_valid);
        end
      endcase
    end
  end

  // Context fields, loaded where a slot may change hands
  always_ff @(posedge clk) begin
    case (retired)
      2'd0: begin
        if (!a_valid) begin
          a_first  <= ctx_first;
          a_row    <= ctx_row;
          a_factor <= ctx_factor;
          a_sector <= ctx_sector;
        end
        if (!b_valid) begin
          b_first  <= ctx_first;
          b_shift  <= ctx_shift;
          b_row    <= ctx_row;
          b_factor <= ctx_factor;
          b_sector <= ctx_sector;
        end
        if (!c_valid) begin
          c_first  <= ctx_first;
          c_shift  <= ctx_shift;
          c_row    <= ctx_row;
          c_factor <= ctx_factor;
          c_sector <= ctx_sector;
        end
      end
      2'd1: begin
        a_first  <= b_valid ? b_first : ctx_first;
        a_row    <= b_valid ? b_row : ctx_row;
        a_factor <= b_valid ? b_factor : ctx_factor;
        a_sector <= b_valid ? b_sector : ctx_sector;
        b_first  <= c_valid ? c_first : ctx_first;
        b_shift  <= c_valid ? c_shift : ctx_shift;
        b_row    <= c_valid ? c_row : ctx_row;
        b_factor <= c_valid ? c_factor : ctx_factor;
        b_sector <= c_valid ? c_sector : ctx_sector;
        c_first  <= ctx_first;
        c_shift  <= ctx_shift;
        c_row    <= ctx_row;
        c_factor <= ctx_factor;
        c_sector <= ctx_sector;
      end
      2'd2: begin
        a_first  <= c_valid ? c_first : ctx_first;
        a_row    <= c_valid ? c_row : ctx_row;
        a_factor <= c_valid ? c_factor : ctx_factor;
        a_sector <= c_valid ? c_sector : ctx_sector;
        b_first  <= ctx_first;
        b_shift  <= ctx_shift;
        b_row    <= ctx_row;
        b_factor <= ctx_factor;
        b_sector <= ctx_sector;
      end
      default: begin
        a_first  <= ctx_first;
        a_row    <= ctx_row;
        a_factor <= ctx_factor;
        a_sector <= ctx_sector;
      end
    endcase
  end

  // Fill count and the space register
  assign fill_next = fill + 4'(jw_count) - 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill     <= '0;
      jq_space <= 5'(DEPTH);
    end else if (flush) begin
      fill     <= '0;
      jq_space <= 5'(DEPTH);
    end else begin
      fill     <= fill_next;
      jq_space <= 5'(DEPTH) - 5'(fill_next);
    end
  end

  // Decode the next fill count for each entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_held[i]   <= 1'b0;
        arrival_lane[i] <= (i < 4) ? 4'(1 << i) : 4'd0;
      end
    end else if (flush) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_held[i]   <= 1'b0;
        arrival_lane[i] <= (i < 4) ? 4'(1 << i) : 4'd0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_held[i] <= fill_next > 4'(i);
        for (int e = 0; e < 4; e++) begin
          arrival_lane[i][e] <= fill_next + 4'(e) == 4'(i);
        end
      end
    end
  end

  // Shift the queue down by the words popped, taking in the arrivals
  // Entries at or above the new fill count are never read, so the ones that
  // would come from beyond the queue take its last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_last  <= '0;
      queue_abort <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (e + int'(pop) < DEPTH) begin
          queue_last[e]  <= stream_last[e + int'(pop)];
          queue_abort[e] <= stream_abort[e + int'(pop)];
        end else begin
          queue_last[e]  <= stream_last[DEPTH-1];
          queue_abort[e] <= stream_abort[DEPTH-1];
        end
      end
    end
  end

  // Clock the queue's data only when words arrive or leave
  // Words are popped only on emit, so the held entries keep their words in
  // every other cycle without arrivals. Entries at or above the fill count are
  // never read, and an entry joins the fill only in a cycle with arrivals.
  assign queue_enable = emit || jw_count != '0;

  fst_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (e + int'(pop) < DEPTH) begin
        queue_data[e] <= stream_data[e + int'(pop)];
      end else begin
        queue_data[e] <= stream_data[DEPTH-1];
      end
    end
  end

  // Sample windows of A, B and C
  assign a_words = {word_at[3], word_at[2], word_at[1], word_at[0]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      b_words[64*k +: 64] = word_at[b_start + 3'(k)];
    end
    for (int k = 0; k < 3; k++) begin
      c_words[64*k +: 64] = word_at[c_start + 3'(k)];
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

  fst_joiner_window #(
    .TAPS  (TAPS),
    .WORDS (3)
  ) u_window_c (
    .words     (c_words),
    .end_seen  (c_end_seen),
    .last_word (c_last),
    .base      (c_base),
    .samples   (c_samples)
  );

  // Clock each pipeline stage only when it takes a word
  // A stage loads when the word ahead of it is valid and the pipeline moves.
  // Its registers hold otherwise, and nothing reads a stage's data while its
  // valid flag is clear.
  assign stage_enable = {advance && s4_valid, advance && s3_valid, advance && s2_valid, advance && s1_valid, emit};

  for (genvar k = 0; k < 5; k++) begin : g_stage
    fst_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );
  end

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
  always_ff @(posedge stage_clk[0]) begin
    s1_a_samples    <= a_samples;
    s1_b_samples    <= b_samples;
    s1_c_samples    <= c_samples[SPAN*8-1:16];
    s1_a_row        <= a_row;
    s1_b_row        <= b_row;
    s1_c_row        <= c_row;
    s1_a_factor     <= a_factor;
    s1_b_factor     <= b_factor;
    s1_c_factor     <= c_factor;
    s1_past_a       <= word_past_a;
    s1_past_b       <= word_past_b;
    s1_count        <= word_count;
    s1_frag_start   <= word_frag_start;
    s1_sector_start <= word_sector_start;
    s1_sector       <= a_sector;
    s1_abort        <= word_abort;
  end

  // Pick each lane's taps from A, B or C
  // The lane's own registered flags drive two levels of muxes, so that no
  // decode sits between stage 1 and the tap products. A and B take at least
  // one lane each ahead of C, so lanes 0 and 1 never read C.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (s1_past_a[j]) begin
        lane_coefs[j]   = s1_b_row;
        lane_samples[j] = s1_b_samples[8*j +: TAPS*8];
      end else begin
        lane_coefs[j]   = s1_a_row;
        lane_samples[j] = s1_a_samples[8*j +: TAPS*8];
      end
    end
    for (int j = 2; j < 8; j++) begin
      if (s1_past_b[j]) begin
        lane_coefs[j]   = s1_c_row;
        lane_samples[j] = s1_c_samples[8*j +: TAPS*8];
      end else if (s1_past_a[j]) begin
        lane_coefs[j]   = s1_b_row;
        lane_samples[j] = s1_b_samples[8*j +: TAPS*8];
      end else begin
        lane_coefs[j]   = s1_a_row;
        lane_samples[j] = s1_a_samples[8*j +: TAPS*8];
      end
    end
  end

  // Stages 2 to 5: word fields follow the lanes
  always_ff @(posedge stage_clk[1]) begin
    s2_a_factor     <= s1_a_factor;
    s2_b_factor     <= s1_b_factor;
    s2_c_factor     <= s1_c_factor;
    s2_past_a       <= s1_past_a;
    s2_past_b       <= s1_past_b;
    s2_count        <= s1_count;
    s2_frag_start   <= s1_frag_start;
    s2_sector_start <= s1_sector_start;
    s2_sector       <= s1_sector;
    s2_abort        <= s1_abort;
  end

  always_ff @(posedge stage_clk[2]) begin
    s3_a_factor     <= s2_a_factor;
    s3_b_factor     <= s2_b_factor;
    s3_c_factor     <= s2_c_factor;
    s3_past_a       <= s2_past_a;
    s3_past_b       <= s2_past_b;
    s3_count        <= s2_count;
    s3_frag_start   <= s2_frag_start;
    s3_sector_start <= s2_sector_start;
    s3_sector       <= s2_sector;
    s3_abort        <= s2_abort;
  end

  always_ff @(posedge stage_clk[3]) begin
    s4_count        <= s3_count;
    s4_frag_start   <= s3_frag_start;
    s4_sector_start <= s3_sector_start;
    s4_sector       <= s3_sector;
    s4_abort        <= s3_abort;
  end

  always_ff @(posedge stage_clk[4]) begin
    ow_count        <= s4_count;
    ow_frag_start   <= s4_frag_start;
    ow_sector_start <= s4_sector_start;
    ow_sector       <= s4_sector;
    ow_abort        <= s4_abort;
  end

  // Gain factor of each lane's fragment
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      lane_factor[j] = s3_past_a[j] ? s3_b_factor : s3_a_factor;
    end
    for (int j = 2; j < 8; j++) begin
      if (s3_past_b[j]) begin
        lane_factor[j] = s3_c_factor;
      end else if (s3_past_a[j]) begin
        lane_factor[j] = s3_b_factor;
      end else begin
        lane_factor[j] = s3_a_factor;
      end
    end
  end

  // Lanes
  for (genvar j = 0; j < 8; j++) begin : g_lane
    fst_lane #(
      .TAPS (TAPS)
    ) u_lane (
      .product_clk (stage_clk[1]),
      .sum_clk     (stage_clk[2]),
      .gain_clk    (stage_clk[3]),
      .result_clk  (stage_clk[4]),
      .samples     (lane_samples[j]),
      .coefs       (lane_coefs[j]),
      .factor      (lane_factor[j]),
      .keep        (4'(j) < s4_count),
      .result      (ow_data[8*j +: 8])
    );
  end

endmodule
