#!/bin/sh
# Netlist against netlist

set -eu

# Read arguments
# Words: work folder (a real path), golden netlist, candidate netlist, cell Liberty, SRAM Liberty.
# JOB_CLOCKS, JOB_CONSTANTS (name=value), JOB_REMOVED_PORTS, JOB_BUDGET_S and JOB_THREADS come
# from the environment.
folder=$1
golden=$2
candidate=$3
cell_lib=$4
sram_lib=$5
for input in "$golden" "$candidate" "$cell_lib" "$sram_lib"; do
  if [ ! -s "$input" ]; then
    echo "equivalence: $input is missing"
    exit 1
  fi
done
case "$folder" in
  /*) ;;
  *) echo "equivalence: the work folder $folder is not an absolute path"; exit 1 ;;
esac

# Copy the inputs one folder down
rm -rf "$folder"
mkdir -p "$folder/in"
cp "$cell_lib" "$folder/in/cells.lib"
cp "$sram_lib" "$folder/in/sram.lib"

# Take the removed ports off both netlists
for side in golden candidate; do
  eval source=\$$side
  PORTS="${JOB_REMOVED_PORTS:-}" perl -0777 -pe '
    for my $port (split " ", $ENV{PORTS}) {
      s/^(module\s+\w+\s*\()(.*?)\);/
        my ($head, $list) = ($1, $2);
        my @kept = grep { !m{^\s*\Q$port\E\s*$}s } split(m{,}, $list);
        $head . join(",", @kept) . ");"/mse;
      s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)\Q$port\E\s*;/$1wire$2$port;/mg;
    }
  ' "$source" > "$folder/in/$side.v"
done

# Compare register by register
options=""
for clock in $JOB_CLOCKS; do
  options="$options --clock $clock"
done
for constant in ${JOB_CONSTANTS:-}; do
  options="$options --const $constant"
done
cd "$folder"
status=0
eqcheck in/golden.v in/candidate.v --top batiste_fst --lib in/cells.lib --lib in/sram.lib --paired $options \
  --report report.json --log eqcheck.log --threads "${JOB_THREADS:-4}" --wall "${JOB_BUDGET_S:-1800}" \
  > run.log 2>&1 || status=$?
grep -E '^(EQUIVALENT|NOT-EQUIVALENT|INCONCLUSIVE|REFUSED)|^  (golden|candidate|diagnosis|first difference)' run.log || true

# List the points that differ
# The diagnosis sweeps every compare point, outputs included, while the list of differences
# holds only the first trace. A sweep that is missing, left points undecided or was cut short
# is reported as incomplete.
if [ -s report.json ]; then
  python3 - report.json <<'END'
import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report.get("comparison") or {}
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
points = [entry["golden"] for entry in comparison.get("differences") or []]
points += [entry["golden"] for entry in failing]
for point in sorted(set(points)):
    print(f"equivalence: point {point}")
if report.get("exit_code") == 1 and (not diagnosis or diagnosis.get("undecided", 1) or diagnosis.get("failing_found", 0) > len(failing)):
    print(f"equivalence: points incomplete, {diagnosis.get('undecided', 'unknown')} undecided")
END
fi
echo "equivalence: exit $status"
exit $status
