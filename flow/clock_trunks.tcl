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
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "clock_trunks: %d macros, row from y %.2f to %.2f um, trunks rooted at x %.2f um" \
  [llength $srams] $macro_y0 $macro_y1 $centre_x]

# Place the SRAM port gates at their pins
# Each SRAM clock pin has a gate of its own, which stands beside the pin so that the gated net is a
# short wire. The gates hang on the fan nodes' gate drivers as the other gates do, away from the
# lines that feed the register taps, and delay cells bring each macro pin to its registers once
# the tree is built.
set ::clock_sram_pins {}
set ::clock_sram_gates {}
foreach inst $srams {
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set gate ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set gate [$candidate getInst]
      }
    }
    if {$gate eq "" || ![string match *sdlclkp* [[$gate getMaster] getName]]} {
      utl::error FLW 931 "[$inst getName]/$pin is not driven by a clock gate"
    }
    lappend ::clock_sram_pins [list [$inst getName] $pin [$gate getName]]
    lappend ::clock_sram_gates [$gate getName]
    set pin_box [$iterm getBBox]
    set inst_box [$inst getBBox]
    set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
    if {[$pin_box yCenter] - [$inst_box yMin] < [$inst_box yMax] - [$pin_box yCenter]} {
      set gate_y [expr {[$inst_box yMin] / double($dbu) - 4.0}]
    } else {
      set gate_y [expr {[$inst_box yMax] / double($dbu) + 2.0}]
    }
    ::clock_place $gate $pin_x $gate_y
  }
}
puts "clock_trunks: [llength $::clock_sram_gates] SRAM port gates placed at their pins"

# Size up the clock gates
# Synthesis picks the smallest gate, which then drives the wire to the first buffer of its tree
# with a slew near 0.8 ns at the slow corner and arrives a full nanosecond late.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set sized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *sdlclkp* [$master getName]] && $master ne $gate_master} {
    $inst swapMaster $gate_master
    incr sized
  }
}
puts "clock_trunks: $sized clock gates sized up to [$gate_master getName]"

# Size the clock muxes
# Each mux drives its tree's root buffer, and its delay and slew reach every register of the tree.
set mux_master [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
foreach domain {r d c} {
  [$block findInst u_clock_mux_$domain/u_mux] swapMaster $mux_master
}
puts "clock_trunks: clock muxes sized to [$mux_master getName]"

# Split the large clock gates
# A gate with many registers, or with registers spread far along the row, needs a deep tree of its
# own, which arrives later than the free registers. Each such gate is copied so that every copy
# drives one stretch of its registers, taken in order along the row. A stretch ends at its share
# of the registers or at the span limit, whichever comes first, so that a few registers far from
# the rest get a copy of their own instead of a long tree. Registers on either side of the macro
# row are cut apart first, since a net between them detours through a channel.
set group_size $::env(CLOCK_GATE_GROUP)
set group_span $::env(CLOCK_GATE_SPAN)
set row_middle [expr {($macro_y0 + $macro_y1) / 2.0}]
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads [lsort -real -index 0 [lmap iterm [::clock_loads $gated] {
    list [::clock_x $iterm] $iterm
  }]]
  if {[llength $loads] == 0} {
    continue
  }
  set span [expr {[lindex $loads end 0] - [lindex $loads 0 0]}]

  # Cut the registers into stretches
  set groups {}
  foreach side {south north} {
    set part [lsearch -all -inline -not -exact [lmap load $loads {
      expr {([::clock_y [lindex $load 1]] < $row_middle) == ($side eq "south") ? $load : ""}
    }] ""]
    if {[llength $part] == 0} {
      continue
    }
    set part_span [expr {[lindex $part end 0] - [lindex $part 0 0]}]
    set copies [expr {max(int(ceil([llength $part] / double($group_size))), int(ceil($part_span / $group_span)))}]
    set copies [expr {max(1, min($copies, [llength $part] / 3))}]
    set share [expr {int(ceil([llength $part] / double($copies)))}]
    set group {}
    foreach load $part {
      if {[llength $group] >= $share || ([llength $group] > 0 && [lindex $load 0] - [lindex $group 0 0] > $group_span)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
  }
  if {[llength $groups] < 2} {
    continue
  }
  set share [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]]

  # Give each stretch after the first a copy of the gate
  for {set k 1} {$k < [llength $groups]} {incr k} {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$k]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_$k]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set part [lindex $groups $k]
    set x_sum 0.0
    set y_sum 0.0
    foreach load $part {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $net
      set x_sum [expr {$x_sum + [lindex $load 0]}]
      set y_sum [expr {$y_sum + [::clock_y $iterm]}]
    }
    ::clock_place $copy [expr {$x_sum / [llength $part]}] [expr {$y_sum / [llength $part]}]
  }
  set x_sum 0.0
  set y_sum 0.0
  set part [lindex $groups 0]
  foreach load $part {
    set x_sum [expr {$x_sum + [lindex $load 0]}]
    set y_sum [expr {$y_sum + [::clock_y [lindex $load 1]]}]
  }
  ::clock_place $inst [expr {$x_sum / [llength $part]}] [expr {$y_sum / [llength $part]}]
  puts [format "clock_trunks: %s split into %d gates of up to %d registers over %.0f um" [$inst getName] \
    [llength $groups] $share $span]
}

