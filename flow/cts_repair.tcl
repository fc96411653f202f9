# Clock tree completion and repair

source $::env(HOOK_DIR)/clock_cells.tcl
source $::env(HOOK_DIR)/scan_domains.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Walk down through buffers and return the nets that reach register clock pins
proc ::clock_leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set reaches_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {__(clk)?buf_} [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      } elseif {[$master isSequential]} {
        set reaches_register 1
      }
    }
    if {$reaches_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang the SRAM clock pins on the register trees
# Each pin joins the leaf net under its own macro's tap whose driver stands nearest to it, or the
# tap net itself where that tap has no registers.
foreach entry $::clock_sram_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set domain [expr {$pin_name eq "clk0" ? "r" : "d"}]
  set tap [$block findNet [dict get $::clock_macro_taps $inst_name $domain]]
  set leaves [::clock_leaf_nets $tap]
  if {[llength $leaves] == 0} {
    set leaves [list $tap]
  }
  set pin_box [$iterm getBBox]
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set box [[$candidate getInst] getBBox]
      set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts [format "cts_repair: %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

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
