# Metal-only change of release 2.1

ECO2 = build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = eco/eco2/model.patch eco/eco2/testbench.patch eco/eco2/rtl.patch eco/eco2/design.patch
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_KEYS = $(ECO2)/keys
ECO2_LAYOUT = $(ECO2)/layout
ECO2_WORK = $(ECO2)/flow
ECO2_RESULTS = $(ECO2_WORK)/results/sky130hd/$(TOP)/base
ECO2_FINAL = $(ECO2_WORK)/final
ECO2_MAKE = $(MAKE) --no-print-directory FLOW_WORK=$(ECO2_WORK) -o $(ECO2_WORK)/keys/6_report.done
ECO2_CONFIG = signoff/batiste_fst_eco2.toml
ECO2_MAPPING = eco/eco2/mapping.tsv
ECO2_SCRIPTS = eco/eco2/connect.tcl eco/eco2/route.tcl eco/eco2/final.tcl scripts/def_splice.py eco/eco2/avoid.txt
ECO2_ENV = ECO_DIR=$(CURDIR)/$(ECO2_LAYOUT) ECO_MAPPING=$(CURDIR)/$(ECO2_MAPPING) ECO_AVOID=$(CURDIR)/eco/eco2/avoid.txt \
  SRAM_LEF=$(CURDIR)/$(SRAM_DIR)/$(SRAM).lef RESULTS_DIR=$(CURDIR)/$(ECO2_RESULTS)
ECO2_ROUTE_RUN = $(PNR_EXE) -no_init -threads 8 -exit

.PHONY: eco2 eco2-src eco2-synth eco2-mapping eco2-views eco2-picture eco2-lef-check eco2-masks eco2-own-checks \
  eco2-clock-report eco2-hold-buffers eco2-scan-shift eco2-xcheck eco2-floorplan

# Copy the sources and apply the patches
eco2-src: $(ECO2_SRC)/applied

