# Hold buffer area by clock pair

# Check the inputs
foreach name {DEF_FILE SRAM_DIR SDC_DIR WORK_DIR REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_buffers: $name is not set"
  }
}
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_lib $::env(SRAM_DIR)/${sram}_ff_n40C_1v95.lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set share_limit [expr {[info exists ::env(HOLD_SHARE_LIMIT)] ? $::env(HOLD_SHARE_LIMIT) : 8.0}]
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
set modes {func shift}
set files [list $::env(DEF_FILE) $lef_dir/sky130_fd_sc_hd.tlef $lef_dir/sky130_fd_sc_hd_merged.lef \
  $::env(SRAM_DIR)/$sram.lef $cell_lib $sram_lib $rules]
foreach mode $modes {
  lappend files $::env(SDC_DIR)/$mode.sdc
}
foreach file $files {
  if {![file readable $file]} {
    error "hold_buffers: missing input $file"
  }
}
file mkdir $::env(WORK_DIR)

# Load the layout at the fast corner
read_liberty $cell_lib
read_liberty $sram_lib
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_DIR)/$sram.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "hold_buffers: read [llength [$block getInsts]] instances from $::env(DEF_FILE)"

foreach mode $modes {
  set_mode $mode
  read_sdc $::env(SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
}
set spef $::env(WORK_DIR)/ff_n40C_1v95.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef -name ff_n40C_1v95 $spef
foreach mode $modes {
  define_scene ${mode}_ff_n40C_1v95 -mode $mode -liberty [list $cell_lib $sram_lib] -spef ff_n40C_1v95
}

# Sum the standard-cell area
# Every cell counts except the SRAMs, fill and tap cells, so antenna diodes, tie cells and clock
# buffers are in. Areas are the cells' footprints in the LEF.
set cell_area 0.0
set left_out [dict create macro 0 fill 0 tap 0]
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr left_out macro
    continue
  }
  if {[regexp {__(fill|decap)_} $name] || [string match CORE_SPACER [$master getType]]} {
    dict incr left_out fill
    continue
  }
  if {[regexp {__tapvpwrvgnd_} $name] || [string match CORE_WELLTAP [$master getType]]} {
    dict incr left_out tap
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp "(^|/)$prefix\[0-9\]+\$" [$inst getName]]} {
    lappend buffers [list [$inst getName] $name $area]
  }
}
puts [format "hold_buffers: standard-cell area %.1f um2, left out %d macros, %d fill and %d tap cells" \
  $cell_area [dict get $left_out macro] [dict get $left_out fill] [dict get $left_out tap]]
puts "hold_buffers: [llength $buffers] instances named ${prefix}N"
if {[llength $buffers] == 0} {
  error "hold_buffers: no instance is named ${prefix}N, so the prefix or the layout is wrong"
}

# Find each buffer's clock pair
# A buffer counts to the functional pair of its tightest hold path. A buffer on scan paths alone
# has no path in mode func and counts to tclk.
set pairs [dict create]
set untimed {}
set done 0
foreach entry $buffers {
  lassign $entry name master area
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set best ""
  set best_slack 1e30
  set best_scan ""
  set best_scan_slack 1e30
  foreach path [find_timing_paths -through $output -path_delay min] {
    set launch [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {$launch eq "tclk" || $capture eq "tclk"} {
      if {$slack < $best_scan_slack} {
        set best_scan "$launch $capture"
        set best_scan_slack $slack
      }
    } elseif {$slack < $best_slack} {
      set best "$launch $capture"
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    set best [expr {$best_scan eq "" ? "none none" : $best_scan}]
  }
  if {$best eq "none none"} {
    lappend untimed $name
  }
  dict update pairs $best pair {
    if {![info exists pair]} {
      set pair [list 0 0.0]
    }
    lset pair 0 [expr {[lindex $pair 0] + 1}]
    lset pair 1 [expr {[lindex $pair 1] + $area}]
  }
  incr done
  if {$done % 1000 == 0} {
    puts "hold_buffers: $done of [llength $buffers] buffers traced"
  }
}

# Print the table
set report [open $::env(REPORT_FILE) w]
set header [format "%-8s %-8s %8s %12s %8s" launch capture buffers area_um2 share_%]
puts "hold_buffers: $header"
puts $report $header
set total_count 0
set total_area 0.0
foreach key [lsort [dict keys $pairs]] {
  lassign [dict get $pairs $key] count area
  set line [format "%-8s %-8s %8d %12.1f %8.3f" {*}$key $count $area [expr {100.0 * $area / $cell_area}]]
  puts "hold_buffers: $line"
  puts $report $line
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
set share [expr {100.0 * $total_area / $cell_area}]
set line [format "%-17s %8d %12.1f %8.3f" total $total_count $total_area $share]
puts "hold_buffers: $line"
puts $report $line
puts $report [format "standard-cell area %.1f um2, limit %.2f %%" $cell_area $share_limit]
close $report

# Report the verdict
if {[llength $untimed] > 0} {
  puts "hold_buffers: [llength $untimed] buffers lie on no timed hold path: [lrange $untimed 0 9]"
}
if {$share > $share_limit} {
  puts [format "hold_buffers: fail, hold buffers take %.3f %% of the standard-cell area, over %.2f %%" $share \
    $share_limit]
  exit 1
}
puts [format "hold_buffers: pass, hold buffers take %.3f %% of the standard-cell area, limit %.2f %%" $share \
  $share_limit]
