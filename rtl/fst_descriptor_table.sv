// Descriptor table

module fst_descriptor_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        clear,
  input  logic [15:0] start_sector,

  input  logic        split_valid,
  output logic        split_ready,
  input  logic [9:0]  split_phase,
  input  logic [9:0]  split_gain,
  input  logic [15:0] split_sector,
  input  logic [2:0]  split_frag,

  input  logic        advance,
  input  logic        advance_wedge,
  output logic [15:0] expected_sector,
  output logic [2:0]  expected_frag,

  output logic        release_valid,
  input  logic        release_take,
  output logic [9:0]  release_phase,
  output logic [9:0]  release_gain,
  output logic [15:0] release_sector,
  output logic [2:0]  release_frag,

  output logic [4:0]  entries,
  output logic        dropped
);

  localparam int DEPTH = 16;

  // Stage one split state a cycle
  // The stage decouples the FIFO head mux from the sixteen key comparisons.
  // While the table is full the staged split state waits there, and the
  // split FIFO holds the ones behind it.
  logic [DEPTH-1:0] valid;
  logic        stage_valid;
  logic        stage_wait;
  logic [9:0]  stage_phase;
  logic [9:0]  stage_gain;
  logic [15:0] stage_sector;
  logic [2:0]  stage_frag;

  assign stage_wait  = stage_valid && &valid;
  assign split_ready = !hold && !stage_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (clear) begin
      stage_valid <= 1'b0;
    end else if (!stage_wait) begin
      stage_valid <= split_valid && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (split_valid && split_ready) begin
      stage_phase  <= split_phase;
      stage_gain   <= split_gain;
      stage_sector <= split_sector;
      stage_frag   <= split_frag;
    end
  end

  // Entries
  logic [15:0]      entry_sector [DEPTH];
  logic [2:0]       entry_frag   [DEPTH];
  logic [9:0]       entry_phase  [DEPTH];
  logic [9:0]       entry_gain   [DEPTH];

  // Compare keys
  // Besides the expected key, every entry is compared with the two keys
  // that can follow it, so that the release for the next fragment can be
  // made in the cycle of the advance.
  logic [15:0]      next_sector;
  logic [2:0]       next_frag;
  logic [DEPTH-1:0] entry_held;
  logic [DEPTH-1:0] entry_match;
  logic [DEPTH-1:0] entry_next_frag;
  logic [DEPTH-1:0] entry_next_sector;
  logic [DEPTH-1:0] entry_behind;

  assign next_sector = expected_sector + 16'd1;
  assign next_frag   = expected_frag + 3'd1;

  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    logic [15:0] sector_diff;
    logic        same_sector;

    assign sector_diff          = entry_sector[i] - expected_sector;
    assign same_sector          = entry_sector[i] == expected_sector;
    assign entry_held[i]        = valid[i] && entry_sector[i] == stage_sector && entry_frag[i] == stage_frag;
    assign entry_match[i]       = valid[i] && same_sector && entry_frag[i] == expected_frag;
    assign entry_next_frag[i]   = valid[i] && same_sector && entry_frag[i] == next_frag;
    assign entry_next_sector[i] = valid[i] && entry_sector[i] == next_sector && entry_frag[i] == 3'd0;
    assign entry_behind[i]      = valid[i] && (sector_diff[15] || (same_sector && entry_frag[i] < expected_frag));
  end

  // Decide on the staged split state
  // A key equal to the expected one that was already released is a duplicate.
  logic [15:0]      stage_diff;
  logic             stage_current;
  logic             stage_behind;
  logic             released;
  logic             accept;
  logic [DEPTH-1:0] free_select;
  logic [DEPTH-1:0] write_enable;

  assign stage_diff    = stage_sector - expected_sector;
  assign stage_current = stage_sector == expected_sector && stage_frag == expected_frag;
  assign stage_behind  = stage_diff[15] || (stage_diff == 16'd0 && stage_frag < expected_frag);
  assign accept        = stage_valid && !clear && !(|entry_held) && !stage_behind && !(stage_current && released) && !(&valid);

  // Pick the lowest free entry
  assign free_select  = ~valid & (valid + 1'b1);
  assign write_enable = accept ? free_select : '0;

  assign dropped = !clear && ((stage_valid && !stage_wait && !accept) || |entry_behind);

  // Write entries through their own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    fst_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable[i]),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    logic [15:0] sector;
    logic [2:0]  frag;
    logic [9:0]  phase;
    logic [9:0]  gain;

    always_ff @(posedge entry_clk) begin
      sector <= stage_sector;
      frag   <= stage_frag;
      phase  <= stage_phase;
      gain   <= stage_gain;
    end

    assign entry_sector[i] = sector;
    assign entry_frag[i]   = frag;
    assign entry_phase[i]  = phase;
    assign entry_gain[i]   = gain;
  end

  // Select the matching entry
  // The key is released once. In the cycle of an advance the release is
  // made for the key that follows. The released entry stays valid, and so
  // counts against a full table, until the reader takes the release.
  logic [DEPTH-1:0] candidate;
  logic             release_load;
  logic [DEPTH-1:0] release_select;
  logic [DEPTH-1:0] release_entry;
  logic [9:0]       select_phase;
  logic [9:0]       select_gain;
  logic [15:0]      select_sector;
  logic [2:0]       select_frag;

  always_comb begin
    if (!advance) begin
      candidate = entry_match;
    end else if (advance_wedge) begin
      candidate = entry_next_frag;
    end else begin
      candidate = entry_next_sector;
    end
  end

  assign release_load   = |candidate && (advance || !released) && !clear;
  assign release_select = candidate & (~candidate + 1'b1);

  always_comb begin
    select_phase  = '0;
    select_gain   = '0;
    select_sector = '0;
    select_frag   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      select_phase  = select_phase  | (entry_phase[i]  & {10{release_select[i]}});
      select_gain   = select_gain   | (entry_gain[i]   & {10{release_select[i]}});
      select_sector = select_sector | (entry_sector[i] & {16{release_select[i]}});
      select_frag   = select_frag   | (entry_frag[i]   & {3{release_select[i]}});
    end
  end

  // Update valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~entry_behind & ~(release_take ? release_entry : '0)) | write_enable;
    end
  end

  // Hold the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released      <= 1'b0;
      release_valid <= 1'b0;
    end else if (clear) begin
      released      <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (advance || release_load) begin
        released <= release_load;
      end
      if (release_load) begin
        release_valid <= 1'b1;
      end else if (release_take) begin
        release_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      release_entry  <= release_select;
      release_phase  <= select_phase;
      release_gain   <= select_gain;
      release_sector <= select_sector;
      release_frag   <= select_frag;
    end
  end

  // Advance the expected key
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_sector <= '0;
      expected_frag   <= '0;
    end else if (clear) begin
      expected_sector <= start_sector;
      expected_frag   <= '0;
    end else if (advance && advance_wedge) begin
      expected_frag <= expected_frag + 1'b1;
    end else if (advance) begin
      expected_sector <= expected_sector + 1'b1;
      expected_frag   <= '0;
    end
  end

  // Count entries in use
  always_comb begin
    entries = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entries = entries + 5'(valid[i]);
    end
  end

endmodule
