# Hand-off view read-back

# Check the inputs
foreach name {HANDOFF_DIR SRAM_DIR WORK_DIR REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "readback: $name is not set"
  }
}
set handoff $::env(HANDOFF_DIR)
set corner ss_100C_1v60
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set block_lef $handoff/batiste_fst.lef
set block_lib $handoff/batiste_fst_$corner.lib
set netlist $handoff/batiste_fst.v
set arrivals_file $::env(WORK_DIR)/output_arrivals_$corner.txt
set tolerance [expr {[info exists ::env(ARC_TOLERANCE)] ? $::env(ARC_TOLERANCE) : 0.02}]
foreach file [list $lef_dir/sky130_fd_sc_hd.tlef $lef_dir/sky130_fd_sc_hd_merged.lef $::env(SRAM_DIR)/$sram.lef \
    $block_lef $kit/sky130_fd_sc_hd__$corner.lib $::env(SRAM_DIR)/${sram}_$corner.lib $block_lib $netlist \
    $arrivals_file] {
  if {![file readable $file]} {
    error "readback: missing input $file"
  }
}
set report [open $::env(REPORT_FILE) w]
set failures {}
proc note {text} {
  global report
  puts "readback: $text"
  puts $report $text
}

# Read the abstract
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_DIR)/$sram.lef
read_lef $block_lef
set master [[ord::get_db] findMaster batiste_fst]
if {$master eq "NULL"} {
  error "readback: [file tail $block_lef] holds no batiste_fst"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signal_pins 0
set supply_layers [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supply_layers [$mterm getName] [[$box getTechLayer] getName]
      }
    }
  } else {
    incr signal_pins
  }
}
set obstructions [llength [$master getObstructions]]
note [format "LEF %s: %.2f x %.2f um, %d pins (%d signal), %d obstruction shapes" [file tail $block_lef] \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [llength [$master getMTerms]] $signal_pins $obstructions]
dict for {name layers} $supply_layers {
  set counts {}
  foreach layer [lsort -unique $layers] {
    lappend counts "[llength [lsearch -all $layers $layer]] on $layer"
  }
  note "LEF supply pin $name: [join $counts {, }]"
}
foreach name {vccd1 vssd1} {
  if {![dict exists $supply_layers $name]} {
    lappend failures "the abstract has no pin shape of $name"
  }
}

# Read the timing views and the netlist
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_DIR)/${sram}_$corner.lib
read_liberty $block_lib
set model [lindex [get_lib_cells batiste_fst_$corner/batiste_fst] 0]
if {$model eq ""} {
  error "readback: [file tail $block_lib] holds no cell batiste_fst"
}
read_verilog $netlist
link_design batiste_fst
set block [ord::get_db_block]
set counts [dict create cells 0 macros 0]
foreach inst [$block getInsts] {
  dict incr counts [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
}
note [format "netlist %s: %d instances (%d cells, %d SRAMs), %d ports" [file tail $netlist] \
  [llength [$block getInsts]] [dict get $counts cells] [dict get $counts macros] [llength [$block getBTerms]]]
if {[dict get $counts macros] != 8} {
  lappend failures "the netlist has [dict get $counts macros] SRAMs, not 8"
}

# Place the model beside the netlist
# The block's own module is the linked top, so the model is timed as a lone instance of the
# abstract, which takes the Liberty cell of the same name.
set instance [odb::dbInst_create $block $master u_model]
set model_pins [get_pins -of_objects [get_cells u_model]]
note [format "Liberty %s: cell batiste_fst with %d pins" [file tail $block_lib] [llength $model_pins]]
if {[llength $model_pins] != $signal_pins} {
  lappend failures "the model has [llength $model_pins] pins and the abstract $signal_pins signal pins"
}
set netlist_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr netlist_ports
  }
}
if {$netlist_ports != $signal_pins} {
  lappend failures "the netlist has $netlist_ports signal ports and the abstract $signal_pins"
}

# Load the model's outputs as the constraints load the ports
set output_load [expr {[info exists ::env(OUTPUT_LOAD)] ? $::env(OUTPUT_LOAD) : 0.015}]
foreach pin $model_pins {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set port [get_property $pin lib_pin_name]
  set net [odb::dbNet_create $block model_$port]
  [$instance findITerm $port] connect $net
  set_load $output_load [get_nets model_$port]
}

# Find the model's worst clock-to-output arc
# The scan outputs are left out. In function mode they are bounded with the clock latency
# ignored, so the block's path and the model's arc do not measure the same thing.
set worst_delay -1
set worst_arc {}
set arc_count 0
foreach edge [get_timing_edges -of_objects [get_cells u_model]] {
  set name [get_property $edge full_name]
  if {![regexp {^u_model/(\S+) -> u_model/(\S+) Reg Clk to Q$} $name -> clock port]} {
    continue
  }
  if {[string match scan_out* $port]} {
    continue
  }
  incr arc_count
  set delay [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
  if {$delay > $worst_delay} {
    set worst_delay $delay
    set worst_arc [list $clock $port]
  }
}
if {$arc_count == 0} {
  error "readback: the model has no clock-to-output arc"
}
lassign $worst_arc clock port
note [format "model worst of %d clock-to-output arcs: %s -> %s %.3f ns" $arc_count $clock $port $worst_delay]

# Compare it with the block's own path
# The model holds the underated delays, so the block's arrival is divided by the constraints'
# late derate first. The chip applies its own derate to the model.
set late_derate [expr {[info exists ::env(LATE_DERATE)] ? $::env(LATE_DERATE) : 1.05}]
set block_arrival ""
foreach line [split [read [open $arrivals_file]] "\n"] {
  if {[lindex $line 0] eq $port} {
    lassign $line - block_clock block_arrival
  }
}
if {$block_arrival eq ""} {
  lappend failures "the block has no timed path to $port"
} else {
  set difference [expr {$worst_delay - $block_arrival / $late_derate}]
  note [format "block path %s -> %s at %s: arrival %.3f ns with the %.2f late derate, %.3f ns without" \
    $block_clock $port $corner $block_arrival $late_derate [expr {$block_arrival / $late_derate}]]
  note [format "model minus underated block path %+.3f ns" $difference]
  if {$block_clock ne $clock || abs($difference) > $tolerance} {
    lappend failures [format "the model's %s -> %s differs from the block's %s path by %.3f ns" $clock $port \
      $block_clock $difference]
  }
}

# Report the verdict
foreach failure $failures {
  note "fail: $failure"
}
close $report
if {[llength $failures] > 0} {
  puts "readback: [llength $failures] failed items"
  exit 1
}
puts "readback: pass, abstract, model and netlist load and agree"
