#!/bin/sh
# Latency crossing faults

# Usage: tests/latency_crossing_faults.sh RUN WORK
# RUN is a sign-off run's folder (layout/final.odb, parasitics/*.spef), WORK a scratch folder.
set -u
run=$1
work=$2
corner=ss_100C_1v60
spef=$run/parasitics/$corner.spef
failed=0

# Run the check on one corner and expect a failure with a given line
expect() {
  name=$1
  pattern=$2
  folder=$3
  shift 3
  echo "latency_crossing_faults: $name"
  if env "$@" make --no-print-directory latency-crossing LATENCY_RUN="$folder" OWN="$work/$name" \
       READ_HOLD_CORNERS=$corner > "$work/$name.log" 2>&1; then
    echo "latency_crossing_faults: $name passed the check"
    failed=$((failed + 1))
  elif ! grep -q "$pattern" "$work/$name.log"; then
    echo "latency_crossing_faults: $name failed without '$pattern'"
    failed=$((failed + 1))
  else
    grep "$pattern" "$work/$name.log" | head -1
  fi
}

rm -rf "$work"
mkdir -p "$work/no_extraction/layout" "$work/short_extraction/layout" "$work/short_extraction/parasitics"
test -f "$run/layout/final.odb" && test -f "$spef" || { echo "latency_crossing_faults: no sign-off run in $run"; exit 1; }

# Tighten both budgets past the standard grade's margin
expect budget_cut "$corner standard fill count .*: fail" "$run" LATENCY_BUDGET_CUT_NS=24.0

# Give a budget cut that is not a number
expect unparsed_cut "error, LATENCY_BUDGET_CUT_NS is not a figure" "$run" LATENCY_BUDGET_CUT_NS=8,0

# Leave out the extraction
ln -s "$(realpath "$run/layout/final.odb")" "$work/no_extraction/layout/final.odb"
expect no_extraction "error, missing input" "$work/no_extraction"

# End the extraction after its first net, so that it still reads
ln -s "$(realpath "$run/layout/final.odb")" "$work/short_extraction/layout/final.odb"
awk '/^\*D_NET/ { nets++ } nets < 2' "$spef" > "$work/short_extraction/parasitics/$corner.spef"
expect short_extraction "has no parasitics" "$work/short_extraction"

# Report
if [ $failed -ne 0 ]; then
  echo "latency_crossing_faults: $failed of 4 faults not caught"
  exit 1
fi
echo "latency_crossing_faults: 4 of 4 faults caught"
