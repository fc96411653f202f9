# Hand-off views

# Each corner's timing view and parasitics are written in a session with only that corner loaded.
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff-work
CORNER_NAMES = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
RC_RULE_STEM = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_LAYOUT = RESULTS_DIR=$(CURDIR)/$(RESULTS) SRAM_DIR=$(CURDIR)/$(SRAM_DIR) RC_RULES=$(RC_RULE_STEM)

HANDOFF_LIBS = $(addprefix $(HANDOFF)/$(TOP)_,$(addsuffix .lib,$(CORNER_NAMES)))
HANDOFF_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNER_NAMES),$(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).def $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
  $(HANDOFF)/$(TOP).pg.v $(HANDOFF_LIBS) $(HANDOFF_SDCS)

.PHONY: views readback handoff-docs
views: $(HANDOFF_FILES) $(HANDOFF_WORK)/gds_check.txt $(HANDOFF_WORK)/readback.txt

# Write the constraints of both modes at one corner
# Each file is read back alone and must time the ports as the source constraints do.
$(HANDOFF_WORK)/sdc_%.done: $(KEYS)/6_report.done $(SDC_FILES) scripts/handoff_sdc.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/$*.spef
	for mode in $(VIEW_MODES); do \
	  $(HANDOFF_LAYOUT) SDC_DIR=$(CURDIR)/constraints WORK_DIR=$(CURDIR)/$(HANDOFF_WORK) VIEW_MODE=$$mode \
	    VIEW_CORNER=$* OUTPUT_SDC=$(CURDIR)/$(HANDOFF)/$(TOP)_$${mode}_$*.sdc \
	    $(PNR_RUN) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/sdc_$${mode}_$*.log || exit 1; \
	  $(HANDOFF_LAYOUT) SDC_DIR=$(CURDIR)/constraints WORK_DIR=$(CURDIR)/$(HANDOFF_WORK) VIEW_MODE=$$mode \
	    VIEW_CORNER=$* OUTPUT_SDC=$(CURDIR)/$(HANDOFF_WORK)/unused.sdc CHECK_SDC=$(CURDIR)/$(HANDOFF)/$(TOP)_$${mode}_$*.sdc \
	    $(PNR_RUN) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/sdc_check_$${mode}_$*.log || exit 1; \
	done
	touch $@

# Words: mode, corner
define handoff_sdc
$(HANDOFF)/$(TOP)_$(1)_$(2).sdc: $(HANDOFF_WORK)/sdc_$(2).done
	@test -s $$@ || { echo "views: no $$@ written"; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNER_NAMES),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# Write one corner's timing view and parasitics
# The views are timed without the driving cells, which name the slow library and would count
# into every arc of the fast view.
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_WORK)/sdc_%.done flow/write_views.tcl
	grep -v '^set_driving_cell' $(HANDOFF)/$(TOP)_func_$*.sdc > $(HANDOFF_WORK)/views_$*.sdc
	$(HANDOFF_LAYOUT) HANDOFF_DIR=$(CURDIR)/$(HANDOFF) WORK_DIR=$(CURDIR)/$(HANDOFF_WORK) \
	  VIEW_CORNER=$* VIEW_SDC=$(CURDIR)/$(HANDOFF_WORK)/views_$*.sdc \
	  $(PNR_RUN) flow/write_views.tcl 2>&1 | tee $(HANDOFF_WORK)/views_$*.log

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v: $(HANDOFF)/$(TOP)_ss_100C_1v60.lib
	@test -s $@ || { echo "views: no $@ written"; exit 1; }

# Copy the layout
$(HANDOFF)/$(TOP).gds: $(FINAL)/$(TOP).gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).def: $(FINAL)/$(TOP).def
	mkdir -p $(HANDOFF)
	cp $< $@

# Check the SRAM geometry in the GDS
$(HANDOFF_WORK)/gds_check.txt: $(HANDOFF)/$(TOP).gds scripts/check_gds_macros.py
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON_EXE) scripts/check_gds_macros.py --gds $< --cell $(SRAM) \
	  --reference $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds --out $@

# Read the views back
readback: $(HANDOFF_WORK)/readback.txt

$(HANDOFF_WORK)/readback.txt: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_ss_100C_1v60.lib \
  scripts/readback.tcl
	HANDOFF_DIR=$(CURDIR)/$(HANDOFF) SRAM_DIR=$(CURDIR)/$(SRAM_DIR) WORK_DIR=$(CURDIR)/$(HANDOFF_WORK) \
	  REPORT_FILE=$(CURDIR)/$@.new $(PNR_RUN) scripts/readback.tcl 2>&1 | tee $(HANDOFF_WORK)/readback.log
	mv $@.new $@

# Write the tables of the integration notes and the analysis records
# The records read the sign-off run and the project's own checks on the same layout.
handoff-docs: views
	python3 scripts/handoff_tables.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --def $(HANDOFF)/$(TOP).def \
	  --signoff build/signoff/$(TOP) --own $(OWN) --scan $(OWN)/scan/scan_chains.txt \
	  --sram-views $(SRAM_DIR) --doc doc --runs runs
