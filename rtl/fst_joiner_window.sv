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

  logic [7:0] fill;
  logic [5:0] amount;
  logic [7:0] line [7][LENGTH];

  // Repeat the first sample ahead of the window and the last one behind it
  assign fill   = words[64*last_word + 56 +: 8];
  assign amount = 6'(base + 8'(PAD));

  always_comb begin
    for (int i = 0; i < PAD; i++) begin
      line[0][i] = words[7:0];
    end
    for (int w = 0; w < WORDS; w++) begin
      for (int b = 0; b < 8; b++) begin
        if (end_seen && w > int'(last_word)) begin
          line[0][PAD + 8*w + b] = fill;
        end else begin
          line[0][PAD + 8*w + b] = words[64*w + 8*b +: 8];
        end
      end
    end

    // Shift down by the start index, largest step first
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < LENGTH; i++) begin
        if (!amount[5-level]) begin
          line[level+1][i] = line[level][i];
        end else if (i + (32 >> level) < LENGTH) begin
          line[level+1][i] = line[level][i + (32 >> level)];
        end else begin
          line[level+1][i] = fill;
        end
      end
    end

    for (int q = 0; q < SPAN; q++) begin
      samples[8*q +: 8] = line[6][q];
    end
  end

endmodule
