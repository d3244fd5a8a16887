#!/usr/bin/env bash
# Read-back of the hand-off views
#
# With --self-test it plants one defect in each of four copies of the views and passes only if
# the part that reads the damaged view fails on it: a port of the slow model without arcs, a
# port of the functional constraints without output delay, a LEF outline 1 um too wide and a
# pin table without its generator line.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
views="${VIEWS_OUT:-build/views}"
out="${VIEWS_CHECK_OUT:-build/views_check}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
openroad="${OPENROAD:-openroad}"
sta="${STA:-sta}"
python="${PYTHON_EXE:-python3}"
time_limit="${VIEWS_CHECK_TIMEOUT:-900}"
parts="files liberty constraints abstract"
mkdir -p "$out"

# Only the self-test runs a part alone, so that no stray variable can leave a part out
if [ -n "${VIEWS_CHECK_PARTS:-}" ]; then
  if [ "${VIEWS_CHECK_SELF_TEST:-}" != 1 ]; then
    echo "FAIL: VIEWS_CHECK_PARTS is set outside the self-test"
    exit 1
  fi
  parts=$VIEWS_CHECK_PARTS
fi
unset VIEWS_CHECK_SELF_TEST

for tool in "$openroad" "$sta" "$python" make timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done
if ! "$python" -c 'import klayout.db' 2> /dev/null; then
  echo "FAIL: $python has no klayout module"
  exit 1
fi
if [ ! -f "$flow_home/Makefile" ]; then
  echo "FAIL: no flow Makefile in $flow_home"
  exit 1
fi

