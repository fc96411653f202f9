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

# Place the pins where the released abstract has them
# A revision keeps every pin of the abstract that the chip floorplan holds, so PIN_TABLE gives each
# signal pin its layer and shape, and the pin placer has none left to choose. The shapes are drawn
# exactly as the table gives them, since the pin placer's own rounding took edge pins 3 nm outside
# the die.
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
  set table [open $::env(PIN_TABLE)]
  set tech [ord::get_db_tech]
  set placed {}
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength [split $line "\t"]] != 6} {
      utl::error FLW 905 "cannot read the pin table line '$line'"
    }
    lassign [split $line "\t"] name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      utl::error FLW 906 "the pin table names $name on $layer_name, which is no port or layer"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus FIRM
    lappend placed $name
  }
  close $table
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
      utl::error FLW 907 "port [$bterm getName] is not in the pin table"
    }
  }
  puts "pins: [llength $placed] pins placed from [file tail $::env(PIN_TABLE)]"
}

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
