# Batiste-FST build

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -c

TOP = batiste_fst
RTL = $(sort $(wildcard rtl/*.sv))
FLOW_SDC = constraints/flow.sdc
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

# Speed grade
# The layout is built and repaired against the fast grade (specification, section Speed grades);
# the constraints read GRADE in constraints/grade.sdc. Sign-off judges the one layout in both grades.
GRADE ?= fast
export GRADE

# Open tools
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

# Build folders
# An experiment runs in its own folder: make place VARIANT=name FLOW_SETTINGS='NAME=value ..'
SRAM_DIR = build/sram
SYNTH_DIR ?= build/synth
VARIANT ?=
FLOW_SETTINGS ?=
FLOW_WORK = build/flow$(if $(VARIANT),-$(VARIANT))
RESULTS = $(FLOW_WORK)/results/sky130hd/$(TOP)/base
REPORTS = $(FLOW_WORK)/reports/sky130hd/$(TOP)/base
LOGS = $(FLOW_WORK)/logs/sky130hd/$(TOP)/base
KEYS = $(FLOW_WORK)/keys
SYNTH_KEYS = $(SYNTH_DIR)/keys

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) OPENROAD_EXE=$(PNR_EXE) $(FLOW_SETTINGS)

.PHONY: all synth floorplan place check cts route repair report final views picture spare-picture spare-table release-compare release-compare-4.1 lef-compare clean-flow FORCE
all: final check

# Content keys
# A stage's key is a hash of its inputs and of the key before it. The key file is rewritten only
# when the hash changes, so make redoes a stage when its inputs change in content, not in date.
# Words: key file, input files, settings text.
define write_key
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) /dev/null; echo '$(3)'; } | sha256sum | cut -d' ' -f1 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "key: $(notdir $(1)) changed"; fi
endef

# SRAM views
$(SRAM_DIR)/views.key: FORCE
	$(call write_key,$@,scripts/make_sram_views.py,$(PDK_ROOT))

$(SRAM_DIR)/$(SRAM).lef: $(SRAM_DIR)/views.key
	python3 scripts/make_sram_views.py --views $(SRAM_DIR)/views --flow $(SRAM_DIR)
	touch $@

SRAM_FILES = $(SRAM_DIR)/$(SRAM).lef

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_KEYS)/synth.key: $(SRAM_FILES) FORCE
	$(call write_key,$@,$(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SRAM_DIR)/views.key,synth grade=$(GRADE))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_KEYS)/synth.key
	@echo "synth: full RTL, $(words $(RTL)) files"
	$(SYNTH_RUN) $(SYNTH_DIR) $(FLOW_SDC) $(SRAM_DIR)/$(SRAM)_ss_100C_1v60.lib $(SRAM_DIR)/$(SRAM).lef \
	  $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@$(SYNTH_LOG_FILTER) $(SYNTH_DIR)/synth.log || true
	mkdir -p $(SYNTH_DIR)/reference
	$(EQUIV_REF) --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --lib $(SRAM_DIR)/$(SRAM)_ss_100C_1v60.lib -o $(SYNTH_DIR)/reference/$(TOP).v $(RTL) \
	  2>&1 | tee $(SYNTH_DIR)/reference.log
	touch $@

# Layout stages
# Each stage runs one step of the stock flow and leaves its database in $(RESULTS), so a run
# goes on from the first stage whose key changed.
FLOW_KEY_FILES = flow/config.mk tools/tools.mk

$(KEYS)/1_synth.key: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call write_key,$@,$(SYNTH_DIR)/$(TOP).v $(SDC_FILES) $(SRAM_DIR)/views.key $(FLOW_KEY_FILES),$(FLOW_SETTINGS) grade=$(GRADE))

$(KEYS)/1_synth.done: $(KEYS)/1_synth.key
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $< $@

# Words: stage, stage before, hook files, further ORFS targets, result file if not the stage's .odb.
define stage
$(KEYS)/$(1).key: $(KEYS)/$(2).done FORCE
	$$(call write_key,$$@,$(KEYS)/$(2).key $(3) $(FLOW_KEY_FILES),$$(FLOW_SETTINGS))

$(KEYS)/$(1).done: $(KEYS)/$(1).key $(if $(wildcard $(if $(5),$(5),$(RESULTS)/$(1).odb)),,FORCE)
	$$(ORFS) do-$(1) $(4)
	cp $$< $$@
endef

$(eval $(call stage,2_1_floorplan,1_synth,flow/floorplan_size.tcl flow/scan_swap.tcl))
$(eval $(call stage,2_2_floorplan_macro,2_1_floorplan,flow/macros.tcl))
$(eval $(call stage,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/tapcell.tcl))
$(eval $(call stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,flow/scan_stitch.tcl flow/scan_domains.tcl))
$(eval $(call stage,3_2_place_iop,3_1_place_gp_skip_io,flow/pins.tcl))
$(eval $(call stage,3_3_place_gp,3_2_place_iop,))
$(eval $(call stage,3_4_place_resized,3_3_place_gp,))
$(eval $(call stage,3_5_place_dp,3_4_place_resized,flow/tie_padding.tcl flow/spare_cells.tcl flow/spare_cells.plan,do-3_place do-3_place.sdc))
$(eval $(call stage,4_1_cts,3_5_place_dp,flow/clock_trunks.tcl flow/clock_cells.tcl flow/cts_repair.tcl,do-4_cts))
$(eval $(call stage,5_1_grt,4_1_cts,flow/route_layers.tcl flow/antennas.tcl))
$(eval $(call stage,5_2_route,5_1_grt,))
$(eval $(call stage,5_3_fillcell,5_2_route,,do-5_route do-5_route.sdc))

# Routed design repair
# The repair reads the router's database and writes the one that fill and the final report read.
$(KEYS)/5_4_eco.key: $(KEYS)/5_3_fillcell.done FORCE
	$(call write_key,$@,$(KEYS)/5_3_fillcell.key flow/eco.tcl flow/eco_procs.tcl $(FLOW_KEY_FILES),$(FLOW_SETTINGS))

$(KEYS)/5_4_eco.done: $(KEYS)/5_4_eco.key
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $< $@

# Antenna repair from the open checker
# The layout tool credits a driver's diffusion to a wire that only a higher metal joins to it, so
# it can pass a net into a macro pin that the open tool's check_antennas, which sign-off runs,
# finds over a ratio (release 3.1: one net at 404 against 400 on met3). The open tool checks the
# repaired design from its DEF, and each net that it lists gets a repeater ahead of its macro pins.
ANTENNA_WORK = $(FLOW_WORK)/antenna
ANTENNA_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(CURDIR)/$(SRAM_DIR)/$(SRAM).lef

$(KEYS)/5_5_antenna.key: $(KEYS)/5_4_eco.done FORCE
	$(call write_key,$@,$(KEYS)/5_4_eco.key flow/antenna_eco.tcl flow/eco_procs.tcl flow/write_routed_def.tcl scripts/antenna_nets.tcl $(FLOW_KEY_FILES),$(FLOW_SETTINGS))

$(KEYS)/5_5_antenna.done: $(KEYS)/5_5_antenna.key
	mkdir -p $(ANTENNA_WORK)
	ODB_FILE=$(CURDIR)/$(RESULTS)/5_4_eco.odb OUTPUT_DEF=$(CURDIR)/$(ANTENNA_WORK)/5_4_eco.def \
	  $(PNR_RUN) flow/write_routed_def.tcl > $(ANTENNA_WORK)/write_def.log 2>&1
	LEF_FILES='$(ANTENNA_LEFS)' DEF_FILE=$(CURDIR)/$(ANTENNA_WORK)/5_4_eco.def \
	  REPORT_FILE=$(CURDIR)/$(ANTENNA_WORK)/antenna.rpt NETS_FILE=$(CURDIR)/$(ANTENNA_WORK)/nets.txt \
	  $(OPENROAD_EXE) -no_splash -no_init -threads 4 -exit scripts/antenna_nets.tcl 2>&1 | tee $(ANTENNA_WORK)/check.log
	grep -q '^antenna_nets: [0-9]* nets' $(ANTENNA_WORK)/check.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/antenna_eco.tcl RUN_LOG_NAME_STEM=5_5_antenna \
	  ANTENNA_NETS=$(CURDIR)/$(ANTENNA_WORK)/nets.txt
	cp $< $@

$(eval $(call stage,6_1_fill,5_5_antenna,,do-6_1_fill.sdc do-6_final.sdc))
$(eval $(call stage,6_report,6_1_fill,flow/final_clocks.tcl flow/clock_cells.tcl,,$(LOGS)/6_report.log))

floorplan: $(KEYS)/2_4_floorplan_pdn.done

# Placed design
# The layout tool's database is read only by the layout tool, so the placed design is passed on
# as DEF, with the timing report at the slow corner.
place: $(FLOW_WORK)/$(TOP).placed.def

$(FLOW_WORK)/$(TOP).placed.def: $(KEYS)/3_5_place_dp.done flow/report_placed.tcl
	RESULTS_DIR=$(CURDIR)/$(RESULTS) REPORTS_DIR=$(CURDIR)/$(REPORTS) PROJECT_DIR=$(CURDIR) \
	  SRAM_DIR=$(CURDIR)/$(SRAM_DIR) OUTPUT_DEF=$(CURDIR)/$@ \
	  $(PNR_RUN) flow/report_placed.tcl 2>&1 | tee $(LOGS)/placed_report.log
	RESULTS_DIR=$(CURDIR)/$(RESULTS) PROJECT_DIR=$(CURDIR) SRAM_DIR=$(CURDIR)/$(SRAM_DIR) OUTPUT_DEF=$(CURDIR)/$(FLOW_WORK)/$(TOP).floorplan.def \
	  $(PNR_RUN) flow/write_floorplan_def.tcl 2>&1 | tee $(LOGS)/floorplan_def.log

# Clock trees and routing
cts: $(KEYS)/4_1_cts.done
route: $(KEYS)/5_3_fillcell.done
repair: $(KEYS)/5_5_antenna.done
report: $(KEYS)/6_report.done

# Final layout
# The GDS is streamed from the final DEF with fill mapped to the kit's fill layers, and the
# port shapes are then copied from the pin datatype to the drawing datatype. An experiment keeps
# its own final folder.
FINAL = $(FLOW_WORK)/final
PLATFORM_COPY = build/platform
final: $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds

$(PLATFORM_COPY)/sky130hd.lyt: scripts/make_klayout_tech.py
	python3 scripts/make_klayout_tech.py $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $@

$(RESULTS)/6_final.gds: $(KEYS)/6_report.done $(PLATFORM_COPY)/sky130hd.lyt
	$(ORFS) do-gds KLAYOUT_TECH_FILE=$(CURDIR)/$(PLATFORM_COPY)/sky130hd.lyt

$(FINAL)/$(TOP).def: $(KEYS)/6_report.done
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $@

$(FINAL)/$(TOP).gds: $(RESULTS)/6_final.gds scripts/gds_pins.py
	mkdir -p $(FINAL)
	$(PYTHON_EXE) scripts/gds_pins.py $< $@

include scripts/handoff.mk

# Floorplan check
check: $(FLOW_WORK)/$(TOP).placed.def
	python3 scripts/check_floorplan.py --settings flow/config.mk --sram-lef $(SRAM_DIR)/$(SRAM).lef \
	  --floorplan $(FLOW_WORK)/$(TOP).floorplan.def --placed $<

# Layout picture
# KLayout draws the final GDS in batch, at full width and at 800 pixels.
picture: $(FINAL)/layout.png

clean-flow:
	rm -rf $(FLOW_WORK)

$(FINAL)/layout.png: $(FINAL)/$(TOP).gds scripts/layout_picture.py
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd gds=$< -rd image=$@ -rd small=$(FINAL)/layout_small.png
	@test -s $@ && test -s $(FINAL)/layout_small.png || { echo "picture: no image written"; exit 1; }

# Picture with the spare cell groups marked
spare-picture: $(FINAL)/spare_groups.png

$(FINAL)/spare_groups.png: $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).def scripts/spare_picture.py
	$(KLAYOUT) -zz -r scripts/spare_picture.py -rd gds=$< -rd def_file=$(FINAL)/$(TOP).def -rd image=$@
	@test -s $@ || { echo "spare_picture: no image written"; exit 1; }

# Before-and-after tables against release 3.1
# The release 3.1 folders are those that make signoff leaves in a checkout of commit a059c41
# (build/signoff/batiste_fst, build/own and build/handoff), copied under build/release_3.1. The
# release 3.1 layout judged in the fast grade is a run of the fast configuration on that layout,
# whose timing and power figures replace the standard grade's in the fast table:
#   signoff run signoff/batiste_fst_fast.toml -D layout=<release 3.1 final folder> --out <folder>
#     --only corners,parasitics,slack,clocks,electrical,power,ir,placement,routing,antenna
BEFORE_SIGNOFF ?= build/release_3.1/signoff
BEFORE_FAST_SIGNOFF ?= build/release_3.1/signoff_fast
BEFORE_OWN ?= build/release_3.1/own

# Compare the abstract with release 3.1's
LEF_BEFORE ?= build/release_3.1/handoff/$(TOP).lef

lef-compare: build/handoff/$(TOP).lef
	python3 scripts/lef_compare.py $(LEF_BEFORE) build/handoff/$(TOP).lef

release-compare:
	python3 scripts/release_compare.py --before "Release 3.1" $(BEFORE_SIGNOFF) $(BEFORE_OWN) \
	  --after "Release 4.0" build/signoff/$(TOP) $(OWN) --out runs/fast_grade_compare_standard.rst
	python3 scripts/release_compare.py --before "Release 3.1" $(BEFORE_SIGNOFF) $(BEFORE_OWN) \
	  --before-grade $(BEFORE_FAST_SIGNOFF) \
	  --after "Release 4.0" build/signoff/$(TOP)_fast $(OWN) --out runs/fast_grade_compare_fast.rst
	python3 scripts/power_report.py build/signoff/$(TOP) -o runs/power_4.0.rst \
	  --title 'Power of release 4.0 on the workload run, standard grade'
	python3 scripts/power_report.py build/signoff/$(TOP)_fast -o runs/power_4.0_fast.rst \
	  --title 'Power of release 4.0 on the workload run, fast grade'
	python3 scripts/power_report.py --compare $(BEFORE_SIGNOFF) build/signoff/$(TOP) \
	  -o runs/power_compare_4.0.rst --title 'Power of release 4.0 against release 3.1, standard grade'
	python3 scripts/power_report.py --compare $(BEFORE_FAST_SIGNOFF) build/signoff/$(TOP)_fast \
	  -o runs/power_compare_4.0_fast.rst --title 'Power of release 4.0 against release 3.1, fast grade'
	python3 scripts/power_domains.py build/signoff/$(TOP)_fast -o runs/power_domains_4.0_fast.rst

# Compare the power of release 4.1 with release 4.0's record runs, in both grades
# Release 4.1 keeps release 4.0's layout and changes the testbench's clocks, so only power moves.
# The release 4.0 runs are the record runs of commit d859f7f, copied under build/release_4.0.
BEFORE_40_SIGNOFF ?= build/release_4.0/signoff
BEFORE_40_FAST_SIGNOFF ?= build/release_4.0/signoff_fast

release-compare-4.1:
	python3 scripts/power_report.py --compare $(BEFORE_40_SIGNOFF) build/signoff/$(TOP) \
	  -o runs/power_compare_4.1.rst --title 'Power of release 4.1 against release 4.0, standard grade'
	python3 scripts/power_report.py --compare $(BEFORE_40_FAST_SIGNOFF) build/signoff/$(TOP)_fast \
	  --limits signoff/batiste_fst_fast.limits.toml \
	  -o runs/power_compare_4.1_fast.rst --title 'Power of release 4.1 against release 4.0, fast grade'
	python3 scripts/power_domains.py build/signoff/$(TOP)_fast -o runs/power_domains_4.1_fast.rst

# Table of the spare groups for the integration notes
spare-table:
	python3 scripts/spare_table.py --def $(FINAL)/$(TOP).def --plan flow/spare_cells.plan --out doc/spare_groups.rst

# Project checks and CI
include scripts/own_checks.mk
include scripts/ci.mk
include scripts/signoff.mk
include scripts/mutants.mk
include scripts/gating.mk
