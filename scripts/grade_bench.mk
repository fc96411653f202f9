# Speed grade bench

GRADE_BENCH_DIR = build/grade-bench
GRADE_BENCH_TOP = fst_grade_bench
GRADE_BENCH_ARGS = +period_ns=11.544 +rclk_fast_ns=12.121

# The simulator starts build threads beyond the count that SIM_RUN asks for, so every run is
# pinned to four CPUs.
GRADE_BENCH_CPUS ?= 0-3

# Name each run of design.json after its tests
GRADE_BENCH_RUNS = python3 -c 'import json, re; \
  [print(re.search(r"\+test=(\S+)", args).group(1).replace(",", "_"), args, sep="\t") \
   for args in json.load(open("design.json"))["bench"]["plusargs"]]'

# Severity messages and failed assertions in the usual formats of simulators
GRADE_BENCH_ERRORS = ^(%|\*\* )?(error|fatal)\b|assertion (failed|error)

.PHONY: grade-bench

# Run the locked bench at the fast grade
# A run passes when the simulator exits with 0, the last line of its log is BENCH PASS and no line
# of the log or of its messages reports a failure. The testbench's own latency line names the
# fastest zone 75 MHz whatever its period, so the zones in the summary come from the wrapper.
grade-bench:
	rm -rf $(GRADE_BENCH_DIR)
	mkdir -p $(GRADE_BENCH_DIR)
	{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; echo $(CELL_MODELS)/primitives.v; \
	  echo $(CELL_MODELS)/sky130_fd_sc_hd.v; echo tb/$(SRAM).v; ls rtl/*.sv; \
	  echo tb/fst_model_pkg.sv; echo tb/batiste_fst_tb.sv; echo bench/fst_grade_bench.sv; } > $(GRADE_BENCH_DIR)/bench.f
	$(GRADE_BENCH_RUNS) > $(GRADE_BENCH_DIR)/runs.tsv
	@: > $(GRADE_BENCH_DIR)/results.tsv; \
	total=$$(wc -l < $(GRADE_BENCH_DIR)/runs.tsv); number=0; \
	while IFS=$$'\t' read -r -u 3 run args; do \
	  number=$$((number + 1)); \
	  log=$(GRADE_BENCH_DIR)/$$run.log; \
	  messages=$(GRADE_BENCH_DIR)/$$run.stderr; \
	  echo "grade-bench: [$$number/$$total] $$run ($$args $(GRADE_BENCH_ARGS))"; \
	  start=$$(date +%s); \
	  status=0; \
	  taskset -c $(GRADE_BENCH_CPUS) $(call SIM_RUN,$(GRADE_BENCH_DIR)/bench.f,$(GRADE_BENCH_TOP)) \
	    $$args $(GRADE_BENCH_ARGS) < /dev/null > $$log 2> $$messages || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  last=$$(tail -n 1 $$log); \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log \
	    && ! grep -Eiq '$(GRADE_BENCH_ERRORS)' $$log $$messages; then result=pass; else result=fail; fi; \
	  printf '%s\t%s\t%s\t%s\t%s\n' $$run $$result $$status $$seconds "$$last" >> $(GRADE_BENCH_DIR)/results.tsv; \
	  { grep -m 1 -E '^\[[0-9]+\] GRADE first' $$log; grep -E '^\[[0-9]+\] GRADE rclk .* set to' $$log | tail -n 1; \
	    grep -E 'BENCH FAIL' $$log | head -n 2; } | cut -c1-200 | sed 's/^/    /'; \
	  echo "grade-bench: $$run $$result in $$seconds s, exit $$status, last line: $$last"; \
	done 3< $(GRADE_BENCH_DIR)/runs.tsv; \
	echo "grade-bench: results at dclk 11.544 ns and rclk 12.121 ns"; \
	awk -F'\t' '{ printf "    %-24s %-5s %4d s  %s\n", $$1, $$2, $$4, substr($$5, 1, 120) }' $(GRADE_BENCH_DIR)/results.tsv; \
	echo "grade-bench: workload latency by rclk zone, from $(GRADE_BENCH_DIR)/workload.log"; \
	sed -n 's/^\[[0-9]*\] GRADE latency window [0-9]* at rclk \([0-9.]*\) ns (\([0-9.]*\) MHz).*: \([0-9]*\) dclk cycles$$/\2 \1 \3/p' \
	  $(GRADE_BENCH_DIR)/workload.log | awk '{ key = $$1 " MHz (" $$2 " ns)"; if (!(key in cycles)) order[++zones] = key; \
	    cycles[key] = cycles[key] " " $$3; if ($$3 > worst[key]) worst[key] = $$3 } \
	  END { for (z = 1; z <= zones; z++) printf "    latency at %s: worst %d dclk cycles, by offset%s\n", order[z], worst[order[z]], cycles[order[z]] }'; \
	grep -E '^\[[0-9]+\] worst latency|^FIGURE latency' $(GRADE_BENCH_DIR)/workload.log | sed 's/^/    testbench: /'; \
	passed=$$(grep -c $$'\tpass\t' $(GRADE_BENCH_DIR)/results.tsv || true); \
	echo "grade-bench: $$passed of $$total runs pass, logs in $(GRADE_BENCH_DIR)"; \
	[ $$total -gt 0 ] && [ $$passed = $$total ]
