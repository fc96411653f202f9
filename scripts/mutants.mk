# Hand mutants of the FORMAT logic

FORMAT_MUTANTS_DIR = build/format-mutants
FORMAT_MUTANTS = $(sort $(wildcard eco/eco1/mutants/*.patch))
FORMAT_MUTANT_RUN = +test=regs,format +seed=6 +period_ns=12.698
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: format-mutants

# Run the regs and format tests on each mutant
# The unchanged copy must pass and every mutant must fail. The patches were written against the
# release 1.2 sources and apply to the base RTL unchanged, so a patch that no longer applies
# stops the target instead of being counted as caught.
format-mutants:
	rm -rf $(FORMAT_MUTANTS_DIR)
	@test -n "$(FORMAT_MUTANTS)" || { echo "format-mutants: no mutants in eco/eco1/mutants"; exit 1; }
	@caught=0; \
	for mutant in clean $(FORMAT_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  copy=$(FORMAT_MUTANTS_DIR)/$$name; \
	  mkdir -p $$copy && cp -r rtl tb $$copy/ || exit 1; \
	  if [ $$mutant != clean ]; then \
	    patch -s -d $$copy -p1 < $$mutant || { echo "format-mutants: $$name does not apply"; exit 1; }; \
	  fi; \
	  { echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; echo $(CELL_MODELS)/primitives.v; \
	    echo $(CELL_MODELS)/sky130_fd_sc_hd.v; echo $$copy/tb/$(SRAM).v; ls $$copy/rtl/*.sv; \
	    echo $$copy/tb/fst_model_pkg.sv; echo $$copy/tb/batiste_fst_tb.sv; } > $$copy/bench.f; \
	  echo "format-mutants: running $$name"; \
	  passed=0; \
	  if $(call SIM_RUN,$$copy/bench.f,batiste_fst_tb) $(FORMAT_MUTANT_RUN) > $$copy/run.log 2>&1 \
	    && grep -q '^BENCH PASS' $$copy/run.log && ! grep -q 'BENCH FAIL' $$copy/run.log; then passed=1; fi; \
	  if [ $$mutant = clean ]; then \
	    [ $$passed = 1 ] || { echo "format-mutants: the unchanged copy fails, see $$copy/run.log"; exit 1; }; \
	    echo "format-mutants: unchanged copy passes"; \
	  elif [ $$passed = 1 ]; then \
	    echo "format-mutants: $$name survives, see $$copy/run.log"; exit 1; \
	  else \
	    caught=$$((caught + 1)); \
	    first=$$(grep -m 1 -E 'ERROR|BENCH FAIL' $$copy/run.log | cut -c1-100); \
	    echo "format-mutants: $$name caught: $${first:-run failed, see $$copy/run.log}"; \
	  fi; \
	done; \
	echo "format-mutants: $$caught of $(words $(FORMAT_MUTANTS)) mutants caught"

# Hand mutants of the FULL_SCALE logic

FULLSCALE_MUTANTS_DIR = build/fullscale-mutants
FULLSCALE_MUTANTS = $(sort $(wildcard tests/mutants/fullscale/*.patch))
FULLSCALE_MUTANT_RUN = +test=regs,format,fullscale +seed=6 +period_ns=12.698

.PHONY: fullscale-mutants

# Run the regs, format and fullscale tests on each mutant
# The unchanged copy must pass and every mutant must fail. The patches are release 2.1's, with the
# six on the event flops written again for release 4.2's output stage, and each applies to the
# base RTL unchanged, so a patch that no longer applies stops the target instead of being counted
# as caught.
fullscale-mutants:
	rm -rf $(FULLSCALE_MUTANTS_DIR)
	@test -n "$(FULLSCALE_MUTANTS)" || { echo "fullscale-mutants: no mutants in tests/mutants/fullscale"; exit 1; }
	@caught=0; \
	for mutant in clean $(FULLSCALE_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  copy=$(FULLSCALE_MUTANTS_DIR)/$$name; \
	  mkdir -p $$copy && cp -r rtl tb $$copy/ || exit 1; \
	  if [ $$mutant != clean ]; then \
	    patch -s -d $$copy -p1 --no-backup-if-mismatch < $$mutant || { echo "fullscale-mutants: $$name does not apply"; exit 1; }; \
	  fi; \
	  { echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; echo $(CELL_MODELS)/primitives.v; \
	    echo $(CELL_MODELS)/sky130_fd_sc_hd.v; echo $$copy/tb/$(SRAM).v; ls $$copy/rtl/*.sv; \
	    echo $$copy/tb/fst_model_pkg.sv; echo $$copy/tb/batiste_fst_tb.sv; } > $$copy/bench.f; \
	  echo "fullscale-mutants: running $$name"; \
	  passed=0; \
	  if $(call SIM_RUN,$$copy/bench.f,batiste_fst_tb) $(FULLSCALE_MUTANT_RUN) > $$copy/run.log 2>&1 \
	    && grep -q '^BENCH PASS' $$copy/run.log && ! grep -q 'BENCH FAIL' $$copy/run.log; then passed=1; fi; \
	  if [ $$mutant = clean ]; then \
	    [ $$passed = 1 ] || { echo "fullscale-mutants: the unchanged copy fails, see $$copy/run.log"; exit 1; }; \
	    echo "fullscale-mutants: unchanged copy passes"; \
	  elif [ $$passed = 1 ]; then \
	    echo "fullscale-mutants: $$name survives, see $$copy/run.log"; exit 1; \
	  else \
	    caught=$$((caught + 1)); \
	    first=$$(grep -m 1 -E 'ERROR|BENCH FAIL' $$copy/run.log | cut -c1-100); \
	    echo "fullscale-mutants: $$name caught: $${first:-run failed, see $$copy/run.log}"; \
	  fi; \
	done; \
	echo "fullscale-mutants: $$caught of $(words $(FULLSCALE_MUTANTS)) mutants caught"
