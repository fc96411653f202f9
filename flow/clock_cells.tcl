# Clock cell procedures

set ::clock_buffer_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set ::clock_spacing $::env(CLOCK_TRUNK_SPACING)
set ::clock_fan_mux ""
set ::clock_line_cells {}

# Place a cell on the nearest row and site
proc ::clock_place {inst x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site 0.46
  set row_height 2.72
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set column [expr {round(($x - $x0) / $site)}]
  set row [expr {round(($y - $y0) / $row_height)}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round(($x0 + $column * $site) * $dbu)}] [expr {round(($y0 + $row * $row_height) * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Disconnect and return the loads of a net
proc ::clock_take_sinks {net} {
  set sinks [::clock_loads $net]
  foreach iterm $sinks {
    $iterm disconnect
  }
  return $sinks
}

# Return the loads of a net
proc ::clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the centre of a pin in microns
# A cell pin is taken at its cell's centre, and a macro pin at its own shape.
proc ::clock_box {iterm} {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    return [$iterm getBBox]
  }
  return [[$iterm getInst] getBBox]
}

proc ::clock_x {iterm} {
  return [expr {[[::clock_box $iterm] xCenter] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc ::clock_y {iterm} {
  return [expr {[[::clock_box $iterm] yCenter] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Add one clock buffer and return its output net
proc ::clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::clock_buffer_master $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  ::clock_place $inst $x $y
  return $net
}

# Run a buffered line from one point to another, x first, and return the net at its end
# The last buffer stands at the far end. Count sets the number of buffers where the line
# crosses ground without rows.
proc ::clock_line {name input x0 y0 x1 y1 {count 0}} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  if {$count == 0} {
    set count [expr {max(1, int(ceil($length / $::clock_spacing - 1e-6)))}]
  }

  # Keep the polarity of a line of single inverters
  if {[llength $::clock_line_cells] == 1 && [string match *inv* [lindex $::clock_line_cells 0]] && $count % 2} {
    incr count
  }
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / double($count)}]
    if {$along <= abs($dx)} {
      set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    if {[llength $::clock_line_cells] > 0} {
      set net [::clock_stage ${name}_$k $x $y $net $::clock_line_cells]
    } else {
      set net [::clock_buffer ${name}_$k $x $y $net]
    }
  }
  return $net
}

# Add a driver beside the others at a fan node and return its output net
proc ::clock_fan_driver {name node node_x node_y} {
  set k $::clock_fan_count
  incr ::clock_fan_count
  set offset [expr {($k % 2 ? 1 : -1) * 2.0 * (1 + $k / 2)}]
  if {[info exists ::env(CLOCK_FAN_CELLS)] || [info exists ::env(CLOCK_FAN_PARALLEL)]} {
    set cells [expr {[info exists ::env(CLOCK_FAN_CELLS)] ? $::env(CLOCK_FAN_CELLS) : $::env(CLOCK_TRUNK_BUFFER)}]
    set parallel [expr {[info exists ::env(CLOCK_FAN_PARALLEL)] ? $::env(CLOCK_FAN_PARALLEL) : 1}]
    set offset [expr {$offset * 4.0}]
    return [::clock_stage $name [expr {$node_x + $offset}] $node_y $node $cells $parallel]
  }
  return [::clock_buffer $name [expr {$node_x + $offset}] $node_y $node]
}

# Put a repeater halfway along a fan line longer than CLOCK_FAN_REACH and return the net beyond it
# A clkbuf_16 driving 3 mm leaves an edge near 1.5 ns at the far end at the slow corner, which
# the sign-off timer reads about 0.4 ns slower than the layout tool does.
proc ::clock_fan_repeat {name line node_x node_y x y} {
  if {![info exists ::env(CLOCK_FAN_REACH)] || abs($x - $node_x) + abs($y - $node_y) <= $::env(CLOCK_FAN_REACH)} {
    return $line
  }
  return [::clock_buffer ${name}_mid [expr {($x + $node_x) / 2.0}] $node_y $line]
}

# Return the x of a fan node midway between the outermost busy tap sites
# Every line from the node to a tap is one clkbuf_16 stage, whose delay grows with the line's
# length, so the two outermost sites with CLOCK_FAN_BUSY sinks or more get lines of equal length.
# A clock gate counts with its registers. With no busy site the node stays at the given x.
proc ::clock_fan_centre {sinks sites default_x} {
  set counts [dict create]
  foreach iterm $sinks {
    set x [::clock_x $iterm]
    set best [lindex $sites 0]
    foreach site $sites {
      if {abs($x - $site) < abs($x - $best)} {
        set best $site
      }
    }
    set weight 1
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      set weight [expr {$gated eq "NULL" ? 1 : max(1, [llength [::clock_loads $gated]])}]
    }
    dict incr counts $best $weight
  }
  set busy [lsort -real [dict keys [dict filter $counts script {site count} {
    expr {$count >= $::env(CLOCK_FAN_BUSY)}
  }]]]
  if {[llength $busy] == 0} {
    return $default_x
  }
  return [expr {([lindex $busy 0] + [lindex $busy end]) / 2.0}]
}

# Fan a clock out from one node to taps near its sinks and return the tap nets
# Every sink goes to the nearest tap site in its own band. Each site with registers gets a driver
# at the node and a tap buffer at the site, so that every tap is two cells from the node.
# Clock gates skip the tap. A gate and the tree behind it take about as long as a tap buffer and
# its tree, so the gates of a site hang in small groups on drivers of their own at the node.
proc ::clock_fan {name node node_x node_y sinks sites band_split band_y} {
  set site_sinks [dict create]
  set site_gates [dict create]
  foreach iterm $sinks {
    set x [::clock_x $iterm]
    set band [expr {[::clock_y $iterm] < $band_split ? 0 : 1}]
    set best [lindex $sites 0]
    foreach site $sites {
      if {abs($x - $site) < abs($x - $best)} {
        set best $site
      }
    }
    set key [list $best [lindex $band_y $band]]
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend site_gates $key [list $x $iterm]
    } else {
      dict lappend site_sinks $key $iterm
    }
  }

  set ::clock_fan_count 0

  # Split the busy sites
  # A tap with several hundred registers gets three levels of local tree, which makes its branch
  # the clock's latest. Above CLOCK_TAP_LIMIT registers a site's registers are cut into stretches
  # along x, and each stretch gets a tap of its own at its middle.
  if {[info exists ::env(CLOCK_TAP_LIMIT)]} {
    set split [dict create]
    dict for {site iterms} $site_sinks {
      set parts [expr {int(ceil([llength $iterms] / double($::env(CLOCK_TAP_LIMIT))))}]
      if {$parts < 2} {
        dict set split $site $iterms
        continue
      }
      set sorted [lsort -real -index 0 [lmap iterm $iterms {list [::clock_x $iterm] $iterm}]]
      set share [expr {int(ceil([llength $sorted] / double($parts)))}]
      for {set first 0} {$first < [llength $sorted]} {incr first $share} {
        set part [lrange $sorted $first [expr {$first + $share - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $part {lindex $entry 0}]] / double([llength $part])}]
        dict set split [list $x [lindex $site 1]] [lmap entry $part {lindex $entry 1}]
      }
      puts [format "clock_trunks: %s site at %.2f %.2f um split into %d taps" $name {*}$site $parts]
    }
    set site_sinks $split
  }

  # Build the taps
  set taps {}
  set index 0
  foreach site [lsort -real -index 0 [dict keys $site_sinks]] {
    lassign $site x y
    set line [::clock_fan_driver ${name}_drive$index $node $node_x $node_y]
    set line [::clock_fan_repeat ${name}_drive$index $line $node_x $node_y $x $y]
    if {$::clock_fan_mux ne ""} {
      set tap [::clock_mux_at $::clock_fan_mux $x $y $line]
    } else {
      set tap [::clock_buffer ${name}_tap$index $x $y $line]
    }
    foreach iterm [dict get $site_sinks $site] {
      $iterm connect $tap
    }
    lappend taps $tap
    puts [format "clock_trunks: %s tap %d at %.2f %.2f um, %d sinks" $name $index $x $y \
      [llength [dict get $site_sinks $site]]]
    incr index
  }

  # Hang the gates on their drivers
  set fanout $::env(CLOCK_GATE_FANOUT)
  set index 0
  foreach site [lsort -real -index 0 [dict keys $site_gates]] {
    set gates [lsort -real -index 0 [dict get $site_gates $site]]
    set groups [expr {int(ceil([llength $gates] / double($fanout)))}]
    set share [expr {int(ceil([llength $gates] / double($groups)))}]
    for {set first 0} {$first < [llength $gates]} {incr first $share} {
      set line [::clock_fan_driver ${name}_gates$index $node $node_x $node_y]
      set line [::clock_fan_repeat ${name}_gates$index $line $node_x $node_y {*}$site]
      set group [lrange $gates $first [expr {$first + $share - 1}]]
      if {$::clock_fan_mux ne ""} {
        set x_sum 0.0
        set y_sum 0.0
        foreach gate $group {
          set x_sum [expr {$x_sum + [lindex $gate 0]}]
          set y_sum [expr {$y_sum + [::clock_y [lindex $gate 1]]}]
        }
        set gate_x [expr {$x_sum / [llength $group]}]
        set gate_y [expr {$y_sum / [llength $group]}]
        if {[info exists ::env(CLOCK_MUX_GATE_BUFFER)] && $::env(CLOCK_MUX_GATE_BUFFER) ne ""} {
          # Put the mux on the band, where tclk runs, and a buffer among the gates
          set line [::clock_mux_at $::clock_fan_mux $gate_x [lindex $site 1] $line]
          set line [::clock_stage ${name}_gate_buffer$index $gate_x $gate_y $line $::env(CLOCK_MUX_GATE_BUFFER)]
        } else {
          set line [::clock_mux_at $::clock_fan_mux $gate_x $gate_y $line]
        }
      }
      foreach gate $group {
        [lindex $gate 1] connect $line
      }
      incr index
    }
    puts [format "clock_trunks: %s site at %.2f %.2f um, %d clock gates on %d drivers" $name {*}$site \
      [llength $gates] $groups]
  }
  return $taps
}

# Return the input pin of the tap or clock gate that a register clock pin hangs below
proc ::clock_branch {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      return [$inst findITerm CLK]
    }
    if {[regexp {^clk_[rdc]_tap[0-9]+$} [$inst getName]]} {
      return [$inst findITerm A]
    }
    if {[regexp {^u_clock_mux_[rdc]/u_mux(_[0-9]+)?$} [$inst getName]]} {
      return [$inst findITerm A0]
    }
    if {![regexp {__(clk)?buf_|__clkdlybuf} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Put delay cells ahead of a pin until they add about the given time and return their count
# Cells are chosen by their delay into one clock pin at the slow corner.
set ::clock_pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.90
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.44
  sky130_fd_sc_hd__clkbuf_2 0.28
}
set ::clock_pad_count 0
proc ::clock_pad {pin gap {prefix clock_pad} {location {}}} {
  set added 0
  set place [expr {[llength $location] == 2 ? [list -location $location] : {}}]
  foreach {cell delay} $::clock_pad_cells {
    while {$gap > $delay - 0.14} {
      set name ${prefix}_$::clock_pad_count
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name $name -net_name $name {*}$place
      incr ::clock_pad_count
      incr added
      set gap [expr {$gap - $delay}]
    }
  }
  return $added
}

# Return the name of the slow scene
proc ::clock_slow_scene {} {
  set names [lmap scene [sta::scenes] {$scene name}]
  set slow [lsearch -inline -glob $names *slow*]
  return [expr {$slow eq "" ? [lindex $names 0] : $slow}]
}

# Return the mean of early and late clock arrival at a pin in the slow scene, or an empty string
proc ::clock_arrival_at {pin clock} {
  with_output_to_variable text [list report_arrival -scene [::clock_slow_scene] -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the worst slack and the total of negative slack of a clock's paths in one scene
proc ::clock_slack {clock scene delay} {
  set worst ""
  set total 0.0
  foreach end [find_timing_paths -path_group $clock -path_delay $delay -scene $scene -group_path_count 100000 \
      -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0.0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

# Write insertion delay, skew and slack by clock and scene
# Each clock is measured in its own mode, with test_mode held as that mode's constraints hold it.
proc ::clock_report {path label} {
  set report [open $path w]
  foreach clock {rclk dclk cfgclk tclk} {
    set_case_analysis [expr {$clock eq "tclk"}] [get_ports test_mode]
    dict for {scene pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      lassign [::clock_slack $clock $scene max] setup setup_total
      lassign [::clock_slack $clock $scene min] hold hold_total
      set line [format "%s: %-6s %-5s %5d registers, insertion %.3f to %.3f ns, mean %.3f, spread %.3f, \
setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $label $clock $scene [llength $times] $least $most \
        [::clock_arrival::mean $pins] [expr {$most - $least}] $setup $setup_total $hold $hold_total]
      puts $line
      puts $report $line
    }
  }
  unset_case_analysis [get_ports test_mode]
  close $report
}

# Tap muxes
# With CLOCK_MUX_SITE = tap, each line from a fan node ends in a copy of its tree's clock mux, which
# selects the functional clock or tclk right at the tap. The mux of the netlist serves the first
# tap, and copies take the mux's name with a number.
if {![info exists ::clock_muxes]} {
  set ::clock_muxes {}
}
proc ::clock_mux_mode {} {
  return [expr {[info exists ::env(CLOCK_MUX_SITE)] && $::env(CLOCK_MUX_SITE) eq "tap"}]
}

# Take the sinks off a tree's mux and keep it for the first tap; return the functional clock net
proc ::clock_mux_detach {domain} {
  set block [ord::get_db_block]
  set mux [$block findInst u_clock_mux_$domain/u_mux]
  set functional [[$mux findITerm A0] getNet]
  set sinks [::clock_take_sinks [[$mux findITerm X] getNet]]
  [$mux findITerm A0] disconnect
  set ::clock_mux_state($domain) [list $mux 0]
  return [list $functional $sinks]
}

# Put a mux of the tree at a tap, driven by the functional line, and return its output net
proc ::clock_mux_at {domain x y input} {
  set block [ord::get_db_block]
  lassign $::clock_mux_state($domain) mux count
  if {$count == 0} {
    set inst $mux
  } else {
    set inst [odb::dbInst_create $block [$mux getMaster] [$mux getName]_$count]
    foreach pin {A1 S} {
      [$inst findITerm $pin] connect [[$mux findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clk_${domain}_mux${count}_clock]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
  }
  [$inst findITerm A0] connect $input
  ::clock_place $inst $x $y
  set ::clock_mux_state($domain) [list $mux [expr {$count + 1}]]
  lappend ::clock_muxes $inst
  return [[$inst findITerm X] getNet]
}

# Build a chain of cells at one point and return the output net
# A stage of two inverters is a strong buffer whose first cell loads the line before it lightly.
# The last cell can be doubled: the copies share its input and output nets and drive the line
# together.
proc ::clock_stage {name x y input cells {parallel 1}} {
  set block [ord::get_db_block]
  set net $input
  set offset 0.0
  set index 0
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    set last [expr {$index == [llength $cells] - 1}]
    set output [expr {[$master findMTerm X] ne "NULL" ? "X" : "Y"}]
    set next [odb::dbNet_create $block [expr {$last ? "${name}_clock" : "${name}_${index}_clock"}]]
    $next setSigType CLOCK
    for {set copy 0} {$copy < ($last ? $parallel : 1)} {incr copy} {
      set inst_name [expr {$last ? $name : "${name}_$index"}][expr {$copy > 0 ? "_p$copy" : ""}]
      set inst [odb::dbInst_create $block $master $inst_name]
      [$inst findITerm A] connect $net
      [$inst findITerm $output] connect $next
      ::clock_place $inst [expr {$x + $offset}] $y
      set offset [expr {$offset + [$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron]) + 0.46}]
    }
    set net $next
    incr index
  }
  return $net
}

# Run tclk along one band to the tap muxes there
# The spine starts at the west end of the band and has a stage every CLOCK_TEST_SPACING. Each mux
# takes tclk from the spine segment that passes over it.
proc ::clock_test_spine {name input x0 y_from y muxes cells} {
  if {[llength $muxes] == 0} {
    return
  }
  set x_end [tcl::mathfunc::max {*}[lmap inst $muxes {::clock_x [$inst findITerm A1]}]]
  set inverting [expr {[llength $cells] % 2 == 1 && [string match *inv* [lindex $cells end]]}]
  set parallel [expr {[info exists ::env(CLOCK_TEST_PARALLEL)] ? $::env(CLOCK_TEST_PARALLEL) : 1}]
  set net [::clock_stage ${name}_0 $x0 $y_from $input $cells $parallel]
  set count [expr {max(1, int(ceil(($x_end - $x0) / $::env(CLOCK_TEST_SPACING) - 1e-6)))}]
  set step [expr {($x_end - $x0) / double($count)}]
  set net [::clock_stage ${name}_1 $x0 $y $net $cells $parallel]
  set segments [list [list $x0 $net 0]]
  for {set k 1} {$k < $count} {incr k} {
    set x [expr {$x0 + $k * $step}]
    set net [::clock_stage ${name}_[expr {$k + 1}] $x $y $net $cells $parallel]
    lappend segments [list $x $net [expr {$inverting ? $k % 2 : 0}]]
  }
  set fixes 0
  if {[info exists ::env(CLOCK_TEST_TAP_SPAN)]} {
    ::clock_test_taps $name $segments $muxes $y
    return
  }
  foreach inst $muxes {
    set x [::clock_x [$inst findITerm A1]]
    set chosen [lindex $segments 0]
    foreach segment $segments {
      if {[lindex $segment 0] <= $x + 1.0} {
        set chosen $segment
      }
    }
    set net [lindex $chosen 1]

    # Turn tclk back over where the mux sits on an inverted segment
    if {[lindex $chosen 2]} {
      set net [::clock_stage ${name}_fix$fixes [expr {$x - 4.0}] [::clock_y [$inst findITerm A1]] $net \
        $::env(CLOCK_TEST_FIX_CELL)]
      incr fixes
    }
    [$inst findITerm A1] disconnect
    [$inst findITerm A1] connect $net
  }
  puts [format "clock_trunks: %s, %d stages to x %.0f um, %d muxes, %d turned over" $name [expr {$count + 1}] \
    $x_end [llength $muxes] $fixes]
}

# Return the tap mux that a clock pin hangs below, or an empty string
proc ::clock_mux_above {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^u_clock_mux_[rdc]/u_mux(_[0-9]+)?$} [$inst getName]]} {
      return $inst
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Return the mean slow-scene tclk arrival of the registers below each tap mux
# test_mode must be held at 1 by the caller.
proc ::clock_mux_means {} {
  set times [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks tclk] [::clock_slow_scene]] {
    set mux [::clock_mux_above [sta::sta_to_db_pin $pin]]
    if {$mux ne ""} {
      dict lappend times [$mux getName] $time
    }
  }
  set means [dict create]
  dict for {mux list} $times {
    dict set means $mux [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  }
  return $means
}

# Hang the muxes on taps of the spine
# Muxes within CLOCK_TEST_TAP_SPAN of each other share one tap cell beside the spine, so that each
# spine segment drives a few short stubs. A tap on an inverted segment is an inverter.
proc ::clock_test_taps {name segments muxes y} {
  set sorted [lsort -real -index 0 [lmap inst $muxes {list [::clock_x [$inst findITerm A1]] $inst}]]
  set groups {}
  set group {}
  foreach entry $sorted {
    if {[llength $group] > 0 && [lindex $entry 0] - [lindex $group 0 0] > $::env(CLOCK_TEST_TAP_SPAN)} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  lappend groups $group
  set index 0
  set inverted 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / double([llength $group])}]
    set chosen [lindex $segments 0]
    foreach segment $segments {
      if {[lindex $segment 0] <= $x + 1.0} {
        set chosen $segment
      }
    }
    set cell [expr {[lindex $chosen 2] ? $::env(CLOCK_TEST_TAP_INVERTED) : $::env(CLOCK_TEST_TAP_TRUE)}]
    incr inverted [lindex $chosen 2]
    set net [::clock_stage ${name}_tap$index $x $y [lindex $chosen 1] $cell]
    foreach entry $group {
      set iterm [[lindex $entry 1] findITerm A1]
      $iterm disconnect
      $iterm connect $net
    }
    incr index
  }
  puts [format "clock_trunks: %s, %d segments, %d muxes on %d taps, %d of them inverting" $name [llength $segments] \
    [llength $muxes] [llength $groups] $inverted]
}
