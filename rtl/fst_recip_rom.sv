// Reciprocal table

module fst_recip_rom (
  input  logic [9:0]  gain,
  output logic [10:0] recip
);

  // Build R(g) = floor((2^18 + floor(g'/2)) / g') with g' = max(g, 256)
  function automatic logic [1024*11-1:0] build_table();
    logic [1024*11-1:0] table_bits;
    int clamped;
    for (int g = 0; g < 1024; g++) begin
      clamped = (g < 256) ? 256 : g;
      table_bits[g*11 +: 11] = 11'(((1 << 18) + clamped / 2) / clamped);
    end
    return table_bits;
  endfunction

  localparam logic [1024*11-1:0] TABLE = build_table();

  assign recip = TABLE[gain*11 +: 11];

endmodule
