# Batiste-FST synthesis

# Read arguments
# Words: output folder, flow SDC, SRAM slow view, SRAM LEF, then the RTL files.
lassign $argv out_dir sdc_file sram_lib sram_lef
set rtl_files [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
puts "synth: [llength $rtl_files] RTL files into $out_dir"

# Load libraries
set_thread_count 4
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef

# Keep scan flops for the layout swap
# Plain flops are swapped for their scan twins after the floorplan, so the twins are kept out
# of mapping, and so are cells that the layout flow bars.
set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
}

# Read design
read_rtl -top batiste_fst -parameter TAPS=5 $rtl_files

# Keep registers as written
# Constant and equal registers stay so that sign-off's RTL check can pair every register by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Link and constrain
link_design batiste_fst
read_sdc -read_dir /opt/signoff $sdc_file

# Build netlist
file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/batiste_fst.v
puts "synth: wrote $out_dir/batiste_fst.v"
