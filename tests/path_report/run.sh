#!/usr/bin/env bash
# Worst paths of each group and the hold buffer breakdown of a routed database
#
# Seen to fail with ODB pointing at a file that is not there ("FAIL: the database ... or its
# parasitics ... are not there", exit status 1). scripts/hold_buffer_report.py was seen to fail on
# a copy of the flow logs with the tree step's hold repair lines cut out ("FAIL: .../4_1_cts.log
# has no hold repair", exit status 1). The run was seen to fail before its first session with
# FLOW_LOGS at a copy of the release 1.1 logs that also holds 5_5_hold_func_slow.log ("FAIL: the
# logs in ... match neither flow: ...", exit status 1).
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${PATH_REPORT_OUT:-$root/build/path_report}"
odb=$(realpath -m "${ODB:-$root/build/vashka_src/results/asap7/vashka_src/base/6_final.odb}")
spef=$(realpath -m "${SPEF:-$(dirname "$odb")/6_final.spef}")
logs=$(realpath -m "${FLOW_LOGS:-$root/build/vashka_src/logs/asap7/vashka_src/base}")
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
openroad="${OPENROAD:-openroad}"
time_limit="${PATH_REPORT_TIMEOUT:-900}"
# Another release's constraints, for a baseline on its own database
constraints=$(realpath -m "${PATH_REPORT_SDC_DIR:-$root/constraints}")
mkdir -p "$out"

for tool in "$openroad" timeout make python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

if [ ! -f "$odb" ] || [ ! -f "$spef" ]; then
  echo "FAIL: the database $odb or its parasitics $spef are not there"
  exit 1
fi

# Flow of the log folder, and the databases whose hold buffer names its report needs
databases=$(python3 "$root/scripts/hold_buffer_report.py" --logs "$logs" --databases) || {
  echo "$databases"
  exit 1
}
echo "hold buffer names from: $databases"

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

# One mode and one corner per session: with both corners loaded, the latency of a divided clock
# mixes them. Arguments: script, mode, corner, report file.
session() {
  local script=$1 mode=$2 corner=$3 report=$4
  local log="${report%.*}.log" status=0 start=$SECONDS
  rm -f "$report"
  timeout "$time_limit" env ODB="$odb" SPEF="$spef" SDC="$constraints/vashka_src_$mode.sdc" \
    MODE="$mode" CORNER="$corner" LIB_FILES="${libs[$corner]}" REPORT="$report" \
    "$openroad" -threads 2 -no_init -no_splash -exit "$root/scripts/$script" > "$log" 2>&1 \
    || status=$?
  echo "$script, $mode mode, $corner corner: $((SECONDS - start)) s, status $status, $report"
  if [ "$status" -eq 124 ]; then
    echo "FAIL: the $mode mode at the $corner corner timed out after $time_limit s"
    return 1
  fi
  if [ "$status" -ne 0 ] || [ ! -s "$report" ]; then
    echo "FAIL: the $mode mode at the $corner corner gave no report (status $status), last lines of $log:"
    tail -n 10 "$log" | sed 's/^/    /'
    return 1
  fi
}

status=0
for mode in func shift; do
  for corner in slow fast; do
    session path_report.tcl $mode $corner "$out/paths_${mode}_$corner.rpt" || status=1
    session hold_buffer_report.tcl $mode $corner "$out/hold_buffers_${mode}_$corner.txt" || status=1
  done
done

# Hold buffers of the database after each repair step, by name
for step in $databases; do
  names="$out/hold_names_$step.txt"
  database="$(dirname "$odb")/$step.odb"
  [ "$step" = 6_final ] && database=$odb
  rm -f "$names"
  timeout "$time_limit" env ODB="$database" MODE=names REPORT="$names" \
    "$openroad" -threads 2 -no_init -no_splash -exit "$root/scripts/hold_buffer_report.tcl" > "${names%.txt}.log" 2>&1
  if [ ! -s "$names" ]; then
    echo "FAIL: no hold buffer list from $database, last lines of ${names%.txt}.log:"
    tail -n 5 "${names%.txt}.log" | sed 's/^/    /'
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  python3 "$root/scripts/hold_buffer_report.py" --dumps "$out" --logs "$logs" > "$out/hold_buffers.rpt" \
    || status=1
  cat "$out/hold_buffers.rpt"
fi
for report in "$out"/paths_*.rpt; do
  [ -f "$report" ] && sed -n '/^Worst path of each group/,/^launch and capture/p' "$report"
done
if [ "$status" -ne 0 ]; then
  echo "FAIL: path report"
  exit 1
fi
echo "PASS: path report"
