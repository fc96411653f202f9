# Fill count crossing against the latency bound

# Stop on any error with a verdict line
proc stop {message} {
  puts "latency_crossing: error, $message"
  exit 1
}

# Check the inputs
foreach name {LIBS ODB SPEF CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(LIBS) [list $::env(ODB) $::env(SPEF)]] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
set corner $::env(CORNER)
set constraints [file join [file dirname [file dirname [file normalize [info script]]]] constraints]

# Read a figure that must be a finite number
proc figure {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "$what is not a figure ($value)"
  }
  return $value
}

# Take the budget cut of a test
# Tests shorten both budgets by LATENCY_BUDGET_CUT_NS to see the check fail on a layout that meets them.
set budget_cut 0.0
if {[info exists ::env(LATENCY_BUDGET_CUT_NS)]} {
  set budget_cut [figure $::env(LATENCY_BUDGET_CUT_NS) LATENCY_BUDGET_CUT_NS]
}

# Load the layout at one corner
puts "Reading the layout at $corner"
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# Put rclk and dclk on one edge
# Both clocks get the same period and waveform, so each path's setup check runs from rclk's edge at
# 0 to dclk's edge one period later, and the period less the slack is the whole crossing: the rclk
# tree's late latency, clock-to-output and wire, setup and uncertainty, less the dclk tree's early
# latency. The hold check of the same path runs between the two edges at 0.
set period 100.0
create_clock -name rclk -period $period [get_ports rclk]
create_clock -name dclk -period $period [get_ports dclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Apply the sign-off derates
source [file join $constraints common.sdc]

# Read the extraction with its own divider
# The extraction is read after the constraints because the timer keeps the reduced nets that it
# has built, and the port loads of common.sdc would not reach them.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
if {[catch {read_spef $::env(SPEF)} message]} {
  stop "the extraction $::env(SPEF) cannot be read: $message"
}
sta::set_path_divider /

# Name the crossings
# The pattern stage?0? stands for stage[0], the first of the synchronizer's stages.
set fill_from {u_ingress/u_capture/fill_gray*/CLK*}
set fill_to {u_ingress/u_fill_sync/stage?0?*/D}
set record_from {u_ingress/u_record_fifo/write_gray*/CLK*}
set record_to {u_ingress/u_record_fifo/u_write_to_read/stage?0?*/D}
set fill_bits 40
set record_bits 8

# Convert the timer's seconds
proc ns {seconds} {
  expr {$seconds * 1e9}
}

# Time each bit of one crossing
# A setup (max) timing gives the latest crossing and a hold (min) timing the earliest. The first
# stage can take a bit's new value at the first dclk edge whose hold window closes after the bit
# changes, so the earliest crossing is the hold slack between the edges at 0. Each bit's record
# holds its crossing, the launch and capture latencies, the data delay, the library check and the
# uncertainty, all in ns.
proc time_bits {from to bits delay} {
  set starts [get_pins -hierarchical $from]
  set ends [get_pins -hierarchical $to]
  if {[llength $starts] != $bits || [llength $ends] != $bits} {
    stop "[llength $starts] launch and [llength $ends] capture pins for $from into $to, $bits expected"
  }
  set paths [find_timing_paths -path_delay $delay -from $starts -to $ends -group_path_count 100000 -endpoint_path_count 1]
  set records {}
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $records $end]} {
      stop "two $delay paths into $end"
    }
    set launch_clock [get_name [get_property $path startpoint_clock]]
    set capture_clock [get_name [get_property $path endpoint_clock]]
    if {$launch_clock ne "rclk" || $capture_clock ne "dclk"} {
      stop "the $delay path into $end runs from $launch_clock to $capture_clock"
    }

    # Check that every net of the path and of both clock paths has its parasitics
    # The timer gives a net without them no wire delay, so a truncated extraction would pass.
    foreach pin [concat [[$path path] pins] [[$path target_clk_path] pins]] {
      if {([get_property $pin direction] eq "output" || [$pin is_top_level_port])
          && ![sta::parasitics_annotated $pin [sta::cmd_scene]]} {
        stop "the net of [get_full_name $pin] on the $delay path into $end has no parasitics"
      }
    }

    # Split the path
    # A flop with a CLK_N pin launches on rclk's falling edge, half a period after the rising one,
    # and its crossing counts from that edge. The launch latency is the arrival of the launching
    # edge at the flop's clock pin.
    set start [get_property $path startpoint]
    set cell [get_cells -of_objects $start]
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set edge rise
    set offset 0.0
    if {[llength $clock_pin] == 0} {
      set clock_pin [get_pins -of_objects $cell -filter "name == CLK_N"]
      set edge fall
      set offset [expr {$::period / 2.0}]
    }
    if {[llength $clock_pin] != 1} {
      stop "no clock pin on [get_full_name $cell], which launches into $end"
    }
    set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] $edge $delay]
    set launch [figure [expr {[ns [$clock_path arrival]] - $offset}] "launch latency into $end"]
    set arrival [figure [expr {[ns [$path data_arrival_time]] - $offset}] "arrival at $end"]
    set required [figure [ns [$path data_required_time]] "required time at $end"]
    set capture [figure [ns [$path target_clk_delay]] "capture latency at $end"]
    set check [figure [ns [$path margin]] "library check at $end"]
    set slack [figure [ns [$path slack]] "slack at $end"]
    if {$delay eq "max"} {
      set uncertainty [expr {$::period + $capture - $check - $required}]
      set crossing [expr {$::period - $slack - $offset}]
    } else {
      set uncertainty [expr {$required - $capture - $check}]
      set crossing [expr {$slack - $offset}]
    }
    dict set records $end [list crossing $crossing launch $launch data [expr {$arrival - $launch}] \
      capture $capture check $check uncertainty $uncertainty edge $edge]
  }
  if {[dict size $records] != $bits} {
    stop "[dict size $records] of $bits bits into $to have a timed $delay path"
  }
  return $records
}

