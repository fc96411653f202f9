# Tap cells

# Cut rows round the macros
# Row pieces under 14 um, as beside a macro, would get no tap. The 15 um pieces between the end
# macros and the core edge are dropped too, since the end gaps are kept for the write pins of
# banks 0 and 3 and a grid strap seldom crosses them.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width 20

# Report taps
set tap_count 0
set tap_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(TAP_CELL_NAME)} {
    incr tap_count
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "tapcell: %d taps, %.0f um2" $tap_count $tap_area]
