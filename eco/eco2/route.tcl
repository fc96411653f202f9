# Routing of the changed nets, every other wire held

set lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
set out $::env(ECO_DIR)
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $out/patched.def
set block [ord::get_db_block]

# Read the changed nets
set changed [dict create]
set tapped [dict create]
set lists [open $out/nets.txt]
while {[gets $lists line] >= 0} {
  lassign [split $line "\t"] kind name pins
  dict set changed $name $kind
  if {$kind eq "tapped"} {
    dict set tapped $name [split $pins " "]
  }
}
close $lists
puts "eco_route: [dict size $changed] changed nets"

# Turn a net's wiring into special wiring and blockages
# The router keeps special wiring in place and routes around it. Global routing does not count
# special wiring of signal nets against its capacity, so each shape is also a blockage while the
# guides are made, and the blockages are removed before detailed routing. The one shape given
# as left_out (a tap segment) is not held.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold_net {net {left_out ""}} {
  set block [ord::get_db_block]
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {$left_out ne "" && ![$::shape isVia] && [[$::shape getTechLayer] getName] eq [lindex $left_out 0] &&
        [list [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]] eq [lrange $left_out 1 4]} {
      continue
    }
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set origin [$via getBBox]
      set x [expr {[$::shape xMin] - [$origin xMin]}]
      set y [expr {[$::shape yMin] - [$origin yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          odb::dbObstruction_create $block $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      }
    } else {
      set layer [$::shape getTechLayer]
      odb::dbSBox_create $swire $layer [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
      odb::dbObstruction_create $block $layer [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# Hold every net that the change leaves alone
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [string map {\\ ""} [$net getName]]]} {
    continue
  }
  incr held_shapes [hold_net $net]
  incr held
}
puts "eco_route: $held nets held with $held_shapes shapes"

# Tap each tapped net on its own wiring
# A branch net joins the new pins to the segment of the old wiring on met1 to met3 nearest to
# them. That segment is a pin of the branch for this session and is left out of the held
# shapes, so the branch meets the old wiring in metal. The old pins stay on the net, which is
# held with the rest of its wiring. The branch's wiring is added to the old wiring afterwards.
set tech [ord::get_db_tech]
set on_track [dict create]
foreach {layer axis} {met1 Y met2 X met3 Y} {
  foreach value [[$block findTrackGrid [$tech findLayer $layer]] getGrid$axis] {
    dict set on_track $layer,$value 1
  }
}
# Segments that a trial branch could not meet cleanly are left out of the choice
set skipped_taps {}
set avoid [open $::env(ECO_AVOID)]
while {[gets $avoid line] >= 0} {
  if {[lindex $line 0] eq "tap"} {
    lappend skipped_taps [lrange $line 1 end]
  }
}
close $avoid
# Shapes of a net on met3 and below that its driver reaches without a higher layer
# A branch that ends on one of them is joined to the driver's drain by the time its met3 is made,
# so the long met3 runs of the branch count against the drain's diode area and not against the
# gates alone (antenna rule). The net's wiring is taken apart into boxes; boxes of one via, and boxes on one layer
# that touch, are joined; the driver pin's box on li1 is the seed.
proc driver_side {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getBBox]
    }
  }
  if {$driver eq "" || [$net getWire] eq "NULL"} {
    return {}
  }
  set low {li1 mcon met1 via met2 via2 met3}
  set boxes {}
  set via_of {}
  set count 0
  $::shapes begin [$net getWire]
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set origin [$via getBBox]
      set x [expr {[$::shape xMin] - [$origin xMin]}]
      set y [expr {[$::shape yMin] - [$origin yMin]}]
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $low} {
          lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          lappend via_of $count
        }
      }
    } else {
      set layer [[$::shape getTechLayer] getName]
      if {$layer in $low} {
        lappend boxes [list $layer [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
        lappend via_of -1
      }
    }
    incr count
  }
  set n [llength $boxes]
  set reached [lrepeat $n 0]
  set queue {}
  for {set i 0} {$i < $n} {incr i} {
    lassign [lindex $boxes $i] layer x1 y1 x2 y2
    if {$layer eq "li1" && $x1 <= [$driver xMax] && $x2 >= [$driver xMin] && $y1 <= [$driver yMax] && $y2 >= [$driver yMin]} {
      lset reached $i 1
      lappend queue $i
    }
  }
  while {[llength $queue] > 0} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [lindex $boxes $i] layer x1 y1 x2 y2
    set via [lindex $via_of $i]
    for {set j 0} {$j < $n} {incr j} {
      if {[lindex $reached $j]} {
        continue
      }
      lassign [lindex $boxes $j] other u1 v1 u2 v2
      if {($via >= 0 && [lindex $via_of $j] == $via) ||
          ($other eq $layer && $u1 <= $x2 && $u2 >= $x1 && $v1 <= $y2 && $v2 >= $y1)} {
        lset reached $j 1
        lappend queue $j
      }
    }
  }
  set side {}
  for {set i 0} {$i < $n} {incr i} {
    if {[lindex $reached $i] && [lindex $via_of $i] < 0} {
      lappend side [lindex $boxes $i]
    }
  }
  return $side
}

