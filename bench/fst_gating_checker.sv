// Clock gating checker

`timescale 1ns / 1ps

module fst_gating_checker (
  input logic       scan_en,

  input logic       write_clk,
  input logic [7:0] write_pin_clk,
  input logic [7:0] write_select_n,
  input logic       read_clk,
  input logic       read_rst_n,
  input logic [7:0] read_pin_clk,
  input logic [7:0] read_select_n,
  input logic [3:0] register_clk,

  input logic       joiner_clk,
  input logic [4:0] stage_clk,
  input logic       queue_clk,
  input logic       emit,
  input logic       ow_valid,
  input logic       ow_ready,
  input logic [3:0] stage_valid,
  input logic [2:0] arrivals
);

  // Gate order: write ports, read ports, read registers, joiner stages, queue
  localparam int READ_PORTS  = 8;
  localparam int REGISTERS   = 16;
  localparam int STAGES      = 20;
  localparam int QUEUE       = 25;
  localparam int GATES       = 26;
  localparam int GROUPS      = 9;
  localparam int SHOWN       = 10;

  logic [GATES-1:0] source;
  logic [GATES-1:0] gated;
  logic [GATES-1:0] enable;
  logic [3:0]       bank_read;
  logic [3:0]       read_before;
  logic             advance;

  longint checked      [GATES];
  longint opened       [GATES];
  longint unknown      [GATES];
  int     rises        [GATES];
  int     falls        [GATES];
  bit     sampled      [GATES];
  bit     expected     [GATES];
  bit     last_checked [GATES];
  int     last_rises   [GATES];

  int     errors = 0;
  string  first_error = "";

  function automatic string gate_name(int gate);
    if (gate < READ_PORTS)
      return $sformatf("u_bank%0d_%s.u_write_gate", gate / 2, gate % 2 ? "hi" : "lo");
    if (gate < REGISTERS)
      return $sformatf("u_bank%0d_%s.u_read_gate", (gate - READ_PORTS) / 2, gate % 2 ? "hi" : "lo");
    if (gate < STAGES)
      return $sformatf("g_read[%0d].u_gate", gate - REGISTERS);
    if (gate < QUEUE)
      return $sformatf("g_stage[%0d].u_gate", gate - STAGES);
    return "u_queue_gate";
  endfunction

  function automatic int gate_group(int gate);
    if (gate < READ_PORTS)
      return 0;
    if (gate < REGISTERS)
      return 1;
    if (gate < STAGES)
      return 2;
    if (gate < QUEUE)
      return 3 + gate - STAGES;
    return 8;
  endfunction

  function automatic string group_name(int group);
    case (group)
      0:       return "sram_write";
      1:       return "sram_read";
      2:       return "read_register";
      8:       return "joiner_queue";
      default: return $sformatf("joiner_stage%0d", group - 2);
    endcase
  endfunction

  // Name what the gated clock should follow
  function automatic string condition(int gate);
    if (gate < READ_PORTS)
      return "csb0 asserted";
    if (gate < REGISTERS)
      return "csb1 asserted";
    if (gate < STAGES)
      return "a bank read the cycle before";
    if (gate == STAGES)
      return "emit";
    if (gate < QUEUE)
      return $sformatf("advance and s%0d_valid", gate - STAGES);
    return "emit or a word arriving";
  endfunction

  function automatic void record_error(int gate, string message);
    string text;
    text = $sformatf("%s: %s (opens on %s)", gate_name(gate), message, condition(gate));
    errors++;
    if (errors == 1)
      first_error = $sformatf("[%0t] %s", $time, text);
    if (errors <= SHOWN)
      $display("[%0t] GATING ERROR %s", $time, text);
  endfunction

  // Expected enables
  // A bank's two macros share their selects. The read register follows the
  // bank's read one cycle later and holds while the read side is in reset.
  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_read[b] = !read_select_n[2 * b];
  end

  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n)
      read_before <= '0;
    else
      read_before <= bank_read;
  end

  assign advance = !ow_valid || ow_ready;

  assign source = {{6{joiner_clk}}, {12{read_clk}}, {8{write_clk}}};
  assign gated  = {queue_clk, stage_clk, register_clk, read_pin_clk, write_pin_clk};
  assign enable = {emit || arrivals != '0,
                   advance && stage_valid[3], advance && stage_valid[2],
                   advance && stage_valid[1], advance && stage_valid[0], emit,
                   read_before, ~read_select_n, ~write_select_n};

  // Count gated edges in each source cycle
  // The enable is sampled at the rising edge of the source clock, before
  // the flops behind it change. Rising edges are counted up to the falling
  // edge of the source clock and falling edges up to the next rising edge,
  // so that no count is read in the time step of the edge it counts.
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    initial begin
      checked[g]      = 0;
      opened[g]       = 0;
      unknown[g]      = 0;
      rises[g]        = 0;
      falls[g]        = 0;
      sampled[g]      = 0;
      last_checked[g] = 0;
    end

    always @(posedge gated[g])
      rises[g]++;

    always @(negedge gated[g])
      falls[g]++;

    always @(posedge source[g]) begin
      if (last_checked[g] && falls[g] != last_rises[g])
        record_error(g, $sformatf("%0d falling edges after %0d rising", falls[g], last_rises[g]));
      falls[g]   = 0;
      sampled[g] = 0;
      if (scan_en === 1'b0) begin
        if ($isunknown(enable[g])) begin
          unknown[g]++;
        end else begin
          sampled[g]  = 1;
          expected[g] = enable[g];
        end
      end
    end

    always @(negedge source[g]) begin
      last_checked[g] = sampled[g];
      last_rises[g]   = rises[g];
      if (sampled[g]) begin
        checked[g]++;
        if (expected[g])
          opened[g]++;
        if (expected[g] && rises[g] == 0)
          record_error(g, "no clock edge in an enabled cycle");
        else if (!expected[g] && rises[g] != 0)
          record_error(g, "clock edge in a cycle without enable");
        else if (rises[g] > 1)
          record_error(g, $sformatf("%0d clock edges in one cycle", rises[g]));
      end
      rises[g] = 0;
    end
  end

  // Report each gate, the open fraction of each group and the verdict
  final begin
    longint group_checked [GROUPS];
    longint group_opened  [GROUPS];

    for (int k = 0; k < GROUPS; k++) begin
      group_checked[k] = 0;
      group_opened[k]  = 0;
    end

    for (int g = 0; g < GATES; g++) begin
      $display("GATING gate %s open %0d of %0d cycles, %0d unknown", gate_name(g), opened[g], checked[g], unknown[g]);
      if (checked[g] == 0)
        record_error(g, "no cycle checked");
      else if (opened[g] == 0)
        record_error(g, "never opened");
      group_checked[gate_group(g)] += checked[g];
      group_opened[gate_group(g)]  += opened[g];
    end

    for (int k = 0; k < GROUPS; k++)
      $display("GATING %s_open_fraction %.4f", group_name(k),
               group_checked[k] == 0 ? 0.0 : real'(group_opened[k]) / real'(group_checked[k]));

    if (errors == 0)
      $display("GATING PASS");
    else
      $display("GATING FAIL %0d errors, first %s", errors, first_error);
  end

endmodule
