# Clock trunks and taps

source $::env(HOOK_DIR)/tie_padding.tcl
source $::env(HOOK_DIR)/clock_cells.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Find the macro row
set macro_x {}
set macro_y0 1e9
set macro_y1 -1e9
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set macro_y0 [expr {min($macro_y0, [$box yMin] / double($dbu))}]
  set macro_y1 [expr {max($macro_y1, [$box yMax] / double($dbu))}]
  lappend srams $inst
}
set macro_x [lsort -real $macro_x]
set macro_order [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $srams]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "clock_trunks: %d macros, row from y %.2f to %.2f um, trunks rooted at x %.2f um" \
  [llength $srams] $macro_y0 $macro_y1 $centre_x]

# Take the SRAM clock pins off the roots
# They go back on a leaf of their tap's register tree once the tree is built, so that each SRAM
# is clocked with its registers instead of on a macro tree of its own.
set ::clock_sram_pins {}
foreach inst $srams {
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend ::clock_sram_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# Build the rclk and dclk trunks
# Each trunk is a binary tree along its band whose leaves are the taps at the macro centres, so
# every tap sees the same number of buffers and the same length of wire from the root.
# Each trunk runs along the middle of its band, where its registers lie on both sides.
set band_gap $::env(CLOCK_TRUNK_BAND_GAP)
set trunk_y(r) [expr {($core_y0 + $macro_y0 - $band_gap) / 2.0}]
set trunk_y(d) [expr {($core_y1 + $macro_y1 + $band_gap) / 2.0}]
set edge_y(r) [expr {$core_y0 + 1.0}]
set edge_y(d) [expr {$core_y1 - 4.0}]
set ::clock_tap_nets {}
set ::clock_macro_taps [dict create]
set ::clock_gated_nets {}
foreach domain {r d} {
  set mux [$block findInst u_clock_mux_$domain/u_mux]
  ::clock_place $mux [expr {$centre_x - 5.0}] $edge_y($domain)
  set root [[$mux findITerm X] getNet]
  set sinks [::clock_take_sinks $root]
  set start [::clock_buffer clk_${domain}_root $centre_x $edge_y($domain) $root]
  set node [::clock_line clk_${domain}_leg $start $centre_x $edge_y($domain) $centre_x $trunk_y($domain)]
  set taps [::clock_tree clk_${domain}_trunk $node $centre_x $trunk_y($domain) $macro_x]

  # Hang each sink on the nearest tap
  set tap_sinks [dict create]
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set best 0
    for {set i 1} {$i < [llength $macro_x]} {incr i} {
      if {abs($x - [lindex $macro_x $i]) < abs($x - [lindex $macro_x $best])} {
        set best $i
      }
    }
    $iterm connect [lindex $taps $best]
    dict incr tap_sinks $best
  }
  foreach tap $taps inst $macro_order {
    lappend ::clock_tap_nets [$tap getName]
    dict set ::clock_macro_taps [$inst getName] $domain [$tap getName]
  }
  dict for {index count} $tap_sinks {
    puts [format "clock_trunks: clk_%s tap %d at x %.2f um, %d sinks" $domain $index [lindex $macro_x $index] $count]
  }
}

# Collect the nets behind clock gates
# The tree is built only on the nets listed to it, so every gated net is listed too.
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend ::clock_gated_nets [$net getName]
    }
  }
}

# Root the cfgclk tree at the west end
set mux [$block findInst u_clock_mux_c/u_mux]
set pin_box [[$block findBTerm cfgclk] getBBox]
::clock_place $mux [expr {$core_x0 + 4.0}] [expr {[$pin_box yCenter] / double($dbu) - 8.0}]
set cfg_root [[$mux findITerm X] getNet]
lappend ::clock_tap_nets [$cfg_root getName]

# Route tclk to the three muxes
# The route splits at the north end of the channel above the trunk roots. The branch to the rclk
# mux runs down that channel, and the other two are padded to match it after the tree is built.
set pin_box [[$block findBTerm tclk] getBBox]
set tclk_y [expr {[$pin_box yCenter] / double($dbu)}]
set tclk_net [[$block findBTerm tclk] getNet]
set tclk_sinks [::clock_take_sinks $tclk_net]
set start [::clock_buffer tclk_root [expr {$core_x0 + 2.0}] $tclk_y $tclk_net]
set split [::clock_line tclk_trunk $start [expr {$core_x0 + 2.0}] $tclk_y $centre_x $tclk_y]
set north_edge [expr {$macro_y1 + $band_gap}]
set south_edge [expr {$macro_y0 - $band_gap}]
set south [::clock_line tclk_south $split $centre_x $tclk_y $centre_x $north_edge]
set south [::clock_line tclk_channel $south $centre_x $north_edge $centre_x $south_edge 1]
set south [::clock_line tclk_rclk $south $centre_x $south_edge $centre_x $edge_y(r)]
foreach iterm $tclk_sinks {
  set name [[$iterm getInst] getName]
  if {[string match u_clock_mux_r/* $name]} {
    $iterm connect $south
  } elseif {[string match u_clock_mux_d/* $name]} {
    $iterm connect $split
  } elseif {[string match u_clock_mux_c/* $name]} {
    $iterm connect $start
  } else {
    utl::error FLW 930 "tclk drives $name, which is no clock mux"
  }
}

# Hand the nets to the tree builder
set ::env(CTS_ARGS) [list -clk_nets [concat $::clock_tap_nets $::clock_gated_nets] \
  -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
puts "clock_trunks: [llength $::clock_tap_nets] tap and root nets, [llength $::clock_gated_nets] gated nets"
