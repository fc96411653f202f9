# Batiste-FST function mode

source [file join [file dirname [info script]] common.sdc]

# Test controls
# The block runs its own clocks and synchronized resets only with both low.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional inputs only with scan_en low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.sdc]

# Scan ports
# The chains carry no function, and scan_en keeps the scan inputs from every
# flop. Bound both ends as asynchronous pins, so that no path is left open.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_in*]
# Scan inputs are asynchronous in function, so they have no hold requirement
set_false_path -hold -from [get_ports scan_in*]
# Chain ends reach scan_out in function but nothing samples them there
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports scan_out*]
