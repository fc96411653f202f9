# Routing of the changed nets, every other wire held

set lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
set out $::env(ECO_DIR)
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $out/patched.def
set block [ord::get_db_block]

# Read the pins that are not taken as anchors
set avoided {}
set avoid [open $::env(ECO_AVOID)]
while {[gets $avoid line] >= 0} {
  if {[lindex $line 0] eq "anchor"} {
    lappend avoided [lindex $line 1]
  }
}
close $avoid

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
# guides are made, and the blockages are removed before detailed routing. Shapes over the
# keep-out box (an anchor pin) are left out.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold_net {net {keep_out ""}} {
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
    if {$keep_out ne "" && [$::shape xMax] >= [lindex $keep_out 0] && [$::shape xMin] <= [lindex $keep_out 2] &&
        [$::shape yMax] >= [lindex $keep_out 1] && [$::shape yMin] <= [lindex $keep_out 3]} {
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

# Split each tapped net at one of its old pins
# A branch net joins the new pins to the old pin nearest to them. The old wiring is held as
# above, less the shapes over that pin, which the router draws again. The other old pins stay
# on the net, which is held without wiring. The branch's new wiring is added to the old wiring
# afterwards.
set branches [open $out/branches.txt w]
dict for {name pins} $tapped {
  set net [$block findNet $name]
  set new_iterms {}
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set slash [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    lappend new_iterms $iterm
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]
  set anchor ""
  set best 0
  foreach iterm [$net getITerms] {
    set pin_name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$iterm in $new_iterms || $pin_name in $avoided} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$anchor eq "" || $distance < $best} {
      set anchor $iterm
      set best $distance
    }
  }
  if {$anchor eq ""} {
    error "eco_route: tapped net $name has no old pin"
  }
  set branch [odb::dbNet_create $block "${name}__branch"]
  $branch setSigType [$net getSigType]
  set pin_box [$anchor getBBox]
  hold_net $net [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
  foreach iterm [concat [list $anchor] $new_iterms] {
    $iterm disconnect
    $iterm connect $branch
  }
  puts $branches "$name\t${name}__branch\t[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
}
close $branches
puts "eco_route: [dict size $tapped] tapped nets split"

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
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $out/routed.def

# Stop on any violation of a routed net
# A violation among held shapes alone (the old wiring of a tapped net cut open at its anchor pin),
# or between a tapped net and its own branch, is a mark of this session: the splice puts that
# wiring back whole under one net.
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
