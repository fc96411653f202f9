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
