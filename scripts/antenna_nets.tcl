# Nets over an antenna ratio

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Check the routed wires and list each net over a ratio
set wired 0
foreach net [[ord::get_db_block] getNets] {
  incr wired [expr {[$net getWire] ne "NULL"}]
}
if {!$wired} {
  puts "antenna_nets: error, the DEF has no routed net"
  exit 1
}
set count [check_antennas -report_file $::env(REPORT_FILE)]
set handle [open $::env(REPORT_FILE)]
set nets [lmap {line name} [regexp -all -inline -line {^Net: (\S+)} [read $handle]] {set name}]
close $handle
if {$count > 0 && ![llength $nets]} {
  puts "antenna_nets: error, $count violations but no net read from $::env(REPORT_FILE)"
  exit 1
}
set handle [open $::env(NETS_FILE) w]
puts -nonewline $handle [join $nets \n]
close $handle
puts "antenna_nets: [llength $nets] nets over a ratio ($count violations), listed in $::env(NETS_FILE)"
