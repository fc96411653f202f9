// Joiner sample window

module fst_joiner_window #(
  parameter int TAPS  = 4,
  parameter int WORDS = 3
) (
  input  logic [WORDS*64-1:0]       words,
  input  logic                      end_seen,
  input  logic [1:0]                last_word,
  input  logic signed [7:0]         base,
  output logic [(8+TAPS-1)*8-1:0]   samples
);

  localparam int SPAN   = 8 + TAPS - 1;
  localparam int PAD    = 32;
  localparam int LENGTH = PAD + 8 * WORDS;

  logic [7:0]     fill;
  logic [5:0]     amount;
  logic [7:0]     line [7][LENGTH];
  logic [WORDS:1] beyond [SPAN];
  logic           padded;

  // Repeat the first sample ahead of the window and the last one behind it
  assign fill   = words[64*last_word + 56 +: 8];
  assign amount = 6'(base + 8'(PAD));

  // Shift down by the start index, largest step first
  // The shift sees only the words and the base, which the context registers give early. The
  // fill for samples past the fragment's end, which depends on the late end flags, is applied
  // after the shift, so those flags pass two multiplexers instead of the whole shifter.
  always_comb begin
    for (int i = 0; i < PAD; i++) begin
      line[0][i] = words[7:0];
    end
    for (int i = 0; i < 8 * WORDS; i++) begin
      line[0][PAD + i] = words[8*i +: 8];
    end

    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < LENGTH; i++) begin
        if (!amount[5-level]) begin
          line[level+1][i] = line[level][i];
        end else if (i + (32 >> level) < LENGTH) begin
          line[level+1][i] = line[level][i + (32 >> level)];
        end else begin
          line[level+1][i] = '0;
        end
      end
    end
  end

  // Mark each sample's source word
  // beyond[q][k] is set when sample q comes from word k or later, and beyond[q][WORDS] when it
  // comes from past the window.
  always_comb begin
    for (int q = 0; q < SPAN; q++) begin
      for (int k = 1; k <= WORDS; k++) begin
        beyond[q][k] = 7'(q) + 7'(amount) >= 7'(PAD + 8 * k);
      end
    end
  end

  // Fill past the window, and past the last word once the end is seen
  always_comb begin
    for (int q = 0; q < SPAN; q++) begin
      padded = beyond[q][WORDS];
      if (end_seen && int'(last_word) + 1 < WORDS) begin
        padded = padded || beyond[q][int'(last_word) + 1];
      end
      samples[8*q +: 8] = padded ? fill : line[6][q];
    end
  end

endmodule
