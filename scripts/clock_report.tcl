# Clock insertion delay and skew

# Check the inputs
foreach name {DEF_FILE SRAM_DIR SDC_DIR WORK_DIR REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_report: $name is not set"
  }
}
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.5}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]

# Corner, cell library, SRAM library, extraction rules
# Each corner is extracted with the kit's rules of the same process corner.
set corners [list \
  ss_100C_1v60 $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib $::env(SRAM_DIR)/${sram}_ss_100C_1v60.lib \
    $rc_rules/rules.openrcx.sky130A.max.calibre \
  tt_025C_1v80 $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib $::env(SRAM_DIR)/${sram}_TT_1p8V_25C.lib \
    $rc_rules/rules.openrcx.sky130A.nom.calibre \
  ff_n40C_1v95 $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib $::env(SRAM_DIR)/${sram}_ff_n40C_1v95.lib \
    $rc_rules/rules.openrcx.sky130A.min.calibre]
set modes {func shift}
set files [list $::env(DEF_FILE) $lef_dir/sky130_fd_sc_hd.tlef $lef_dir/sky130_fd_sc_hd_merged.lef \
  $::env(SRAM_DIR)/$sram.lef]
foreach {corner cell_lib sram_lib rules} $corners {
  lappend files $cell_lib $sram_lib $rules
}
foreach mode $modes {
  lappend files $::env(SDC_DIR)/$mode.sdc
}
foreach file $files {
  if {![file readable $file]} {
    error "clock_report: missing input $file"
  }
}
file mkdir $::env(WORK_DIR)

# Load the layout
foreach {corner cell_lib sram_lib rules} $corners {
  read_liberty $cell_lib
  read_liberty $sram_lib
}
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_DIR)/$sram.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
puts "clock_report: read [llength [$block getInsts]] instances from $::env(DEF_FILE)"

# Read each mode's constraints
foreach mode $modes {
  set_mode $mode
  read_sdc $::env(SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
}

# Extract each corner and make its scenes
foreach {corner cell_lib sram_lib rules} $corners {
  set spef $::env(WORK_DIR)/$corner.spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -name $corner $spef
  puts "clock_report: extracted $corner with [file tail $rules]"
  foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty [list $cell_lib $sram_lib] -spef $corner
  }
}

# Find the tree of a clock pin
# The walk goes back through buffers, inverters and clock gates to the test clock mux at the
# root of each tree, and remembers the answer for every net that it passes.
set tree_of_net [dict create]
proc clock_tree_of {iterm} {
  global tree_of_net
  set passed {}
  set tree ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set name [$net getName]
    if {[dict exists $tree_of_net $name]} {
      set tree [dict get $tree_of_net $name]
      break
    }
    lappend passed $name
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^u_clock_mux_([rdc])/u_mux(_[0-9]+)?$} [$inst getName] -> tree]} {
      break
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs [lsearch -all -inline -not -exact [lmap candidate [$inst getITerms] {
        expr {[$candidate isInputSignal] ? $candidate : ""}
      }] ""]
      if {[llength $inputs] != 1} {
        break
      }
      set iterm [lindex $inputs 0]
    }
  }
  foreach name $passed {
    dict set tree_of_net $name $tree
  }
  return $tree
}

