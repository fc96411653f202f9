# Clock domain tracing

# Return r, d or c for the clock mux that drives a clock pin, or an empty string
# The walk goes back through buffers, inverters and clock gates to the mux at the tree root.
proc ::scan_clock_domain {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      switch -- [$bterm getName] {
        rclk {return r}
        dclk {return d}
        cfgclk {return c}
      }
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {(^|/)u_clock_mux_([rdc])(/|$)} [$inst getName] -> - domain]} {
      return $domain
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# Return the clock pin of a flop
proc ::scan_clock_pin {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
