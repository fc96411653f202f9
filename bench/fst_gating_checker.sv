// Clock gating checker

`timescale 1ns / 1ps

module fst_gating_checker (
  input logic       scan_en,

  input logic       write_clk,
  input logic       write_rst_n,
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
  localparam int PORT_GROUPS = 2;
  localparam int SHOWN       = 10;

  logic [GATES-1:0]     source;
  logic [GATES-1:0]     gated;
  logic [GATES-1:0]     enable;
  logic [REGISTERS-1:0] port_select_n;
  logic [REGISTERS-1:0] port_rst_n;
  logic [3:0]           bank_read;
  logic [3:0]           read_before;
  logic                 advance;

  longint checked      [GATES];
  longint opened       [GATES];
  longint unknown      [GATES];
  int     rises        [GATES];
  int     falls        [GATES];
  bit     sampled      [GATES];
  bit     expected     [GATES];
  bit     last_checked [GATES];
  int     last_rises   [GATES];

  // Port state, for this source edge and the one before
  longint selected_cycles [REGISTERS];
  longint trailing_cycles [REGISTERS];
  longint reset_cycles    [REGISTERS];
  longint shift_cycles    [REGISTERS];
  int     selected_rises  [REGISTERS];
  bit     in_shift        [REGISTERS];
  bit     selected        [REGISTERS];
  bit     held            [REGISTERS];
  bit     touched         [REGISTERS];
  bit     pulsed          [REGISTERS];
  bit     low_at_fall     [REGISTERS];
  bit     known_before    [REGISTERS];
  bit     shift_before    [REGISTERS];
  bit     selected_before [REGISTERS];
  bit     edge_before     [REGISTERS];
  bit     held_before     [REGISTERS];
  bit     touched_before  [REGISTERS];

  // Rules, for the error counts
  localparam int NO_EDGE       = 0;
  localparam int NO_TRAILING   = 1;
  localparam int NO_RESET_EDGE = 2;
  localparam int STRAY_EDGE    = 3;
  localparam int SHIFT_SELECT  = 4;
  localparam int NO_SHIFT_EDGE = 5;
  localparam int EDGE_COUNT    = 6;
  localparam int HELD_LINE     = 7;
  localparam int SUMMARY       = 8;
  localparam int RULES         = 9;

  int     errors = 0;
  int     rule_errors [RULES];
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
      return "csb0 asserted, the edge after, write reset";
    if (gate < REGISTERS)
      return "csb1 asserted, the edge after, read reset";
    if (gate < STAGES)
      return "a bank read the cycle before";
    if (gate == STAGES)
      return "emit";
    if (gate < QUEUE)
      return $sformatf("advance and s%0d_valid", gate - STAGES);
    return "emit or a word arriving";
  endfunction

  function automatic real fraction(longint part, longint whole);
    return whole == 0 ? 0.0 : real'(part) / real'(whole);
  endfunction

  function automatic string rule_name(int rule);
    case (rule)
      NO_EDGE:       return "no_edge";
      NO_TRAILING:   return "no_trailing_edge";
      NO_RESET_EDGE: return "no_reset_edge";
      STRAY_EDGE:    return "stray_edge";
      SHIFT_SELECT:  return "selected_in_shift";
      NO_SHIFT_EDGE: return "no_shift_edge";
      EDGE_COUNT:    return "edge_count";
      HELD_LINE:     return "held_word_line";
      default:       return "summary";
    endcase
  endfunction

  function automatic void record_error(int gate, int rule, string message);
    string text;
    text = $sformatf("%s: %s (opens on %s)", gate_name(gate), message, condition(gate));
    errors++;
    rule_errors[rule]++;
    if (errors == 1)
      first_error = $sformatf("[%0t] %s", $time, text);
    if (errors <= SHOWN)
      $display("[%0t] GATING ERROR %s", $time, text);
  endfunction

  initial
    for (int rule = 0; rule < RULES; rule++)
      rule_errors[rule] = 0;

  // Held word lines
  // A port whose last edge was selected keeps its word line on until its next edge. It counts as
  // held once 1.5 periods of its side's clock pass without that edge, and a selected edge on the
  // other port of the same macro is then an error. The period is twice the clock's last high
  // phase, so that a clock slowed by the testbench does not look stopped.
  realtime port_edge_time     [REGISTERS];
  bit      port_edge_selected [REGISTERS];
  realtime side_rise          [2];
  realtime side_period        [2];
  int      held_checked       [2];
  int      held_found         [2];

  initial begin
    for (int g = 0; g < REGISTERS; g++) begin
      port_edge_time[g]     = 0;
      port_edge_selected[g] = 0;
    end
    for (int side = 0; side < 2; side++) begin
      side_rise[side]    = 0;
      side_period[side]  = 0;
      held_checked[side] = 0;
      held_found[side]   = 0;
    end
  end

  always @(posedge write_clk)
    side_rise[0] = $realtime;

  always @(negedge write_clk)
    if (side_rise[0] > 0)
      side_period[0] = 2.0 * ($realtime - side_rise[0]);

  always @(posedge read_clk)
    side_rise[1] = $realtime;

  always @(negedge read_clk)
    if (side_rise[1] > 0)
      side_period[1] = 2.0 * ($realtime - side_rise[1]);

  function automatic void check_held(int port);
    int      side;
    int      other;
    int      other_side;
    realtime idle;
    side       = port < READ_PORTS ? 0 : 1;
    other      = side == 0 ? port + READ_PORTS : port - READ_PORTS;
    other_side = 1 - side;
    held_checked[side]++;
    if (!port_edge_selected[other] || side_period[other_side] == 0)
      return;
    idle = $realtime - port_edge_time[other];
    if (idle <= 1.5 * side_period[other_side])
      return;
    held_found[side]++;
    record_error(port, HELD_LINE, $sformatf("selected %s edge while the %s port has held its word line for %.3f ns after a selected edge",
                                            side == 0 ? "write" : "read", side == 0 ? "read" : "write", idle));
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

  assign port_select_n = {read_select_n, write_select_n};
  assign port_rst_n    = {{8{read_rst_n}}, {8{write_rst_n}}};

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

    always @(negedge gated[g])
      falls[g]++;

    always @(posedge source[g]) begin
      if (last_checked[g] && falls[g] != last_rises[g])
        record_error(g, EDGE_COUNT, $sformatf("%0d falling edges after %0d rising", falls[g], last_rises[g]));
      falls[g] = 0;
    end

    if (g < REGISTERS) begin : g_port
      // Ports
      // A port edge is required in a selected cycle, after a selected edge,
      // at every edge that the side's reset holds and at the edge after it.
      // An edge after a reset pulse between two edges, or after a shift, is
      // allowed but not required, because the trailing flag then holds what
      // the pulse or the shift left in it.
      initial begin
        selected_cycles[g] = 0;
        trailing_cycles[g] = 0;
        reset_cycles[g]    = 0;
        shift_cycles[g]    = 0;
        selected_rises[g]  = 0;
        pulsed[g]          = 0;
        low_at_fall[g]     = 0;
        known_before[g]    = 0;
      end

      always @(posedge gated[g]) begin
        rises[g]++;
        if (port_select_n[g] === 1'b0) begin
          selected_rises[g]++;
          if (scan_en === 1'b1)
            record_error(g, SHIFT_SELECT, "selected port edge in scan shift");
          else
            check_held(g);
        end
        port_edge_time[g]     = $realtime;
        port_edge_selected[g] = port_select_n[g] === 1'b0;
      end

      always @(negedge port_rst_n[g])
        pulsed[g] = 1;

      always @(posedge source[g]) begin
        sampled[g]  = 0;
        in_shift[g] = scan_en === 1'b1;
        if (in_shift[g]) begin
          sampled[g] = 1;
        end else if (scan_en === 1'b0) begin
          if ($isunknown(port_select_n[g]) || $isunknown(port_rst_n[g])) begin
            unknown[g]++;
          end else begin
            sampled[g]  = 1;
            selected[g] = !port_select_n[g];
            held[g]     = !port_rst_n[g];
            touched[g]  = held[g] || pulsed[g];
          end
        end
        pulsed[g] = 0;
      end

      always @(negedge source[g]) begin
        bit edge_seen;
        bit trailing;
        bit reset_edge;
        bit allowed;
        last_checked[g] = sampled[g];
        last_rises[g]   = rises[g];
        edge_seen       = rises[g] != 0;
        if (sampled[g] && in_shift[g]) begin
          shift_cycles[g]++;
          if (!edge_seen)
            record_error(g, NO_SHIFT_EDGE, "no port edge in a scan shift cycle");
          else if (rises[g] > 1)
            record_error(g, EDGE_COUNT, $sformatf("%0d clock edges in one cycle", rises[g]));
          known_before[g]    = 1;
          shift_before[g]    = 1;
          selected_before[g] = 0;
          edge_before[g]     = 0;
          held_before[g]     = 0;
          touched_before[g]  = 0;
        end else if (sampled[g]) begin
          checked[g]++;
          if (edge_seen)
            opened[g]++;
          trailing   = known_before[g] && edge_before[g];
          reset_edge = (known_before[g] && held_before[g]) || low_at_fall[g];
          if (selected_rises[g] != 0)
            selected_cycles[g]++;
          else if (edge_seen && trailing)
            trailing_cycles[g]++;
          else if (edge_seen && (reset_edge || touched[g] || touched_before[g]))
            reset_cycles[g]++;
          allowed    = selected[g] || !known_before[g] || selected_before[g] || shift_before[g] ||
                       touched[g] || touched_before[g] || low_at_fall[g];
          if (selected[g] && !edge_seen)
            record_error(g, NO_EDGE, "no clock edge in a selected cycle");
          else if (trailing && !edge_seen)
            record_error(g, NO_TRAILING, "port clock stopped after a selected edge, no trailing edge");
          else if (reset_edge && !edge_seen)
            record_error(g, NO_RESET_EDGE, "no clock edge while the side is held in reset or just released");
          else if (edge_seen && !allowed)
            record_error(g, STRAY_EDGE, "clock edge with neither this cycle nor the one before selected, outside reset");
          else if (rises[g] > 1)
            record_error(g, EDGE_COUNT, $sformatf("%0d clock edges in one cycle", rises[g]));
          known_before[g]    = 1;
          shift_before[g]    = 0;
          selected_before[g] = selected[g];
          edge_before[g]     = selected_rises[g] != 0;
          held_before[g]     = held[g];
          touched_before[g]  = touched[g];
        end else begin
          known_before[g] = 0;
        end
        low_at_fall[g]    = port_rst_n[g] === 1'b0;
        rises[g]          = 0;
        selected_rises[g] = 0;
      end
    end else begin : g_register
      // Registers
      always @(posedge gated[g])
        rises[g]++;

      always @(posedge source[g]) begin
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
            record_error(g, NO_EDGE, "no clock edge in an enabled cycle");
          else if (!expected[g] && rises[g] != 0)
            record_error(g, STRAY_EDGE, "clock edge in a cycle without enable");
          else if (rises[g] > 1)
            record_error(g, EDGE_COUNT, $sformatf("%0d clock edges in one cycle", rises[g]));
        end
        rises[g] = 0;
      end
    end
  end

  // Report each gate, the open fraction of each group and the verdict
  // A port's open fraction counts every cycle with a port edge and equals its
  // edge fraction. The selected, trailing and reset fractions split it, so
  // the trailing fraction is what the trailing edges cost.
  final begin
    longint group_checked  [GROUPS];
    longint group_opened   [GROUPS];
    longint group_selected [PORT_GROUPS];
    longint group_trailing [PORT_GROUPS];
    longint group_reset    [PORT_GROUPS];
    real    open_fraction;

    for (int k = 0; k < GROUPS; k++) begin
      group_checked[k] = 0;
      group_opened[k]  = 0;
    end
    for (int k = 0; k < PORT_GROUPS; k++) begin
      group_selected[k] = 0;
      group_trailing[k] = 0;
      group_reset[k]    = 0;
    end

    for (int g = 0; g < GATES; g++) begin
      if (g < REGISTERS)
        $display("GATING gate %s open %0d of %0d cycles, %0d unknown, %0d selected, %0d trailing, %0d in reset, %0d in scan shift",
                 gate_name(g), opened[g], checked[g], unknown[g], selected_cycles[g], trailing_cycles[g],
                 reset_cycles[g], shift_cycles[g]);
      else
        $display("GATING gate %s open %0d of %0d cycles, %0d unknown", gate_name(g), opened[g], checked[g], unknown[g]);
      if (checked[g] == 0)
        record_error(g, SUMMARY, "no cycle checked");
      else if (opened[g] == 0)
        record_error(g, SUMMARY, "never opened");
      else if (g < REGISTERS && selected_cycles[g] == 0)
        record_error(g, SUMMARY, "never selected");
      group_checked[gate_group(g)] += checked[g];
      group_opened[gate_group(g)]  += opened[g];
      if (g < REGISTERS) begin
        group_selected[gate_group(g)] += selected_cycles[g];
        group_trailing[gate_group(g)] += trailing_cycles[g];
        group_reset[gate_group(g)]    += reset_cycles[g];
      end
    end

    for (int k = 0; k < GROUPS; k++) begin
      open_fraction = fraction(group_opened[k], group_checked[k]);
      $display("GATING %s_open_fraction %.4f", group_name(k), open_fraction);
      if (k < PORT_GROUPS) begin
        $display("GATING %s_selected_fraction %.4f", group_name(k), fraction(group_selected[k], group_checked[k]));
        $display("GATING %s_edge_fraction %.4f", group_name(k), open_fraction);
        $display("GATING %s_trailing_fraction %.4f", group_name(k), fraction(group_trailing[k], group_checked[k]));
        $display("GATING %s_reset_fraction %.4f", group_name(k), fraction(group_reset[k], group_checked[k]));
      end
    end

    $display("GATING held_word_line checked %0d selected write edges and %0d selected read edges, other port held at %0d and %0d",
             held_checked[0], held_checked[1], held_found[0], held_found[1]);

    if (errors == 0) begin
      $display("GATING PASS");
    end else begin
      string counts;
      counts = "";
      for (int rule = 0; rule < RULES; rule++)
        if (rule_errors[rule] != 0)
          counts = {counts, counts == "" ? "" : ", ", $sformatf("%s %0d", rule_name(rule), rule_errors[rule])};
      $display("GATING FAIL %0d errors (%s), first %s", errors, counts, first_error);
    end
  end

endmodule
