# Batiste-FST speed grades
#
# The block is sold in two grades from one layout (specification, section Speed grades).
# GRADE, a Tcl or environment variable, chooses the grade's clock figures here, and every
# other constraint file takes its periods and uncertainties from these variables.
# The port budgets in ns, the hold uncertainty and the test clock are the same in both grades.
#
#   grade      rclk (fastest zone)   dclk               cfgclk = dclk/2
#   standard   13.333 ns, 75 MHz     12.698 ns          25.396 ns
#   fast       12.121 ns, 82.5 MHz   11.544 ns          23.088 ns
#
# Each setup uncertainty is 3% of its clock's period.

if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  error "grade.sdc: GRADE is not set (standard or fast)"
}

switch -exact -- $grade {
  standard {
    set rclk_period 13.333
    set dclk_period 12.698
    set rclk_setup_uncertainty 0.400
    set dclk_setup_uncertainty 0.381
    set cfgclk_setup_uncertainty 0.762
  }
  fast {
    set rclk_period 12.121
    set dclk_period 11.544
    set rclk_setup_uncertainty 0.364
    set dclk_setup_uncertainty 0.346
    set cfgclk_setup_uncertainty 0.693
  }
  default {
    error "grade.sdc: unknown GRADE '$grade' (standard or fast)"
  }
}

# cfgclk is dclk divided by two, with its rising edges on dclk's
set cfgclk_period [expr {2 * $dclk_period}]

# The crossing and reset bounds are one dclk period of the grade
set crossing_bound $dclk_period

# Hold uncertainty of the functional clocks
set hold_uncertainty 0.05
