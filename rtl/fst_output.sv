// Detector output stage

module fst_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        ow_valid,
  output logic        ow_ready,
  input  logic [63:0] ow_data,
  input  logic [3:0]  ow_count,
  input  logic [7:0]  ow_frag_start,
  input  logic [7:0]  ow_sector_start,
  input  logic [15:0] ow_sector,
  input  logic        ow_abort,
  input  logic        det_credit,
  input  logic        symmetric,
  output logic        d_full,
  output logic        det_valid,
  output logic [63:0] det_data,
  output logic [3:0]  det_count,
  output logic [7:0]  det_frag_start,
  output logic [7:0]  det_sector_start,
  output logic [15:0] det_sector,
  output logic        det_abort,
  output logic [4:0]  credits
);

  logic        take;
  logic        word_valid;
  logic [63:0] word_data;

  // Take a word only if a credit is left after the word now on det_*.
  // det_credit is kept out of this path so that the input has a whole cycle.
  assign ow_ready = credits > {4'd0, word_valid};
  assign take = ow_valid && ow_ready;

  // Drop det_valid at once in reset
  // The flops reset on a dclk edge, two edges after drst_n falls, and the
  // port shows no word from the fall on.
  assign det_valid = word_valid && port_rst_n;

  // Count credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits - {4'd0, word_valid} + {4'd0, det_credit};
    end
  end

  // Map -128 to -127 in the symmetric format
  // The lanes saturate to -128 .. 127, so this is saturation to -127 .. 127. It is applied
  // here, where all lanes of a word pass one edge, so that a word never mixes the two ranges.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      word_data[8*j +: 8] = ow_data[8*j +: 8];
      if (symmetric && ow_data[8*j +: 8] == 8'h80) begin
        word_data[8*j +: 8] = 8'h81;
      end
    end
  end

  // Register the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid       <= 1'b0;
      det_data         <= '0;
      det_count        <= '0;
      det_frag_start   <= '0;
      det_sector_start <= '0;
      det_sector       <= '0;
      det_abort        <= 1'b0;
    end else begin
      word_valid <= take;
      if (take) begin
        det_data         <= word_data;
        det_count        <= ow_count;
        det_frag_start   <= ow_frag_start;
        det_sector_start <= ow_sector_start;
        det_sector       <= ow_sector;
        det_abort        <= ow_abort;
      end
    end
  end

  // Find a sample at a limit of the word's range
  // The test reads the word on det_* with the range it was registered with: +127 in either
  // range, -127 in the symmetric one and -128 in the other (which the symmetric map never
  // sends, so it counts in both).
  logic word_wide;
  logic word_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_wide <= 1'b0;
    end else if (take) begin
      word_wide <= !symmetric;
    end
  end

  always_comb begin
    word_full = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (det_data[8*j +: 8] == 8'h7f || det_data[8*j +: 8] == 8'h80 || (!word_wide && det_data[8*j +: 8] == 8'h81)) begin
        word_full = 1'b1;
      end
    end
  end

  // Stretch the event to two cycles for the register slave
  // d_full rises one dclk cycle after the word and lasts two, so that one cfgclk edge sees it.
  // Only a word that the port shows counts. det_valid drops between edges when drst_n falls,
  // so a single flop takes the event, and no second flop can see that change in another cycle.
  logic full_seen;
  logic full_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_seen <= 1'b0;
      full_last <= 1'b0;
    end else begin
      full_seen <= det_valid && word_full;
      full_last <= full_seen;
    end
  end

  assign d_full = full_seen || full_last;

endmodule
