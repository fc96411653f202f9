# Placed timing and DEF

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
file mkdir $reports

# Load the placed design at the slow corner
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
puts "report_placed: ss_100C_1v60, ideal clocks, placement parasitics, derates of the SDC"

# Report slack by clock
foreach clock {rclk dclk cfgclk tclk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "report_placed: %-7s no constrained path" $clock]
    continue
  }
  puts [format "report_placed: %-7s worst setup slack %8.3f ns" $clock [get_property [lindex $paths 0] slack]]
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Write the worst paths
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $reports/placed_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/placed_ends.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/placed_failing.tsv
report_design_area
puts "report_placed: paths in $reports/placed_setup.rpt"

# Check routability
set clean [check_routability -report_file $reports/placed_congestion.rpt]
puts "report_placed: routability check [expr {$clean ? {clean} : {congested}}], see $reports/placed_congestion.rpt"

# Write the DEF
write_def $::env(OUTPUT_DEF)
puts "report_placed: wrote $::env(OUTPUT_DEF)"
