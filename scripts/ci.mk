# Continuous integration

CI = build/ci
SIGNOFF_CONFIG = signoff/batiste_fst.toml
SIGNOFF_FAST_CONFIG = signoff/batiste_fst_fast.toml
SIGNOFF_CI_CHECKS = lock,design,bench,coverage,mutants
# Coverage and mutants do not depend on the grade, so the fast configuration runs the rest
SIGNOFF_FAST_CI_CHECKS = lock,design,bench
CI_STEPS = model signoff fullscale-mutants gating flow placed placed-cases equiv early floorplan
CI_AFTER_FLOW = placed placed-cases equiv early floorplan

CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB = $(SRAM_DIR)/$(SRAM)_ss_100C_1v60.lib
PLACED_DB = $(RESULTS)/3_place.odb
PLACED_DEF = $(FLOW_WORK)/$(TOP).placed.def
PLACED_NETLIST = $(CI)/placed/$(TOP).v

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Run every step
# Each step runs in its own make call with its own log, so one failure does not hide the others.
# Steps that read the placed design are not run once the flow has failed.
ci:
	@mkdir -p $(CI)
	@: > $(CI)/summary.tsv
	@total=$(words $(CI_STEPS)); number=0; flow_failed=0; \
	for step in $(CI_STEPS); do \
	  number=$$((number + 1)); \
	  if [ $$flow_failed = 1 ] && [[ " $(CI_AFTER_FLOW) " == *" $$step "* ]]; then \
	    echo "ci: [$$number/$$total] $$step not run, the flow failed"; \
	    printf '%s\tfail\t0\n' $$step >> $(CI)/summary.tsv; \
	    continue; \
	  fi; \
	  echo "ci: [$$number/$$total] $$step, log in $(CI)/$$step.log"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ci-$$step > $(CI)/$$step.log 2>&1; then result=pass; else result=fail; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  printf '%s\t%s\t%s\n' $$step $$result $$seconds >> $(CI)/summary.tsv; \
	  grep -E '^(ci-[a-z-]+|check_placed|check_floorplan|report_placed|signoff|equiv): |^[0-9]+ passed, [0-9]+ failed|: up to date$$|^SIGNOFF ' $(CI)/$$step.log | tail -n 12 | sed 's/^/    /'; \
	  if [ $$result = fail ]; then \
	    echo "    last lines of $(CI)/$$step.log:"; \
	    tail -n 15 $(CI)/$$step.log | sed 's/^/    /'; \
	    if [ $$step = flow ]; then flow_failed=1; fi; \
	  fi; \
	  echo "ci: $$step $$result in $$seconds s"; \
	done; \
	echo "ci: step results"; \
	awk -F'\t' '{ printf "ci:   %-13s %-5s %6d s\n", $$1, $$2, $$3 }' $(CI)/summary.tsv; \
	passed=$$(grep -c $$'\tpass\t' $(CI)/summary.tsv || true); \
	failed=$$(grep -c $$'\tfail\t' $(CI)/summary.tsv || true); \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# Check the model and its vectors
ci-model:
	python3 model/fst_model.py --self-test
	python3 model/make_vectors.py --check

# Sign off the sources
# Only pending items may fail, so the verdict must be PARTIAL with no FAIL line.
# Words: output folder, log file
define signoff_verdict
	@tail -n 1 $(2) | grep -q '^SIGNOFF PARTIAL' || { echo "signoff: the verdict is not PARTIAL"; exit 1; }
	@! grep -E '^FAIL ' $(2) || { echo "signoff: a check failed, see $(1)"; exit 1; }
	@echo "signoff: $$(tail -n 1 $(2))"
endef

ci-signoff:
	mkdir -p $(CI)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/signoff-ci 2>&1 | tee $(CI)/signoff-run.log
	$(call signoff_verdict,build/signoff-ci,$(CI)/signoff-run.log)
	signoff run $(SIGNOFF_FAST_CONFIG) --only $(SIGNOFF_FAST_CI_CHECKS) --out build/signoff-ci-fast 2>&1 \
	  | tee $(CI)/signoff-fast-run.log
	$(call signoff_verdict,build/signoff-ci-fast,$(CI)/signoff-fast-run.log)

# Run the hand mutants of the FULL_SCALE logic
ci-fullscale-mutants:
	$(MAKE) --no-print-directory fullscale-mutants

# Check the clock gates and their mutants
ci-gating:
	$(MAKE) --no-print-directory gating-check
	$(MAKE) --no-print-directory gating-mutants

# Run the flow through placement
ci-flow:
	$(MAKE) --no-print-directory place

