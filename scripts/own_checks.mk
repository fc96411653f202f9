# Project sign-off checks

OWN = build/own
OWN_DEF = $(FINAL)/$(TOP).def
OWN_NETLIST = $(RESULTS)/6_final.v
OWN_RTL = rtl
OWN_LAYOUT = DEF_FILE=$(CURDIR)/$(OWN_DEF) SRAM_DIR=$(CURDIR)/$(SRAM_DIR) SDC_DIR=$(CURDIR)/constraints

.PHONY: own-checks clock-report hold-buffers scan-shift xcheck reset-edges floorplan-final read-hold latency-crossing \
  latency-crossing-faults

# Run all five and name those that fail
own-checks:
	@failed=""; \
	for check in clock-report hold-buffers scan-shift xcheck reset-edges; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all five pass"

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

# Reset edges of the dclk and cfgclk domains, on the RTL
# Every reset that flops of these domains take must change on a rising edge of its clock.
reset-edges:
	python3 scripts/xcheck.py --rtl $(OWN_RTL) --testbench tests/reset_edges_tb.sv --out $(OWN)/reset_edges/rtl.f
	$(call SIM_RUN,$(OWN)/reset_edges/rtl.f,reset_edges_tb) 2>&1 | tee $(OWN)/reset_edges.log
	grep -q '^reset_edges: PASS' $(OWN)/reset_edges.log

# Floorplan, scan and spare cell rules on the final DEF
floorplan-final:
	python3 scripts/check_floorplan.py --settings flow/config.mk --sram-lef $(SRAM_DIR)/$(SRAM).lef \
	  --floorplan $(FLOW_WORK)/$(TOP).floorplan.def --placed $(FINAL)/$(TOP).def

# Read register hold against the SRAM read data change, on a sign-off run's extraction
# Each corner lists the five worst paths from the read ports into the read registers.
READ_HOLD_RUN ?= build/signoff/$(TOP)
READ_HOLD_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
read-hold:
	mkdir -p $(OWN)/read_hold
	@status=0; \
	for corner in $(READ_HOLD_CORNERS); do \
	  ODB=$(READ_HOLD_RUN)/layout/final.odb SPEF=$(READ_HOLD_RUN)/parasitics/$$corner.spef \
	  LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib views/sram/$(SRAM)_$$corner.lib" \
	  SDC=constraints/func.sdc CORNER=$$corner OUT=$(OWN)/read_hold/$$corner.txt \
	  $(OPENROAD_EXE) -no_splash -no_init -threads 4 -exit scripts/read_hold.tcl > $(OWN)/read_hold/$$corner.log 2>&1 \
	    || status=1; \
	  grep '^read_hold:' $(OWN)/read_hold/$$corner.log || { echo "read_hold: $$corner gave no verdict"; status=1; }; \
	done; \
	exit $$status


# Fill count crossing against the latency bound of each grade, on a sign-off run's extraction
# The 37.5 MHz zone's two and a half rclk cycles and the crossing into the fill count's
# synchronizer must fit in seven dclk cycles of the grade, at every corner, timed with the sign-off
# derates and the grade's dclk uncertainty.
LATENCY_RUN ?= $(READ_HOLD_RUN)
latency-crossing:
	mkdir -p $(OWN)/latency_crossing
	@status=0; \
	for corner in $(READ_HOLD_CORNERS); do \
	  echo "latency-crossing: timing $$corner on $(LATENCY_RUN)"; \
	  ODB=$(LATENCY_RUN)/layout/final.odb SPEF=$(LATENCY_RUN)/parasitics/$$corner.spef \
	  LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib views/sram/$(SRAM)_$$corner.lib" \
	  CORNER=$$corner OUT=$(OWN)/latency_crossing/$$corner.txt \
	  $(OPENROAD_EXE) -no_splash -no_init -threads 4 -exit scripts/latency_crossing.tcl \
	    > $(OWN)/latency_crossing/$$corner.log 2>&1 || status=1; \
	  grep '^latency_crossing:' $(OWN)/latency_crossing/$$corner.log || { echo "latency_crossing: $$corner gave no verdict"; status=1; }; \
	done; \
	exit $$status

# Faults that the latency crossing check must catch, at ss on the same run
latency-crossing-faults:
	sh tests/latency_crossing_faults.sh $(LATENCY_RUN) $(OWN)/latency_crossing_faults
