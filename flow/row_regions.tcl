# Units held on either side of the macro row

source $::env(HOOK_DIR)/macros.tcl

set row_top 0
set row_bottom $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax] / double($dbu))}]
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set halo [lindex $::env(MACRO_PLACE_HALO) 1]

# Hold the cells that match the patterns in a region beside the row
# The region is as wide as the cells need at the placement density, times a slack for the
# repair buffers, and stands on the macros' halo at the centre of the core. Other cells may not
# enter it, so it is no larger than its cells need.
proc hold_beside_row {name patterns side height} {
  global block dbu core_x0 core_x1 core_y0 core_y1 row_top row_bottom halo
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    utl::error FLW 940 "no cell matches $patterns"
  }
  set width [expr {$area / $::env(PLACE_DENSITY) * $::env(ROW_REGION_SLACK) / $height}]
  set centre [expr {($core_x0 + $core_x1) / 2.0}]
  set x0 [expr {max($core_x0, $centre - $width / 2.0)}]
  set x1 [expr {min($core_x1, $centre + $width / 2.0)}]
  if {$side eq "north"} {
    set y0 [expr {$row_top + $halo}]
    set y1 [expr {min($y0 + $height, $core_y1)}]
  } else {
    set y1 [expr {$row_bottom - $halo}]
    set y0 [expr {max($y1 - $height, $core_y0)}]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "row_region: %s, %d cells, %.0f um2, in (%.1f %.1f) (%.1f %.1f), density %.2f" $name \
    [llength $members] $area $x0 $y0 $x1 $y1 [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]]
}

set units [lmap unit [split $::env(NORTH_REGION_UNITS) ,] {string cat $unit /*}]
hold_beside_row north_units $units north $::env(NORTH_REGION_HEIGHT)
if {$::env(SOUTH_REGION_HEIGHT) > 0} {
  hold_beside_row south_units $::env(SOUTH_BAND_CELLS) south $::env(SOUTH_REGION_HEIGHT)
}
