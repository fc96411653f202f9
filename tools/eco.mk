# Tool options of the functional ECO

# Equivalence of two netlists
# Both netlists are layouts with scan, so scan_en is held low and the scan outputs come off both.
# Words: work folder, golden netlist, candidate netlist, cell Liberty, SRAM Liberty
EQUIV_NETLISTS = JOB_CLOCKS='$(EQUIV_CLOCKS)' JOB_CONSTANTS='scan_en=0' \
  JOB_REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' JOB_BUDGET_S=$(EQUIV_BUDGET_S) JOB_THREADS=$(EQUIV_THREADS) \
  sh tools/eqcheck_netlists.sh
