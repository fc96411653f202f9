# Batiste-FST layout constraints, function and shift together

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] functional.sdc]

# Test clock
create_clock -name tclk -period 50.0 [get_ports tclk]
set_clock_uncertainty -setup 1.5 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

# Each clock mux passes either tclk or its functional clock, never both, so
# the two never meet on one tree. scan_en and test_mode stay free here, so
# that repair sees the shift paths and the functional paths in one run.
set_clock_groups -physically_exclusive -group [get_clocks tclk] -group [get_clocks rclk]
# tclk and dclk share the dclk tree behind its mux
set_clock_groups -physically_exclusive -group [get_clocks tclk] -group [get_clocks dclk]
# tclk and cfgclk share the cfgclk tree behind its mux
set_clock_groups -physically_exclusive -group [get_clocks tclk] -group [get_clocks cfgclk]

# Synchronizer inputs under tclk
# A synchronizer's first stage takes its D input only in function, where the path is a crossing
# without a hold check, and sign-off's shift mode drops the D pin's hold as well (shift.sdc). Drop
# it here too, so that hold repair puts no delay cell on the crossings.
set sync_inputs [get_pins -hierarchical {*_sync/stage?0?*/D *_to_*/stage?0?*/D}]
if {[llength $sync_inputs] == 0} {
  error "flow.sdc: no synchronizer first stage found"
}
set_false_path -hold -from [get_clocks tclk] -to $sync_inputs

# Test pins (tclk)
set tclk_arrival [at_mean_arrival tclk]
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$tclk_arrival -max 10.0 $test_inputs
set_input_delay {*}$tclk_arrival -min 0.0 $test_inputs

set_output_delay {*}$tclk_arrival -max 10.0 [get_ports scan_out*]
set_output_delay {*}$tclk_arrival -min 0.0 [get_ports scan_out*]

# Tester pins in shift (tclk)
# Shift mode times every functional port against tclk as well. The delays are added beside the
# functional ones, so that hold repair at the fast corner covers the shift port paths.
set tester_inputs [get_ports {fe_* ts_* det_credit axi_*} -filter "direction == input"]
set_input_delay {*}$tclk_arrival -max 10.0 -add_delay $tester_inputs
set_input_delay {*}$tclk_arrival -min 0.0 -add_delay $tester_inputs

set tester_outputs [get_ports {det_* axi_* irq} -filter "direction == output"]
set_output_delay {*}$tclk_arrival -max 10.0 -add_delay $tester_outputs
set_output_delay {*}$tclk_arrival -min 0.0 -add_delay $tester_outputs
