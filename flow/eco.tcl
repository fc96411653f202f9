# Routed design repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(HOOK_DIR)/clock_cells.tcl
source $::env(HOOK_DIR)/eco_procs.tcl
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set reports $::env(REPORTS_DIR)

# Time the routed design with the flow constraints
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

::eco_extract
::eco_report "before repair"
report_check_types -max_slew -max_capacitance -violators -verbose > $reports/5_4_eco_before.rpt

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]

# Return the mean slow-corner arrival of each branch of a clock
proc ::eco_branch_means {clock} {
  set times [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] [::clock_slow_scene]] {
    set branch [::clock_branch [sta::sta_to_db_pin $pin]]
    if {$branch ne ""} {
      dict lappend times [get_full_name [sta::db_to_sta_pin $branch]] $time
    }
  }
  set means [dict create]
  dict for {branch list} $times {
    dict set means $branch [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  }
  return $means
}

# Report the spread of each clock's branches
proc ::eco_branch_report {label} {
  foreach clock {rclk dclk cfgclk} {
    set means [dict values [::eco_branch_means $clock]]
    puts [format "eco: %s, %s branches from %.3f to %.3f ns at the slow corner" $label $clock \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
}

# Balance the clock branches on the routed wires
# The tree stage pads branches on estimated wires, which price the long trunk lines at about half
# of their extracted capacitance, so that branches far from the root arrive up to 0.35 ns later
# after routing than the tree stage saw. Each branch is measured again on the slow corner's
# extraction here, and the early ones get delay cells at their input, aimed at ECO_CLOCK_SPREAD
# below the latest branch of their clock. No branch is padded past ECO_CLOCK_PAD_LIMIT, so that a
# single late branch cannot drag its whole clock over the insertion limit.
remove_fillers
::eco_branch_report "routed"
::eco_snapshot
global_route -start_incremental

# Speed up the late branches
# A branch whose registers are spread over a wide area gets a local tree of three or four levels
# of small buffers with slow edges, and it can arrive well after the others once routed. Every
# buffer of such a branch's local tree is sized up to the strongest clock buffer, which takes its
# latest registers earlier, before the other branches are padded towards it.
set strong_clock_buffer [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
set bypass_buffer [[ord::get_db] findMaster $::env(ECO_PAD_BYPASS)]
foreach clock {rclk dclk cfgclk} {
  set sized 0
  set unpadded 0
  set branches 0
  dict for {pin mean} [::eco_branch_means $clock] {
    if {$mean <= $::env(ECO_CLOCK_PAD_LIMIT)} {
      continue
    }
    set root [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    set root_master [[$root getMaster] getName]
    if {[string match *sdlclkp* $root_master]} {
      set nets [list [[$root findITerm GCLK] getNet]]
    } elseif {[string match *clkbuf* $root_master]} {
      set nets [list [[$root findITerm X] getNet]]
    } else {
      continue
    }
    incr branches

    # Take back the delay cells ahead of the branch
    # The tree stage pads branches that look early on its estimate. One that turns out late on the
    # routed wires keeps its pad, so each delay cell in front of a late branch becomes a small
    # clock buffer, whose input loads the fan line no more than the delay cell did. The branch
    # then counts as early, and the padding below aims it again on the routed wires.
    set input [expr {[string match *sdlclkp* $root_master] ? "CLK" : "A"}]
    set upstream [[$root findITerm $input] getNet]
    while {$upstream ne "NULL"} {
      set driver ""
      foreach iterm [$upstream getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match *clock_pad* [$driver getName]]} {
        break
      }
      if {[$driver getMaster] ne $bypass_buffer} {
        $driver swapMaster $bypass_buffer
        incr unpadded
      }
      set upstream [[$driver findITerm A] getNet]
    }

    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__clkbuf_([0-9]+)$} $master -> size] || [string match *clock_pad* [$inst getName]]} {
          continue
        }
        if {$size < 16} {
          $inst swapMaster $strong_clock_buffer
          incr sized
        }
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  puts [format "eco: %s, %d branches over %.2f ns, %d tree buffers and %d delay cells sized up" $clock \
    $branches $::env(ECO_CLOCK_PAD_LIMIT) $sized $unpadded]
}
::eco_branch_report "sized"

set ::clock_pad_count 0
set aims [dict create]
foreach clock {rclk dclk cfgclk} {
  set means [::eco_branch_means $clock]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set aim [expr {min($latest, $::env(ECO_CLOCK_PAD_LIMIT)) - $::env(ECO_CLOCK_SPREAD)}]
  dict set aims $clock $aim
  set padded 0
  set cells_before $::clock_pad_count
  dict for {pin mean} $means {
    set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    set location [lmap value [$inst getLocation] {expr {$value / $dbu}}]
    incr padded [expr {[::clock_pad $pin [expr {$aim - $mean}] eco_clock_pad $location] > 0}]
  }
  puts [format "eco: %s latest branch at %.3f ns, %d of %d branches padded with %d cells" $clock $latest \
    $padded [dict size $means] [expr {$::clock_pad_count - $cells_before}]]
}

# Balance the SRAM clock pins on the routed wires
# Each SRAM port gate gets delay cells at its clock input, so that its macro pin arrives at the
# aim of its clock's register branches. The clock report counts these pins to the insertion delay.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk0 clk1} clock {rclk dclk} {
    set net [[$inst findITerm $pin_name] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match *sdlclkp* [[$gate getMaster] getName]]} {
      continue
    }
    set arrival [::clock_arrival_at [$inst getName]/$pin_name $clock]
    if {$arrival eq ""} {
      utl::error FLW 934 "no $clock arrival at [$inst getName]/$pin_name"
    }
    set location [lmap value [$gate getLocation] {expr {$value / $dbu}}]
    set added [::clock_pad [$gate getName]/CLK [expr {[dict get $aims $clock] - $arrival}] eco_clock_pad $location]
    puts [format "eco: %s/%s at %.3f ns against %.3f ns, %d delay cells" [$inst getName] $pin_name $arrival \
      [dict get $aims $clock] $added]
  }
}

