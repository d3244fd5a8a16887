#!/usr/bin/env bash
# Hand-off views of vashka_src from the final database of the flow
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
input="${VIEWS_INPUT:-build/vashka_src/results/asap7/vashka_src/base}"
out="${VIEWS_OUT:-build/views}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
openroad="${OPENROAD:-openroad}"
python="${PYTHON:-python3}"
threads="${VIEWS_THREADS:-2}"
time_limit="${VIEWS_TIMEOUT:-1800}"
work="$out/work"

fail() {
  echo "FAIL: $*"
  exit 1
}

for tool in "$openroad" "$python" make timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$flow_home/Makefile" ] || fail "no flow Makefile in $flow_home"
for file in 6_final.odb 6_final.spef 6_final.v 6_final.gds; do
  [ -f "$input/$file" ] || fail "$input/$file not found"
done
for mode in func shift; do
  [ -f "constraints/vashka_src_$mode.sdc" ] || fail "constraints/vashka_src_$mode.sdc not found"
done

views="vashka_src.gds vashka_src.lef vashka_src_slow.lib vashka_src_fast.lib vashka_src.v vashka_src.spef
  vashka_src_func.sdc vashka_src_shift.sdc vashka_src.pins"
for view in $views; do
  rm -f "$out/$view"
done
rm -rf "$work"
mkdir -p "$work"

# Liberty of each corner, as the flow's configuration lists it
for corner in slow fast; do
  variable="${corner^^}_LIB_FILES"
  list=$(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    FLOW_HOME="$flow_home" WORK_HOME="$work/flow" "print-$variable" 2> "$work/libs_$corner.log" \
    | sed -n "s/^$variable: //p")
  [ -n "$list" ] || fail "the flow configuration gives no $variable"
  export "$variable=$list"
done

# Run-time constraints for the models
# write_timing_model counts the clock port's driving cell into every arc, so the models are
# made without set_driving_cell.
model_sdc="$work/func_model.sdc"
grep -v '^set_driving_cell ' constraints/vashka_src_func.sdc > "$model_sdc"
if grep -q 'set_driving_cell' "$model_sdc"; then
  fail "a set_driving_cell is left in $model_sdc"
fi
# write_timing_model makes arcs only against clocks defined on a port. The second model also
# puts clk_h and clk_q on the clk_f pin, which gives the ports on the divided clocks their arcs
# against the clk_f edge at which the divided clock rises.
divided_sdc="$work/func_divided_at_pin.sdc"
sed -E 's/^(create_generated_clock -name clk_[hq] .*) (\$clk_[hq]_root)$/\1 -add [concat \2 [get_ports clk_f]]/' \
  "$model_sdc" > "$divided_sdc"
[ "$(diff "$model_sdc" "$divided_sdc" | grep -c '^>')" -eq 2 ] \
  || fail "cannot find the clk_h and clk_q definitions in constraints/vashka_src_func.sdc"

# Each tool session runs under a time limit, with its log in the work folder
run() {
  local name=$1 script=$2 start=$SECONDS status=0
  shift 2
  timeout "$time_limit" env "$@" "$openroad" -threads "$threads" -no_init -no_splash -exit \
    "scripts/views/$script" > "$work/$name.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || grep -q -e '^FAIL' -e '^\[ERROR' "$work/$name.log"; then
    echo "FAIL: $name (status $status), last lines of $work/$name.log:"
    tail -n 10 "$work/$name.log" | sed 's/^/    /'
    exit 1
  fi
  echo "$name: $((SECONDS - start)) s"
}

run abstract abstract.tcl ODB="$input/6_final.odb" WORK="$work"

# One corner per session: with both corners loaded, the fast model gets the slow clock to
# output delays.
for corner in slow fast; do
  variable="${corner^^}_LIB_FILES"
  run "model_${corner}_plain" liberty.tcl ODB="$input/6_final.odb" SPEF="$input/6_final.spef" \
    SDC="$model_sdc" CORNER="$corner" LIB_FILES="${!variable}" PASS=plain \
    MODEL="$work/model_${corner}_plain.lib" FIGURES="$work/insertion_$corner.tsv"
  run "model_${corner}_divided_at_pin" liberty.tcl ODB="$input/6_final.odb" \
    SPEF="$input/6_final.spef" SDC="$divided_sdc" CORNER="$corner" LIB_FILES="${!variable}" \
    PASS=divided_at_pin MODEL="$work/model_${corner}_divided_at_pin.lib"
done

for mode in func shift; do
  run "constraints_$mode" constraints.tcl ODB="$input/6_final.odb" SPEF="$input/6_final.spef" \
    SDC="constraints/vashka_src_$mode.sdc" OUT="$work/${mode}_written.sdc"
done

"$python" scripts/views/assemble.py --work "$work" --out "$out" --sdc-copy "$(basename "$model_sdc")" \
  || fail "assembling the views"

# Layout, netlist and parasitics as the flow wrote them. The kit has one set of extraction
# rules, so the one SPEF serves the slow and the fast corner.
cp "$input/6_final.gds" "$out/vashka_src.gds"
cp "$input/6_final.v" "$out/vashka_src.v"
cp "$input/6_final.spef" "$out/vashka_src.spef"

echo "PASS: views in $out"
ls -l "$out" | sed 1d
