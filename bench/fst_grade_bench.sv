// Speed grade bench

`timescale 1ns / 1ps

module fst_grade_bench;

  batiste_fst_tb bench ();

  // Zones of the testbench
  localparam realtime LOCKED_FAST_NS = 13.333;
  localparam realtime SLOW_NS        = 26.667;
  localparam real     TOLERANCE      = 0.01;

  realtime fast_ns = 0;
  bit      requested = 0;
  bit      override = 0;
  int      replaced = 0;
  int      deferred = 0;

  function automatic bit near(realtime period, realtime target);
    return period > target * (1.0 - TOLERANCE) && period < target * (1.0 + TOLERANCE);
  endfunction

  function automatic bit locked_fast(realtime period);
    return period > LOCKED_FAST_NS - 0.0005 && period < LOCKED_FAST_NS + 0.0005;
  endfunction

  function automatic real megahertz(realtime period);
    return 1000.0 / period;
  endfunction

  // Read the requested period
  initial begin
    requested = $value$plusargs("rclk_fast_ns=%f", fast_ns);
    override = requested && !$test$plusargs("rclk_override_off");
    if (requested && !(fast_ns > 0.0 && fast_ns < SLOW_NS)) begin
      $display("BENCH FAIL rclk_fast_ns=%.3f is outside the rclk zones", fast_ns);
      $error("rclk_fast_ns out of range");
      $finish;
    end
    if (!requested)
      $display("[%0t] GRADE no rclk_fast_ns given, the fastest rclk zone stays at %.3f ns", $time, LOCKED_FAST_NS);
    else if (!override)
      $display("[%0t] GRADE override off, the fastest rclk zone stays at %.3f ns against %.3f ns requested",
               $time, LOCKED_FAST_NS, fast_ns);
    else
      $display("[%0t] GRADE fastest rclk zone at %.3f ns (%.1f MHz) in place of %.3f ns", $time, fast_ns,
               megahertz(fast_ns), LOCKED_FAST_NS);
    if (override && locked_fast(bench.rclk_period))
      bench.rclk_period = fast_ns;
  end

  // Measure each rclk cycle
  realtime last_rise = -1;
  realtime rise_period = 0;
  realtime fast_min = 0;
  realtime fast_max = 0;
  int      fast_cycles = 0;
  int      locked_cycles = 0;
  int      slow_cycles = 0;
  int      other_cycles = 0;

  always @(posedge bench.rclk) begin
    realtime period;
    if (last_rise >= 0) begin
      period = $realtime - last_rise;
      if (requested && near(period, fast_ns)) begin
        if (fast_cycles == 0 || period < fast_min)
          fast_min = period;
        if (fast_cycles == 0 || period > fast_max)
          fast_max = period;
        fast_cycles++;
        if (fast_cycles == 1)
          $display("[%0t] GRADE first rclk cycle of the fastest zone measured at %.3f ns", $time, period);
      end else if (locked_fast(period))
        locked_cycles++;
      else if (near(period, SLOW_NS))
        slow_cycles++;
      else
        other_cycles++;
    end
    last_rise = $realtime;
    rise_period = bench.rclk_period;
  end

  // Replace the fastest zone wherever the testbench selects it
  // The clock generator takes the high time at the rising edge and the low time at the falling
  // edge as the period less the high time. A switch from the slow zone while rclk is high would
  // give a negative low time and stop rclk, so the new period waits for the falling edge. The
  // cycle in between then lasts 13.333 ns with no low time, as it does in the testbench alone.
  always @(bench.rclk_period) begin
    if (override && locked_fast(bench.rclk_period)) begin
      bit waited;
      waited = bench.rclk === 1'b1 && $rtoi(rise_period * 500.0) / 1000.0 > fast_ns;
      if (waited) begin
        deferred++;
        @(negedge bench.rclk);
      end
      if (locked_fast(bench.rclk_period)) begin
        bench.rclk_period = fast_ns;
        replaced++;
        $display("[%0t] GRADE rclk %.3f ns set to %.3f ns%s (%0d), so far %0d cycles at %.3f ns and %0d at %.3f ns",
                 $time, LOCKED_FAST_NS, fast_ns, waited ? " at the falling edge" : "", replaced, fast_cycles,
                 fast_ns, locked_cycles, LOCKED_FAST_NS);
      end
    end
  end

  // Report each latency window with the rclk period measured in it
  bit      window_open = 0;
  realtime window_min = 0;
  realtime window_max = 0;
  realtime window_last_rise = -1;
  int      windows = 0;

  always @(posedge bench.rclk) begin
    if (window_open && window_last_rise >= 0) begin
      if ($realtime - window_last_rise < window_min)
        window_min = $realtime - window_last_rise;
      if ($realtime - window_last_rise > window_max)
        window_max = $realtime - window_last_rise;
    end
    window_last_rise = $realtime;
  end

  // Poll on dclk because the flag is written from class tasks
  always @(posedge bench.dclk) begin
    if (bench.measure_latency && !window_open) begin
      window_open = 1;
      window_min = 1.0e9;
      window_max = 0;
      window_last_rise = -1;
    end else if (!bench.measure_latency && window_open) begin
      window_open = 0;
      windows++;
      $display("[%0t] GRADE latency window %0d at rclk %.3f ns (%.1f MHz), periods %.3f to %.3f ns: %0d dclk cycles",
               $time, windows, window_max, megahertz(window_max), window_min, window_max, bench.worst_latency);
    end
  end

  // Verdict on the applied period
  // On a pass nothing is printed here, so that BENCH PASS stays the last line of the log.
  final begin
    if (requested) begin
      string counts;
      counts = $sformatf("%0d cycles at %.3f ns (%.3f to %.3f), %0d at %.3f ns, %0d at %.3f ns, %0d others",
                         fast_cycles, fast_ns, fast_min, fast_max, locked_cycles, LOCKED_FAST_NS, slow_cycles,
                         SLOW_NS, other_cycles);
      if (fast_cycles == 0) begin
        $display("BENCH FAIL no rclk cycle within 1%% of %.3f ns, %s", fast_ns, counts);
        $error("rclk fastest zone not at %.3f ns", fast_ns);
      end else if (!near(fast_ns, LOCKED_FAST_NS) && locked_cycles > deferred) begin
        $display("BENCH FAIL %0d rclk cycles left at %.3f ns, %0d expected at zone switches, %s",
                 locked_cycles, LOCKED_FAST_NS, deferred, counts);
        $error("rclk fastest zone partly at %.3f ns", LOCKED_FAST_NS);
      end
    end
  end

endmodule
