# Spare cells
# Runs after detailed placement, before the clock trees. Each group of the plan gets a target on
# its unit's logic and its cells go to the free sites nearest to it, found by a query of the rows
# and of the cells already placed. The cells are FIRM and do-not-touch, so that the tree builder,
# the repairs and the detailed placer leave them where they are, and they stand on no scan chain
# (chains are stitched at global placement). Every input of a group is on the LO output of the
# group's own tie cell, and no output is connected. The specification's section Spare cells gives
# the figures and their reasons.

# The flow sources this file inside a procedure, so the tables that the procedures below read
# are global.
global rows taken row_index radius_dbu site_width row_height
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the plan
set spare_mix {}
set spare_tie ""
set spare_radius 0
set spare_units {}
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    group { lappend spare_mix [lindex $words 1] [lindex $words 2] }
    tie { set spare_tie [lindex $words 1] }
    radius { set spare_radius [lindex $words 1] }
    unit { lappend spare_units [lrange $words 1 end] }
    default { close $plan; error "spare_cells: cannot read plan line '$line'" }
  }
}
close $plan
if {$spare_tie eq "" || $spare_radius <= 0 || [llength $spare_mix] == 0 || [llength $spare_units] == 0} {
  error "spare_cells: the plan lacks a group, tie, radius or unit line"
}
set radius_dbu [expr {int($spare_radius * $dbu)}]

# Masters
foreach {name count} [concat $spare_mix [list $spare_tie 1]] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare_cells: no master $name"
  }
}

# Bands
# The macro row splits the core into a north and a south band.
set row_low 1e12
set row_high -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_low [expr {min($row_low, [$box yMin])}]
    set row_high [expr {max($row_high, [$box yMax])}]
  }
}
if {$row_low > $row_high} {
  error "spare_cells: no macro found, so no bands"
}

# Targets
# A cell belongs to the first unit line whose prefix it matches. A unit's cells are sorted by x
# and cut into as many slices as the unit has groups. Each slice's target is the unit cell that
# stands nearest to the slice's median x and median y, so a target always lies on the unit's logic.
proc ::spare_plain {name} {
  return [string map {\\ {}} $name]
}