# Check the placed design
# The check also writes the placed netlist for the equivalence step.
ci-placed:
	PLACED_DESIGN=$(PLACED_DB) PLACED_SDC=$(FLOW_SDC) SRAM_DIR=$(SRAM_DIR) PLACED_NETLIST=$(PLACED_NETLIST) \
	  $(PNR_RUN) scripts/check_placed.tcl

# Feed the placed check bad inputs
# Each case is made from the placed DEF or the constraints by one edit and must fail its check.
CASES = $(CI)/cases
MOVED_MACRO = u_ingress/u_buffer/u_bank0_lo/u_macro

# Words: case name, design, SDC, check that must fail
define placed_case
	@echo "ci-placed-cases: $(1) must fail $(4)"
	@PLACED_DESIGN=$(2) PLACED_SDC=$(3) SRAM_DIR=$(SRAM_DIR) PLACED_NETLIST= \
	  $(PNR_RUN) scripts/check_placed.tcl > $(CASES)/$(1).log 2>&1; status=$$?; \
	grep -E '^  ' $(CASES)/$(1).log | head -n 4; grep '^check_placed: FAIL' $(CASES)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^check_placed: FAIL $(4):' $(CASES)/$(1).log; then \
	  echo "ci-placed-cases: $(1) fails as it should"; \
	else \
	  echo "ci-placed-cases: $(1) was not caught, see $(CASES)/$(1).log"; exit 1; \
	fi
endef

ci-placed-cases:
	rm -rf $(CASES)
	mkdir -p $(CASES)/misspelt $(CASES)/open
	cp constraints/*.sdc $(CASES)/misspelt/
	sed -i 's/get_ports det_credit\]/get_ports det_credt]/' $(CASES)/misspelt/functional.sdc
	grep -q det_credt $(CASES)/misspelt/functional.sdc
	cp constraints/*.sdc $(CASES)/open/
	sed -i '/set_output_delay.*detector_outputs/d' $(CASES)/open/functional.sdc
	! grep -q 'set_output_delay.*detector_outputs' $(CASES)/open/functional.sdc
	sed -i '/set_output_delay.*tester_outputs/d' $(CASES)/open/flow.sdc
	! grep -q 'set_output_delay.*tester_outputs' $(CASES)/open/flow.sdc
	sed -E 's#^(    - $(MOVED_MACRO) $(SRAM)) \+ FIXED \( [0-9]+ ([0-9]+) \)#\1 + PLACED ( 700001 \2 )#' \
	  $(PLACED_DEF) > $(CASES)/moved_macro.def
	grep -q '$(MOVED_MACRO) $(SRAM) + PLACED' $(CASES)/moved_macro.def
	sed 's/ ( \* vccd1 )//' $(PLACED_DEF) > $(CASES)/floating_vccd1.def
	! grep -q '( \* vccd1 )' $(CASES)/floating_vccd1.def
	$(call placed_case,misspelt_port,$(PLACED_DB),$(CASES)/misspelt/flow.sdc,unmatched_names)
	$(call placed_case,open_outputs,$(PLACED_DB),$(CASES)/open/flow.sdc,unconstrained_endpoints)
	$(call placed_case,moved_macro,$(CASES)/moved_macro.def,$(FLOW_SDC),macros)
	$(call placed_case,floating_vccd1,$(CASES)/floating_vccd1.def,$(FLOW_SDC),supply_pins)

# Prove the placed netlist equal to the RTL
# The checker refuses a path through a link, so it runs in the real folder behind build/.
ci-equiv:
	@test -s $(PLACED_NETLIST) || { echo "equiv: $(PLACED_NETLIST) is missing"; exit 1; }
	work=$$(realpath -m build/equiv); \
	rm -rf $$work && mkdir -p $$work/ref && \
	$(call EQUIV_REF_WRITE,$$work/ref/ref.v,$(CELL_LIB) $(SRAM_LIB),$(RTL)) && \
	$(call EQUIV_JOB,$$work,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(CELL_LIB),$(SRAM_LIB)) && \
	start=$$(date +%s) && \
	( $(call EQUIV_RUN,$$work) ); status=$$?; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	$(call EQUIV_VERDICT,$$work) | sed 's/^.*Verdict/equiv: verdict/' || true; \
	exit $$status

# Sign off the placed design early
ci-early:
	mkdir -p $(CI)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early 2>&1 | tee $(CI)/early-run.log
	$(call signoff_verdict,build/signoff-early,$(CI)/early-run.log)
	signoff run $(SIGNOFF_FAST_CONFIG) --early $(PLACED_DEF) --out build/signoff-early-fast 2>&1 \
	  | tee $(CI)/early-fast-run.log
	$(call signoff_verdict,build/signoff-early-fast,$(CI)/early-fast-run.log)

# Check the floorplan
ci-floorplan:
	$(MAKE) --no-print-directory check
