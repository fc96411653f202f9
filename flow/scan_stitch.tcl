# Scan chain stitching

source $::env(HOOK_DIR)/scan_domains.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# Sort the scan flops by domain
# A flop is kept off the end of a chain where its D comes straight from another domain, a reset
# pin or a tie cell, as the first stage of a synchronizer does. The other inputs are timed
# against their own clock, so the flops that they feed are ordinary.
set reset_pins {rrst_n drst_n crst_n}
set members [dict create r {} d {} c {}]
set first_stages [dict create]
set unknown {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [::scan_clock_domain [::scan_clock_pin $inst]]
  if {$domain eq ""} {
    lappend unknown [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set falling [expr {[$inst findITerm CLK_N] ne "NULL"}]
  dict lappend members $domain [list $inst $x $y $falling]

  set source ""
  set d_net [[$inst findITerm D] getNet]
  if {$d_net ne "NULL"} {
    foreach bterm [$d_net getBTerms] {
      if {[lsearch -exact $reset_pins [$bterm getName]] >= 0} {
        set source port
      }
    }
    foreach iterm [$d_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set driver_master [[$driver getMaster] getName]
      if {[string match *conb* $driver_master]} {
        set source tie
      } elseif {[string match sky130_fd_sc_hd__s*df* $driver_master]} {
        set driver_domain [::scan_clock_domain [::scan_clock_pin $driver]]
        if {$driver_domain ne $domain} {
          set source crossing
        }
      }
    }
  }
  if {$source ne "" || [regexp {(^|/)stage(1|\[0\])} [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}
if {[llength $unknown] > 0} {
  utl::error FLW 920 "[llength $unknown] scan flops with no clock domain, such as [lindex $unknown 0]"
}
dict for {domain list} $members {
  puts [format "scan_stitch: domain %s, %d flops" $domain [llength $list]]
}
puts "scan_stitch: [dict size $first_stages] flops kept off chain ends"

# Share the chains among the domains
# Each domain starts with as many chains as the length limit needs, and each spare chain goes
# to the domain whose chains are longest.
set chains_of [dict create]
set total 0
dict for {domain list} $members {
  set count [expr {[llength $list] == 0 ? 0 : max(1, int(ceil([llength $list] / double($chain_limit))))}]
  dict set chains_of $domain $count
  incr total $count
}
while {$total < $chain_count} {
  set longest ""
  set longest_length -1
  dict for {domain count} $chains_of {
    if {$count == 0} {
      continue
    }
    set length [expr {[llength [dict get $members $domain]] / double($count)}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
  incr total
}
if {$total > $chain_count} {
  utl::error FLW 921 "$total chains are needed for the $chain_limit flop limit, but only $chain_count ports exist"
}

# Find the middle of the macro row
# A chain link between the bands runs through a channel between the macros, where it detours.
set row_sum 0
set row_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    incr row_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    incr row_count
  }
}
if {$row_count == 0} {
  utl::error FLW 924 "no macros to split the chains at"
}
set row_middle [expr {$row_sum / $row_count}]

# Order each chain by location
# A domain's flops are cut into chains by x, and each chain runs east through its flops south of
# the macro row and back west through those north of it, so that both ends lie at the west side
# of its stretch and the chain crosses the row once. Falling-edge flops lead their chain.
set chains {}
foreach domain {r c d} {
  set count [dict get $chains_of $domain]
  if {$count == 0} {
    continue
  }
  set sorted [lsort -integer -index 1 [dict get $members $domain]]
  set size [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set part [lrange $sorted [expr {$k * $size / $count}] [expr {($k + 1) * $size / $count - 1}]]
    set south {}
    set north {}
    foreach entry $part {
      if {[lindex $entry 2] < $row_middle} {
        lappend south $entry
      } else {
        lappend north $entry
      }
    }
    set lower [lsort -integer -index 1 $south]
    set upper [lsort -integer -decreasing -index 1 $north]
    set order [concat $lower $upper]
    set order [concat [lsearch -all -inline -index 3 $order 1] [lsearch -all -inline -index 3 $order 0]]

    # Keep synchronizer first stages off the end
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {![dict exists $first_stages [[lindex $order $i 0] getName]]} {
        break
      }
    }
    if {$i < 0} {
      utl::error FLW 922 "a chain of domain $domain holds only synchronizer first stages"
    }
    if {$i != $last} {
      set end [lindex $order $i]
      set order [lreplace $order $i $i]
      lappend order $end
    }
    lappend chains [list $domain [lmap entry $order {lindex $entry 0}]]
  }
}

# Wire the chains
proc ::scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 923 "port $name is missing"
  }
  return $bterm
}
proc ::scan_remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![regexp {__(conb|buf|clkbuf)_} $master]} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
        if {[$iterm isOutputSignal]} {
          return
        }
        set upstream $other
      }
    }
    odb::dbInst_destroy $driver
    set net $upstream
  }
}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain domain flops
  set in_port [::scan_port_net $block "scan_in\[$index\]"]
  set out_port [::scan_port_net $block "scan_out\[$index\]"]

  # Feed the first flop from scan_in
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$flop findITerm Q] getNet]
  }

  # Drive scan_out from the last flop
  # The RTL ties the port low until the chain is stitched, so the tie and any buffers after it go.
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    ::scan_remove_dangling $old_net
  }
  $out_port connect $net

  puts [format "scan_stitch: chain %2d, domain %s, %4d flops" $index $domain [llength $flops]]
  puts $report "chain $index domain $domain length [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
  incr index
}
close $report