set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [::spare_plain [$inst getName]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach unit $spare_units {
    lassign $unit unit_name groups band
    set matched 0
    foreach prefix [lrange $unit 3 end] {
      if {[string first $prefix $name] == 0} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    if {!(($band eq "north" && $y < $row_high) || ($band eq "south" && $y > $row_low))} {
      dict lappend unit_cells $unit_name [list $x $y]
    }
    break
  }
}

proc ::spare_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set targets {}
foreach unit $spare_units {
  lassign $unit unit_name groups band
  if {![dict exists $unit_cells $unit_name]} {
    error "spare_cells: unit $unit_name has no cells"
  }
  set cells [lsort -integer -index 0 [dict get $unit_cells $unit_name]]
  set count [llength $cells]
  for {set group 0} {$group < $groups} {incr group} {
    set slice [lrange $cells [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set mx [::spare_median [lmap cell $slice {lindex $cell 0}]]
    set my [::spare_median [lmap cell $slice {lindex $cell 1}]]
    set best ""
    set best_distance 1e18
    foreach cell $slice {
      lassign $cell x y
      set distance [expr {abs($x - $mx) + abs($y - $my)}]
      if {$distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
    lappend targets [list "${unit_name}_$group" {*}$best [llength $slice]]
  }
}

# Free sites
# Each row keeps a sorted list of the spans taken by placed cells. Blockages count as taken.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [lindex $rows 0 5]
set site_width [lindex $rows 0 4]
set row_index [dict create]
for {set i 0} {$i < [llength $rows]} {incr i} {
  dict set row_index [lindex $rows $i 0] $i
  set taken($i) {}
}
proc ::spare_take {row_y x_low x_high} {
  upvar #0 row_index row_index taken taken
  if {[dict exists $row_index $row_y]} {
    lappend taken([dict get $row_index $row_y]) [list $x_low $x_high]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    ::spare_take $y [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      ::spare_take $y [$box xMin] [$box xMax]
    }
  }
}
for {set i 0} {$i < [llength $rows]} {incr i} {
  set taken($i) [lsort -integer -index 0 $taken($i)]
}

# Return the free spot nearest to a point for a cell of the given width, as {cost row x}
# A tie cell keeps a free site on each side, since conb_1 against some cells breaks npc.2.
proc ::spare_spot {tx ty width pad} {
  upvar #0 rows rows taken taken radius_dbu radius_dbu site_width site_width row_height row_height
  set best {}
  set best_cost 1e18
  for {set i 0} {$i < [llength $rows]} {incr i} {
    lassign [lindex $rows $i] row_y row_low row_high
    set dy [expr {abs($row_y + $row_height / 2 - $ty)}]
    if {$dy > $radius_dbu || $dy >= $best_cost} {
      continue
    }
    # Gaps between the taken spans near the target
    set low [expr {max($row_low, $tx - $radius_dbu - $width)}]
    set high [expr {min($row_high, $tx + $radius_dbu + $width)}]
    set edge $row_low
    foreach span $taken($i) {
      lassign $span span_low span_high
      if {$span_high <= $low} {
        set edge [expr {max($edge, $span_high)}]
        continue
      }
      if {$span_low > $high} {
        break
      }
      set cost [::spare_fit $edge $span_low $row_low $tx $width $pad $dy]
      if {[llength $cost] > 0 && [lindex $cost 0] < $best_cost} {
        set best_cost [lindex $cost 0]
        set best [list [lindex $cost 0] $i [lindex $cost 1]]
      }
      set edge [expr {max($edge, $span_high)}]
    }
    set cost [::spare_fit $edge $row_high $row_low $tx $width $pad $dy]
    if {[llength $cost] > 0 && [lindex $cost 0] < $best_cost} {
      set best_cost [lindex $cost 0]
      set best [list [lindex $cost 0] $i [lindex $cost 1]]
    }
  }
  return $best
}

# Place a cell of the given width in the gap from gap_low to gap_high, on the site grid, as near
# to tx as it goes; return {cost x} or nothing
# A cell's centre must stay within the radius of the target in x, as in y.
proc ::spare_fit {gap_low gap_high row_low tx width pad dy} {
  upvar #0 site_width site_width radius_dbu radius_dbu
  set first [expr {$gap_low + $pad * $site_width}]
  set last [expr {$gap_high - $pad * $site_width - $width}]
  # Round onto the sites
  set first [expr {$row_low + (($first - $row_low + $site_width - 1) / $site_width) * $site_width}]
  set last [expr {$row_low + (($last - $row_low) / $site_width) * $site_width}]
  if {$last < $first} {
    return {}
  }
  set want [expr {$tx - $width / 2}]
  set x [expr {min(max($want, $first), $last)}]
  set x [expr {$row_low + (($x - $row_low) / $site_width) * $site_width}]
  if {$x < $first} {
    set x $first
  }
  if {abs($x + $width / 2 - $tx) > $radius_dbu} {
    return {}
  }
  return [list [expr {abs($x + $width / 2 - $tx) + $dy}] $x]
}

# Build and place the groups
set tie_master [$db findMaster $spare_tie]
set placed 0
foreach target $targets {
  lassign $target group_name tx ty unit_count
  set prefix "spare_$group_name"
  set members [list [list $tie_master tie]]
  foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    regsub {^sky130_fd_sc_hd__} $name {} short
    for {set i 0} {$i < $count} {incr i} {
      lappend members [list $master "${short}_$i"]
    }
  }
  # The widest cells go first, so that they take the spots nearest to the target
  set members [lsort -decreasing -integer -command {apply {{a b} {
    expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $members]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_lo"]
  $tie_net setSigType SIGNAL
  foreach member $members {
    lassign $member master suffix
    set width [$master getWidth]
    set pad [expr {$master eq $tie_master ? 1 : 0}]
    set spot [::spare_spot $tx $ty $width $pad]
    if {[llength $spot] == 0} {
      error "spare_cells: no free spot within $spare_radius um of group $group_name's target for $suffix"
    }
    lassign $spot cost row x
    lassign [lindex $rows $row] row_y row_low row_high orient
    set inst [odb::dbInst_create $block $master "${prefix}_$suffix"]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend taken($row) [list [expr {$x - $pad * $site_width}] [expr {$x + $width + $pad * $site_width}]]
    set taken($row) [lsort -integer -index 0 $taken($row)]
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      if {$master eq $tie_master} {
        if {[$mterm getName] eq "LO"} {
          odb::dbITerm_connect [$inst findITerm LO] $tie_net
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        odb::dbITerm_connect [$inst findITerm [$mterm getName]] $tie_net
      }
    }
    $inst setDoNotTouch 1
    incr placed
  }
  $tie_net setDoNotTouch 1
  puts [format "spare_cells: group %-10s target (%.1f, %.1f) um on %d unit cells, %d cells" $group_name \
    [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}] $unit_count [llength $members]]
}

# Supplies
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach pin {VPWR VGND} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        error "spare_cells: [$inst getName]/$pin is not on a supply"
      }
    }
  }
}
puts "spare_cells: [llength $targets] groups, $placed cells placed"
