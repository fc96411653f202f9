# Functional ECO of release 1.2

include tools/eco.mk

ECO = build/eco1
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/eco1/model.patch eco/eco1/testbench.patch eco/eco1/rtl.patch eco/eco1/design.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_KEYS = $(ECO)/keys
ECO_WORK = $(ECO)/flow
ECO_RESULTS = $(ECO_WORK)/results/sky130hd/$(TOP)/base
ECO_FINAL = $(ECO_WORK)/final
ECO_MAKE = $(MAKE) --no-print-directory FLOW_WORK=$(ECO_WORK) -o $(ECO_WORK)/keys/6_report.done
ECO_CONFIG = signoff/batiste_fst_eco1.toml
RELEASE_PARASITICS = build/signoff-release-parasitics/parasitics

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(ECO_WORK) OPENROAD_EXE=$(PNR_EXE)

.PHONY: eco eco-src eco-synth release-check eco-views eco-picture eco-cells-picture eco-lef-check eco-mutants eco-equiv eco-handoff-docs eco-paths eco-own-checks eco-clock-report eco-hold-buffers \
  eco-scan-shift eco-xcheck eco-floorplan

# Check that the release layout was rebuilt as released
# The hashes are those of the release 1.1 run, so a rebuilt netlist or DEF that differs in any
# byte stops the ECO here.
release-check: $(SYNTH_DIR)/$(TOP).v $(FINAL)/$(TOP).def
	sha256sum --check eco/eco1/release.sha256

# Copy the sources and apply the patches
eco-src: $(ECO_SRC)/applied

