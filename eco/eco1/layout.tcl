# FORMAT register ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# Time the release layout with sign-off's parasitics
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc ::eco_report {label} {
  puts "eco1: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
::eco_report "release layout"

# Extract each corner with sign-off's rules and cut resistances
proc ::eco_extract {stem} {
  dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RC_RULES).$rules.calibre
    write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

# Note every net's pins and every cell's master and place
# A net whose pins change or move loses its wires, and the router draws it again.
proc ::eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]
  }
  return [lsort $pins]
}
proc ::eco_snapshot {} {
  set ::eco_pins [dict create]
  set ::eco_masters [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::eco_pins [$net getName] [::eco_net_pins $net]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Legalize new and resized cells, clear the wires of changed nets and route them
# Every other cell is locked while the placer runs, so no cell of the release layout moves.
proc ::eco_place_and_route {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters $name]
        && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco1: [llength $locked] cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::eco_pins $name] && [dict get $::eco_pins $name] eq [::eco_net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend ::eco_rerouted $name
    incr changed
  }
  puts "eco1: $changed nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
}
set ::eco_rerouted {}

# Take the fill out and start an incremental route
remove_fillers
::eco_snapshot
set release_masters $::eco_masters
global_route -start_incremental

# Read the patch
# The patch lists the added registers, the copied gates and the register inputs that move to
# the copied logic. A net is named as net:NAME (new), pin:INSTANCE/PIN (the net on an existing
# pin) or port:NAME.
source $::env(ECO_PATCH)
set created {}
set ::eco_port_inverters {}

# Return the layout net that a patch token names
proc ::eco_net {token} {
  set block [ord::get_db_block]
  regexp {^(net|pin|port):(.*)$} $token -> kind name
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco1: no cell $inst_name in the layout"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco1_[regsub -all {[^A-Za-z0-9_]} $inst_name _]_$pin_name]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco1: no port $name"
      }
      # Take the output of the port's input buffer, so that the port keeps its one buffer
      # Where repair left an inverter there, a new inverter behind it gives the true signal.
      set buffers {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|inv|clkinv)_} [[[$iterm getInst] getMaster] getName]]} {
          lappend buffers [$iterm getInst]
        }
      }
      if {[llength $buffers] != 1} {
        error "eco1: port $name has [llength $buffers] input buffers, one expected"
      }
      set buffer [lindex $buffers 0]
      if {[$buffer findITerm X] ne "NULL"} {
        set net [[$buffer findITerm X] getNet]
      } else {
        set inverted [[$buffer findITerm Y] getNet]
        set inverter_name eco1_port_[regsub -all {[^A-Za-z0-9_]} $name _]
        set inverter [$block findInst $inverter_name]
        if {$inverter eq "NULL"} {
          set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2] $inverter_name]
          lappend ::eco_port_inverters $inverter
          [$inverter findITerm A] connect $inverted
          [$inverter findITerm Y] connect [odb::dbNet_create $block ${inverter_name}_net]
        }
        set net [[$inverter findITerm Y] getNet]
      }
    }
  }
  return $net
}

# Create the added registers as scan flops
foreach entry $::eco_registers {
  lassign $entry name master siblings
  regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> base
  set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
  if {$scan_master eq "NULL"} {
    error "eco1: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block $scan_master $name]
  lappend created $inst
  dict set register_siblings $name $siblings
  puts "eco1: register $name as [$scan_master getName]"
}

# Copy the gates
foreach entry $::eco_gates {
  lassign $entry name master connections original
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name of $master"
  }
  lappend created $inst
  foreach {pin token} $connections {
    [$inst findITerm $pin] connect [::eco_net $token]
  }
}

# Move the changed inputs to the copied logic
set old_nets {}
foreach entry $::eco_changes {
  lassign $entry inst_name pin token
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no cell $inst_name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old_net
  }
  $iterm connect [::eco_net $token]
}
lappend created {*}$::eco_port_inverters
puts "eco1: [llength $created] cells created, [llength $::eco_changes] inputs moved"