$(ECO2_KEYS)/src.key: FORCE
	$(call write_key,$@,$(ECO2_PATCHES) $(RTL) $(wildcard tb/* model/*.py tests/cases/*) design.json,src)

$(ECO2_SRC)/applied: $(ECO2_KEYS)/src.key
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesize the patched RTL with the release script
# The layout is not built from this netlist. It is the reference of the sign-off equivalence
# check, which the hand-mapped spares must match.
eco2-synth: $(ECO2)/synth/$(TOP).v

$(ECO2_KEYS)/synth.key: $(ECO2_SRC)/applied $(SRAM_FILES) FORCE
	$(call write_key,$@,$(ECO2_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SRAM_DIR)/views.key,synth)

$(ECO2)/synth/$(TOP).v: $(ECO2_KEYS)/synth.key
	mkdir -p $(ECO2)/synth
	$(SYNTH_RUN) $(ECO2)/synth $(FLOW_SDC) $(SRAM_DIR)/$(SRAM)_ss_100C_1v60.lib $(SRAM_DIR)/$(SRAM).lef \
	  $(ECO2_RTL) 2>&1 | tee $(ECO2)/synth/synth.log
	@$(SYNTH_LOG_FILTER) $(ECO2)/synth/synth.log || true
	touch $@

# Assign the spares of the gate list
# The table is committed. This rule writes it again from the release layout, for a change of the
# gate list or of the pins to avoid.
eco2-mapping: $(RESULTS)/6_final.v $(FINAL)/$(TOP).def
	python3 scripts/eco_assign.py --logic eco/eco2/logic.txt --def $(FINAL)/$(TOP).def --netlist $(RESULTS)/6_final.v \
	  --avoid eco/eco2/avoid.txt --out $(ECO2_MAPPING)

# Connect the spares on the release database
# The release netlist and DEF must equal the sums of release 2.0 first.
$(ECO2_KEYS)/layout.key: $(KEYS)/6_report.done FORCE
	$(call write_key,$@,$(ECO2_MAPPING) $(ECO2_SCRIPTS) $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc,layout)

$(ECO2_LAYOUT)/merged.def: $(ECO2_KEYS)/layout.key
	sha256sum --check $(RELEASE_SUMS)
	rm -rf $(ECO2_LAYOUT) $(ECO2_WORK)
	mkdir -p $(ECO2_LAYOUT) $(ECO2_RESULTS) $(ECO2_WORK)/keys $(ECO2_WORK)/logs/sky130hd/$(TOP)/base
	echo "read_db $(CURDIR)/$(RESULTS)/6_final.odb; source $(CURDIR)/eco/eco2/connect.tcl" > $(ECO2_LAYOUT)/connect_run.tcl
	$(ECO2_ENV) $(PNR_RUN) $(ECO2_LAYOUT)/connect_run.tcl 2>&1 | tee $(ECO2_LAYOUT)/connect.log
	$(ECO2_ENV) $(ECO2_ROUTE_RUN) eco/eco2/route.tcl 2>&1 | tee $(ECO2_LAYOUT)/route.log
	@grep -q 'eco_route: the changed nets route clean' $(ECO2_LAYOUT)/route.log || { echo "eco2: the route has violations, see $(ECO2_LAYOUT)/route_drc.rpt"; exit 1; }
	python3 scripts/def_splice.py --patched $(ECO2_LAYOUT)/patched.def --routed $(ECO2_LAYOUT)/routed.def \
	  --nets $(ECO2_LAYOUT)/nets.txt --branches $(ECO2_LAYOUT)/branches.txt --out $@.new
	mv $@.new $@

# Write the final database and stream the GDS
# The release rules for the final DEF, GDS, views and picture then serve the change's flow
# folder, with the report marker taken as made.
$(ECO2_RESULTS)/6_final.def: $(ECO2_LAYOUT)/merged.def eco/eco2/final.tcl
	$(ECO2_ENV) $(PNR_RUN) eco/eco2/final.tcl 2>&1 | tee $(ECO2_LAYOUT)/final.log
	cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_KEYS)/layout.key $(ECO2_WORK)/keys/6_report.done
	test -s $@

eco2: $(ECO2_RESULTS)/6_final.def $(ECO2)/synth/$(TOP).v
	$(ECO2_MAKE) final

# Hand-off views and pictures of the 2.1 layout
eco2-views: eco2
	$(ECO2_MAKE) HANDOFF=$(ECO2)/handoff HANDOFF_WORK=$(ECO2)/handoff-work views

eco2-picture: eco2
	$(ECO2_MAKE) picture
	$(KLAYOUT) -zz -r scripts/spare_picture.py -rd gds=$(ECO2_FINAL)/$(TOP).gds -rd def_file=$(ECO2_FINAL)/$(TOP).def \
	  -rd image=$(ECO2_FINAL)/spare_groups.png -rd used=$(CURDIR)/$(ECO2_MAPPING)
	@test -s $(ECO2_FINAL)/spare_groups.png || { echo "spare_picture: no image written"; exit 1; }

# Compare the abstract with release 2.0's
# The change leaves every port net as it is, so the chip's floorplan keeps the release 2.0 LEF.
eco2-lef-check: eco2-views
	$(MAKE) --no-print-directory views
	cmp $(HANDOFF)/$(TOP).lef $(ECO2)/handoff/$(TOP).lef
	@echo "eco2-lef-check: the LEF of release 2.1 is byte-identical to release 2.0's"

# Compare the masks with release 2.0's, layer by layer
eco2-masks: eco2
	$(PYTHON_EXE) scripts/mask_compare.py --before $(FINAL)/$(TOP).gds --after $(ECO2_FINAL)/$(TOP).gds \
	  --out $(ECO2)/own/mask_compare.rst

# Project checks on the 2.1 layout
# Spare flops that the change uses as registers, from the assignment table
ECO2_FLOPS = $(shell awk -F'\t' '$$3 == "sdfrtp" {print $$2}' $(ECO2_MAPPING))
ECO2_OWN = $(ECO2_MAKE) OWN=$(ECO2)/own SYNTH_DIR=$(ECO2)/synth OWN_RTL=$(ECO2_SRC)/rtl \
  SCAN_SHIFT_ARGS="--unscanned $(ECO2_MAPPING)" \
  CLOCK_LEAF_SINKS="$(ECO2_FLOPS)"

eco2-own-checks:
	$(ECO2_OWN) own-checks

eco2-clock-report:
	$(ECO2_OWN) clock-report

eco2-hold-buffers:
	$(ECO2_OWN) hold-buffers

eco2-scan-shift:
	$(ECO2_OWN) scan-shift

eco2-xcheck:
	$(ECO2_OWN) xcheck

# Check the floorplan rules and the used spares on the 2.1 layout
eco2-floorplan:
	python3 scripts/check_floorplan.py --settings flow/config.mk --sram-lef $(SRAM_DIR)/$(SRAM).lef \
	  --floorplan $(FLOW_WORK)/$(TOP).floorplan.def --placed $(ECO2_FINAL)/$(TOP).def --used-spares $(ECO2_MAPPING)
