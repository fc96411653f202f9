# Spare connections of release 2.1

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(ECO_DIR)
set held_layers {via3 met4 via4 met5}

# Note the layers that a net's wiring uses
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Find or make a net
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [string map {[ \\[ ] \\]} $name]]
    $net setSigType SIGNAL
    lappend ::new_nets $name
  }
  return $net
}

# Move a pin onto a net, noting what each net gains and loses
# A used spare and its group's tie net stop being do-not-touch, since they are now part of the
# logic.
proc eco_connect {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "eco: $inst_name/$pin is already on $net_name"
    }
    dict lappend ::lost [$old getName] $inst_name/$pin
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [eco_net $net_name]
  $iterm connect $net
  dict lappend ::gained $net_name $inst_name/$pin
}

set new_nets {}
set lost [dict create]
set gained [dict create]
set spares {}

# Connect the spares as the table gives
set table [open $::env(ECO_MAPPING)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] gate spare kind pins
  if {$kind eq "rewire"} {
    set inst_name [lindex $pins 0]
    set pins [lrange $pins 1 end]
  } else {
    set inst_name $spare
    lappend spares $spare
  }
  foreach word $pins {
    lassign [split $word "="] pin net_name
    eco_connect $inst_name $pin $net_name
  }
}
close $table
puts "eco: [llength $spares] spares connected, [llength $new_nets] new nets"

# Give each used group's HI output to its HI net
foreach net_name $new_nets {
  if {[regexp {^fs_(spare_.*)_hi$} $net_name -> group]} {
    eco_connect ${group}_tie HI $net_name
  }
}

# Sort the nets: new, cut (pins lost) and tapped (pins gained only)
set cut_nets {}
set tapped_nets {}
dict for {name pins} $gained {
  if {$name in $new_nets} {
    continue
  }
  if {[dict exists $lost $name]} {
    continue
  }
  lappend tapped_nets $name
}
dict for {name pins} $lost {
  lappend cut_nets $name
}

# Check that each cut net can be drawn again below via3
# A cut net loses its wiring and is routed again on met1 to met3, which must leave the held
# layers as they are.
foreach name $cut_nets {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  foreach layer $layers {
    if {$layer in $held_layers} {
      error "eco: cut net $name has wiring on $layer"
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: cut net $name loses [llength [dict get $lost $name]] pins, wiring on [join $layers ,] removed"
}

# Check that every input of a used spare is driven
foreach spare $spares {
  foreach iterm [[$block findInst $spare] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: $spare/[[$iterm getMTerm] getName] is open"
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [string match "spare_*_tie_lo" [$net getName]]} {
      error "eco: $spare/[[$iterm getMTerm] getName] stays on the tie net"
    }
  }
}

# Write the lists for the router's session
set lists [open $out/nets.txt w]
foreach name $new_nets {
  puts $lists "new\t$name"
}
foreach name $cut_nets {
  puts $lists "cut\t$name"
}
foreach name $tapped_nets {
  puts $lists "tapped\t$name\t[join [dict get $gained $name] { }]"
}
close $lists
puts "eco: [llength $new_nets] new nets, [llength $cut_nets] cut nets, [llength $tapped_nets] tapped nets"

write_def $out/patched.def
