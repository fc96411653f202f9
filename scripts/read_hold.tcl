# Read register hold

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
# Read the extraction with its own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Report the paths from the read ports into the read registers
# Each path starts at a macro's clk1 and ends at a bank's read register. The macro's read data
# changes after every rising edge of clk1, so these are the hold paths of the read data.
set sources [get_pins -hierarchical */u_macro/clk1]
set ends [get_pins -hierarchical {u_ingress/u_buffer/g_read*word*/D}]
if {![llength $sources] || ![llength $ends]} {
  puts "read_hold: error, [llength $sources] read clock pins and [llength $ends] read register inputs"
  exit 1
}
set out [open $::env(OUT) w]
set paths [find_timing_paths -path_delay min -from $sources -to $ends -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set count [llength $paths]
set failing 0
foreach path $paths {
  if {[get_property $path slack] < 0} {
    incr failing
  }
}
if {!$count} {
  puts "read_hold: error, no timed path from a read port to a read register"
  exit 1
}
set worst [get_property [lindex $paths 0] slack]

# Give the setup slack of the same paths
# The read data leaves the macro after the falling edge of clk1, so setup has half a period.
set setup [get_property [lindex [find_timing_paths -path_delay max -from $sources -to $ends] 0] slack]
set summary [format "read_hold: %s, %d read register inputs timed from the read ports, %d below zero, worst %.3f ns, setup %.3f ns" \
  $::env(CORNER) $count $failing $worst $setup]
puts $out $summary
puts $summary
close $out
report_checks -path_delay min -from $sources -to $ends -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 3 >> $::env(OUT)

# Fail on a missing read register or a hold miss
# Each of the four banks has a 64-bit read register.
if {$count != 256} {
  puts "read_hold: fail, $count read register inputs timed, 256 expected"
  exit 1
}
if {$failing} {
  puts "read_hold: fail, $failing read register inputs below zero"
  exit 1
}
puts "read_hold: pass"