# Find the bit with the latest or earliest crossing
proc extreme {records which} {
  set found ""
  dict for {end record} $records {
    set crossing [dict get $record crossing]
    if {$found eq "" || ($which eq "latest" ? $crossing > $best : $crossing < $best)} {
      set found $end
      set best $crossing
    }
  }
  return $found
}

# Name a bit by its synchronizer flop
proc bit_name {end} {
  regsub {\$[^/]*/D$} $end {} name
  return $name
}

set out [open $::env(OUT) w]
set failed 0
set checks 0

# Judge each grade
# The 37.5 MHz zone's rclk cycles and the fill count's crossing must fit in seven dclk cycles of the
# grade. The record pointer crosses on one flop fewer, so it must cross no later than the earliest
# fill count bit plus one dclk period for a record to reach the reader ahead of its words. The
# 37.5 MHz zone's period is the testbench's, since the constraints time only the fastest zone.
set slowest_zone_period 26.667
foreach grade {standard fast} {
  set ::GRADE $grade
  source [file join $constraints grade.sdc]
  set dclk_setup [figure $dclk_setup_uncertainty "dclk setup uncertainty of the $grade grade"]
  set dclk_hold [figure $hold_uncertainty "hold uncertainty of the $grade grade"]
  set_clock_uncertainty -setup $dclk_setup [get_clocks dclk]
  set_clock_uncertainty -hold $dclk_hold [get_clocks dclk]

  # Time both crossings
  puts "Timing the fill counts and the record pointer at $corner, $grade grade"
  set fill_late [time_bits $fill_from $fill_to $fill_bits max]
  set fill_early [time_bits $fill_from $fill_to $fill_bits min]
  set record_late [time_bits $record_from $record_to $record_bits max]

  # Count the rclk cycles ahead of the crossing
  # Two more input words take two cycles, and the count is published one cycle after the word's
  # edge, or half a cycle where it changes on the falling edge.
  set edges [lsort -unique [lmap record [dict values $fill_late] {dict get $record edge}]]
  if {[llength $edges] != 1} {
    stop "the fill count bits launch on both edges of rclk"
  }
  set rclk_cycles [expr {$edges eq "fall" ? 2.5 : 3.0}]
  set budget [expr {7 * [figure $dclk_period "dclk period of the $grade grade"] - $rclk_cycles * $slowest_zone_period - $budget_cut}]

  # Check that the grade's uncertainties were applied
  foreach {records expected} [list $fill_late $dclk_setup $fill_early $dclk_hold $record_late $dclk_setup] {
    dict for {end record} $records {
      if {abs([dict get $record uncertainty] - $expected) > 0.0005} {
        stop [format "uncertainty %.3f ns at %s, %.3f ns expected" [dict get $record uncertainty] $end $expected]
      }
    }
  }

  # Write every bit
  puts $out [format "%s %s grade: fill count bits, latest and earliest crossing" $corner $grade]
  set columns {bit crossing launch data capture setup uncertainty earliest}
  puts $out [format "  %-52s %9s %9s %9s %9s %9s %12s %9s" {*}$columns]
  foreach end [lsort -dictionary [dict keys $fill_late]] {
    set record [dict get $fill_late $end]
    puts $out [format "  %-52s %9.3f %9.3f %9.3f %9.3f %9.3f %12.3f %9.3f" [bit_name $end] \
      {*}[lmap key {crossing launch data capture check uncertainty} {dict get $record $key}] \
      [dict get $fill_early $end crossing]]
  }
  puts $out [format "%s %s grade: record pointer bits, latest crossing" $corner $grade]
  puts $out [format "  %-52s %9s %9s %9s %9s %9s %12s" {*}[lrange $columns 0 end-1]]
  foreach end [lsort -dictionary [dict keys $record_late]] {
    set record [dict get $record_late $end]
    puts $out [format "  %-52s %9.3f %9.3f %9.3f %9.3f %9.3f %12.3f" [bit_name $end] \
      {*}[lmap key {crossing launch data capture check uncertainty} {dict get $record $key}]]
  }

  # Judge the fill count crossing
  set worst_end [extreme $fill_late latest]
  set worst [dict get $fill_late $worst_end]
  set margin [expr {$budget - [dict get $worst crossing]}]
  set verdict [expr {$margin >= 0 ? "pass" : "fail"}]
  set line [format "latency_crossing: %s %-8s fill count %.3f ns (%s) against %.3f ns after %.1f rclk cycles, margin %+.3f ns; launch %.3f + data %.3f - capture %.3f + setup %.3f + uncertainty %.3f: %s" \
    $corner $grade [dict get $worst crossing] [bit_name $worst_end] $budget $rclk_cycles $margin \
    [dict get $worst launch] [dict get $worst data] [dict get $worst capture] [dict get $worst check] [dict get $worst uncertainty] $verdict]
  puts $line
  puts $out $line
  incr checks
  if {$verdict eq "fail"} {
    incr failed
  }

  # Judge the record pointer lead
  set record_end [extreme $record_late latest]
  set earliest_end [extreme $fill_early earliest]
  set record_crossing [dict get $record_late $record_end crossing]
  set earliest [dict get $fill_early $earliest_end crossing]
  set lead [expr {$earliest + $dclk_period - $record_crossing}]
  set verdict [expr {$lead >= 0 ? "pass" : "fail"}]
  set line [format "latency_crossing: %s %-8s record pointer %.3f ns (%s), earliest fill count %.3f ns (%s) + dclk %.3f ns, lead %+.3f ns: %s" \
    $corner $grade $record_crossing [bit_name $record_end] $earliest [bit_name $earliest_end] $dclk_period $lead $verdict]
  puts $line
  puts $out $line
  incr checks
  if {$verdict eq "fail"} {
    incr failed
  }
}

# Give the corner's verdict
set line [format "latency_crossing: %s %d of %d checks failed" $corner $failed $checks]
puts $line
puts $out $line
close $out
exit [expr {$failed ? 1 : 0}]
