# Clock gating checks

GATING_DIR = build/gating
GATING_TOP = fst_gating_bench
GATING_PERIOD = +period_ns=12.698
GATING_RUNS = workload resets_testmode partial fullscale_resets reset_sides flush scan_shift rclk_stop dclk_stop
GATING_ARGS_workload = +test=workload +seed=1
GATING_ARGS_resets_testmode = +test=resets,testmode +seed=7
GATING_ARGS_partial = +test=partial +seed=8
GATING_ARGS_fullscale_resets = +test=fullscale +seed=1 +reset_cases
GATING_ARGS_reset_sides = +case=resets
GATING_ARGS_flush = +case=flush
GATING_ARGS_scan_shift = +test=partial +seed=8 +scan_after_ns=29500
GATING_ARGS_rclk_stop = +test=workload +seed=1 +rclk_stop_after_ns=27000
GATING_ARGS_dclk_stop = +case=dclk_stop

# The shift starts in the last drain of the partial test, because it reloads every register behind
# a clock gate and so must follow the last check of the stream.

# Flushes and resets in selected cycles run in a bench of their own around the block. No test of
# the testbench flushes while words are written and read, and it pulses its resets in the time step
# of a dclk edge, so none of them falls inside a selected read cycle.
GATING_TOP_reset_sides = fst_traffic_bench
GATING_TOP_flush = fst_traffic_bench
GATING_TOP_dclk_stop = fst_traffic_bench

# Runs that must also print SCENARIO PASS
GATING_SCENARIO_RUNS = fullscale_resets reset_sides flush scan_shift rclk_stop dclk_stop

GATING_CLOSE := )
GATING_CASES = $(foreach run,$(GATING_RUNS),$(run)$(GATING_CLOSE) args="$(GATING_ARGS_$(run))"; \
  top=$(or $(GATING_TOP_$(run)),$(GATING_TOP)); scenario=$(if $(filter $(run),$(GATING_SCENARIO_RUNS)),1,0);;)

