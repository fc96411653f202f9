# Failing paths of a layout for sorting into classes
#
# Reads a final database with one extraction and the function constraints of one grade, and
# writes one line for each endpoint whose worst setup, recovery or clock-gate setup path misses:
# slack, check, start and end pins with their clocks, the cells on the path, the delay in cells
# and in wires, and the lowest and highest point of the path on the die, so that a path that
# crosses the macro row shows. scripts/path_classes.py sorts the lines into classes.
#
# Environment: LIBS, ODB, SPEF (an extraction, or 'placement' for wires estimated from a placed
# database with ideal clocks), SDC, GRADE, OUT; SLACK_MAX (ns, default 0) widens the list.

foreach name {LIBS ODB SPEF SDC GRADE OUT} {
  if {![info exists ::env($name)]} {
    puts "path_classes: error, $name is not set"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
if {$::env(SPEF) eq "placement"} {
  # A placed database: wires estimated from the placement, clocks ideal
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 0
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set ::clock_tree_built 1
}
set ::GRADE $::env(GRADE)
read_sdc $::env(SDC)

set slack_max 0.0
if {[info exists ::env(SLACK_MAX)]} {
  set slack_max $::env(SLACK_MAX)
}

set block [ord::get_db_block]
proc centre {pin} {
  # A port has no instance: take the port's own location from its pin shapes
  global block
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "path_classes: no port $name in the database" }
    set box [$bterm getBBox]
  } else {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Macro row: the lowest and highest edge of the macros
set row_low 1e9
set row_high -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_low [expr {min($row_low, [$box yMin] / 1000.0)}]
    set row_high [expr {max($row_high, [$box yMax] / 1000.0)}]
  }
}
if {$row_low > $row_high} {
  puts "path_classes: error, no macro in the database"
  exit 1
}

set out [open $::env(OUT) w]
puts $out "# grade $::env(GRADE), macro row y $row_low to $row_high um"
puts $out [join {slack check start start_clock end end_clock cells cell_ns wire_ns y_low y_high x_start y_start x_end y_end cell_list} \t]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set count 0
foreach path $paths {
  set points [get_property $path points]
  set pins {}
  set arrivals {}
  foreach point $points {
    lappend pins [get_property $point pin]
    lappend arrivals [get_property $point arrival]
  }
  set start [lindex $pins 0]
  set end [lindex $pins end]
  set cell_ns 0.0
  set wire_ns 0.0
  set cells {}
  set y_low 1e9
  set y_high -1e9
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    lassign [centre $pin] x y
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
    if {$i == 0} continue
    set before [lindex $pins [expr {$i - 1}]]
    set step [expr {[lindex $arrivals $i] - [lindex $arrivals [expr {$i - 1}]]}]
    if {![$pin is_top_level_port] && ![$before is_top_level_port] && [$pin instance] eq [$before instance]} {
      set cell_ns [expr {$cell_ns + $step}]
      lappend cells [get_property [$pin instance] ref_name]
    } else {
      set wire_ns [expr {$wire_ns + $step}]
    }
  }
  # The launch's own clock-to-output counts as a cell: it is the first step when the start is a clock pin
  set end_name [get_full_name $end]
  set check setup
  if {[regexp {/(RESET_B|SET_B)$} $end_name]} {
    set check recovery
  } elseif {[regexp {/GATE$} $end_name]} {
    set check gating
  } elseif {[$end is_top_level_port]} {
    set check output
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  lassign [centre $start] xs ys
  lassign [centre $end] xe ye
  puts $out [join [list [format %.4f [get_property $path slack]] $check [get_full_name $start] $start_clock \
    $end_name $end_clock [llength $cells] [format %.4f $cell_ns] [format %.4f $wire_ns] \
    [format %.1f $y_low] [format %.1f $y_high] [format %.1f $xs] [format %.1f $ys] [format %.1f $xe] [format %.1f $ye] \
    [join $cells ,]] \t]
  incr count
}

# Give the port paths and the half-cycle SRAM read their own lines
# The read data leaves each macro after the falling edge of clk1, so its setup has half a period.
proc worst_of {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.4f\t%s\t%s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set groups [list \
  "front end inputs (rclk)" [list -from [get_ports {fe_* ts_*}]] \
  "det_credit input (dclk)" [list -from [get_ports det_credit]] \
  "detector outputs (dclk)" [list -to [get_ports det_* -filter "direction == output"]] \
  "AXI inputs (cfgclk)" [list -from [get_ports axi_* -filter "direction == input"]] \
  "AXI and irq outputs (cfgclk)" [list -to [get_ports {axi_* irq} -filter "direction == output"]] \
  "SRAM read data, half cycle" [list -from [get_pins -hierarchical */u_macro/clk1] \
     -to [get_pins -hierarchical {u_ingress/u_buffer/g_read*word*/D}]]]
foreach {label arguments} $groups {
  puts $out "# special\t$label\t[worst_of {*}$arguments]"
}
close $out
puts "path_classes: $count endpoints at or below $slack_max ns, grade $::env(GRADE)"