# Build the rclk and dclk trunks
# The mux and a root buffer stand at the pin in the middle of the long edge, and the root drives
# a leg to the middle of the band, from where one driver runs to each tap. Tap sites lie a
# quarter of the macro pitch on either side of each macro centre, in both bands, so that no tap
# has more sinks than two levels of local tree can reach.
set band_gap $::env(CLOCK_TRUNK_BAND_GAP)
set band_y [list [expr {($core_y0 + $macro_y0 - $band_gap) / 2.0}] [expr {($core_y1 + $macro_y1 + $band_gap) / 2.0}]]
set band_split [expr {($macro_y0 + $macro_y1) / 2.0}]
set edge_y(r) [expr {$core_y0 + 1.0}]
set edge_y(d) [expr {$core_y1 - 4.0}]
set quarter [expr {([lindex $macro_x 1] - [lindex $macro_x 0]) / 4.0}]
set sites {}
foreach x $macro_x {
  lappend sites [expr {$x - $quarter}] [expr {$x + $quarter}]
}
set ::clock_tap_nets {}
set ::clock_gated_nets {}
foreach domain {r d} band {0 1} {
  set mux [$block findInst u_clock_mux_$domain/u_mux]
  if {[::clock_mux_mode]} {
    lassign [::clock_mux_detach $domain] root sinks
    set ::clock_fan_mux $domain
  } else {
    ::clock_place $mux [expr {$centre_x - 5.0}] $edge_y($domain)
    set root [[$mux findITerm X] getNet]
    set sinks [::clock_take_sinks $root]
  }
  set node [::clock_buffer clk_${domain}_root $centre_x $edge_y($domain) $root]

  set fan_x [::clock_fan_centre $sinks $sites $centre_x]
  puts [format "clock_trunks: clk_%s fan node at x %.2f um" $domain $fan_x]
  set taps [::clock_fan clk_$domain $node $fan_x [lindex $band_y $band] $sinks $sites $band_split $band_y]
  foreach tap $taps {
    lappend ::clock_tap_nets [$tap getName]
  }
  set ::clock_fan_mux ""
}

# Collect the nets behind clock gates
# The tree is built only on the nets listed to it, so every gated net is listed too.
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && [$inst getName] ni $::clock_sram_gates} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend ::clock_gated_nets [$net getName]
    }
  }
}

# Build the cfgclk tree
# The mux and root stand at the west pin, and the root drives one long wire to a node at the
# middle of the registers, which fans out to taps as the other trees do.
set mux [$block findInst u_clock_mux_c/u_mux]
set pin_box [[$block findBTerm cfgclk] getBBox]
set pin_y [expr {[$pin_box yCenter] / double($dbu)}]
if {[::clock_mux_mode]} {
  lassign [::clock_mux_detach c] root sinks
  set ::clock_fan_mux c
} else {
  ::clock_place $mux [expr {$core_x0 + 4.0}] [expr {$pin_y - 8.0}]
  set root [[$mux findITerm X] getNet]
  set sinks [::clock_take_sinks $root]
}
set x_list [lsort -real [lmap iterm $sinks {::clock_x $iterm}]]
set y_list [lsort -real [lmap iterm $sinks {::clock_y $iterm}]]
set node_x [lindex $x_list [expr {[llength $x_list] / 2}]]
set node_y [lindex $band_y [expr {[lindex $y_list [expr {[llength $y_list] / 2}]] < $band_split ? 0 : 1}]]
set node [::clock_buffer clk_c_root [expr {$core_x0 + 4.0}] $pin_y $root]
foreach tap [::clock_fan clk_c $node $node_x $node_y $sinks $sites $band_split $band_y] {
  lappend ::clock_tap_nets [$tap getName]
}
set ::clock_fan_mux ""

