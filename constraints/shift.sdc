# Batiste-FST scan shift mode

source [file join [file dirname [info script]] common.sdc]

# Test controls
# In shift all three clock muxes take tclk and the reset wrappers pass the pins straight through.
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input in shift
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset pin high during shift, so no flop is cleared
set_case_analysis 1 [get_ports {rrst_n drst_n crst_n}]

# Synchronizer inputs
# With scan_en at 1 every scan flop stores its scan input (Q = SCE ? SCD : D), so the D input of a
# synchronizer's first stage is never sampled in shift, and the hold of that D pin against tclk
# is no requirement. The check is dropped there because it conflicts with the fill count's
# latency: the dclk tree reaches these flops after the rclk tree, and a delay cell that holds
# them in shift adds 1.2 ns to the crossing at ss in function (specification, section Speed
# grades). The pattern stage?0? stands for stage[0], the first of the synchronizer's stages.
set sync_inputs [get_pins -hierarchical {*_sync/stage?0?*/D *_to_*/stage?0?*/D}]
if {[llength $sync_inputs] == 0} {
  error "shift.sdc: no synchronizer first stage found"
}
set_false_path -hold -to $sync_inputs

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
