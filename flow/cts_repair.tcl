# Clock tree completion and repair

source $::env(HOOK_DIR)/clock_cells.tcl
source $::env(HOOK_DIR)/scan_domains.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Time the built tree with the constraints again
# The port budgets follow the mean register arrival once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scene [::clock_slow_scene]

# Pad the early branches
# A branch is the tree below one tap or clock gate. A branch whose registers arrive well before
# the latest branch of its clock gets delay cells at its input, so that the clock's spread stays
# near CLOCK_BRANCH_SPREAD. No branch is padded beyond CLOCK_PAD_LIMIT, which leaves room below the
# insertion limit for routing, so a single late branch cannot drag the whole clock after it.
foreach clock {rclk dclk cfgclk} {
  set branch_times [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] $scene] {
    set branch [::clock_branch [sta::sta_to_db_pin $pin]]
    if {$branch ne ""} {
      dict lappend branch_times $branch $time
    }
  }
  set latest -1e9
  dict for {branch times} $branch_times {
    set branch_mean($branch) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latest [expr {max($latest, $branch_mean($branch))}]
  }
  set aim [expr {min($latest, $::env(CLOCK_PAD_LIMIT)) - $::env(CLOCK_BRANCH_SPREAD)}]
  set padded 0
  dict for {branch times} $branch_times {
    set pin [get_full_name [sta::db_to_sta_pin $branch]]
    incr padded [expr {[::clock_pad $pin [expr {$aim - $branch_mean($branch)}]] > 0}]
  }
  puts [format "cts_repair: %s latest branch at %.3f ns, %d of %d branches padded" $clock $latest \
    $padded [dict size $branch_times]]
}
puts "cts_repair: $::clock_pad_count delay cells on early branches"
estimate_parasitics -placement

# Pad the SRAM port gates
# Delay cells at each gate's clock input bring its macro pin to CLOCK_SRAM_LEAD before its clock's
# mean register arrival. The gate drivers' long lines gain more delay once routed than the
# register taps, and the routed repair stage pads the macro pins again on the extracted wires.
foreach entry $::clock_sram_pins {
  lassign $entry inst_name pin_name gate_name
  set clock [expr {$pin_name eq "clk0" ? "rclk" : "dclk"}]
  set aim [expr {[mean_clock_arrival $clock $scene] - $::env(CLOCK_SRAM_LEAD)}]
  set arrival [::clock_arrival_at $inst_name/$pin_name $clock]
  if {$arrival eq ""} {
    utl::error FLW 932 "no $clock arrival at $inst_name/$pin_name"
  }
  set added [::clock_pad $gate_name/CLK [expr {$aim - $arrival}]]
  puts [format "cts_repair: %s/%s at %.3f ns against an aim of %.3f ns, %d delay cells" $inst_name $pin_name \
    $arrival $aim $added]
}
estimate_parasitics -placement

# Balance cfgclk against dclk
# Delay cells ahead of the cfgclk root bring its registers to the mean dclk arrival, which keeps
# hold between the two domains from costing buffers on every path.
set dclk_mean [mean_clock_arrival dclk $scene]
set cfgclk_mean [mean_clock_arrival cfgclk $scene]
set added [::clock_pad clk_c_root/A [expr {$dclk_mean - $cfgclk_mean}]]
puts [format "cts_repair: mean arrival at %s, dclk %.3f ns, cfgclk %.3f ns, %d delay cells on cfgclk" \
  $scene $dclk_mean $cfgclk_mean $added]

# Match tclk across the tap muxes
# Every mux sees tclk at its own point of the spine, so the muxes that see it early get delay
# cells ahead of their tclk input, aimed just below the latest mux. The pad limit does not apply,
# because a tclk register past the insertion limit is a miss either way and skew would be a second.
if {[::clock_mux_mode]} {
  set_case_analysis 1 [get_ports test_mode]
  set means [::clock_mux_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set aim [expr {$latest - $::env(CLOCK_BRANCH_SPREAD)}]
  set padded 0
  dict for {mux mean} $means {
    incr padded [expr {[::clock_pad $mux/A1 [expr {$aim - $mean}]] > 0}]
  }
  puts [format "cts_repair: tclk latest mux at %.3f ns, %d of %d muxes padded" $latest $padded [dict size $means]]
  unset_case_analysis [get_ports test_mode]
} else {
  # A tree's tclk latency is the tclk arrival at its mux plus the functional clock's own latency
  # from the mux to the registers. The earlier muxes get delay cells ahead of their tclk input.
  # test_mode is held at 1 while tclk is measured, as in shift, because its input delay counts from
  # a tclk register and would otherwise reach the trees through the mux selects.
  set functional {r rclk d dclk c cfgclk}
  dict for {domain clock} $functional {
    set tree($domain) [expr {[mean_clock_arrival $clock $scene] - [::clock_arrival_at u_clock_mux_$domain/u_mux/A0 $clock]}]
  }
  set_case_analysis 1 [get_ports test_mode]
  set latest -1e9
  dict for {domain clock} $functional {
    set tclk_latency($domain) [expr {[::clock_arrival_at u_clock_mux_$domain/u_mux/A1 tclk] + $tree($domain)}]
    set latest [expr {max($latest, $tclk_latency($domain))}]
    puts [format "cts_repair: tclk reaches the %s registers at %.3f ns" $clock $tclk_latency($domain)]
  }
  dict for {domain clock} $functional {
    set added [::clock_pad u_clock_mux_$domain/u_mux/A1 [expr {$latest - $tclk_latency($domain)}]]
    puts [format "cts_repair: %d delay cells on tclk ahead of the %s mux" $added $clock]
  }
  unset_case_analysis [get_ports test_mode]
}

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Report insertion delay and skew
::clock_report $::env(REPORTS_DIR)/cts_clocks.rpt cts_repair
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
