# Batiste-FST functional clocks and interfaces

# Clocks
# The grade's periods and setup uncertainties come from grade.sdc.
source [file join [file dirname [info script]] grade.sdc]
create_clock -name rclk -period $rclk_period [get_ports rclk]
create_clock -name dclk -period $dclk_period [get_ports dclk]
create_clock -name cfgclk -period $cfgclk_period -waveform [list 0 $dclk_period] [get_ports cfgclk]

set_clock_uncertainty -setup $rclk_setup_uncertainty [get_clocks rclk]
set_clock_uncertainty -setup $dclk_setup_uncertainty [get_clocks dclk]
set_clock_uncertainty -setup $cfgclk_setup_uncertainty [get_clocks cfgclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {rclk dclk cfgclk}]

source /opt/signoff/sdc.tcl

# Front end and timing loop (rclk)
set front_end [get_ports {fe_* ts_*}]
set rclk_arrival [at_mean_arrival rclk]
set_input_delay {*}$rclk_arrival -max 6.0 $front_end
set_input_delay {*}$rclk_arrival -min 0.0 $front_end

# Detector (dclk)
set dclk_arrival [at_mean_arrival dclk]
set_input_delay {*}$dclk_arrival -max 6.3 [get_ports det_credit]
set_input_delay {*}$dclk_arrival -min 0.0 [get_ports det_credit]

set detector_outputs [get_ports det_* -filter "direction == output"]
set_output_delay {*}$dclk_arrival -max 5.7 $detector_outputs
set_output_delay {*}$dclk_arrival -min 0.0 $detector_outputs

# Register slave (cfgclk)
set cfgclk_arrival [at_mean_arrival cfgclk]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$cfgclk_arrival -max 10.2 $axi_inputs
set_input_delay {*}$cfgclk_arrival -min 0.0 $axi_inputs

set axi_outputs [get_ports {axi_* irq} -filter "direction == output"]
set_output_delay {*}$cfgclk_arrival -max 10.2 $axi_outputs
set_output_delay {*}$cfgclk_arrival -min 0.0 $axi_outputs

# Crossings between rclk and the dclk side
# rclk is asynchronous to dclk and cfgclk, and every such path ends in a
# synchronizer or in FIFO storage that a synchronized pointer qualifies.
# Bound each one to a dclk period, which the record and fill-count ordering
# relies on, and drop its hold check, which has no meaning between them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks {dclk cfgclk}]
# Bound the return crossings the same way
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {dclk cfgclk}] -to [get_clocks rclk]
# Remove hold between the asynchronous clocks, forwards
set_false_path -hold -from [get_clocks rclk] -to [get_clocks {dclk cfgclk}]
# Remove hold between the asynchronous clocks, backwards
set_false_path -hold -from [get_clocks {dclk cfgclk}] -to [get_clocks rclk]

# Fill count and record pointer crossings
# A word's fill count reaches the reader through three flops on dclk, and at the fast grade the
# 37.5 MHz zone leaves 7 x 11.544 - 2.5 x 26.667 = 14.14 ns of the latency bound for this
# crossing, clock latencies, clock-to-output and setup included (specification, section Speed
# grades). Bound the data path of the fill counts, and of the record pointer that must stay ahead
# of them, to 1.6 ns, setup included, which keeps every delay cell off them. make
# latency-crossing measures the whole crossing on the layout.
# The pattern stage?0? stands for stage[0], the first of the synchronizer's stages.
set latency_crossings [get_pins -hierarchical {u_ingress/u_fill_sync/stage?0?*/D \
  u_ingress/u_record_fifo/u_write_to_read/stage?0?*/D}]
if {[llength $latency_crossings] == 0} {
  error "functional.sdc: no fill count or record pointer synchronizer found"
}
set_max_delay 1.6 -ignore_clock_latency -from [get_clocks rclk] -to $latency_crossings

# Resets
# rrst_n, drst_n and crst_n assert asynchronously and reach only reset
# synchronizers, so they have no clock. Bound them to a dclk period so that a
# release reaches every first stage together, and drop the removal check.
set resets [get_ports {rrst_n drst_n crst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# Reset release is asynchronous, so it has no hold requirement
set_false_path -hold -from $resets
