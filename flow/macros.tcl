# Macro row

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set row_height 2.72

# Find the buffer macros
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_bank([0-9]+)_(lo|hi)(/|$)} $name -> bank half]} {
    utl::error FLW 901 "SRAM $name has no bank and half in its name"
  }
  dict set banks $bank $half $inst
}
set bank_count [dict size $banks]
puts "macros: [expr {2 * $bank_count}] SRAMs in $bank_count banks"

# Split the spare height between the bands
# The south band holds the logic on rclk and the north band the rest, so the macro row sits
# at the rclk share of the cell area above the core's bottom edge.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set macro_width [expr {[[[dict get $banks 0 lo] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[dict get $banks 0 lo] getMaster] getHeight] / double($dbu)}]
set south_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set total_area [expr {$total_area + $area}]
  foreach pattern $::env(SOUTH_BAND_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      set south_area [expr {$south_area + $area}]
      break
    }
  }
}
set south_share [expr {min(0.7, max(0.3, $south_area / $total_area))}]
set spare [expr {$core_y1 - $core_y0 - $macro_height}]
puts [format "macros: spare height %.2f um, south band share %.3f" $spare $south_share]

# Pick the row height of the macros
# Each macro's bottom edge lands on a cell row, and its top edge just above a line of the
# router's 6.9 um grid, where wires reach the top pins without overflow.
set grid $::env(MACRO_TOP_GRID)
set above $::env(MACRO_TOP_ABOVE_GRID)
set base_row [expr {round($spare * $south_share / $row_height)}]
set best_y {}
set best_miss 1e9
for {set row [expr {$base_row - 12}]} {$row <= $base_row + 12} {incr row} {
  set y [expr {$core_y0 + $row * $row_height}]
  set top [expr {$y + $macro_height}]
  set offset [expr {$top - $grid * floor($top / $grid)}]
  set miss [expr {abs($offset - $above) + 0.01 * abs($row - $base_row)}]
  if {$miss < $best_miss} {
    set best_miss $miss
    set best_y $y
    set best_offset $offset
  }
}
puts [format "macros: row at y = %.3f um, top edge %.3f um above the %.1f um grid" $best_y $best_offset $grid]

# Place the row
# Bank 0 is at the west. The low half is R0 and the high half MY, so that both read sides face
# the channel between them, and every write side faces south.
set channel $::env(MACRO_ROW_CHANNEL)
set row_width [expr {2 * $bank_count * $macro_width + (2 * $bank_count - 1) * $channel}]
set end_gap [expr {round(($core_x1 - $core_x0 - $row_width) / 2.0 * 200) / 200.0}]
set x [expr {$core_x0 + $end_gap}]
foreach bank [lsort -integer [dict keys $banks]] {
  foreach half {lo hi} orientation {R0 MY} {
    set inst [dict get $banks $bank $half]
    place_macro -macro_name [$inst getName] -location [list $x $best_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: bank %d %s at (%.3f, %.3f) %s" $bank $half $x $best_y $orientation]
    set x [expr {$x + $macro_width + $channel}]
  }
}
puts [format "macros: end gaps %.3f um, channels %.1f um" $end_gap $channel]
