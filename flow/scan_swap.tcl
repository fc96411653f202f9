# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 910 "port scan_en is missing or has no net"
}
set scan_enable [$scan_enable_port getNet]

# Collect the plain flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> base]} {
    lappend flops [list $inst sky130_fd_sc_hd__s$base]
  }
}
puts "scan_swap: [llength $flops] flops to swap"

# Swap each flop for its scan twin
# The twin has the same pins and SCD and SCE besides, so the flop is rebuilt under its own name
# with every net kept. SCD takes the flop's own Q until the chains are stitched.
set swapped [dict create]
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set q_net [[$scan_flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${name}_scan_q]
    [$scan_flop findITerm Q] connect $q_net
  }
  [$scan_flop findITerm SCD] connect $q_net
  dict incr swapped $twin_name
}

# Report the swap
dict for {twin count} $swapped {
  puts [format "scan_swap: %6d %s" $count $twin]
}
