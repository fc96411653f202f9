# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_views [dict create \
  ss_100C_1v60 $::env(SRAM_DIR)/${sram}_ss_100C_1v60.lib \
  tt_025C_1v80 $::env(SRAM_DIR)/${sram}_TT_1p8V_25C.lib \
  ff_n40C_1v95 $::env(SRAM_DIR)/${sram}_ff_n40C_1v95.lib]
set rc_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $sram_views $corner]} {
  error "write_views: no views for corner $corner"
}

# Load the routed design with this corner alone
# A session with several corners would give the fast view the slow clock-to-output.
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
read_liberty [dict get $sram_views $corner]
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
puts "write_views: $corner, constraints without driving cells"

# Extract with the corner's RC rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES).[dict get $rc_rules $corner].calibre
write_spef $handoff/batiste_fst_$corner.spef
set_propagated_clock [all_clocks]

# Report the corner
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Write the timing view
write_timing_model -library_name batiste_fst_$corner -cell_name batiste_fst $handoff/batiste_fst_$corner.lib
puts "write_views: wrote $handoff/batiste_fst_$corner.lib"

# Write the abstract once
if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef $handoff/batiste_fst.lef
  puts "write_views: wrote $handoff/batiste_fst.lef"
}