set branches [open $out/branches.txt w]
dict for {name pins} $tapped {
  set net [$block findNet $name]
  set new_iterms {}
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set slash [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    lappend new_iterms [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set near_x [expr {$sum_x / [llength $pins]}]
  set near_y [expr {$sum_y / [llength $pins]}]
  set tap ""
  set best 0
  set side [driver_side $net]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {!($layer eq "met2" && [$shape getDY] >= 1000 && [$shape getDX] == 140) &&
        !($layer eq "met3" && [$shape getDX] >= 1000 && [$shape getDY] == 300) &&
        !($layer eq "met1" && [$shape getDX] >= 1000 && [$shape getDY] == 140)} {
      continue
    }
    set track [expr {$layer eq "met2" ? ([$shape xMin] + [$shape xMax]) / 2 : ([$shape yMin] + [$shape yMax]) / 2}]
    if {![dict exists $on_track $layer,$track]} {
      continue
    }
    set distance [expr {abs(([$shape xMin] + [$shape xMax]) / 2 - $near_x) + abs(([$shape yMin] + [$shape yMax]) / 2 - $near_y)}]
    # A short segment leaves the branch little room between the vias at its ends: trial branches
    # ran off such ends into a rail or a neighbouring net, and met1 lies among the cells' pins. On
    # the driver's side the antenna rule weighs more, and short segments or met1 are all that a
    # register's output pin often has there.
    set on_side [expr {[list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] in $side}]
    if {!$on_side && $layer eq "met1"} {
      set distance [expr {$distance + 1000000}]
    }
    if {!$on_side && max([$shape getDX], [$shape getDY]) < 4000} {
      set distance [expr {$distance + 500000}]
    }
    if {[list $name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] in $skipped_taps} {
      continue
    }
    # A segment on the driver's side wins over one up to 700 um nearer, so that long branches meet
    # the drain; a driver much farther away (an input buffer at the die's edge) does not pull the
    # branch across the block
    if {!$on_side} {
      set distance [expr {$distance + 700000}]
    }
    if {$tap eq "" || $distance < $best} {
      set tap [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set best $distance
    }
  }
  if {$tap eq ""} {
    error "eco_route: tapped net $name has no segment on met1 to met3"
  }
  hold_net $net $tap
  set branch [odb::dbNet_create $block "${name}__branch"]
  $branch setSigType [$net getSigType]
  foreach iterm $new_iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch "${name}__tap"]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  lassign $tap layer x1 y1 x2 y2
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  puts $branches "$name\t${name}__branch\t$tap"
}
close $branches

# Route on met1 to met3 only
set_routing_layers -signal met1-met3 -clock met1-met3
global_route -verbose -allow_congestion
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
detailed_route -output_drc $out/route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer met1 -top_routing_layer met3 -skip_antennas -droute_time_limit 600
detailed_route -output_drc $out/route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer met1 -top_routing_layer met3 -skip_antennas -droute_time_limit 600
# Keep only the changed nets' wiring for the splice
foreach bterm [$block getBTerms] {
  if {[string match "*__tap" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $out/routed.def

# Stop on any violation of a routed net
# A violation among held shapes alone is a mark of this session (a held shape that the DEF writer
# rounds, for example) and is left to the sign-off check of the whole layout.
set report [open $out/route_drc.rpt]
set text [read $report]
close $report
set left 0
set held_only 0
foreach entry [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
  set routed 0
  set names {}
  set bases {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $entry] {
    set name [string map {\\ ""} $name]
    if {[string match "*__branch" $name] || ([dict exists $changed $name] && [dict get $changed $name] ne "tapped")} {
      set routed 1
    }
    lappend names $name
    lappend bases [regsub {__branch$} $name ""]
  }
  if {$routed && ([llength [lsort -unique $bases]] > 1 || [llength [lsort -unique $names]] == 1)} {
    incr left
  } else {
    incr held_only
  }
}
puts "eco_route: $held_only violations on held wiring alone"
if {$left > 0} {
  error "eco_route: $left violations of routed nets left, see $out/route_drc.rpt"
}
puts "eco_route: the changed nets route clean"
