# Final database of release 2.1

set lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(ECO_DIR)/merged.def
set block [ord::get_db_block]

# Check that every used spare is wired
# A pin of a changed net that the spliced wiring does not reach is an open; the sign-off LVS finds
# it too, but this stops the stage first.
set opens 0
set lists [open $::env(ECO_DIR)/nets.txt]
while {[gets $lists line] >= 0} {
  set name [lindex [split $line "\t"] 1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "eco_final: $name has no wiring"
    incr opens
  }
}
close $lists
if {$opens > 0} {
  error "eco_final: $opens changed nets without wiring"
}

# Report antenna ratios of the new wiring
# The router's antenna cure adds diodes, which a metal-only change may not, so it is left out of
# the route and sign-off judges the ratios.
check_antennas -report_file $::env(ECO_DIR)/antennas.rpt

# Write the database, the DEF and the netlist
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
