# Batiste-FST scan shift mode

source [file join [file dirname [info script]] common.sdc]

# Test controls
# In shift all three clock muxes take tclk and the reset wrappers pass the pins straight through.
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input in shift
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset pin high during shift, so no flop is cleared
set_case_analysis 1 [get_ports {rrst_n drst_n crst_n}]

# Test clock
create_clock -name tclk -period 50.0 [get_ports tclk]
set_clock_uncertainty -setup 1.5 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

source /opt/signoff/sdc.tcl

# Tester pins
# The tester drives and strobes every pin on tclk. A fifth of the period
# (10 ns) on each side leaves 28.5 ns for the route from the west edge to the
# far end of the macro row and back, and it absorbs the tester's skew.
set tclk_arrival [at_mean_arrival tclk]
set tester_inputs [get_ports {scan_in* fe_* ts_* det_credit axi_*} -filter "direction == input"]
set_input_delay {*}$tclk_arrival -max 10.0 $tester_inputs
set_input_delay {*}$tclk_arrival -min 0.0 $tester_inputs

set tester_outputs [all_outputs]
set_output_delay {*}$tclk_arrival -max 10.0 $tester_outputs
set_output_delay {*}$tclk_arrival -min 0.0 $tester_outputs
