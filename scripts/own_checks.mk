# Project sign-off checks

OWN = build/own
OWN_DEF = $(FINAL)/$(TOP).def
OWN_NETLIST = $(RESULTS)/6_final.v
OWN_RTL = rtl
OWN_LAYOUT = DEF_FILE=$(CURDIR)/$(OWN_DEF) SRAM_DIR=$(CURDIR)/$(SRAM_DIR) SDC_DIR=$(CURDIR)/constraints

.PHONY: own-checks clock-report hold-buffers scan-shift xcheck floorplan-final

# Run all four and name those that fail
own-checks:
	@failed=""; \
	for check in clock-report hold-buffers scan-shift xcheck; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all four pass"

# Clock insertion delay and skew, both modes, three corners
clock-report:
	mkdir -p $(OWN)
	$(OWN_LAYOUT) WORK_DIR=$(CURDIR)/$(OWN)/clock REPORT_FILE=$(CURDIR)/$(OWN)/clock_report.txt \
	  GATE_FILE=$(CURDIR)/$(OWN)/clock_gates.txt \
	  $(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(OWN)/clock_report.log

# Hold buffer area by clock pair
hold-buffers:
	mkdir -p $(OWN)
	$(OWN_LAYOUT) WORK_DIR=$(CURDIR)/$(OWN)/hold REPORT_FILE=$(CURDIR)/$(OWN)/hold_buffers.txt \
	  $(PNR_RUN) scripts/hold_buffers.tcl 2>&1 | tee $(OWN)/hold_buffers.log

# Shift through every chain of the final netlist
scan-shift:
	python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --out $(OWN)/scan
	$(call SIM_RUN,$(OWN)/scan/scan_shift.f,scan_shift_tb) 2>&1 | tee $(OWN)/scan_shift.log

# Control outputs after reset, RTL and both netlists
xcheck:
	python3 scripts/xcheck.py --rtl $(OWN_RTL) --out $(OWN)/xcheck/rtl.f
	$(call SIM_RUN,$(OWN)/xcheck/rtl.f,xcheck_tb) 2>&1 | tee $(OWN)/xcheck_rtl.log
	python3 scripts/xcheck.py --netlist $(SYNTH_DIR)/$(TOP).v --out $(OWN)/xcheck/synth.f
	$(call SIM_RUN,$(OWN)/xcheck/synth.f,xcheck_tb) 2>&1 | tee $(OWN)/xcheck_synth.log
	python3 scripts/xcheck.py --netlist $(OWN_NETLIST) --out $(OWN)/xcheck/final.f
	$(call SIM_RUN,$(OWN)/xcheck/final.f,xcheck_tb) 2>&1 | tee $(OWN)/xcheck_final.log

# Floorplan, scan and spare cell rules on the final DEF
floorplan-final:
	python3 scripts/check_floorplan.py --settings flow/config.mk --sram-lef $(SRAM_DIR)/$(SRAM).lef \
	  --floorplan $(FLOW_WORK)/$(TOP).floorplan.def --placed $(FINAL)/$(TOP).def
