# Fill count crossing against the latency bound

foreach name {LIBS ODB SPEF CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "latency_crossing: error, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LIBS) [list $::env(ODB) $::env(SPEF)]] {
  if {![file readable $file]} {
    puts "latency_crossing: error, missing input $file"
    exit 1
  }
}

# Load the layout at one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# Put one clock on both pins
# With rclk and dclk as one clock, a path's slack against the period gives the whole crossing:
# launch clock latency, clock-to-output, wire and setup, less the capture clock latency.
set period 100.0
create_clock -name crossing -period $period [get_ports {rclk dclk}]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# Return the worst crossing into each first stage, in ns
proc crossings {from to} {
  set times {}
  foreach pin [get_pins -hierarchical $to] {
    set paths [find_timing_paths -path_delay max -from [get_pins -hierarchical $from] -to $pin -group_path_count 1]
    if {[llength $paths] != 1} {
      puts "latency_crossing: error, no timed path into [get_full_name $pin]"
      exit 1
    }
    lappend times [expr {$::period - [get_property [lindex $paths 0] slack]}]
  }
  return $times
}
set fill [crossings {u_ingress/u_capture/fill_gray*/CLK} {u_ingress/u_fill_sync/stage?0?*/D}]
set record [crossings {u_ingress/u_record_fifo/write_gray*/CLK} {u_ingress/u_record_fifo/u_write_to_read/stage?0?*/D}]
if {[llength $fill] != 40 || [llength $record] == 0} {
  puts "latency_crossing: error, [llength $fill] fill count bits (40 expected) and [llength $record] record pointer bits"
  exit 1
}
set fill_worst [tcl::mathfunc::max {*}$fill]
set fill_best [tcl::mathfunc::min {*}$fill]
set record_worst [tcl::mathfunc::max {*}$record]

# Judge each grade
# The 37.5 MHz zone's three rclk cycles and the crossing must fit in seven dclk cycles, and the
# record pointer, one flop shorter, must not cross later than the earliest fill count bit does
# plus one dclk period.
set out [open $::env(OUT) w]
set failed 0
foreach {grade dclk_period} {standard 12.698 fast 11.544} {
  set budget [expr {7 * $dclk_period - 3 * 26.667}]
  set lead [expr {$fill_best + $dclk_period - $record_worst}]
  set verdict [expr {$fill_worst <= $budget && $lead >= 0 ? "pass" : "fail"}]
  if {$verdict eq "fail"} {
    incr failed
  }
  set line [format "latency_crossing: %s %-8s fill count %.3f to %.3f ns against %.3f ns, record pointer %.3f ns, lead %.3f ns: %s" \
    $::env(CORNER) $grade $fill_best $fill_worst $budget $record_worst $lead $verdict]
  puts $line
  puts $out $line
}
close $out
exit [expr {$failed ? 1 : 0}]
