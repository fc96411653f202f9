// Stitcher reference model

package fst_model_pkg;

  // One expected output sample
  // The sample is saturated to -128 .. 127, and the output checker applies FORMAT to it for the
  // word that the sample leaves in. The level is the value before saturation.
  typedef struct packed {
    logic [7:0]  sample;
    logic        frag_start;
    logic        sector_start;
    logic [15:0] sector;
    logic        abort;
    logic [31:0] source_word;
    logic [15:0] level;
  } expected_t;

  // Xorshift generator, the same in every simulator
  class random_source;
    int unsigned state = 32'h2545_f491;

    function void start(int unsigned seed);
      state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction
  endclass

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Reciprocal table entry
  function automatic int reciprocal(int gain);
    int clamped;
    clamped = (gain < 256) ? 256 : gain;
    return ((1 << 18) + clamped / 2) / clamped;
  endfunction

  function automatic int gain_factor(int reference_gain, int gain);
    int clamped;
    clamped = (reference_gain < 256) ? 256 : reference_gain;
    return (clamped * reciprocal(gain) + 128) >>> 8;
  endfunction

  // Signed phase difference, -512 .. 511
  function automatic int phase_difference(int phase, int reference_phase);
    int difference;
    difference = (phase - reference_phase) & 1023;
    if (difference >= 512) difference -= 1024;
    return difference;
  endfunction

  function automatic int integer_shift(int difference);
    return difference >>> 5;
  endfunction

  function automatic int fraction(int difference);
    return difference & 31;
  endfunction

  function automatic int output_length(int samples, int shift);
    return (samples - shift > 1) ? samples - shift : 1;
  endfunction

  // One lane: interpolation, gain and rounding
  function automatic int lane_level(int taps, int coef[8], int window[8], int factor);
    int acc;
    int rounded;
    int product;
    acc = 0;
    for (int t = 0; t < taps; t++)
      acc += coef[t] * window[t];
    rounded = (acc + 128) >>> 8;
    product = rounded * factor;
    return (product + 512) >>> 10;
  endfunction

  function automatic logic [7:0] saturate_sample(int level);
    int result;
    result = clamp(level, -128, 127);
    return result[7:0];
  endfunction

  // FORMAT.SYMMETRIC registers -128 as -127
  function automatic logic [7:0] apply_format(logic [7:0] sample, bit symmetric);
    return (symmetric && sample == 8'h80) ? 8'h81 : sample;
  endfunction

  function automatic logic [7:0] lane_output(int taps, int coef[8], int window[8], int factor);
    return saturate_sample(lane_level(taps, coef, window, factor));
  endfunction

endpackage
