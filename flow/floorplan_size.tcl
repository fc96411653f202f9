# Die and core size

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72

# Sum cell and macro areas
# Each flop is counted at the area of its scan twin, since the swap follows this step.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set name [$master getName]
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> base]} {
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin ne "NULL"} {
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
      incr flop_count
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %d macros, %.0f um2" $macro_count $macro_area]
puts [format "floorplan: cells %.0f um2, %d flops counted as scan flops" $cell_area $flop_count]

# Set core width by the macro row
set channel $::env(MACRO_ROW_CHANNEL)
set macro_width 683.1
set macro_height 416.54
set row_width [expr {$macro_count * $macro_width + ($macro_count + 1) * $channel}]
set core_sites [expr {int(ceil($row_width / $site_width - 1e-6))}]
set core_width [expr {$core_sites * $site_width}]
puts [format "floorplan: macro row %.2f um, core width %.2f um (%d sites)" $row_width $core_width $core_sites]

# Estimate tap area
# Taps stand every 28 um in each row, staggered by row, so they take 0.46 / 28 of the row area.
# Rows are cut away under the macros, their halos and the channels, which leaves the two bands
# and the strips at the ends of the row.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set tap_share [expr {$site_width / 28.0}]
set rowless_width [expr {$row_width - 2 * $channel + 2 * $halo_x}]
set rowless_area [expr {$rowless_width * ($macro_height + 2 * $halo_y)}]
set utilization $::env(FLOORPLAN_UTILIZATION)

# Solve for the core area
# core = (cells + taps + macros) / utilization, with taps = share * (core - rowless area)
set core_area [expr {($cell_area + $macro_area - $tap_share * $rowless_area) / ($utilization - $tap_share)}]
set core_rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_area [expr {$core_width * $core_height}]
set tap_area [expr {$tap_share * ($core_area - $rowless_area)}]
puts [format "floorplan: taps estimated at %.0f um2 (%.4f of %.0f um2 of rows)" \
  $tap_area $tap_share [expr {$core_area - $rowless_area}]]
puts [format "floorplan: core %.2f x %.2f um, %d rows, %.0f um2" $core_width $core_height $core_rows $core_area]
puts [format "floorplan: utilization (cells + taps + macros) / core = %.2f%%" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Frame the core in a 5:1 die
# Margins are at least 10 um and land on the site and row grid.
set aspect $::env(FLOORPLAN_ASPECT)
set least_margin 10.0
set die_height [expr {max(($core_width + 2 * $least_margin) / $aspect, $core_height + 2 * $least_margin)}]
set margin_y [expr {ceil(($die_height - $core_height) / 2.0 / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set margin_x [expr {round(($aspect * $die_height - $core_width) / 2.0 / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
puts [format "floorplan: die %.2f x %.2f um, aspect %.3f, margins %.2f um (x) and %.2f um (y)" \
  $die_width $die_height [expr {$die_width / $die_height}] $margin_x $margin_y]

# Hand the areas to the floorplan step
# The die was fixed at RTL freeze. Where FLOORPLAN_DIE holds it, the step keeps it and centres the
# sized core in it, with the north and south margins on the row grid, so that later logic goes
# into the margins and the utilization stays at its target. A core that leaves less than the
# least margin stops the step.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
if {[info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) ne ""} {
  set ::env(DIE_AREA) $::env(FLOORPLAN_DIE)
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  set fixed_width [expr {$die_x1 - $die_x0}]
  set fixed_height [expr {$die_y1 - $die_y0}]
  set margin_x [expr {round(($fixed_width - $core_width) / 2.0 / $site_width) * $site_width}]
  set margin_y [expr {floor(($fixed_height - $core_height) / 2.0 / $row_height + 1e-6) * $row_height}]
  if {$margin_x < $least_margin || $margin_y < $least_margin} {
    utl::error FLW 901 [format "the fixed die leaves margins of %.2f and %.2f um around the sized core, %.1f um needed" \
      $margin_x $margin_y $least_margin]
  }
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  puts [format "floorplan: die fixed at %.2f x %.2f um, core margins %.2f um (x) and %.2f um (y)" \
    $fixed_width $fixed_height $margin_x $margin_y]
}
puts "floorplan: DIE_AREA $::env(DIE_AREA)"
puts "floorplan: CORE_AREA $::env(CORE_AREA)"
