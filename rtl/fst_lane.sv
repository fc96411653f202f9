// Interpolator lane

module fst_lane #(
  parameter int TAPS = 4
) (
  input  logic                 product_clk,
  input  logic                 sum_clk,
  input  logic                 gain_clk,
  input  logic                 result_clk,
  input  logic [TAPS*8-1:0]    samples,
  input  logic [TAPS*10-1:0]   coefs,
  input  logic [11:0]          factor,
  input  logic                 keep,
  output logic [7:0]           result
);

  logic signed [9:0]  coef_tap   [TAPS];
  logic signed [7:0]  sample_tap [TAPS];
  logic signed [12:0] gain;
  logic signed [17:0] product    [TAPS];
  logic signed [19:0] sum;
  logic signed [11:0] rounded;
  logic signed [23:0] scaled;
  logic signed [23:0] shifted;

  // Stage 2: tap products
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      coef_tap[t]   = coefs[10*t +: 10];
      sample_tap[t] = samples[8*t +: 8];
    end
  end

  always_ff @(posedge product_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      product[t] <= coef_tap[t] * sample_tap[t];
    end
  end

  // Stage 3: sum and round to the sample scale
  always_comb begin
    sum = 20'sd128;
    for (int t = 0; t < TAPS; t++) begin
      sum = sum + 20'(product[t]);
    end
  end

  always_ff @(posedge sum_clk) begin
    rounded <= sum[19:8];
  end

  // Stage 4: gain
  assign gain = {1'b0, factor};

  always_ff @(posedge gain_clk) begin
    scaled <= rounded * gain;
  end

  // Stage 5: round, saturate and blank unused lanes
  assign shifted = (scaled + 24'sd512) >>> 10;

  always_ff @(posedge result_clk) begin
    if (!keep) begin
      result <= '0;
    end else if (shifted > 24'sd127) begin
      result <= 8'h7f;
    end else if (shifted < -24'sd128) begin
      result <= 8'h80;
    end else begin
      result <= shifted[7:0];
    end
  end

endmodule