$(ECO_KEYS)/src.key: FORCE
	$(call write_key,$@,$(ECO_PATCHES) $(RTL) $(wildcard tb/* model/*.py tests/cases/*) design.json,src)

$(ECO_SRC)/applied: $(ECO_KEYS)/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesize the patched RTL with the release script
eco-synth: $(ECO)/synth/$(TOP).v

$(ECO_KEYS)/synth.key: $(ECO_SRC)/applied $(SRAM_FILES) FORCE
	$(call write_key,$@,$(ECO_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SRAM_DIR)/views.key,synth)

$(ECO)/synth/$(TOP).v: $(ECO_KEYS)/synth.key
	mkdir -p $(ECO)/synth
	$(SYNTH_RUN) $(ECO)/synth $(FLOW_SDC) $(SRAM_DIR)/$(SRAM)_ss_100C_1v60.lib $(SRAM_DIR)/$(SRAM).lef \
	  $(ECO_RTL) 2>&1 | tee $(ECO)/synth/synth.log
	@$(SYNTH_LOG_FILTER) $(ECO)/synth/synth.log || true
	touch $@

# Compute the patch
# Both netlists are linked flat as the layout flow links them, so that register names match.
$(ECO)/patch.tcl: $(SYNTH_DIR)/$(TOP).v $(ECO)/synth/$(TOP).v scripts/eco_patch.py scripts/flat_netlist.tcl
	mkdir -p $(ECO)/flat
	SRAM_DIR=$(SRAM_DIR) NETLIST=$(SYNTH_DIR)/$(TOP).v FLAT_NETLIST=$(ECO)/flat/release.v \
	  $(PNR_RUN) scripts/flat_netlist.tcl > $(ECO)/flat/release.log 2>&1
	SRAM_DIR=$(SRAM_DIR) NETLIST=$(ECO)/synth/$(TOP).v FLAT_NETLIST=$(ECO)/flat/eco1.v \
	  $(PNR_RUN) scripts/flat_netlist.tcl > $(ECO)/flat/eco1.log 2>&1
	python3 scripts/eco_patch.py --old $(ECO)/flat/release.v --new $(ECO)/flat/eco1.v \
	  --lib $(CELL_LIB) --lib $(SRAM_LIB) --prefix eco1 --out $@ | tee $(ECO)/patch.log

# Extract the release layout as sign-off does
$(RELEASE_PARASITICS)/ss_100C_1v60.spef: $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out build/signoff-release-parasitics
	test -s $@

# Apply the patch to the routed release database
# Hold is repaired with no margin here, where the flow's repair kept 0.05 ns: the release paths
# already meet hold at sign-off, and a margin would put buffers on them that the change does not
# need.
$(ECO_KEYS)/layout.key: $(ECO)/patch.tcl $(RELEASE_PARASITICS)/ss_100C_1v60.spef FORCE
	$(call write_key,$@,$(ECO)/patch.tcl eco/eco1/layout.tcl $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc $(RELEASE_PARASITICS)/*.spef $(FLOW_KEY_FILES),layout hold 0.0)

$(ECO_KEYS)/layout.done: $(ECO_KEYS)/layout.key
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1/layout.tcl RUN_LOG_NAME_STEM=eco1 \
	  ECO_PATCH=$(CURDIR)/$(ECO)/patch.tcl ECO_HOLD_MARGIN=0.0 \
	  ECO_SPEF_SLOW=$(CURDIR)/$(RELEASE_PARASITICS)/ss_100C_1v60.spef \
	  ECO_SPEF_FAST=$(CURDIR)/$(RELEASE_PARASITICS)/ff_n40C_1v95.spef
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $< $@

# Report and stream the patched layout
# The release rules for the final DEF, GDS, views and picture then serve the ECO's flow folder,
# with the report marker taken as made.
$(ECO_KEYS)/report.done: $(ECO_KEYS)/layout.done
	$(ECO_ORFS) do-6_report
	mkdir -p $(ECO_WORK)/keys
	cp $< $(ECO_WORK)/keys/6_report.done
	cp $< $@

eco: $(ECO_KEYS)/report.done
	$(ECO_MAKE) final

# Hand-off views and picture of the ECO layout
eco-views: eco
	$(ECO_MAKE) HANDOFF=$(ECO)/handoff HANDOFF_WORK=$(ECO)/handoff-work views

eco-picture: eco
	$(ECO_MAKE) picture

# Project checks on the ECO layout
ECO_OWN = $(ECO_MAKE) OWN=$(ECO)/own SYNTH_DIR=$(ECO)/synth OWN_RTL=$(ECO_SRC)/rtl

eco-own-checks:
	$(ECO_OWN) own-checks

eco-clock-report:
	$(ECO_OWN) clock-report

eco-hold-buffers:
	$(ECO_OWN) hold-buffers

eco-scan-shift:
	$(ECO_OWN) scan-shift

eco-xcheck:
	$(ECO_OWN) xcheck

# Check the floorplan rules on the ECO layout
eco-floorplan:
	python3 scripts/check_floorplan.py --settings flow/config.mk --sram-lef $(SRAM_DIR)/$(SRAM).lef \
	  --floorplan $(FLOW_WORK)/$(TOP).floorplan.def --placed $(ECO_FINAL)/$(TOP).def

# Prove that nothing but FORMAT changed
# With the FORMAT register held at 0 the ECO netlist must equal release 1.1's, and with it held
# at 1 it must not, since the symmetric range then changes the eight bit-0 det_data registers.
ECO_FORMAT_REGISTER = u_regs/c_format$$_SDFFE_PP1P_

eco-equiv:
	mkdir -p $(ECO)/equiv
	python3 scripts/hold_register.py --netlist $(ECO_RESULTS)/6_final.v --register '$(ECO_FORMAT_REGISTER)' \
	  --value 0 --out $(ECO)/equiv/format0.v
	$(EQUIV_NETLISTS) $$(realpath -m $(ECO)/equiv/format0) $(RESULTS)/6_final.v $(ECO)/equiv/format0.v \
	  $(CELL_LIB) $(SRAM_LIB) | tee $(ECO)/equiv/format0.log
	python3 scripts/hold_register.py --netlist $(ECO_RESULTS)/6_final.v --register '$(ECO_FORMAT_REGISTER)' \
	  --value 1 --out $(ECO)/equiv/format1.v
	status=0; $(EQUIV_NETLISTS) $$(realpath -m $(ECO)/equiv/format1) $(RESULTS)/6_final.v $(ECO)/equiv/format1.v \
	  $(CELL_LIB) $(SRAM_LIB) | tee $(ECO)/equiv/format1.log || status=$$?; \
	if grep -q 'equivalence: exit 1$$' $(ECO)/equiv/format1.log; then \
	  echo "eco-equiv: FORMAT at 1 differs from release 1.1, as it must"; \
	else \
	  echo "eco-equiv: FORMAT at 1 was not found to differ"; exit 1; \
	fi

# Compare the abstract with release 1.1's
# The ECO changes no pin and no blockage, so the chip's floorplan can keep the release 1.1 LEF.
eco-lef-check:
	cmp $(HANDOFF)/$(TOP).lef $(ECO)/handoff/$(TOP).lef
	@echo "eco-lef-check: the LEF of the ECO layout is identical to release 1.1's"

# Run the format and regs runs on each hand mutant of the new logic
# Every mutant must make the run fail, and the unchanged copy must pass it.
ECO_MUTANTS = $(sort $(wildcard eco/eco1/mutants/*.patch))
ECO_MUTANT_RUN = +test=regs,format +seed=6 +period_ns=12.698
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

eco-mutants: $(ECO_SRC)/applied
	rm -rf $(ECO)/mutants
	@for mutant in clean $(ECO_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  copy=$(ECO)/mutants/$$name; \
	  mkdir -p $$copy && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$copy/ || exit 1; \
	  if [ $$mutant != clean ]; then patch -s -d $$copy -p1 < $$mutant || exit 1; fi; \
	  { echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; echo $(CELL_MODELS)/primitives.v; \
	    echo $(CELL_MODELS)/sky130_fd_sc_hd.v; echo $$copy/tb/$(SRAM).v; ls $$copy/rtl/*.sv; \
	    echo $$copy/tb/fst_model_pkg.sv; echo $$copy/tb/batiste_fst_tb.sv; } > $$copy/bench.f; \
	  passed=0; \
	  if $(call SIM_RUN,$$copy/bench.f,batiste_fst_tb) $(ECO_MUTANT_RUN) > $$copy/run.log 2>&1 \
	    && grep -q '^BENCH PASS' $$copy/run.log && ! grep -q 'BENCH FAIL' $$copy/run.log; then passed=1; fi; \
	  if [ $$mutant = clean ]; then \
	    [ $$passed = 1 ] || { echo "eco-mutants: the unchanged copy fails, see $$copy/run.log"; exit 1; }; \
	    echo "eco-mutants: unchanged copy passes"; \
	  elif [ $$passed = 1 ]; then \
	    echo "eco-mutants: $$name survives, see $$copy/run.log"; exit 1; \
	  else \
	    echo "eco-mutants: $$name caught: $$(grep -m 1 -E 'ERROR|Error|BENCH FAIL' $$copy/run.log | cut -c1-100)"; \
	  fi; \
	done

# Draw the ECO layout with its added cells in red and the removed ones in blue
eco-cells-picture: eco
	$(KLAYOUT) -zz -r scripts/eco_picture.py -rd gds=$(ECO_FINAL)/$(TOP).gds -rd new_def=$(ECO_FINAL)/$(TOP).def \
	  -rd old_def=$(FINAL)/$(TOP).def -rd image=$(ECO_FINAL)/eco_cells.png
	@test -s $(ECO_FINAL)/eco_cells.png || { echo "eco_picture: no image written"; exit 1; }

# Write the integration tables and the analysis records of the ECO layout
eco-handoff-docs: eco-views
	mkdir -p runs/eco1
	$(ECO_MAKE) HANDOFF=$(ECO)/handoff HANDOFF_WORK=$(ECO)/handoff-work HANDOFF_SIGNOFF=build/signoff/batiste_fst_eco1 \
	  OWN=$(ECO)/own HANDOFF_RUNS=runs/eco1 handoff-docs

# Report the slack of the paths that the ECO made, on sign-off's parasitics of the ECO layout
eco-paths:
	mkdir -p $(ECO)/own
	DEF_FILE=$(CURDIR)/$(ECO_FINAL)/$(TOP).def SRAM_DIR=$(CURDIR)/$(SRAM_DIR) SDC_DIR=$(CURDIR)/constraints \
	  SPEF_DIR=$(CURDIR)/build/signoff/batiste_fst_eco1/parasitics REPORT_FILE=$(CURDIR)/$(ECO)/own/eco_paths.txt \
	  $(PNR_RUN) scripts/eco_paths.tcl 2>&1 | tee $(ECO)/own/eco_paths.log
