# Clock arrival by branch

# Check the inputs
foreach name {DB_FILE SRAM_DIR SDC_FILE PARASITICS REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_branches: $name is not set"
  }
}
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
set sram_views [dict create ss_100C_1v60 ${sram}_ss_100C_1v60.lib tt_025C_1v80 ${sram}_TT_1p8V_25C.lib \
  ff_n40C_1v95 ${sram}_ff_n40C_1v95.lib]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $::env(SRAM_DIR)/[dict get $sram_views $corner]
set rc_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
foreach file [list $::env(DB_FILE) $::env(SDC_FILE) $cell_lib $sram_lib $rc_file] {
  if {![file readable $file]} {
    error "clock_branches: missing input $file"
  }
}

# Load the design with one corner
read_liberty $cell_lib
read_liberty $sram_lib
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Estimate or extract the parasitics
# placement and global give the flow's own estimates, extract the routed wires with the kit's rules.
switch $::env(PARASITICS) {
  placement {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
  }
  global {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -global_routing
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_file
    set spef [file rootname $::env(REPORT_FILE)].spef
    write_spef $spef
    read_spef $spef
  }
  default {
    error "clock_branches: unknown parasitics $::env(PARASITICS)"
  }
}
puts "clock_branches: $::env(DB_FILE), $corner, parasitics $::env(PARASITICS)"

# Return the rising clock arrival at a pin, midway between early and late
proc branch_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the branch input above a register clock pin and the cells passed
# A branch starts at a tap buffer or a clock gate.
proc branch_of {iterm} {
  set cells {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $cells]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells [regsub {sky130_fd_sc_hd__} $master {}]
    if {[string match *sdlclkp* $master]} {
      return [list [$inst findITerm CLK] $cells]
    }
    if {[regexp {^clk_[rdc]_tap[0-9]+$} [$inst getName]]} {
      return [list [$inst findITerm A] $cells]
    }
    if {[string match u_clock_mux* [$inst getName]]} {
      return [list "" $cells]
    }
    set next [$inst findITerm A]
    if {$next eq "NULL"} {
      return [list "" $cells]
    }
    set iterm $next
  }
  return [list "" $cells]
}

# Gather the registers of each clock by branch
set report [open $::env(REPORT_FILE) w]
puts $report [join {clock branch x_um y_um registers depth input_ns min_ns mean_ns max_ns path} "\t"]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "rclk dclk cfgclk"}]
foreach clock $clocks {
  set branches [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      continue
    }
    lassign [branch_of $db_pin] branch cells
    set time [branch_arrival $pin $clock]
    if {$branch eq "" || $time eq ""} {
      continue
    }
    set key [[$branch getInst] getName]
    dict lappend branches $key $time
    set depth($key) [llength $cells]
    set input_pin($key) $branch
  }
  set all {}
  dict for {key times} $branches {
    set pin $input_pin($key)
    set box [[$pin getInst] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set input [branch_arrival [get_full_name [sta::db_to_sta_pin $pin]] $clock]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend all {*}$times

    # Name the cells from the branch input back to the mux
    set path {}
    set iterm $pin
    for {set depth_up 0} {$depth_up < 12} {incr depth_up} {
      set driver ""
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      lappend path [$inst getName]
      if {[string match u_clock_mux* [$inst getName]]} {
        break
      }
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL"} {
        break
      }
    }
    puts $report [join [list $clock $key [format %.1f [expr {[$box xCenter] / double($dbu)}]] \
      [format %.1f [expr {[$box yCenter] / double($dbu)}]] [llength $times] $depth($key) \
      [format %.4f $input] [format %.4f [tcl::mathfunc::min {*}$times]] [format %.4f $mean] \
      [format %.4f [tcl::mathfunc::max {*}$times]] [join $path ,]] "\t"]
  }
  if {[llength $all] == 0} {
    error "clock_branches: no registers of $clock found"
  }
  puts [format "clock_branches: %s, %d branches, %d registers, %.3f to %.3f ns" $clock [dict size $branches] \
    [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}
close $report
