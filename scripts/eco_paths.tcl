# ECO path report

# Check the inputs
foreach name {DEF_FILE SRAM_DIR SDC_DIR SPEF_DIR REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_paths: $name is not set"
  }
}
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss_100C_1v60 ff_n40C_1v95}
foreach corner $corners {
  foreach file [list $cell_dir/sky130_fd_sc_hd__$corner.lib $::env(SRAM_DIR)/${sram}_$corner.lib $::env(SPEF_DIR)/$corner.spef] {
    if {![file readable $file]} {
      error "eco_paths: missing input $file"
    }
  }
}

# Load the layout with the sign-off parasitics of each corner
foreach corner $corners {
  read_liberty $cell_dir/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(SRAM_DIR)/${sram}_$corner.lib
}
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_DIR)/$sram.lef
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -name $corner $::env(SPEF_DIR)/$corner.spef
  define_scene $corner -mode func -liberty [list $cell_dir/sky130_fd_sc_hd__$corner.lib $::env(SRAM_DIR)/${sram}_$corner.lib] \
    -spef $corner
}

# Report the worst path of each new connection, setup at ss and hold at ff
set format_flop [get_cells {u_regs/c_format$_SDFFE_PP1P_}]
set report [open $::env(REPORT_FILE) w]
foreach {label from to} [list \
  "FORMAT to det_data" [get_pins -of_objects $format_flop -filter "direction == output"] [get_pins {u_output/det_data*/D}] \
  "FORMAT to axi_rdata" [get_pins -of_objects $format_flop -filter "direction == output"] [get_pins {u_regs/axi_rdata[0]*/D}] \
  "write decode to FORMAT" [all_registers -clock cfgclk -output_pins] [get_pins -of_objects $format_flop -filter "direction == input"] \
  "lanes to det_data" [all_registers -clock dclk -output_pins] [get_pins {u_output/det_data*/D}]] {
  foreach {kind corner} {max ss_100C_1v60 min ff_n40C_1v95} {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay $kind -scenes $corner -group_path_count 1] 0]
    if {$path eq ""} {
      error "eco_paths: no $kind path for $label"
    }
    set line [format "%-24s %-5s %-14s slack %7.3f ns  %s -> %s" $label [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
      [expr {[$path slack] * 1e9}] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts "eco_paths: $line"
    puts $report $line
  }
}
close $report
