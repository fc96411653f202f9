// Fragment setup

module fst_fragment_setup #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  jc_valid,
  output logic                  jc_ready,
  input  logic [9:0]            jc_phase,
  input  logic [9:0]            jc_gain,
  input  logic [15:0]           jc_sector,
  input  logic [2:0]            jc_frag,
  input  logic [32*TAPS*10-1:0] coef,
  output logic                  ctx_valid,
  input  logic                  ctx_take,
  output logic signed [4:0]     ctx_shift,
  output logic [TAPS*10-1:0]    ctx_row,
  output logic [11:0]           ctx_factor,
  output logic [15:0]           ctx_sector,
  output logic                  ctx_first
);

  localparam int DEPTH = 4;

  logic        accept;
  logic [9:0]  ref_phase;
  logic [9:0]  ref_gain;
  logic [9:0]  base_gain;
  logic [10:0] recip;

  logic        diff_valid;
  logic [9:0]  diff_phase;
  logic [10:0] diff_recip;
  logic [9:0]  diff_ref_gain;
  logic [15:0] diff_sector;
  logic        diff_first;

  logic        factor_valid;
  logic [9:0]  factor_phase;
  logic [11:0] factor_value;
  logic [15:0] factor_sector;
  logic        factor_first;
  logic [21:0] factor_product;

  logic [4:0]  store_shift  [DEPTH];
  logic [TAPS*10-1:0] store_row [DEPTH];
  logic [11:0] store_factor [DEPTH];
  logic [15:0] store_sector [DEPTH];
  logic        store_first  [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  stored;
  logic [3:0]  committed;
  logic        room;

  // Accept while every context in flight still has a slot
  // The reader takes a release on jc_ready, so the flag comes from a
  // register. It is set from this cycle's count without the joiner's take,
  // which can only keep a slot closed for one cycle more than needed.
  assign committed = {1'b0, stored} + {3'd0, diff_valid} + {3'd0, factor_valid};
  assign jc_ready  = room;
  assign accept    = jc_valid && jc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else if (flush) begin
      room <= 1'b1;
    end else begin
      room <= committed + {3'd0, accept} < 4'(DEPTH);
    end
  end

  // Fragment 0 is its own reference
  // Its phase difference is zero. The subtraction from the held reference runs beside the
  // fragment number's decode, which only picks the result.
  assign base_gain  = (jc_frag == 3'd0) ? jc_gain : ref_gain;

  fst_recip_rom u_recip (
    .gain  (jc_gain),
    .recip (recip)
  );

  // Hold the reference split state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_phase <= '0;
      ref_gain  <= '0;
    end else if (flush) begin
      ref_phase <= '0;
      ref_gain  <= '0;
    end else if (accept && jc_frag == 3'd0) begin
      ref_phase <= jc_phase;
      ref_gain  <= jc_gain;
    end
  end

  // Stage 1: phase difference and reciprocal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else if (flush) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      diff_phase    <= (jc_frag == 3'd0) ? 10'd0 : jc_phase - ref_phase;
      diff_recip    <= recip;
      diff_ref_gain <= (base_gain < 10'd256) ? 10'd256 : base_gain;
      diff_sector   <= jc_sector;
      diff_first    <= jc_frag == 3'd0;
    end
  end

  // Stage 2: gain factor
  assign factor_product = diff_ref_gain * diff_recip + 22'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
    end else if (flush) begin
      factor_valid <= 1'b0;
    end else begin
      factor_valid <= diff_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (diff_valid) begin
      factor_phase  <= diff_phase;
      factor_value  <= factor_product[19:8];
      factor_sector <= diff_sector;
      factor_first  <= diff_first;
    end
  end

  // Queue the finished contexts
  // Each entry keeps its coefficient row, looked up from the phase's fraction as it is stored,
  // so that the joiner's context registers read the row through the store's own multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else if (flush) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else begin
      if (factor_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (ctx_take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      stored <= stored + {2'd0, factor_valid} - {2'd0, ctx_take};
    end
  end

  always_ff @(posedge clk) begin
    if (factor_valid) begin
      store_shift[write_pointer]  <= factor_phase[9:5];
      store_row[write_pointer]    <= coef[factor_phase[4:0]*TAPS*10 +: TAPS*10];
      store_factor[write_pointer] <= factor_value;
      store_sector[write_pointer] <= factor_sector;
      store_first[write_pointer]  <= factor_first;
    end
  end

  // Present the oldest context with its coefficient row
  assign ctx_valid  = stored != 3'd0;
  assign ctx_shift  = store_shift[read_pointer];
  assign ctx_factor = store_factor[read_pointer];
  assign ctx_sector = store_sector[read_pointer];
  assign ctx_first  = store_first[read_pointer];
  assign ctx_row    = store_row[read_pointer];

endmodule
