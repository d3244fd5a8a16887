#!/usr/bin/env bash
# SDC views written twice from one database, in separate OpenROAD sessions, must be byte-identical
#
# With --self-test it compares a copy of the committed functional SDC against the same copy with
# two lines swapped and against a folder with that view missing, and passes only if both
# comparisons fail. It also assembles the written functional SDC with its lib cell derates in
# reverse order and passes only if the view comes out unchanged.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
odb="${ODB:-build/vashka_src/results/asap7/vashka_src/base/6_final.odb}"
spef="${SPEF:-build/vashka_src/results/asap7/vashka_src/base/6_final.spef}"
out="${VIEWS_REPEAT_OUT:-build/views_repeat}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
openroad="${OPENROAD:-openroad}"
python="${PYTHON:-python3}"
threads="${VIEWS_THREADS:-2}"
time_limit="${VIEWS_TIMEOUT:-1800}"
views="vashka_src_func.sdc vashka_src_shift.sdc"

fail() {
  echo "FAIL: $*"
  exit 1
}

# Arguments: two folders. Prints each difference and fails on any, or on a missing view.
compare() {
  local first=$1 second=$2 status=0
  for view in $views; do
    if [ ! -f "$first/$view" ] || [ ! -f "$second/$view" ]; then
      echo "    $view is missing from $first or $second"
      status=1
    elif ! cmp -s "$first/$view" "$second/$view"; then
      echo "    $view differs:"
      diff "$first/$view" "$second/$view" | head -n 20 | sed 's/^/      /'
      status=1
    fi
  done
  return $status
}

if [ "${1:-}" == "--self-test" ]; then
  command -v "$python" > /dev/null || fail "$python is not installed"
  selftest="$out/self_test"
  rm -rf "$selftest"
  mkdir -p "$selftest/reference" "$selftest/swapped" "$selftest/missing"
  for view in $views; do
    [ -f "views/$view" ] || fail "views/$view not found"
    cp "views/$view" "$selftest/reference/$view"
    cp "views/$view" "$selftest/swapped/$view"
  done
  cp "views/vashka_src_shift.sdc" "$selftest/missing/"
  failures=0

  # Two adjacent lib cell derates swapped
  awk '/^set_timing_derate .*get_lib_cells/ && !held && !done { held = $0; next }
       held { print; print held; held = ""; done = 1; next } { print }' \
    "views/vashka_src_func.sdc" > "$selftest/swapped/vashka_src_func.sdc"
  if cmp -s "views/vashka_src_func.sdc" "$selftest/swapped/vashka_src_func.sdc"; then
    fail "the self-test could not swap two derate lines"
  fi
  for case in swapped missing; do
    if compare "$selftest/reference" "$selftest/$case" > "$selftest/$case.log"; then
      echo "self-test $case: expected a difference, the comparison passed"
      failures=$((failures + 1))
    else
      echo "self-test $case: FAIL as expected"
      sed 's/^/  /' "$selftest/$case.log" | head -n 6
    fi
  done

  # Derates in reverse order, as another session may write them
  for case in ordered reversed; do
    mkdir -p "$selftest/$case/work"
    for mode in func shift; do
      sed '1,/^# Created by write_sdc$/{/^# Created by write_sdc$/!{/^#####/!d}}' \
        "views/vashka_src_$mode.sdc" > "$selftest/$case/work/${mode}_written.sdc"
    done
  done
  awk '/^set_timing_derate / { run[++count] = $0; next }
       count { for (; count > 0; count--) print run[count] } { print }
       END { for (; count > 0; count--) print run[count] }' \
    "$selftest/ordered/work/func_written.sdc" > "$selftest/reversed/work/func_written.sdc"
  if cmp -s "$selftest/ordered/work/func_written.sdc" "$selftest/reversed/work/func_written.sdc"; then
    fail "the self-test could not reverse the derate lines"
  fi
  for case in ordered reversed; do
    "$python" scripts/views/assemble.py --work "$selftest/$case/work" --out "$selftest/$case" \
      --constraints-only > "$selftest/$case.log" 2>&1 \
      || { cat "$selftest/$case.log"; fail "assembling the $case constraints"; }
  done
  if compare "$selftest/ordered" "$selftest/reversed" > "$selftest/reversed_compare.log"; then
    echo "self-test reversed derates: assembled to the same views"
  else
    echo "self-test reversed derates: expected the same views, got:"
    sed 's/^/  /' "$selftest/reversed_compare.log" | head -n 10
    failures=$((failures + 1))
  fi

  [ "$failures" -eq 0 ] || fail "views repeat self-test, $failures of 3 expectations missed"
  echo "PASS: views repeat self-test"
  exit 0
fi

for tool in "$openroad" "$python" make timeout cmp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$flow_home/Makefile" ] || fail "no flow Makefile in $flow_home"
for file in "$odb" "$spef" constraints/vashka_src_func.sdc constraints/vashka_src_shift.sdc; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$out/round_1" "$out/round_2"
mkdir -p "$out"

for corner in slow fast; do
  variable="${corner^^}_LIB_FILES"
  list=$(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    FLOW_HOME="$flow_home" WORK_HOME="$out/flow" "print-$variable" 2> "$out/libs_$corner.log" \
    | sed -n "s/^$variable: //p")
  [ -n "$list" ] || fail "the flow configuration gives no $variable"
  export "$variable=$list"
done

# Each round writes both modes in sessions of its own and assembles them as make views does
for round in 1 2; do
  work="$out/round_$round/work"
  mkdir -p "$work"
  for mode in func shift; do
    start=$SECONDS
    status=0
    log="$work/constraints_$mode.log"
    timeout "$time_limit" env ODB="$odb" SPEF="$spef" SDC="constraints/vashka_src_$mode.sdc" \
      OUT="$work/${mode}_written.sdc" \
      "$openroad" -threads "$threads" -no_init -no_splash -exit scripts/views/constraints.tcl \
      > "$log" 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
      fail "round $round, $mode mode timed out after $time_limit s"
    elif [ "$status" -ne 0 ] || grep -q -e '^FAIL' -e '^\[ERROR' "$log"; then
      tail -n 10 "$log" | sed 's/^/    /'
      fail "round $round, $mode mode (status $status), log $log"
    fi
    [ -s "$work/${mode}_written.sdc" ] || fail "round $round, $mode mode wrote no constraints"
    echo "round $round, $mode mode: $((SECONDS - start)) s"
  done
  "$python" scripts/views/assemble.py --work "$work" --out "$out/round_$round" --constraints-only \
    || fail "assembling the views of round $round"
done

if ! compare "$out/round_1" "$out/round_2"; then
  fail "the SDC views of two rounds differ"
fi
echo "PASS: views repeat, $(echo $views | wc -w) SDC views byte-identical in two rounds"
