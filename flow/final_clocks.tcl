# Routed clock report

source $::env(HOOK_DIR)/clock_cells.tcl

# Time the routed design with the flow constraints
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Report insertion delay, skew and slack
::clock_report $::env(REPORTS_DIR)/final_clocks.rpt final_clocks
