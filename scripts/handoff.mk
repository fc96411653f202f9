# Hand-off views

# Each corner's timing view and parasitics are written in a session with only that corner loaded.
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff-work
CORNER_NAMES = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
HANDOFF_LAYOUT = RESULTS_DIR=$(CURDIR)/$(RESULTS) SRAM_DIR=$(CURDIR)/$(SRAM_DIR)

HANDOFF_LIBS = $(addprefix $(HANDOFF)/$(TOP)_,$(addsuffix .lib,$(CORNER_NAMES)))
HANDOFF_SPEFS = $(addprefix $(HANDOFF)/$(TOP)_,$(addsuffix .spef,$(CORNER_NAMES)))
HANDOFF_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNER_NAMES),$(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).def $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
  $(HANDOFF)/$(TOP).pg.v $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

# Timing views of each speed grade
# The layout is built against the fast grade, whose constraints and timing views go with the
# abstract, netlists and layout into $(HANDOFF). The standard grade's constraints and timing views
# go into $(HANDOFF)/standard. Only the constraints differ between the grades, so GRADE is set for
# these tools alone, and the layout's stages keep the grade they were built with.
HANDOFF_STANDARD = $(HANDOFF)/standard
HANDOFF_STANDARD_WORK = $(HANDOFF_WORK)/standard
HANDOFF_STANDARD_FILES = $(addprefix $(HANDOFF_STANDARD)/$(TOP)_,$(addsuffix .lib,$(CORNER_NAMES))) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNER_NAMES),$(HANDOFF_STANDARD)/$(TOP)_$(mode)_$(corner).sdc))

.PHONY: views readback handoff-docs
views: $(HANDOFF_FILES) $(HANDOFF_STANDARD_FILES) $(HANDOFF_WORK)/gds_check.txt $(HANDOFF_WORK)/readback.txt

