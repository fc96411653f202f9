# Placed design check

set sram sky130_sram_2kbyte_1rw1r_32x512_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set design $::env(PLACED_DESIGN)
set sdc_files $::env(PLACED_SDC)
set failures {}

proc result {name count detail} {
  if {$count == 0} {
    puts "check_placed: PASS $name: $detail"
  } else {
    puts "check_placed: FAIL $name: $detail"
    lappend ::failures $name
  }
}

# Check inputs
foreach path [concat $design $sdc_files] {
  if {![file readable $path]} {
    puts "check_placed: FAIL input: $path is missing"
    exit 1
  }
}

# Load libraries
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_DIR)/${sram}_ss_100C_1v60.lib

# Load the placed design
# The layout tool's own database is read as it is. A DEF needs the LEF views first.
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(SRAM_DIR)/$sram.lef
  read_def $design
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "check_placed: [llength [$block getInsts]] instances in $design"

# Write the netlist for the equivalence check
# Cells with supply pins alone (taps) carry no logic and have no timing view, so they are left out.
if {[info exists ::env(PLACED_NETLIST)] && $::env(PLACED_NETLIST) ne ""} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  file mkdir [file dirname $::env(PLACED_NETLIST)]
  write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
  puts "check_placed: wrote $::env(PLACED_NETLIST) without [llength $physical] cells of supply pins alone"
}

# Read the constraints
# A name that matches nothing is only a warning to the timer, so the output of read_sdc is kept
# and every such warning fails the check. An SDC command that stops with an error fails it too.
set unmatched {}
foreach sdc $sdc_files {
  set sdc_log ""
  if {[catch {tee -quiet -variable sdc_log [list read_sdc $sdc]} message]} {
    lappend unmatched "$sdc: $message"
  }
  foreach line [split $sdc_log "\n"] {
    if {[regexp {not found} $line]} {
      lappend unmatched [string trim $line]
    }
  }
}
foreach line $unmatched {
  puts "  $line"
}
result unmatched_names [llength $unmatched] "[llength $unmatched] names in [llength $sdc_files] SDC files match nothing"

# Count unconstrained endpoints
# The reset synchronizers that assert on a clock edge take their reset pin as data. The pin has no
# clock, so the timer lists their first stage as unconstrained although set_max_delay bounds the
# path from the pin. Such an endpoint counts only if its fanin holds anything but a reset pin.
set reset_ports {rrst_n drst_n crst_n}

# Name the reset port that drives a pin through buffers alone, or nothing
proc reset_port_behind {pin_name} {
  set block [ord::get_db_block]
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
    return ""
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set net [[$inst findITerm $term_name] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $::reset_ports [$bterm getName]] >= 0} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![regexp {__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]} {
          return ""
        }
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
set setup_log ""
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set endpoints 0
set reset_stages 0
set listing 0
foreach line [split $setup_log "\n"] {
  if {[regexp {Warning: There (are|is) (\d+) unconstrained endpoint} $line -> verb count]} {
    set listing 1
  } elseif {$listing && [string trim $line] ne ""} {
    set name [string trim $line]
    if {[::reset_port_behind $name] ne ""} {
      incr reset_stages
    } else {
      incr endpoints
      if {$endpoints <= 20} {
        puts "  $name"
      }
    }
    incr listing
  }
}
if {$listing == 0 && [string trim $setup_log] ne ""} {
  puts $setup_log
  result unconstrained_endpoints 1 "check_setup printed a message this script cannot read"
} else {
  result unconstrained_endpoints $endpoints \
    "$endpoints unconstrained endpoints ($reset_stages reset synchronizer stages that sample a reset pin, bounded by set_max_delay)"
}

# Check cell placement
set placement_failed [catch {check_placement -verbose} message]
if {$placement_failed} {
  puts "  $message"
}
result placement $placement_failed "check_placement"

# Check each macro
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend macro_faults "$name is [$inst getPlacementStatus], not FIXED"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend macro_faults "$name origin ([expr {double($x) / $dbu}] [expr {double($y) / $dbu}]) is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
foreach fault $macro_faults {
  puts "  $fault"
}
if {[llength $macros] != 8} {
  lappend macro_faults "found [llength $macros] macros"
}
result macros [llength $macro_faults] "[llength $macros] macros, [llength $macro_faults] faults"

# Check supply pins
# Every supply pin must be on the net of its kind as the flow connected it, so the global
# connections are not made again here.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "vccd1" : "vssd1"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $floating 0 19] {
  puts "  $pin is not on its supply net"
}
result supply_pins [llength $floating] "[llength $floating] supply pins unconnected"

# Check the power grid
foreach net {vccd1 vssd1} {
  set grid_failed [catch {check_power_grid -net $net} message]
  if {$grid_failed} {
    puts "  $message"
  }
  result power_grid_$net $grid_failed "check_power_grid -net $net"
}

# Report the outcome
if {[llength $failures] > 0} {
  puts "check_placed: FAILED [join $failures {, }]"
  exit 1
}
puts "check_placed: all checks pass"