# Balance tclk across the tap muxes
# The functional cells added above sit ahead of the muxes' functional inputs, so tclk is measured
# after them, with test_mode held as in shift.
if {[::clock_mux_mode]} {
  set_case_analysis 1 [get_ports test_mode]
  set means [::clock_mux_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set aim [expr {$latest - $::env(ECO_CLOCK_SPREAD)}]
  set padded 0
  set cells_before $::clock_pad_count
  dict for {mux mean} $means {
    set inst [[ord::get_db_block] findInst $mux]
    set location [lmap value [$inst getLocation] {expr {$value / $dbu}}]
    incr padded [expr {[::clock_pad $mux/A1 [expr {$aim - $mean}] eco_clock_pad $location] > 0}]
  }
  puts [format "eco: tclk latest mux at %.3f ns, %d of %d muxes padded with %d cells" $latest $padded \
    [dict size $means] [expr {$::clock_pad_count - $cells_before}]]
  unset_case_analysis [get_ports test_mode]
}

::eco_place_and_route $route_args
::eco_extract
::eco_branch_report "balanced"
::eco_report "after clock balancing"

# Repair slew, capacitance, setup and hold
::eco_snapshot
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
::eco_place_and_route $route_args

# Repair again what the routed wires broke
# The repair places its buffers on wires estimated from the placement, and a net that then detours
# round the macro row, where the channel between two macros is full, can end far over its slew
# limit once routed (2.147 ns on one such net at sign-off). Each round extracts the routed design
# again, and where a limit is broken it repairs on wires estimated from the global routes, which
# follow the detours. The rounds hold the slew to ECO_SLEW_TARGET, below the constraints' limit,
# because sign-off's extraction read such nets up to 4% slower than this stage's.
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
set halfway 0
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  ::eco_extract
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: repair round $round, $violations slew and load violations on the routed wires"
  if {$violations == 0} {
    break
  }
  ::eco_snapshot

  # Size up the buffers that drive the nets over a limit
  # The repair below sees such a net on its estimated wires and may leave it as it is.
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -verbose}
  set sized 0
  set handled [dict create]
  foreach {line pin_name} [regexp -all -inline -line {^Pin (\S+) } $text] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $handled [$net getName]]} {
      continue
    }
    dict set handled [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {[regexp {__(clk)?buf_([0-9]+)$} [[$driver getMaster] getName] -> kind size] && $size < 16} {
      $driver swapMaster [[ord::get_db] findMaster $::env(ECO_STRONG_BUFFER)]
      incr sized
      continue
    }

    # Put a buffer halfway along the route of a net whose driver is already the strongest
    # Halfway is the global route guide farthest from both the driver and the loads.
    set ends [list [$driver getBBox]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend ends [[$iterm getInst] getBBox]
      }
    }
    set middle ""
    set best -1
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set nearest 1e12
      foreach end $ends {
        set nearest [expr {min($nearest, abs([$box xCenter] - [$end xCenter]) + abs([$box yCenter] - [$end yCenter]))}]
      }
      if {$nearest > $best} {
        set best $nearest
        set middle [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
      }
    }
    if {$middle ne ""} {
      set loads [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? "" : [sta::db_to_sta_pin $iterm]}
      }]
      insert_buffer -buffer_cell $::env(ECO_STRONG_BUFFER) -load_pins [lsearch -all -inline -not -exact $loads ""] \
        -location $middle -buffer_name eco_halfway_$halfway -net_name eco_halfway_$halfway
      puts [format "eco: %s split at (%.1f, %.1f) um" [$net getName] {*}$middle]
      incr halfway
    }
  }
  puts "eco: repair round $round, $sized buffers sized up to $::env(ECO_STRONG_BUFFER)"

  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  ::eco_place_and_route $route_args
}
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair antennas on the new wires
# No ratio margin here, because with one every long net of the routed design counts again and
# gets jumpers.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# Put a repeater ahead of each SRAM pin that still breaks the rule
if {[check_antennas -report_file $reports/5_4_eco_antennas.rpt] > 0} {
  set report [open $reports/5_4_eco_antennas.rpt]
  set nets [lmap {line name} [regexp -all -inline -line {^Net: (\S+)} [read $report]] {set name}]
  close $report
  ::eco_snapshot
  global_route -start_incremental
  set repeaters [::eco_macro_repeaters $nets eco_repeater]
  puts "eco: $repeaters repeaters ahead of SRAM pins on [llength $nets] nets"
  ::eco_place_and_route $route_args
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports/5_4_eco_antennas.rpt
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the repaired design
::eco_extract
::eco_report "after repair"
report_check_types -max_slew -max_capacitance -violators -verbose > $reports/5_4_eco_after.rpt
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