# Extract one corner's parasitics
# OpenROAD's extractor reads the final DEF as sign-off does. The layout tool's own extractor
# finds more wire capacitance with the same rules, so views timed on it would not match sign-off.
HANDOFF_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(CURDIR)/$(SRAM_DIR)/$(SRAM).lef
RC_RULE_STEM = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CUT_RESISTANCES = $(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice

$(HANDOFF)/$(TOP)_%.spef: $(FINAL)/$(TOP).def $(SRAM_DIR)/$(SRAM).lef flow/write_views.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	VIEW_STEP=extract VIEW_CORNER=$* WORK_DIR=$(CURDIR)/$(HANDOFF_WORK) DEF_FILE=$(CURDIR)/$< \
	  LEF_FILES='$(HANDOFF_LEFS)' RC_RULES=$(RC_RULE_STEM) CUT_RESISTANCES=$(CUT_RESISTANCES) \
	  OUTPUT_SPEF=$(CURDIR)/$@ $(OPENROAD_EXE) -no_splash -no_init -threads 4 -exit flow/write_views.tcl \
	  2>&1 | tee $(HANDOFF_WORK)/extract_$*.log
	@test -s $@ || { echo "views: no $@ written"; exit 1; }

# Words: grade, timing folder, work folder
define grade_views

# Write the constraints of both modes at one corner
# Each file is read back alone and must time the ports as the source constraints do.
$(3)/sdc_%.done: $(KEYS)/6_report.done $(HANDOFF)/$(TOP)_%.spef $(SDC_FILES) scripts/handoff_sdc.tcl
	mkdir -p $(2) $(3)
	for mode in $(VIEW_MODES); do \
	  GRADE=$(1) $(HANDOFF_LAYOUT) SDC_DIR=$(CURDIR)/constraints WORK_DIR=$(CURDIR)/$(3) VIEW_MODE=$$$$mode \
	    VIEW_CORNER=$$* VIEW_SPEF=$(CURDIR)/$(HANDOFF)/$(TOP)_$$*.spef OUTPUT_SDC=$(CURDIR)/$(2)/$(TOP)_$$$${mode}_$$*.sdc \
	    $(PNR_RUN) scripts/handoff_sdc.tcl 2>&1 | tee $(3)/sdc_$$$${mode}_$$*.log || exit 1; \
	  GRADE=$(1) $(HANDOFF_LAYOUT) SDC_DIR=$(CURDIR)/constraints WORK_DIR=$(CURDIR)/$(3) VIEW_MODE=$$$$mode \
	    VIEW_CORNER=$$* VIEW_SPEF=$(CURDIR)/$(HANDOFF)/$(TOP)_$$*.spef OUTPUT_SDC=$(CURDIR)/$(3)/unused.sdc \
	    CHECK_SDC=$(CURDIR)/$(2)/$(TOP)_$$$${mode}_$$*.sdc \
	    $(PNR_RUN) scripts/handoff_sdc.tcl 2>&1 | tee $(3)/sdc_check_$$$${mode}_$$*.log || exit 1; \
	done
	touch $$@

# Write one corner's timing view
# The views are timed without the driving cells, which name the slow library and would count
# into every arc of the fast view.
$(2)/$(TOP)_%.lib: $(3)/sdc_%.done $(HANDOFF)/$(TOP)_%.spef flow/write_views.tcl
	grep -v '^set_driving_cell' $(2)/$(TOP)_func_$$*.sdc > $(3)/views_$$*.sdc
	GRADE=$(1) $(HANDOFF_LAYOUT) HANDOFF_DIR=$(CURDIR)/$(2) WORK_DIR=$(CURDIR)/$(3) \
	  VIEW_CORNER=$$* VIEW_SDC=$(CURDIR)/$(3)/views_$$*.sdc VIEW_SPEF=$(CURDIR)/$(HANDOFF)/$(TOP)_$$*.spef \
	  $(if $(filter $(HANDOFF),$(2)),,VIEW_TIMING_ONLY=1) \
	  $(PNR_RUN) flow/write_views.tcl 2>&1 | tee $(3)/views_$$*.log
	@test -s $$@ || { echo "views: no $$@ written"; exit 1; }
endef
$(eval $(call grade_views,fast,$(HANDOFF),$(HANDOFF_WORK)))
$(eval $(call grade_views,standard,$(HANDOFF_STANDARD),$(HANDOFF_STANDARD_WORK)))

# Words: timing folder, work folder, mode, corner
define handoff_sdc
$(1)/$(TOP)_$(3)_$(4).sdc: $(2)/sdc_$(4).done
	@test -s $$@ || { echo "views: no $$@ written"; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNER_NAMES),\
  $(eval $(call handoff_sdc,$(HANDOFF),$(HANDOFF_WORK),$(mode),$(corner)))\
  $(eval $(call handoff_sdc,$(HANDOFF_STANDARD),$(HANDOFF_STANDARD_WORK),$(mode),$(corner)))))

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
# Check the SRAM geometry and the pins in the GDS
# Every pin shape and label of the abstract must be in the DEF and the GDS, and no other.
$(HANDOFF_WORK)/gds_check.txt: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).def $(HANDOFF)/$(TOP).lef scripts/check_gds_macros.py
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON_EXE) scripts/check_gds_macros.py --gds $< --cell $(SRAM) \
	  --reference $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds \
	  --lef $(HANDOFF)/$(TOP).lef --def $(HANDOFF)/$(TOP).def --out $@

# Read the views back
readback: $(HANDOFF_WORK)/readback.txt

$(HANDOFF_WORK)/readback.txt: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_ss_100C_1v60.lib \
  scripts/readback.tcl
	HANDOFF_DIR=$(CURDIR)/$(HANDOFF) SRAM_DIR=$(CURDIR)/$(SRAM_DIR) WORK_DIR=$(CURDIR)/$(HANDOFF_WORK) \
	  REPORT_FILE=$(CURDIR)/$@.new $(PNR_RUN) scripts/readback.tcl 2>&1 | tee $(HANDOFF_WORK)/readback.log
	mv $@.new $@

# Write the tables of the integration notes and the analysis records
# The records read the sign-off run and the project's own checks on the same layout.
# A worktree without its own sign-off run can name another with HANDOFF_SIGNOFF.
HANDOFF_SIGNOFF ?= build/signoff/$(TOP)
HANDOFF_FAST_SIGNOFF ?= build/signoff/$(TOP)_fast
HANDOFF_RUNS ?= runs

handoff-docs: views
	python3 scripts/handoff_tables.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --def $(HANDOFF)/$(TOP).def --layout $(FINAL) \
	  --signoff $(HANDOFF_SIGNOFF) --own $(OWN) --scan $(OWN)/scan/scan_chains.txt \
	  --sram-views $(SRAM_DIR) --doc doc --runs $(HANDOFF_RUNS) \
	  --views fast:$(HANDOFF_WORK):$(HANDOFF_FAST_SIGNOFF) --views standard:$(HANDOFF_STANDARD_WORK):$(HANDOFF_SIGNOFF)