# Sort the clock sinks by tree
# Registers are the edge-triggered flops. Clock gates and the SRAMs are left out of the skew, and
# the SRAM clock pins count to the insertion delay.
set register_pins [dict create r {} d {} c {}]
set macro_pins [dict create r {} d {} c {}]
set lost {}
set spare_registers 0
set spare_used {}
set used_spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set db_inst [$block findInst [get_full_name $inst]]
  if {[[$db_inst getMaster] isBlock]} {
    continue
  }
  if {[llength [lsearch -all [lmap out [get_pins -of_objects $inst -filter "direction == output"] {
      sta::is_clock $out}] 1]] > 0} {
    continue
  }

  # Leave out the spare registers
  # A spare register's clock pin is on its group's tie net and reaches no tree. One whose clock
  # pin is on another net has been put to use: it counts as a register of its tree, and it stops
  # the report if it reaches no tree.
  set name [$db_inst getName]
  if {[string match spare_* $name]} {
    regsub {^sky130_fd_sc_hd__} [[$db_inst getMaster] getName] {} short
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[regexp "^(spare_.+)_${short}_\[0-9\]+\$" $name -> group] && $net ne "NULL" \
        && [$net getName] eq "${group}_tie_lo"} {
      incr spare_registers
      continue
    }
    if {[clock_tree_of [sta::sta_to_db_pin $pin]] eq ""} {
      lappend spare_used [get_full_name $pin]
      continue
    }
    incr used_spares
  }

  set tree [clock_tree_of [sta::sta_to_db_pin $pin]]
  if {$tree eq ""} {
    lappend lost [get_full_name $pin]
    continue
  }
  dict lappend register_pins $tree $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set tree [clock_tree_of [sta::sta_to_db_pin $pin]]
    if {$tree eq ""} {
      lappend lost [get_full_name $pin]
      continue
    }
    dict lappend macro_pins $tree $pin
  }
}
puts "clock_report: $spare_registers spare registers left out, clock pins on their group's tie net"
puts "clock_report: $used_spares spare registers in use, counted with their trees"
if {[llength $spare_used] > 0} {
  error "clock_report: [llength $spare_used] spare register clock pins are neither on their group's tie net\
    nor on a clock tree, such as [lindex $spare_used 0]"
}
if {[llength $lost] > 0} {
  error "clock_report: [llength $lost] clock pins reach no clock mux, such as [lindex $lost 0]"
}
dict for {tree pins} $register_pins {
  puts [format "clock_report: tree %s, %d register clock pins, %d SRAM clock pins" $tree [llength $pins] \
    [llength [dict get $macro_pins $tree]]]
  if {[llength $pins] == 0} {
    error "clock_report: tree $tree has no registers"
  }
}

# Return the latency of the clock's rising edge at a pin
# The latency is taken midway between the early and the late arrival. With the constraints'
# symmetric derates that is the underated delay.
proc clock_latency {scene clock pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e]+|---):(\[-0-9.e]+|---) f (\[-0-9.e]+|---):(\[-0-9.e]+|---)" \
      $text -> rise_early rise_late fall_early fall_late]} {
    error "clock_report: no arrival of $clock at [get_full_name $pin] in $scene"
  }
  if {$rise_early eq "---"} {
    set rise_early $fall_early
    set rise_late $fall_late
  }
  if {$rise_early eq "---" || $rise_late eq "---"} {
    error "clock_report: no arrival of $clock at [get_full_name $pin] in $scene"
  }
  set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  return [expr {($rise_early + $rise_late) / 2.0 - $rise}]
}

# Measure every tree at every corner
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-6s %-7s %-5s %-13s %9s %6s %10s %10s %8s %8s  %s" mode clock tree corner registers srams \
  insert_min insert_max sram_max skew result]
