# Hand-off constraints of one mode and corner

# Check the inputs
foreach name {RESULTS_DIR SRAM_DIR SDC_DIR VIEW_SPEF VIEW_MODE VIEW_CORNER WORK_DIR OUTPUT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc: $name is not set"
  }
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_views [dict create \
  ss_100C_1v60 $::env(SRAM_DIR)/${sram}_ss_100C_1v60.lib \
  tt_025C_1v80 $::env(SRAM_DIR)/${sram}_TT_1p8V_25C.lib \
  ff_n40C_1v95 $::env(SRAM_DIR)/${sram}_ff_n40C_1v95.lib]
if {![dict exists $sram_views $corner]} {
  error "handoff_sdc: no views for corner $corner"
}
set source_sdc $::env(SDC_DIR)/$mode.sdc
set check_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
foreach file [list $kit/sky130_fd_sc_hd__$corner.lib [dict get $sram_views $corner] \
    $::env(RESULTS_DIR)/6_final.odb $source_sdc $::env(VIEW_SPEF)] {
  if {![file readable $file]} {
    error "handoff_sdc: missing input $file"
  }
}
file mkdir $::env(WORK_DIR)

# Load the routed design at this corner
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
read_liberty [dict get $sram_views $corner]
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# Report the worst port paths
proc port_slacks {} {
  set result {}
  foreach side {inputs outputs} {
    foreach delay {max min} {
      set option [expr {$side eq "inputs" ? "-from" : "-to"}]
      set ports [expr {$side eq "inputs" ? [all_inputs] : [all_outputs]}]
      set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      lappend result "$side $delay $slack"
    }
  }
  return $result
}

# Compare the written constraints with the source
# A second run reads the hand-off file alone and must give the same port slacks. Output paths
# may come out lower, by at most the early and late spread of the reference pin's latency,
# because that pin shares the launch clock's tree and earns a common-path credit that a delay
# against the port cannot keep. A higher slack fails.
if {$check_sdc ne ""} {
  read_sdc $check_sdc
  set_propagated_clock [all_clocks]
  set expected [split [string trim [read [open $::env(WORK_DIR)/${mode}_$corner.slacks]]] "\n"]
  set credit [string trim [read [open $::env(WORK_DIR)/${mode}_$corner.credit]]]
  if {![string is double -strict $credit]} {
    error "handoff_sdc: no common-path credit written for $mode at $corner"
  }
  set misses 0
  foreach line [port_slacks] reference $expected {
    lassign $line side delay slack
    lassign $reference - - wanted
    set state pass
    if {$slack eq "none" || $wanted eq "none" || $slack - $wanted > 0.001} {
      set state fail
      incr misses
    } elseif {$wanted - $slack > 0.001} {
      set state [format "pessimistic by %.3f ns" [expr {$wanted - $slack}]]
      if {$side ne "outputs" || $wanted - $slack > $credit + 0.001} {
        set state fail
        incr misses
      }
    }
    puts [format "handoff_sdc: %s %s %s, slack %s, source %s: %s" $mode $side $delay $slack $wanted $state]
  }
  if {$misses > 0} {
    puts "handoff_sdc: fail, [file tail $check_sdc] times the ports differently from $mode.sdc"
    exit 1
  }
  puts "handoff_sdc: pass, [file tail $check_sdc] gives the port slacks of $mode.sdc"
  exit 0
}

# Read the mode on the finished trees
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
set slacks [open $::env(WORK_DIR)/${mode}_$corner.slacks w]
puts $slacks [join [port_slacks] "\n"]
close $slacks
set raw $::env(WORK_DIR)/${mode}_$corner.raw.sdc
write_sdc -digits 4 $raw

# Return the early and late latency of a clock's rising edge at a pin
proc pin_latency {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
    error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]"
  }
  set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# Fold the reference pins into the port delays
# A delay against a register's clock pin becomes a delay against the clock at its port, so that
# the file names no internal pin. Inputs add the pin's latency and outputs take it off. The late
# latency goes with input maximum and output minimum, the early one with the other two, which
# is how the timer aligns a reference pin.
set pattern {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set latencies [dict create]
set folded 0
set lines {}
foreach line [split [read [open $raw]] "\n"] {
  if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
    continue
  }
  if {[regexp $pattern $line -> command kind value clock side middle pin rest]} {
    if {![dict exists $latencies $pin]} {
      dict set latencies $pin [pin_latency $clock [get_pins $pin]]
    }
    lassign [dict get $latencies $pin] early late
    set late_side [expr {($kind eq "input") == ($side eq "-max")}]
    set latency [expr {$late_side ? $late : $early}]
    set value [expr {$kind eq "input" ? $value + $latency : $value - $latency}]
    set line [format "%s %.4f -clock \[get_clocks {%s}\] %s %s%s" $command $value $clock $side $middle $rest]
    incr folded
  }
  lappend lines $line
}
if {[string match "*-reference_pin*" [join $lines "\n"]]} {
  error "handoff_sdc: a reference pin is left in the written constraints"
}
puts "handoff_sdc: $mode at $corner, $folded port delays folded over [dict size $latencies] reference pins"

# Keep the largest spread of early and late latency at a reference pin
# It bounds the common-path credit that a delay at the port loses, which the check allows on outputs.
set credit 0.0
dict for {pin times} $latencies {
  set credit [expr {max($credit, [lindex $times 1] - [lindex $times 0])}]
}
set credit_file [open $::env(WORK_DIR)/${mode}_$corner.credit w]
puts $credit_file [format %.6f $credit]
close $credit_file

# Write the file
set output [open $::env(OUTPUT_SDC) w]
puts $output "# Generated by scripts/handoff_sdc.tcl from constraints/$mode.sdc (GRADE $::env(GRADE)) on the routed layout at $corner; do not edit"
puts $output "# Port delays count from the clock at its port. They hold the mean register clock latency at $corner:"
dict for {pin times} $latencies {
  puts $output [format "#   %.4f ns early, %.4f ns late at %s" {*}$times $pin]
}
puts $output [join $lines "\n"]
close $output
puts "handoff_sdc: wrote $::env(OUTPUT_SDC)"
