#!/usr/bin/env bash
# Clock insertion delay, skew and crossing alignment of a routed database, both modes at the
# slow and fast corners
#
# With --self-test it runs the slow corner seven times and passes only if each run gives the
# expected verdict: every limit loosened to 1000 ps (PASS), then the clk_f insertion limit at
# 10 ps and the crossing skew limit at 1 ps (FAIL on exactly those), the shift mode with the
# scan_clk skew limit at 1 ps (FAIL on exactly that), a database that is not there, limits
# replaced outside the self-test and a 5 s time-out (FAIL).
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${CLOCK_REPORT_OUT:-$root/build/clock_report}"
odb=$(realpath -m "${ODB:-$root/build/vashka_src/results/asap7/vashka_src/base/6_final.odb}")
spef=$(realpath -m "${SPEF:-$(dirname "$odb")/6_final.spef}")
declare -A sdcs=([func]="$root/constraints/vashka_src_func.sdc" [shift]="$root/constraints/vashka_src_shift.sdc")
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
openroad="${OPENROAD:-openroad}"
time_limit="${CLOCK_REPORT_TIMEOUT:-900}"
mkdir -p "$out"

# Limits are replaced only by the self-test below, never from the caller's environment
unset CLOCK_REPORT_LIMITS CLOCK_REPORT_SELF_TEST

for tool in "$openroad" timeout make; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done
if [ ! -f "$flow_home/Makefile" ]; then
  echo "FAIL: no flow Makefile in $flow_home"
  exit 1
fi

# Liberty of each corner, as the flow's configuration lists it
declare -A libs
for corner in slow fast; do
  variable="${corner^^}_LIB_FILES"
  list=$(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    FLOW_HOME="$flow_home" WORK_HOME="$out/flow" "print-$variable" 2> "$out/libs_$corner.log" \
    | sed -n "s/^$variable: //p")
  if [ -z "$list" ]; then
    echo "FAIL: the flow configuration gives no $variable"
    exit 1
  fi
  libs[$corner]=$list
done

# One corner and mode per session: with both corners loaded, the latency of a divided clock
# mixes them. Arguments: mode, corner, report file, then NAME=value settings for the session.
run_corner() {
  local mode=$1 corner=$2 report=$3
  shift 3
  local log="${report%.rpt}.log" status=0
  rm -f "$report"
  timeout "$time_limit" env ODB="$odb" SPEF="$spef" SDC="${sdcs[$mode]}" MODE="$mode" CORNER="$corner" \
    LIB_FILES="${libs[$corner]}" REPORT="$report" "$@" \
    "$openroad" -threads 2 -no_init -no_splash -exit "$root/scripts/clock_report.tcl" > "$log" 2>&1 \
    || status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL: the $corner corner, $mode mode, timed out after $time_limit s"
    return 1
  fi
  local verdict
  verdict=$(tail -n 1 "$report" 2> /dev/null)
  if [ "$status" -eq 0 ] && [ "$verdict" = "result PASS" ]; then
    return 0
  fi
  if [ "$verdict" != "result FAIL" ]; then
    echo "FAIL: the $corner corner, $mode mode, gave no verdict (status $status), last lines of $log:"
    tail -n 10 "$log" | sed 's/^/    /'
  fi
  return 1
}

checks() {
  sed -n '/^Checks at/,$p' "$1"
}

if [ "${1:-}" != "--self-test" ]; then
  status=0
  for mode in func shift; do
    for corner in slow fast; do
      report="$out/clock_report_${mode}_$corner.rpt"
      start=$SECONDS
      run_corner "$mode" "$corner" "$report" || status=1
      echo "$mode mode, $corner corner, $((SECONDS - start)) s, report $report"
      [ -f "$report" ] && checks "$report"
      echo
    done
  done
  if [ "$status" -ne 0 ]; then
    echo "FAIL: clock report"
    exit 1
  fi
  echo "PASS: clock report"
  exit 0
fi

# Self-test on the slow corner
selftest="$out/self_test"
mkdir -p "$selftest"
failures=0
expect() {
  local name=$1 expected=$2 got=$3
  if [ "$expected" = "$got" ]; then
    echo "self-test $name: $got as expected"
  else
    echo "self-test $name: expected $expected, got $got"
    failures=$((failures + 1))
  fi
}

loose="insertion_clk_f=1000 insertion_clk_h=1000 insertion_clk_q=1000 skew=1000 crossing_skew=1000"
loose="$loose skew_scan_clk=1000 crossing_after_min=-1000 crossing_after_max=1000 lead_min=-1000 lead_max=1000"
report="$selftest/loose.rpt"
run_corner func slow "$report" CLOCK_REPORT_SELF_TEST=1 CLOCK_REPORT_LIMITS="$loose" && got=PASS || got=FAIL
expect "loosened limits" PASS "$got"
[ -f "$report" ] && checks "$report"

report="$selftest/tight.rpt"
run_corner func slow "$report" CLOCK_REPORT_SELF_TEST=1 \
  CLOCK_REPORT_LIMITS="$loose insertion_clk_f=10 crossing_skew=1" && got=PASS || got=FAIL
expect "tightened limits" FAIL "$got"
[ -f "$report" ] && checks "$report"
if ! grep -q '^FAIL  insertion delay clk_f' "$report" 2> /dev/null || ! grep -q '^FAIL  crossing skew' "$report" \
  || grep '^FAIL' "$report" | grep -v -q -e '^FAIL  insertion delay clk_f' -e '^FAIL  crossing skew'; then
  echo "self-test tightened limits: expected FAIL on the clk_f insertion and the crossing skew only"
  failures=$((failures + 1))
fi

report="$selftest/shift_tight.rpt"
run_corner shift slow "$report" CLOCK_REPORT_SELF_TEST=1 CLOCK_REPORT_LIMITS="skew_scan_clk=1" \
  && got=PASS || got=FAIL
expect "shift mode, tightened scan_clk skew" FAIL "$got"
[ -f "$report" ] && checks "$report"
if ! grep -q '^FAIL  skew scan_clk' "$report" 2> /dev/null \
  || grep '^FAIL' "$report" | grep -v -q '^FAIL  skew scan_clk'; then
  echo "self-test shift mode: expected FAIL on the scan_clk skew only"
  failures=$((failures + 1))
fi

saved_odb=$odb
odb="$selftest/missing.odb"
run_corner func slow "$selftest/missing.rpt" && got=PASS || got=FAIL
expect "missing database" FAIL "$got"
odb=$saved_odb

run_corner func slow "$selftest/refused.rpt" CLOCK_REPORT_LIMITS="skew=200" && got=PASS || got=FAIL
expect "limits replaced outside the self-test" FAIL "$got"

saved_limit=$time_limit
time_limit=5
run_corner func slow "$selftest/timeout.rpt" && got=PASS || got=FAIL
expect "5 s time-out" FAIL "$got"
time_limit=$saved_limit

if [ "$failures" -ne 0 ]; then
  echo "FAIL: clock report self-test, $failures of 7 expectations missed"
  exit 1
fi
echo "PASS: clock report self-test"
