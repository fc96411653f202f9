# Clock gating checks

GATING_DIR = build/gating
GATING_TOP = fst_gating_bench
GATING_PERIOD = +period_ns=12.698
GATING_RUNS = workload resets_testmode partial
GATING_ARGS_workload = +test=workload +seed=1
GATING_ARGS_resets_testmode = +test=resets,testmode +seed=7
GATING_ARGS_partial = +test=partial +seed=8
GATING_CLOSE := )
GATING_CASES = $(foreach run,$(GATING_RUNS),$(run)$(GATING_CLOSE) args="$(GATING_ARGS_$(run))";;)
GATING_MUTANTS = $(sort $(wildcard bench/mutants/*.patch))
GATING_MUTANT_RUN = workload

.PHONY: gating-check gating-mutants

# Words: folder holding rtl and tb, source list
gating_sources = { echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; echo $(CELL_MODELS)/primitives.v; \
  echo $(CELL_MODELS)/sky130_fd_sc_hd.v; echo $(1)/tb/$(SRAM).v; ls $(1)/rtl/*.sv; \
  echo $(1)/tb/fst_model_pkg.sv; echo $(1)/tb/batiste_fst_tb.sv; \
  echo bench/fst_gating_checker.sv; echo bench/fst_gating_bench.sv; } > $(2)

# Words: source list, plusargs, log file
gating_run = $(call SIM_RUN,$(1),$(GATING_TOP)) $(2) $(GATING_PERIOD) > $(3) 2>&1 \
  && grep -q '^BENCH PASS' $(3) && ! grep -q 'BENCH FAIL' $(3) && grep -q '^GATING PASS' $(3)

# Run the bench with the gating checker on each run
# A run passes only when the bench and the checker both pass. The open fractions of every run
# are gathered in one file.
gating-check:
	rm -rf $(GATING_DIR)/check
	mkdir -p $(GATING_DIR)/check
	$(call gating_sources,.,$(GATING_DIR)/check/bench.f)
	@: > $(GATING_DIR)/fractions.txt; failed=""; \
	for run in $(GATING_RUNS); do \
	  case $$run in $(GATING_CASES) esac; \
	  log=$(GATING_DIR)/check/$$run.log; \
	  echo "gating-check: running $$run ($$args $(GATING_PERIOD))"; \
	  start=$$(date +%s); \
	  if $(call gating_run,$(GATING_DIR)/check/bench.f,$$args,$$log); then result=passes; \
	  else result=fails; failed="$$failed $$run"; fi; \
	  echo "gating-check: $$run $$result in $$(( $$(date +%s) - start )) s"; \
	  grep -E '^(BENCH|GATING) (PASS|FAIL)|GATING ERROR' $$log | head -n 4 | sed 's/^/    /'; \
	  sed -n "s/^GATING \([a-z0-9_]*_open_fraction\) /$$run \1 /p" $$log >> $(GATING_DIR)/fractions.txt; \
	done; \
	awk '{ printf "    %-16s %-30s %s\n", $$1, $$2, $$3 }' $(GATING_DIR)/fractions.txt; \
	if [ -n "$$failed" ]; then echo "gating-check: failed:$$failed, logs in $(GATING_DIR)/check"; exit 1; fi; \
	echo "gating-check: all $(words $(GATING_RUNS)) runs pass, fractions in $(GATING_DIR)/fractions.txt"

# Run the workload on each gating mutant
# The unchanged copy must pass, and the checker must fail on every mutant. A mutant that stops
# the run for another reason is not counted as caught.
gating-mutants:
	rm -rf $(GATING_DIR)/mutants
	@test -n "$(GATING_MUTANTS)" || { echo "gating-mutants: no mutants in bench/mutants"; exit 1; }
	@caught=0; \
	for mutant in clean $(GATING_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  copy=$(GATING_DIR)/mutants/$$name; \
	  mkdir -p $$copy && cp -r rtl tb $$copy/ || exit 1; \
	  if [ $$mutant != clean ]; then \
	    patch -s -d $$copy -p1 --no-backup-if-mismatch < $$mutant || { echo "gating-mutants: $$name does not apply"; exit 1; }; \
	  fi; \
	  $(call gating_sources,$$copy,$$copy/bench.f); \
	  echo "gating-mutants: running $$name"; \
	  start=$$(date +%s); \
	  passed=0; \
	  if $(call gating_run,$$copy/bench.f,$(GATING_ARGS_$(GATING_MUTANT_RUN)),$$copy/run.log); then passed=1; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  bench=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $$copy/run.log); \
	  if [ $$mutant = clean ]; then \
	    [ $$passed = 1 ] || { echo "gating-mutants: the unchanged copy fails, see $$copy/run.log"; exit 1; }; \
	    echo "gating-mutants: unchanged copy passes in $$seconds s"; \
	  elif grep -q '^GATING FAIL' $$copy/run.log; then \
	    caught=$$((caught + 1)); \
	    first=$$(grep -m 1 'GATING ERROR' $$copy/run.log | cut -c1-160); \
	    echo "gating-mutants: $$name caught in $$seconds s, $${bench:-no bench verdict}: $${first:-see $$copy/run.log}"; \
	  else \
	    echo "gating-mutants: $$name not caught by the checker, see $$copy/run.log"; exit 1; \
	  fi; \
	done; \
	echo "gating-mutants: $$caught of $(words $(GATING_MUTANTS)) mutants caught"
