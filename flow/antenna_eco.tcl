# Antenna repair from the open checker

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
source $::env(HOOK_DIR)/eco_procs.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Read the nets that the open checker lists
set handle [open $::env(ANTENNA_NETS)]
set nets [lsearch -all -inline -not -exact [split [string trim [read $handle]] \n] ""]
close $handle
puts "antenna_eco: [llength $nets] nets over an antenna ratio in the open checker"

# Put a repeater ahead of their macro pins and route them again
if {[llength $nets]} {
  foreach name $nets {
    set macro_pins 0
    foreach iterm [[$block findNet $name] getITerms] {
      incr macro_pins [expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK"}]
    }
    if {!$macro_pins} {
      error "antenna_eco: net $name has no macro pin, so no repeater can take its wire"
    }
  }
  set route_args [list -output_drc $reports/5_5_antenna_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
  remove_fillers
  ::eco_snapshot
  global_route -start_incremental
  set repeaters [::eco_macro_repeaters $nets antenna_repeater]
  puts "antenna_eco: $repeaters repeaters ahead of SRAM pins on [llength $nets] nets"
  ::eco_place_and_route $route_args
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
if {![design_is_routed]} {
  error "antenna_eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