# Remove the logic that drives nothing any more
# Only cells in the fan-in of a moved input are candidates, and registers, macros and clock
# cells are never removed.
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net getBTerms] ne ""} {
    continue
  }
  set driver ""
  set used 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set used 1
    }
  }
  if {$used || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]
      || [regexp {__(clk|dlclkp|sdlclkp|conb)} [$master getName]]} {
    continue
  }
  set outputs_used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          set outputs_used 1
        }
      }
    }
  }
  if {$outputs_used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL"} {
      lappend queue [$input_net getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco1: [llength $removed] cells removed"
set report [open $reports/eco1_removed.txt w]
puts $report [join [lsort $removed] \n]
close $report

proc ::eco_trace {script} {
  if {[catch {uplevel 1 $script} message]} {
    puts $::errorInfo
    error $message
  }
}

# Place the new cells near what they connect to
# Each new cell starts at the mean place of the cells on its nets, over a few rounds, and the
# placer then legalizes it with the release cells locked.
proc ::eco_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}
::eco_trace {
set position [dict create]
foreach inst $created {
  set neighbours {}
  foreach other [::eco_neighbours $inst] {
    if {[lsearch -exact $created $other] < 0} {
      lappend neighbours $other
    }
  }
  set sum_x 0
  set sum_y 0
  foreach other $neighbours {
    if {[string match "*dbBTerm*" $other]} {
      set box [$other getBBox]
    } else {
      set box [$other getBBox]
    }
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  if {[llength $neighbours] > 0} {
    dict set position $inst [list [expr {$sum_x / [llength $neighbours]}] [expr {$sum_y / [llength $neighbours]}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $created {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [::eco_neighbours $inst] {
      if {[dict exists $position $other]} {
        lassign [dict get $position $other] x y
      } else {
        set box [$other getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $created {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

}

# Join each added register to the clock and a scan chain
# The register takes the clock leaf and the chain place of the nearest register that shares
# its clock in the synthesized netlist and has a scan successor.
::eco_trace {
dict for {name siblings} $register_siblings {
  set inst [$block findInst $name]
  lassign [dict get $position $inst] x y
  set best ""
  foreach sibling_name $siblings {
    set sibling [$block findInst $sibling_name]
    if {$sibling eq "NULL" || [$sibling findITerm Q] eq "NULL" || [$sibling findITerm SCE] eq "NULL"} {
      continue
    }
    # Follow the sibling's Q through buffers to the next scan input
    set net [[$sibling findITerm Q] getNet]
    set next ""
    for {set step 0} {$step < 8 && $next eq "" && $net ne "NULL"} {incr step} {
      set follow "NULL"
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && $load ne $sibling} {
          set next $iterm
        } elseif {$pin eq "A" && [regexp {__(buf|dlygate|clkdlybuf|dlymetal)} [[$load getMaster] getName]]} {
          set follow [[$load findITerm X] getNet]
        }
      }
      set net $follow
    }
    if {$next eq ""} {
      continue
    }
    set box [$sibling getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $sibling $next]
    }
  }
  if {$best eq ""} {
    error "eco1: no register on the clock of $name has a scan successor"
  }
  lassign $best distance sibling next
  [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  [$inst findITerm SCE] connect [[$sibling findITerm SCE] getNet]
  set chain_net [$next getNet]
  $next disconnect
  [$inst findITerm SCD] connect $chain_net
  $next connect [::eco_net pin:$name/Q]
  set box [$sibling getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  puts [format "eco1: %s clocked and stitched beside %s (%.1f um away), ahead of %s" $name \
    [$sibling getName] [expr {$distance / $dbu}] [[$next getInst] getName]]
}

}

# Legalize and route the patch
::eco_place_and_route
::eco_extract eco1_patched
::eco_report "patched"

# Repair slew, capacitance, setup and hold on the new logic
# Release cells are dont_touch here, so that repairs add buffers and resize only new cells,
# and no release cell changes its size or place.
::eco_snapshot
foreach inst [$block getInsts] {
  if {[dict exists $release_masters [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
::eco_place_and_route

# Repair antennas on the new wires
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/eco1_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/eco1_antennas.rpt
if {![design_is_routed]} {
  error "eco1: the design has unrouted nets"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the patched layout
::eco_extract eco1_final
::eco_report "final"
set report [open $reports/eco1_rerouted.txt w]
puts $report [join [lsort -unique $::eco_rerouted] \n]
close $report
orfs_write_db $results/6_1_fill.odb