if [ "${1:-}" == "--self-test" ]; then
  selftest="$out/self_test"
  rm -rf "$selftest"
  failures=0
  # Arguments: case name, part, damaged view, expected message, then the command that damages it
  plant() {
    local name=$1 part=$2 view=$3 expected=$4
    shift 4
    local copy="$selftest/$name" status=0
    mkdir -p "$copy"
    for file in "$views"/*; do
      [ -f "$file" ] && ln -s "$(realpath "$file")" "$copy/$(basename "$file")"
    done
    rm "$copy/$view"
    "$@" < "$views/$view" > "$copy/$view"
    VIEWS_OUT="$copy" VIEWS_CHECK_OUT="$copy/check" VIEWS_CHECK_PARTS="$part" VIEWS_CHECK_SELF_TEST=1 \
      bash "$0" > "$copy/check.log" 2>&1 \
      || status=$?
    if [ "$status" -ne 0 ] && grep -q -F "$expected" "$copy/check.log"; then
      echo "self-test $name: FAIL as expected ($expected)"
    else
      echo "self-test $name: expected FAIL with \"$expected\", got status $status, last lines:"
      tail -n 5 "$copy/check.log" | sed 's/^/    /'
      failures=$((failures + 1))
    fi
  }
  plant lost_arcs liberty vashka_src_slow.lib "input env_i[0] has no setup or hold arc" \
    awk '/^ *pin\("env_i\[0\]"\)/ { pin = 1 } pin && /^ *timing\(\)/ { skip = 1 } !skip { print }
         skip && /^      }$/ { skip = 0 } pin && /^    }$/ { pin = 0 }'
  plant lost_output_delay constraints vashka_src_func.sdc "port cancel_valid is unconstrained" \
    awk '!(/^set_output_delay/ && index($0, "[get_ports {cancel_valid}]"))'
  plant wide_outline abstract vashka_src.lef "the GDS bounding box is not the LEF outline" \
    awk '/^ *SIZE / { $2 = $2 + 1; print "  " $0; next } { print }'
  plant no_generator_line files vashka_src.pins "vashka_src.pins does not say on its first line" \
    sed 1d
  if [ "$failures" -ne 0 ]; then
    echo "FAIL: views check self-test, $failures of 4 expectations missed"
    exit 1
  fi
  echo "PASS: views check self-test"
  exit 0
fi

for view in vashka_src.lef vashka_src_slow.lib vashka_src_fast.lib vashka_src_func.sdc \
  vashka_src_shift.sdc vashka_src.pins vashka_src.gds vashka_src.v vashka_src.spef; do
  if [ ! -f "$views/$view" ]; then
    echo "FAIL: $views/$view not found"
    exit 1
  fi
done

flow_variable() {
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    FLOW_HOME="$flow_home" WORK_HOME="$out/flow" "print-$1" 2> /dev/null | sed -n "s/^$1: //p"
}

status=0
# Arguments: name, log, then the command. Tcl parts end their log with a verdict line.
part() {
  local name=$1 log=$2 start=$SECONDS result=0
  shift 2
  timeout "$time_limit" "$@" > "$log" 2>&1 || result=$?
  if [ "$result" -eq 124 ]; then
    echo "FAIL: $name timed out after $time_limit s"
  elif [ "$result" -ne 0 ] || grep -q '^result FAIL' "$log"; then
    if grep -q '^FAIL' "$log"; then
      grep '^FAIL' "$log" | head -n 20
    else
      tail -n 10 "$log" | sed 's/^/    /'
    fi
    echo "FAIL: $name (status $result), log $log"
    result=1
  elif [[ "$(basename "$log")" == *.tcl.log ]] && [ "$(tail -n 1 "$log")" != "result PASS" ]; then
    echo "FAIL: $name gave no verdict, log $log"
    result=1
  fi
  sed -n 's/^info: /    /p' "$log"
  if [ "$result" -eq 0 ]; then
    echo "PASS: $name ($((SECONDS - start)) s)"
  fi
  [ "$result" -eq 0 ]
}

"$python" tests/views_check/check_files.py ports --netlist "$views/vashka_src.v" \
  --ports "$out/ports.txt" --wrapper "$out/wrapper.v" || status=1

if [[ " $parts " == *" files "* ]]; then
  part "generator lines, dates and paths" "$out/files.log" \
    "$python" tests/views_check/check_files.py files --views "$views" || status=1
fi

if [[ " $parts " == *" liberty "* ]]; then
  for corner in slow fast; do
    part "Liberty model, $corner corner" "$out/liberty_$corner.tcl.log" \
      env LIB="$views/vashka_src_$corner.lib" WRAPPER="$out/wrapper.v" PORTS="$out/ports.txt" \
      "$sta" -no_splash -exit tests/views_check/liberty.tcl || status=1
  done
fi

if [[ " $parts " == *" constraints "* ]]; then
  slow_libs=$(flow_variable SLOW_LIB_FILES)
  if [ -z "$slow_libs" ]; then
    echo "FAIL: the flow configuration gives no SLOW_LIB_FILES"
    status=1
  else
    for mode in func shift; do
      log="$out/constraints_$mode.tcl.log"
      if part "constraints, $mode mode, on the final netlist" "$log" \
        env LIB_FILES="$slow_libs" NETLIST="$views/vashka_src.v" SPEF="$views/vashka_src.spef" \
        SDC="$views/vashka_src_$mode.sdc" MODE="$mode" \
        "$sta" -threads 2 -no_splash -exit tests/views_check/constraints.tcl; then
        messages=$(sed -n '/^reading constraints$/,/^constraints read$/p' "$log" | sed '1d;$d')
        if [ -n "$messages" ]; then
          echo "FAIL: reading the $mode constraints gave messages:"
          echo "$messages" | head -n 10 | sed 's/^/    /'
          status=1
        fi
      else
        status=1
      fi
    done
  fi
fi

if [[ " $parts " == *" abstract "* ]]; then
  tech_lef=$(flow_variable TECH_LEF)
  if [ -z "$tech_lef" ]; then
    echo "FAIL: the flow configuration gives no TECH_LEF"
    status=1
  else
    part "LEF in OpenROAD" "$out/abstract.tcl.log" \
      env TECH_LEF="$tech_lef" LEF="$views/vashka_src.lef" PORTS="$out/ports.txt" FACTS="$out/lef_facts.txt" \
      "$openroad" -no_init -no_splash -exit tests/views_check/abstract.tcl || status=1
    part "GDS outline and pin table against the LEF" "$out/layout.log" \
      "$python" tests/views_check/check_files.py layout --gds "$views/vashka_src.gds" \
      --lef-facts "$out/lef_facts.txt" --pins "$views/vashka_src.pins" --ports "$out/ports.txt" || status=1
  fi
fi

if [ "$status" -ne 0 ]; then
  echo "FAIL: views check"
  exit 1
fi
echo "PASS: views check"
