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

# Return the register clock pins below a gate
proc ::clock_gate_sinks {gate} {
  set pins {}
  foreach net [::clock_leaf_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend pins [get_full_name [sta::db_to_sta_pin $iterm]]
      }
    }
  }
  return $pins
}

# Time the built tree with the constraints again
# The port budgets follow the mean register arrival once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scene [::clock_slow_scene]

# Insert delay cells until a probe pin's arrival has moved by the given time
proc ::clock_pad {what target probe clock delay name} {
  set before [::clock_arrival_at $probe $clock]
  set added 0
  set step 0.0
  while {$added < 24} {
    set remaining [expr {$delay - $added * $step}]
    if {$added > 0 && $remaining < $step / 2.0} {
      break
    }
    if {$what eq "net"} {
      set net [get_nets -of_objects [get_pins $target]]
      insert_buffer -net $net -buffer_cell $::env(CLOCK_DELAY_CELL) -buffer_name ${name}_$added -net_name ${name}_$added
    } else {
      insert_buffer -load_pins [get_pins $target] -buffer_cell $::env(CLOCK_DELAY_CELL) -buffer_name ${name}_$added \
        -net_name ${name}_$added
    }
    incr added
    if {$added == 1} {
      estimate_parasitics -placement
      set step [expr {[::clock_arrival_at $probe $clock] - $before}]
      if {$step <= 0.0} {
        utl::error FLW 931 "a delay cell on $target moved $probe by $step ns"
      }
    }
  }
  estimate_parasitics -placement
  set moved [expr {[::clock_arrival_at $probe $clock] - $before}]
  puts [format "cts_repair: %s, %d delay cells, %.3f ns asked, %.3f ns added" $name $added $delay $moved]
}

# Feed each clock gate from earlier in its tree
# A gate and the tree behind it take longer than the local tree beside it, so its clock pin moves
# to the nearby trunk or tree net whose arrival leaves its registers closest to the mean arrival
# of the ungated registers.
set gates {}
set gated_pins [dict create]
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    set sinks [::clock_gate_sinks $inst]
    if {[llength $sinks] > 0} {
      lappend gates $inst $sinks
      foreach pin $sinks {
        dict set gated_pins $pin 1
      }
    }
  }
}
foreach {clock domain} {rclk r dclk d} {
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] $scene] {
    if {![dict exists $gated_pins [get_full_name $pin]]} {
      lappend times $time
    }
  }
  set target($domain) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set sources($domain) {}
  foreach net [$block getNets] {
    if {![string match *clk_${domain}_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [::clock_arrival_at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock]
        if {$arrival ne ""} {
          set box [[$iterm getInst] getBBox]
          lappend sources($domain) [list $net $arrival [$box xCenter] [$box yCenter]]
        }
      }
    }
  }
  puts [format "cts_repair: %s ungated registers arrive at %.3f ns on average, %d nets to feed gates from" \
    $clock $target($domain) [llength $sources($domain)]]
}
set reach [expr {$::env(CLOCK_GATE_REACH) * $dbu}]
set moved 0
foreach {gate sinks} $gates {
  set clock_pin [$gate findITerm CLK]
  set domain [::scan_clock_domain $clock_pin]
  if {$domain ni {r d}} {
    continue
  }
  set clock [expr {$domain eq "r" ? "rclk" : "dclk"}]
  set at_gate [::clock_arrival_at [$gate getName]/CLK $clock]
  set behind 0.0
  set probes [lrange $sinks 0 7]
  foreach pin $probes {
    set behind [expr {$behind + [::clock_arrival_at $pin $clock] - $at_gate}]
  }
  set wanted [expr {$target($domain) - $behind / [llength $probes]}]
  set box [$gate getBBox]
  set best [$clock_pin getNet]
  set best_miss [expr {abs($at_gate - $wanted)}]
  foreach source $sources($domain) {
    lassign $source net arrival x y
    if {abs($x - [$box xCenter]) + abs($y - [$box yCenter]) > $reach} {
      continue
    }
    if {abs($arrival - $wanted) < $best_miss - 0.05} {
      set best $net
      set best_miss [expr {abs($arrival - $wanted)}]
    }
  }
  if {$best ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
}
puts "cts_repair: [expr {[llength $gates] / 2}] clock gates, $moved fed from earlier nets"
estimate_parasitics -placement

# Balance cfgclk against dclk
# cfgclk's tree is short, so delay cells behind its mux bring its registers to the mean dclk
# arrival, which keeps hold between the two domains from costing buffers on every path.
set dclk_mean [mean_clock_arrival dclk $scene]
set cfgclk_mean [mean_clock_arrival cfgclk $scene]
puts [format "cts_repair: mean arrival at %s, dclk %.3f ns, cfgclk %.3f ns" $scene $dclk_mean $cfgclk_mean]
set probe [lindex [get_pins -of_objects [get_nets $::clock_tap_nets] -filter "direction == input"] 0]
if {$dclk_mean - $cfgclk_mean > 0.1} {
  ::clock_pad net u_clock_mux_c/u_mux/X [get_full_name $probe] cfgclk [expr {$dclk_mean - $cfgclk_mean}] cfgclk_delay
}

# Match tclk across the three trees
# A tree's tclk latency is the tclk arrival at its mux plus the functional clock's own latency
# from the mux to the registers. The earlier muxes get delay cells ahead of their tclk input.
set functional {r rclk d dclk c cfgclk}
set latest -1e9
dict for {domain clock} $functional {
  set mux u_clock_mux_$domain/u_mux
  set tree [expr {[mean_clock_arrival $clock $scene] - [::clock_arrival_at $mux/A0 $clock]}]
  set tclk_latency($domain) [expr {[::clock_arrival_at $mux/A1 tclk] + $tree}]
  set latest [expr {max($latest, $tclk_latency($domain))}]
  puts [format "cts_repair: tclk reaches the %s registers at %.3f ns" $clock $tclk_latency($domain)]
}
dict for {domain clock} $functional {
  set gap [expr {$latest - $tclk_latency($domain)}]
  if {$gap > 0.1} {
    set pin u_clock_mux_$domain/u_mux/A1
    ::clock_pad pin $pin $pin tclk $gap tclk_delay_$domain
  }
}

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Report insertion delay and skew
set report [open $::env(REPORTS_DIR)/cts_clocks.rpt w]
foreach clock {rclk dclk cfgclk tclk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set line [format "cts_repair: %-6s %-8s %5d registers, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [::clock_arrival::mean $pins] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts $line
    puts $report $line
  }
}
close $report
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
