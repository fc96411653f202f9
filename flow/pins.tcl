# Pin sides

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set centre [expr {$die_width / 2.0}]

# Collect port names by pattern
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_property $port name]
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 902 "no port matches $patterns"
  }
  return $names
}

# Clock pins at the edge centres
# rclk and dclk root their trunks at the middle of the long edges, so both halves of each
# trunk are equal.
set_io_pin_constraint -pin_names rclk -region [format "bottom:%.2f-%.2f" [expr {$centre - 2.0}] [expr {$centre + 2.0}]]
set_io_pin_constraint -pin_names dclk -region [format "top:%.2f-%.2f" [expr {$centre - 2.0}] [expr {$centre + 2.0}]]

# Front end on the south edge
# The centre stretch is wide enough for every pin at twice the met2 pitch, with room to spare.
set span $::env(PIN_CENTRE_SPAN)
set south [ports_matching {fe_* ts_* rrst_n}]
set_io_pin_constraint -pin_names $south \
  -region [format "bottom:%.2f-%.2f" [expr {$centre - $span / 2.0}] [expr {$centre + $span / 2.0}]]
puts "pins: [llength $south] on the south edge centre"

# Detector on the north edge
set north [ports_matching {det_* drst_n}]
set_io_pin_constraint -pin_names $north \
  -region [format "top:%.2f-%.2f" [expr {$centre - $span / 2.0}] [expr {$centre + $span / 2.0}]]
puts "pins: [llength $north] on the north edge centre"

# Register bus and test on the west edge
set west [ports_matching {axi_* irq cfgclk crst_n tclk test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west -region left:*
puts "pins: [llength $west] on the west edge"

# Check that every signal port has a side
set sided [concat rclk dclk $south $north $west]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $sided [$bterm getName]] < 0} {
    utl::error FLW 903 "port [$bterm getName] has no side"
  }
}
