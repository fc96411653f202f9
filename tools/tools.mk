# Tool names and options

# Synthesis
SYNTH_TOOL ?= gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_LOG_FILTER = grep -E 'FLOW-04[0-9]|PROOF-001|ERROR'

# Equivalence reference
# The reference is written from the RTL with the SRAM as a black box, and the job file guides
# the checker with the synthesis stages.
EQUIV_TOOL ?= eqcheck
EQUIV_REF = $(SYNTH_TOOL) ref --top batiste_fst --hierarchical -G TAPS=5
EQUIV_CLOCKS = rclk dclk cfgclk tclk

# Layout
# The stock flow runs every step in the layout tool, which takes OpenROAD's commands and scripts.
PNR_TOOL ?= laypnr
PNR_EXE ?= $(shell command -v $(PNR_TOOL))
PNR_RUN = $(PNR_EXE) -no_init -threads 4 -exit

# Pictures and checks
OPENROAD_EXE ?= $(shell command -v openroad)

# Simulation
SIM_TOOL ?= poppy
# Words: source list, top module
SIM_RUN = $(SIM_TOOL) sim --threads 4 -f $(1) --top $(2)

# Equivalence job
# The job holds scan_en low so that every scan flop takes its functional input. test_mode stays
# free because the clock muxes and reset bypasses that it drives are in the RTL as well, so the
# proof covers both of its values. The scan outputs come off both designs, since the RTL ties
# them to 0 and the layout drives them from the chains.
EQUIV_REMOVED_PORTS = scan_out
EQUIV_CONSTANTS = scan_en:0
EQUIV_BUDGET_S = 1800
EQUIV_THREADS = 4
# Words: reference file, Liberty files, RTL files
EQUIV_REF_WRITE = $(EQUIV_REF) --threads $(EQUIV_THREADS) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
  $(addprefix --lib ,$(2)) -o $(1) $(3)
# Words: job folder, netlist, synthesis stages, cell Liberty, SRAM Liberty
EQUIV_JOB = JOB_CLOCKS='$(EQUIV_CLOCKS)' JOB_CONSTANTS='$(EQUIV_CONSTANTS)' \
  JOB_REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' JOB_BUDGET_S=$(EQUIV_BUDGET_S) JOB_THREADS=$(EQUIV_THREADS) \
  sh tools/eqcheck_job.sh $(1) $(2) $(3) $(4) $(5)
# Words: job folder
EQUIV_RUN = cd $(1) && $(EQUIV_TOOL) --config job.yaml
EQUIV_VERDICT = grep -h 'Verdict:' $(1)/eqcheck.log