# Run tclk to the tap muxes
# Each band gets a spine of its own from the west end, and the muxes are matched once the tree
# is built.
if {[::clock_mux_mode]} {
  set pin_box [[$block findBTerm tclk] getBBox]
  set tclk_y [expr {[$pin_box yCenter] / double($dbu)}]
  set tclk_net [[$block findBTerm tclk] getNet]
  set cells $::env(CLOCK_TEST_CELLS)
  set tclk_net [::clock_buffer tclk_root [expr {$core_x0 + 2.0}] $tclk_y $tclk_net]
  foreach band {0 1} {
    set muxes {}
    foreach inst $::clock_muxes {
      if {([::clock_y [$inst findITerm A1]] < $band_split) == ($band == 0)} {
        lappend muxes $inst
      }
    }
    ::clock_test_spine tclk_spine$band $tclk_net [expr {$core_x0 + 2.0}] $tclk_y [lindex $band_y $band] $muxes $cells
  }
} else {
  # The rclk tree, the deepest one behind its mux at the slow corner, takes tclk straight from the
  # end of the line, where its mux stands on the south edge. The dclk mux takes it up the central
  # channel, and the cfgclk mux, at the west end, from a buffer of its own at the pin, so that the
  # line's first stage drives the line alone. The earlier muxes are padded to match the latest
  # tree once the tree is built.
  set pin_box [[$block findBTerm tclk] getBBox]
  set tclk_y [expr {[$pin_box yCenter] / double($dbu)}]
  set tclk_net [[$block findBTerm tclk] getNet]
  set tclk_sinks [::clock_take_sinks $tclk_net]
  set start [::clock_buffer tclk_root [expr {$core_x0 + 2.0}] $tclk_y $tclk_net]
  set west [::clock_buffer tclk_cfgclk [expr {$core_x0 + 2.0}] [expr {$tclk_y + 6.0}] $tclk_net]
  set ::clock_spacing $::env(CLOCK_TEST_SPACING)
  if {[info exists ::env(CLOCK_TEST_CELLS)]} {
    set ::clock_line_cells $::env(CLOCK_TEST_CELLS)
  }
  set split [::clock_line tclk_trunk $start [expr {$core_x0 + 2.0}] $tclk_y $centre_x $tclk_y]
  set ::clock_spacing $::env(CLOCK_TRUNK_SPACING)
  set ::clock_line_cells {}
  foreach iterm $tclk_sinks {
    set name [[$iterm getInst] getName]
    if {[string match u_clock_mux_r/* $name] || [string match u_clock_mux_d/* $name]} {
      $iterm connect $split
    } elseif {[string match u_clock_mux_c/* $name]} {
      $iterm connect $west
    } else {
      utl::error FLW 930 "tclk drives $name, which is no clock mux"
    }
  }
}

# Keep the line cells as built
# The tree builder and the repairs would otherwise clone a line's inverters for each load.
foreach inst [$block getInsts] {
  if {[regexp {^(tclk_|clk_[rdc]_(drive|gates)[0-9]+)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Route the trunks wide
# Every long line from a root or fan node gets double width and spacing. The nets that feed clock
# gates keep the usual rule, since they end among dense logic. Clock nets that reach no register
# keep to met4 and met5 at global route, and the estimates price these trunks on their own layers.
# The local trees route low, so the platform's met3 values stay for the other clock wires.
create_ndr -name clock_trunk -width {met1:met5 *2} -spacing {met1:met5 *2}
set trunk_count 0
foreach net [$block getNets] {
  if {[regexp {^(clk_[rdc]_(root|drive)|tclk_).*_clock$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "clock_trunks: $trunk_count trunk nets routed wide"

# Hand the nets to the tree builder
set ::env(CTS_ARGS) [list -clk_nets [concat $::clock_tap_nets $::clock_gated_nets] \
  -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
if {[info exists ::env(CTS_BUF_DISTANCE)]} {
  lappend ::env(CTS_ARGS) -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
puts "clock_trunks: [llength $::clock_tap_nets] tap nets, [llength $::clock_gated_nets] gated nets"
