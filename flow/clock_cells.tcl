# Clock cell procedures

set ::clock_buffer_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set ::clock_spacing $::env(CLOCK_TRUNK_SPACING)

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
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend sinks $iterm
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  return $sinks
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
    set net [::clock_buffer ${name}_$k $x $y $net]
  }
  return $net
}

# Build a binary tree of lines over the leaf positions and return the tap nets in leaf order
proc ::clock_tree {name input x y leaves} {
  if {[llength $leaves] == 1} {
    return [list $input]
  }
  set half [expr {[llength $leaves] / 2}]
  set taps {}
  foreach side {0 1} part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
    set middle [expr {[tcl::mathop::+ {*}$part] / double([llength $part])}]
    set node [::clock_line ${name}$side $input $x $y $middle $y]
    lappend taps {*}[::clock_tree ${name}$side $node $middle $y $part]
  }
  return $taps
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
