# Repairs after global route

global_route -start_incremental

# Buffer the bare input ports
# Setup repair can leave an input port driving logic without a buffer between. Each such port gets
# one again. The clock ports feed their muxes, and test_mode and scan_en are held in every mode.
set port_count 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $::env(PORT_BUFFER_SKIP)} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set bare 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {__(clk)?(buf|inv)_} $cell]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name port_buffer_$port_count \
      -net_name port_buffer_$port_count
    incr port_count
  }
}
puts "antennas: $port_count input ports buffered again"

# Repair slew with a margin
# The routed wires from the SRAM outputs come out slower than their global route estimates, so a
# fifth of each slew limit is kept in hand.
estimate_parasitics -global_routing
repair_design -slew_margin 20

# Legalize and route the changes
detailed_placement
global_route -end_incremental

# Repair antennas with a margin
# The SRAM LEF copy carries gate areas on its inputs, so nets into the macros are judged too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.rpt