# Mutants run the workload unless named here
GATING_MUTANTS = $(sort $(wildcard bench/mutants/*.patch))
GATING_MUTANT_RUN = workload
GATING_MUTANT_RUN_sram_scan_select_kept = scan_shift
GATING_MUTANT_RUN_sram_write_trail_reset_cleared = reset_sides
GATING_MUTANT_RUN_read_register_late = partial
GATING_MUTANT_CASES = $(foreach mutant,clean $(basename $(notdir $(GATING_MUTANTS))),$(mutant)$(GATING_CLOSE) \
  run=$(or $(GATING_MUTANT_RUN_$(mutant)),$(GATING_MUTANT_RUN));;)

# Mutants that the scoreboard must catch instead of the checker
# A late read register keeps its clock gate, so only the read data, unknown
# after the port's trailing edge, shows it. The partial test reads single
# words, each followed by a trailing edge.
GATING_BENCH_MUTANTS = read_register_late

.PHONY: gating-check gating-mutants

# Macro model
# The testbench's model keeps the read data over deselected edges. This copy
# makes it unknown at every rising edge, as the kit's model does.
GATING_SRAM_MODEL = bench/fst_sram_model.v

# Words: folder holding rtl and tb, source list
gating_sources = { echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; echo $(CELL_MODELS)/primitives.v; \
  echo $(CELL_MODELS)/sky130_fd_sc_hd.v; echo $(GATING_SRAM_MODEL); ls $(1)/rtl/*.sv; \
  echo $(1)/tb/fst_model_pkg.sv; echo $(1)/tb/batiste_fst_tb.sv; \
  echo bench/fst_gating_checker.sv; echo bench/fst_gating_bench.sv; echo bench/fst_traffic_bench.sv; } > $(2)

# Words: source list, top module, plusargs, log file, 1 when the run must print SCENARIO PASS
gating_run = $(call SIM_RUN,$(1),$(2)) $(3) $(GATING_PERIOD) > $(4) 2>&1 \
  && grep -q '^BENCH PASS' $(4) && ! grep -q 'BENCH FAIL' $(4) && grep -q '^GATING PASS' $(4) \
  && ! grep -q '^SCENARIO FAIL' $(4) && { [ "$(5)" != 1 ] || grep -q '^SCENARIO PASS' $(4); }

# Run the bench with the gating checker on each run
# A run passes only when the bench and the checker both pass, and a run with a scenario only when
# the scenario passes too. The fractions of every run are gathered in one file.
gating-check:
	rm -rf $(GATING_DIR)/check
	mkdir -p $(GATING_DIR)/check
	$(call gating_sources,.,$(GATING_DIR)/check/bench.f)
	@: > $(GATING_DIR)/fractions.txt; failed=""; \
	for run in $(GATING_RUNS); do \
	  case $$run in $(GATING_CASES) esac; \
	  log=$(GATING_DIR)/check/$$run.log; \
	  echo "gating-check: running $$run ($$top $$args $(GATING_PERIOD))"; \
	  start=$$(date +%s); \
	  if $(call gating_run,$(GATING_DIR)/check/bench.f,$$top,$$args,$$log,$$scenario); then result=passes; \
	  else result=fails; failed="$$failed $$run"; fi; \
	  echo "gating-check: $$run $$result in $$(( $$(date +%s) - start )) s"; \
	  grep -E '^(BENCH|GATING|SCENARIO) (PASS|FAIL)|(GATING|SCENARIO) ERROR|^SCENARIO [a-z_]+ |SCENARIO (scan shift done|rclk running)|^GATING held_word_line' \
	    $$log | head -n 8 | cut -c1-220 | sed 's/^/    /'; \
	  sed -n "s/^GATING \([a-z0-9_]*_fraction\) /$$run \1 /p" $$log >> $(GATING_DIR)/fractions.txt; \
	done; \
	awk '{ printf "    %-16s %-32s %s\n", $$1, $$2, $$3 }' $(GATING_DIR)/fractions.txt; \
	if [ -n "$$failed" ]; then echo "gating-check: failed:$$failed, logs in $(GATING_DIR)/check"; exit 1; fi; \
	echo "gating-check: all $(words $(GATING_RUNS)) runs pass, fractions in $(GATING_DIR)/fractions.txt"

# Run each gating mutant
# The unchanged copy must pass every run that a mutant uses, and the checker must fail on every
# mutant, or the scoreboard's data check on a mutant listed for it. A mutant that stops the run
# for another reason is not counted as caught.
gating-mutants:
	rm -rf $(GATING_DIR)/mutants
	@test -n "$(GATING_MUTANTS)" || { echo "gating-mutants: no mutants in bench/mutants"; exit 1; }
	@caught=0; \
	clean_runs=$$(echo $(GATING_MUTANT_RUN) $(foreach mutant,$(basename $(notdir $(GATING_MUTANTS))),$(GATING_MUTANT_RUN_$(mutant))) \
	  | tr ' ' '\n' | sort -u); \
	for mutant in clean $(GATING_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  copy=$(GATING_DIR)/mutants/$$name; \
	  mkdir -p $$copy && cp -r rtl tb $$copy/ || exit 1; \
	  if [ $$mutant != clean ]; then \
	    patch -s -d $$copy -p1 --no-backup-if-mismatch < $$mutant || { echo "gating-mutants: $$name does not apply"; exit 1; }; \
	  fi; \
	  $(call gating_sources,$$copy,$$copy/bench.f); \
	  case $$name in $(GATING_MUTANT_CASES) esac; \
	  runs=$$run; \
	  [ $$mutant = clean ] && runs="$$clean_runs"; \
	  for run in $$runs; do \
	    case $$run in $(GATING_CASES) esac; \
	    log=$$copy/$$run.log; \
	    echo "gating-mutants: running $$name on $$run"; \
	    start=$$(date +%s); \
	    passed=0; \
	    if $(call gating_run,$$copy/bench.f,$$top,$$args,$$log,$$scenario); then passed=1; fi; \
	    seconds=$$(( $$(date +%s) - start )); \
	    bench=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $$log); \
	    if [ $$mutant = clean ]; then \
	      [ $$passed = 1 ] || { echo "gating-mutants: the unchanged copy fails $$run, see $$log"; exit 1; }; \
	      echo "gating-mutants: unchanged copy passes $$run in $$seconds s"; \
	    elif case " $(GATING_BENCH_MUTANTS) " in *" $$name "*) true;; *) false;; esac; then \
	      if grep -q '^BENCH FAIL' $$log && grep -q 'ERROR lane' $$log; then \
	        caught=$$((caught + 1)); \
	        echo "gating-mutants: $$name caught by the scoreboard on $$run in $$seconds s, $$bench"; \
	        echo "    $$(grep -m 1 'ERROR lane' $$log | cut -c1-160)"; \
	        grep -m 1 -E '^GATING (PASS|FAIL)' $$log | cut -c1-160 | sed 's/^/    /'; \
	      else \
	        echo "gating-mutants: $$name not caught by the scoreboard on $$run, see $$log"; exit 1; \
	      fi; \
	    elif grep -q '^GATING FAIL' $$log; then \
	      caught=$$((caught + 1)); \
	      first=$$(grep -m 1 'GATING ERROR' $$log | cut -c1-160); \
	      rules=$$(sed -n 's/^GATING FAIL [0-9]* errors (\([^)]*\)).*/\1/p' $$log); \
	      echo "gating-mutants: $$name caught on $$run in $$seconds s, $${bench:-no bench verdict}, errors by rule: $$rules"; \
	      echo "    $${first:-see $$log}"; \
	    else \
	      echo "gating-mutants: $$name not caught by the checker on $$run, see $$log"; exit 1; \
	    fi; \
	  done; \
	done; \
	echo "gating-mutants: $$caught of $(words $(GATING_MUTANTS)) mutants caught"
