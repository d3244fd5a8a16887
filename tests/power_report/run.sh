#!/usr/bin/env bash
# Workload power by class, from sign-off's power table and the routed database
#
# Seen to fail with SIGNOFF_RUN pointing at a copy of run R10c whose report.json gives power_mw
# 0.02 mW high ("FAIL: the classes and the stated macro figures sum to 92.3721 mW, report.json
# gives 92.3921 mW", exit status 1). Every run then checks that a power table short of one
# instance and a cut report.json fail too.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${POWER_REPORT_OUT:-$root/build/power_report}")
odb=$(realpath -m "${ODB:-$root/build/vashka_src/results/asap7/vashka_src/base/6_final.odb}")
run=$(realpath -m "${SIGNOFF_RUN:-$root/build/signoff_runs/full}")
limits="$root/signoff/vashka_src.limits.toml"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
openroad="${OPENROAD:-openroad}"
python="${PYTHON:-python3}"
time_limit="${POWER_REPORT_TIMEOUT:-900}"
mkdir -p "$out"

for tool in "$openroad" timeout make "$python"; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

if [ ! -f "$odb" ]; then
  echo "FAIL: the database $odb is not there"
  exit 1
fi
if [ ! -d "$run" ]; then
  echo "FAIL: the sign-off run folder $run is not there"
  exit 1
fi

# Liberty as the flow's configuration lists it. The classes follow from the netlist and the
# cells' timing arcs, which are the same at every corner.
list=$(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  FLOW_HOME="$flow_home" WORK_HOME="$out/flow" print-SLOW_LIB_FILES 2> "$out/libs.log" \
  | sed -n "s/^SLOW_LIB_FILES: //p")
if [ -z "$list" ]; then
  echo "FAIL: the flow configuration gives no SLOW_LIB_FILES"
  exit 1
fi

# Classes of the database
classes="$out/classes.tsv"
rm -f "$classes"
start=$SECONDS
status=0
timeout "$time_limit" env ODB="$odb" LIB_FILES="$list" REPORT="$classes" \
  "$openroad" -threads 2 -no_init -no_splash -exit "$root/scripts/power_classes.tcl" > "$out/classes.log" 2>&1 \
  || status=$?
echo "power_classes.tcl: $((SECONDS - start)) s, status $status, $classes"
if [ "$status" -eq 124 ]; then
  echo "FAIL: the classification timed out after $time_limit s"
  exit 1
fi
if [ "$status" -ne 0 ] || [ ! -s "$classes" ]; then
  echo "FAIL: no classes from $odb (status $status), last lines of $out/classes.log:"
  tail -n 10 "$out/classes.log" | sed 's/^/    /'
  exit 1
fi

report() {
  timeout "$time_limit" "$python" "$root/scripts/power_report.py" --classes "$classes" --run "$1" \
    --limits "$limits" --database "$odb" --out "$2"
}

status=0
report "$run" "$out/power_report.txt" || status=1

# Self-test: a power table short of one measured instance and a cut report.json must both fail
selftest="$out/self_test"
rm -rf "$selftest"
failures=0
expect_fail() {
  local name=$1 folder=$2 log="$selftest/$1.log"
  if report "$folder" "$selftest/$name.txt" > "$log" 2>&1; then
    echo "self-test $name: passed, expected FAIL"
    failures=$((failures + 1))
  elif ! grep -q '^FAIL: ' "$log"; then
    echo "self-test $name: stopped without a FAIL line, last lines of $log:"
    tail -n 5 "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  else
    echo "self-test $name: $(grep -m 1 '^FAIL: ' "$log")"
  fi
}

if [ -f "$run/power/instances.tsv" ] && [ -f "$run/report.json" ]; then
  victim=$(awk -F'\t' 'NR > 1 && $3 == 1 { print $1; exit }' "$classes")
  mkdir -p "$selftest/missing_row/power" "$selftest/cut_report/power"
  awk -F'\t' -v victim="$victim" '$1 != victim' "$run/power/instances.tsv" \
    > "$selftest/missing_row/power/instances.tsv"
  cp "$run/report.json" "$selftest/missing_row/report.json"
  expect_fail missing_row "$selftest/missing_row"

  ln -s "$run/power/instances.tsv" "$selftest/cut_report/power/instances.tsv"
  head -c "$(($(stat -c %s "$run/report.json") / 2))" "$run/report.json" > "$selftest/cut_report/report.json"
  expect_fail cut_report "$selftest/cut_report"
else
  echo "self-test: skipped, the run folder has no power table or report.json"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL: power report self-test, $failures of 2 expectations missed"
  status=1
fi
if [ "$status" -ne 0 ]; then
  echo "FAIL: power report"
  exit 1
fi
echo "PASS: power report"