set functional_clock {r rclk d dclk c cfgclk}
set checks 0
set misses 0
set register_range [dict create]
foreach mode $modes {
  set_mode $mode
  foreach tree {r d c} {
    set clock [expr {$mode eq "func" ? [dict get $functional_clock $tree] : "tclk"}]
    foreach {corner cell_lib sram_lib rules} $corners {
      set scene ${mode}_$corner
      set registers [lmap pin [dict get $register_pins $tree] {clock_latency $scene $clock $pin}]
      set srams [lmap pin [dict get $macro_pins $tree] {clock_latency $scene $clock $pin}]
      set all [concat $registers $srams]
      set insert_min [tcl::mathfunc::min {*}$all]
      set insert_max [tcl::mathfunc::max {*}$all]
      set latest [lindex [concat [dict get $register_pins $tree] [dict get $macro_pins $tree]] [lsearch -exact -real $all $insert_max]]
      set sram_max -
      if {[llength $srams] > 0} {
        set sram_max [format %.3f [tcl::mathfunc::max {*}$srams]]
      }
      set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
      set result pass
      if {$insert_max > $insertion_limit || $skew > $skew_limit} {
        set result fail
        incr misses
      }
      incr checks
      set line [format "%-6s %-7s %-5s %-13s %9d %6d %10.3f %10.3f %8s %8.3f  %s" $mode $clock $tree $corner \
        [llength $registers] [llength $srams] $insert_min $insert_max $sram_max $skew $result]
      puts "clock_report: $line"
      puts "clock_report: latest pin [get_full_name $latest]"
      puts $report $line
      dict set register_range $scene $tree [list [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    }
  }
}
puts $report [format "limits: insertion %.3f ns, skew %.3f ns, %d of %d checks failed" $insertion_limit \
  $skew_limit $misses $checks]
close $report

# Report the SRAM port gates
# Each SRAM clock pin is driven by a clock gate of its own. For every pin, mode and corner, the
# latency at the gate's clock input and at the macro pin go to GATE_FILE, with the earliest and
# latest register of the pin's tree.
if {[info exists ::env(GATE_FILE)] && $::env(GATE_FILE) ne ""} {
  set gate_file [open $::env(GATE_FILE) w]
  puts $gate_file [format "%-6s %-13s %-42s %-5s %9s %9s %9s %9s" mode corner pin tree gate_ns pin_ns \
    reg_min reg_max]
  set gates 0
  foreach mode $modes {
    set_mode $mode
    foreach {corner cell_lib sram_lib rules} $corners {
      set scene ${mode}_$corner
      foreach tree {r d} {
        set clock [expr {$mode eq "func" ? [dict get $functional_clock $tree] : "tclk"}]
        foreach pin [dict get $macro_pins $tree] {
          set driver ""
          foreach candidate [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
              set driver [$candidate getInst]
            }
          }
          if {$driver eq "" || ![string match *sdlclkp* [[$driver getMaster] getName]]} {
            error "clock_report: [get_full_name $pin] is not driven by a clock gate"
          }
          set gate_pin [get_pins [$driver getName]/CLK]
          lassign [dict get $register_range $scene $tree] low high
          set line [format "%-6s %-13s %-42s %-5s %9.3f %9.3f %9.3f %9.3f" $mode $corner [get_full_name $pin] $tree \
            [clock_latency $scene $clock $gate_pin] [clock_latency $scene $clock $pin] $low $high]
          puts "clock_report: gate $line"
          puts $gate_file $line
          incr gates
        }
      }
    }
  }
  close $gate_file
  if {$gates == 0} {
    error "clock_report: no SRAM clock pins to report"
  }
}

# Report the leaves that took new sinks
# LEAF_SINKS names registers that a metal-only change hung on existing leaves. For each, at every
# mode and corner, the latency at its clock pin and the earliest and latest latency among the
# other sinks of its leaf go to LEAF_FILE.
if {[info exists ::env(LEAF_SINKS)] && [string trim $::env(LEAF_SINKS)] ne ""} {
  set leaf_file [open $::env(LEAF_FILE) w]
  puts $leaf_file [format "%-6s %-13s %-28s %-40s %6s %9s %9s %9s" mode corner register leaf sinks new_ns \
    others_min others_max]
  foreach mode $modes {
    set_mode $mode
    foreach {corner cell_lib sram_lib rules} $corners {
      set scene ${mode}_$corner
      foreach name $::env(LEAF_SINKS) {
        set pin [get_pins -quiet $name/CLK]
        if {[llength $pin] != 1} {
          error "clock_report: no clock pin $name/CLK"
        }
        set db_net [[sta::sta_to_db_pin $pin] getNet]
        set tree [clock_tree_of [sta::sta_to_db_pin $pin]]
        if {$db_net eq "NULL" || $tree eq ""} {
          error "clock_report: $name/CLK is on no clock tree"
        }
        set clock [expr {$mode eq "func" ? [dict get $functional_clock $tree] : "tclk"}]
        set others {}
        foreach sink [get_pins -of_objects [get_nets [$db_net getName]] -filter "direction == input"] {
          if {[get_full_name $sink] ne "$name/CLK"} {
            lappend others [clock_latency $scene $clock $sink]
          }
        }
        if {[llength $others] == 0} {
          error "clock_report: the leaf of $name has no other sink"
        }
        set line [format "%-6s %-13s %-28s %-40s %6d %9.3f %9.3f %9.3f" $mode $corner $name [$db_net getName] \
          [expr {[llength $others] + 1}] [clock_latency $scene $clock $pin] [tcl::mathfunc::min {*}$others] \
          [tcl::mathfunc::max {*}$others]]
        puts "clock_report: leaf $line"
        puts $leaf_file $line
      }
    }
  }
  close $leaf_file
}

# Report the verdict
puts [format "clock_report: %d of %d checks failed (insertion limit %.3f ns, skew limit %.3f ns)" $misses $checks \
  $insertion_limit $skew_limit]
if {$misses > 0} {
  exit 1
}
