# Routed design repair procedures

# Extract each corner with its own RC rules
# The cut resistances are the ones that sign-off's extraction sets, so that the repairs below see
# the same parasitics as the sign-off timing.
proc ::eco_extract {} {
  set cuts {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RC_RULES).$rules.calibre
    write_spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
}

# Report slack and design rules
proc ::eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Note every net's pins and their places
# A net whose pins change or move loses its wires below, and the router draws it again.
proc ::eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]
  }
  return [lsort $pins]
}
proc ::eco_snapshot {} {
  set ::eco_pins [dict create]
  set ::eco_masters [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::eco_pins [$net getName] [::eco_net_pins $net]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Legalize the new and resized cells, clear the wires of changed nets and route them
# The other cells are locked while the placer runs and freed again after it. Cells within
# ECO_FREE_WINDOW um of a new or resized cell, in its row and the rows next to it, stay free as
# well: with all neighbours locked, a clock buffer sized up to clkbuf_16 in a full row was moved
# 39 um away and took its branch 0.29 ns later.
proc ::eco_place_and_route {route_args} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set window [expr {int($::env(ECO_FREE_WINDOW) * $dbu)}]
  set row_height [expr {int(2.72 * $dbu)}]

  # Find the new and resized cells and bin every placed cell by row and window
  set changed_cells {}
  set bins [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend bins [expr {$x / $window}],[expr {$y / $row_height}] $inst
    if {![dict exists $::eco_masters $name] || [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
      lappend changed_cells $inst
    }
  }

  # Free the neighbours of each changed cell
  set free [dict create]
  foreach inst $changed_cells {
    lassign [$inst getLocation] x y
    set column [expr {$x / $window}]
    set row [expr {$y / $row_height}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {[dict exists $bins $key]} {
          foreach neighbour [dict get $bins $key] {
            dict set free $neighbour 1
          }
        }
      }
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] cells locked, [llength $changed_cells] new or resized, [expr {[dict size $free] - [llength $changed_cells]}] neighbours free"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $::eco_pins $name] && [dict get $::eco_pins $name] eq [::eco_net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "eco: $changed nets to route again"
  global_route -end_incremental
  detailed_route {*}$route_args
}

# Put a repeater ahead of each macro pin of the named nets and return their count
# Neither diodes nor bridges fit inside the macro halo, so a buffer just outside it takes the
# long wire, and the short one that is left into the pin passes.
proc ::eco_macro_repeaters {nets prefix} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set repeaters 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      set macro [$inst getBBox]
      set pin [$iterm getBBox]
      set x [expr {[$pin xCenter] / $dbu}]
      set y [expr {[$pin yCenter] / $dbu}]
      set sides [list \
        [expr {$x - [$macro xMin] / $dbu}] [expr {[$macro xMin] / $dbu - $halo_x - 2.0}] $y \
        [expr {[$macro xMax] / $dbu - $x}] [expr {[$macro xMax] / $dbu + $halo_x + 2.0}] $y \
        [expr {$y - [$macro yMin] / $dbu}] $x [expr {[$macro yMin] / $dbu - $halo_y - 2.0}] \
        [expr {[$macro yMax] / $dbu - $y}] $x [expr {[$macro yMax] / $dbu + $halo_y + 2.0}]]
      set side [lindex [lsort -real -index 0 [lmap {gap side_x side_y} $sides {list $gap $side_x $side_y}]] 0]
      insert_buffer -buffer_cell $::env(ECO_REPEATER) -load_pins [sta::db_to_sta_pin $iterm] \
        -location [lrange $side 1 2] -buffer_name ${prefix}_$repeaters -net_name ${prefix}_$repeaters
      incr repeaters
    }
  }
  return $repeaters
}
