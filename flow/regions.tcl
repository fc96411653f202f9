# Register slave region

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the north band
set core [$block getCoreArea]
set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set x0 [$core xMin]
set x1 [expr {$x0 + round($::env(REGISTER_SLAVE_WIDTH) * $dbu)}]
set y0 [expr {$macro_top + round($::env(REGISTER_SLAVE_MARGIN) * $dbu)}]
set y1 [$core yMax]

# Keep the register slave at the west end of the north band
# The region is inclusive, so the slave's cells stay in it and others may still use its room.
# This keeps the cfgclk tree short beside its pins.
set region [odb::dbRegion_create $block register_slave]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set count 0
foreach inst [$block getInsts] {
  foreach pattern $::env(REGISTER_SLAVE_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr count
      break
    }
  }
}
puts [format "regions: %d cells of the register slave in x %.1f to %.1f um, y %.1f to %.1f um" $count \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
