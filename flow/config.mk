# Batiste-FST layout settings

# Design
export DESIGN_NAME = batiste_fst
export DESIGN_NICKNAME = batiste_fst
export PLATFORM = sky130hd
export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HOOK_DIR = $(PROJECT_DIR)/flow
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/batiste_fst.v
export SDC_FILE = $(PROJECT_DIR)/constraints/batiste_fst.sdc
export NUM_CORES = 8
export OR_SEED = 1

# Libraries and corners
# The SRAM views come from the project's derating script, in copies without the 0.04 ns pin
# limit and with antenna gate areas on the LEF's inputs.
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = $(PROJECT_DIR)/build/sram
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_VIEWS)/$(SRAM)_ss_100C_1v60.lib
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_VIEWS)/$(SRAM)_ff_n40C_1v95.lib
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(SRAM).lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Floorplan
# The core is worked out from the synthesized cell area by the pre-floorplan hook, inside the die
# fixed at RTL freeze.
export PRE_FLOORPLAN_TCL = $(HOOK_DIR)/floorplan_size.tcl
export FLOORPLAN_DIE = 0 0 5779.900 1156.000
export FLOORPLAN_UTILIZATION = 0.45
export FLOORPLAN_ASPECT = 5.0
export MACRO_ROW_CHANNEL = 30
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/scan_swap.tcl
export SKIP_REPAIR_TIE_FANOUT = 0

# Macros
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macros.tcl
export MACRO_PLACE_HALO = 15 12
export MACRO_TOP_GRID = 6.9
export MACRO_TOP_ABOVE_GRID = 1.2
export SOUTH_BAND_CELLS = u_ingress/u_capture/* u_ingress/u_record_fifo/* u_ingress/u_split_fifo/*

# Taps and power grid
# The supplies take the kit's chip-level names, so that the block's pins join vccd1 and vssd1
# at the chip without renaming.
export TAPCELL_TCL = $(HOOK_DIR)/tapcell.tcl
export PDN_TCL = $(HOOK_DIR)/pdn.tcl
export PWR_NETS_VOLTAGES = vccd1 1.8
export GND_NETS_VOLTAGES = vssd1 0.0

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_LIMIT = 700
export PRE_IO_PLACEMENT_TCL = $(HOOK_DIR)/pins.tcl
export PIN_CENTRE_SPAN = 800
export PIN_TABLE = $(PROJECT_DIR)/flow/pins.tsv
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(HOOK_DIR)/tie_padding.tcl

# Spare cells
# Placed once detailed placement is done, before the clock trees, as the plan says.
export POST_DETAIL_PLACE_TCL = $(HOOK_DIR)/spare_cells.tcl
export SPARE_PLAN = $(HOOK_DIR)/spare_cells.plan

# Routing layers
# The clock trunks' layers are set by the global route hook.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# Clock trees
# The trunks and taps are built by the pre-tree hook, and the tree builder makes only the local
# trees below the taps and clock gates. The post-tree hook pads the early branches, matches tclk
# across the trees and repairs timing once the constraints are read again. The clock muxes stay at
# the tree roots (CLOCK_MUX_SITE = tap puts a copy at every tap instead, which the record Test clock
# delivery measured and did not keep). The tclk line is made of single clkinv_16 stages in even
# numbers, a third faster per millimetre than clkbuf_16 stages. The SRAM port gates are padded to
# CLOCK_SRAM_LEAD ahead of their clock's mean register arrival on the tree stage's estimate, which
# prices their long gate-driver lines low, and to the register branches on the routed wires.
export PRE_CTS_TCL = $(HOOK_DIR)/clock_trunks.tcl
export POST_CTS_TCL = $(HOOK_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export CLOCK_TRUNK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TRUNK_SPACING = 1400
export CLOCK_TRUNK_BAND_GAP = 13
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_GROUP = 32
export CLOCK_GATE_SPAN = 200
export CLOCK_GATE_FANOUT = 12
export CLOCK_FAN_BUSY = 50
export CLOCK_BRANCH_SPREAD = 0.25
export CLOCK_PAD_LIMIT = 3.3
export CLOCK_MUX_CELL = sky130_fd_sc_hd__mux2_4
export CLOCK_MUX_SITE = root
export CLOCK_TAP_LIMIT = 300
export CLOCK_SRAM_LEAD = 0.3
export CLOCK_FAN_REACH = 2400
export CLOCK_TEST_SPACING = 1450
export CLOCK_TEST_CELLS = sky130_fd_sc_hd__clkinv_16
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SKEW = 0.3
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 60
# Local trees get a buffer every 400 um at most. At 250 um a tap whose 96 registers spread over
# 355 x 420 um got six levels and was the latest dclk branch (3.27 ns on the tree stage's estimate,
# 3.60 ns routed); at 400 um the latest dclk branch came to 2.92 ns and 3.29 ns.
export CTS_BUF_DISTANCE = 400

# Timing repair
export HOLD_SLACK_MARGIN = 0.15

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/route_layers.tcl
export ROUTE_LAYER_RESERVE = 0.10 0.0 0.0 0.0 0.0
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/antennas.tcl
export PORT_BUFFER_SKIP = rclk dclk cfgclk tclk test_mode scan_en

# Fill and extraction
export USE_FILL = 1
export RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Routed design repair
# The repair stage times the routed design on sign-off's extraction, so its margins are small. The
# slew margin is 20%, because on nets that cross the macro row through a channel sign-off read up to
# 1.674 ns where this stage had repaired to under 1.35 ns.
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 10
export ECO_REPAIR_ROUNDS = 6
export ECO_SLEW_TARGET = 1.35
export ECO_STRONG_BUFFER = sky130_fd_sc_hd__buf_16
export ECO_HOLD_MARGIN = 0.05
export ECO_SETUP_MARGIN = 0.05
export ECO_CLOCK_SPREAD = 0.25
export ECO_CLOCK_PAD_LIMIT = 3.35
export ECO_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export ECO_PAD_BYPASS = sky130_fd_sc_hd__clkbuf_4
export ECO_REPEATER = sky130_fd_sc_hd__buf_4
export ECO_FREE_WINDOW = 12

# Final report
export POST_FINAL_REPORT_TCL = $(HOOK_DIR)/final_clocks.tcl
