#!/usr/bin/env bash
# Scan shift through all eight chains of the routed netlist, in Icarus Verilog with the kit's cell models
#
# NETLIST names the netlist (the flow's 6_final.v by default) and CHAIN_REPORT the chain order
# that the stitcher wrote (scan_chains.rpt in the reports folder beside the results by default).
# Arguments go to vvp (+resets_low holds the three resets asserted during the shift), except
# --selftest, which damages copies of the inputs and requires a FAIL from each.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/scan_shift_sim"
out="${SCAN_SHIFT_OUT:-$root/build/scan_shift_sim}"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
netlist="${NETLIST:-$root/build/vashka_src/results/asap7/vashka_src/base/6_final.v}"
build_timeout="${BUILD_TIMEOUT:-600}"
shift_timeout="${SHIFT_TIMEOUT:-1800}"

default_report() {
  local folder
  folder=$(dirname "$1")
  if [[ "$folder" != */results/* ]]; then
    echo ""
    return
  fi
  echo "${folder/\/results\//\/reports\/}/scan_chains.rpt"
}

report="${CHAIN_REPORT:-$(default_report "$netlist")}"

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

# build NETLIST FOLDER
build() {
  local design=$1 folder=$2 status=0
  mkdir -p "$folder"
  if [ ! -f "$design" ]; then
    echo "FAIL: netlist $design not found"
    return 1
  fi
  for file in "$root"/sim/fakeregfile_64x64.sv "$root"/sim/fakeram_256x64.sv "$here"/scan_shift_tb.sv; do
    if [ ! -f "$file" ]; then
      echo "FAIL: $file not found"
      return 1
    fi
  done
  if ! python3 "$here/scan_setup.py" models --netlist "$design" --model-dir "$cells" \
      --output "$folder/cells.v"; then
    return 1
  fi

  # Icarus reports each ifnone on an edge path of the reset synchronizer flop as "sorry",
  # which is harmless because timing is not simulated.
  timeout "$build_timeout" iverilog -g2012 -Wall -Wno-timescale -o "$folder/scan_shift_tb.vvp" \
    -s scan_shift_tb "$folder/cells.v" "$design" \
    "$root"/sim/fakeregfile_64x64.sv "$root"/sim/fakeram_256x64.sv \
    "$here/scan_shift_tb.sv" > "$folder/build.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    grep -v 'sorry: ifnone' "$folder/build.log" || true
    if [ "$status" -eq 124 ]; then
      echo "FAIL: the build timed out after $build_timeout s"
    else
      echo "FAIL: the simulation did not build"
    fi
    return 1
  fi
}

# shift FOLDER NETLIST REPORT [vvp arguments]
# Returns 1 when the testbench found a fault and 2 when it gave no verdict.
shift_chains() {
  local folder=$1 design=$2 chains=$3 expected status=0
  shift 3
  if [ -z "$chains" ] || [ ! -f "$chains" ]; then
    echo "FAIL: chain report ${chains:-(none, set CHAIN_REPORT)} not found"
    return 2
  fi
  if [ "$chains" -nt "$design" ]; then
    echo "warning: the chain report is newer than the netlist, so a flow run may be under way"
  fi
  if ! expected=$(python3 "$here/scan_setup.py" chains --report "$chains" --netlist "$design"); then
    echo "$expected"
    return 2
  fi
  grep '^warning' <<< "$expected" || true
  expected=$(grep -v '^warning' <<< "$expected")

  # shellcheck disable=SC2086
  (cd "$folder" && timeout "$shift_timeout" vvp -n scan_shift_tb.vvp $expected "$@") \
    > "$folder/shift.log" 2>&1 || status=$?
  grep -v -x -e PASS -e FAIL -e '.*\$finish called at .*' "$folder/shift.log" || true
  if [ "$status" -eq 124 ]; then
    echo "FAIL: the simulation timed out after $shift_timeout s"
    return 2
  elif [ "$status" -ne 0 ]; then
    echo "FAIL: the simulation ended with status $status"
    return 2
  elif grep -qx FAIL "$folder/shift.log"; then
    return 1
  elif ! grep -qx PASS "$folder/shift.log"; then
    echo "FAIL: the simulation gave no verdict"
    return 2
  fi
}

# Self-test cases
# Each damaged input must end in the testbench's FAIL, the missing netlist in a build failure and
# a flop left out of the report in the flop count. We cut a connection in the middle of chain 4,
# cross chains 2 and 5 at the same position (same lengths, so only the pattern shows it), give
# chain 6 the wrong parity, and move one flop of chain 1 to chain 2 in the report.
selftest_case() {
  local name=$1 folder="$out/selftest/$1" status=0
  rm -rf "$folder"
  mkdir -p "$folder"
  case "$name" in
    missing_netlist)
      build "$folder/absent.v" "$folder" || status=$?
      [ "$status" -ne 0 ] && return 0 || return 1
      ;;
    cut_chain)
      python3 "$here/scan_setup.py" tamper --netlist "$netlist" --report "$report" \
        --cut 4:300 --output "$folder/6_final.v"
      build "$folder/6_final.v" "$folder"
      shift_chains "$folder" "$folder/6_final.v" "$report" || status=$?
      ;;
    crossed_chains)
      python3 "$here/scan_setup.py" tamper --netlist "$netlist" --report "$report" \
        --swap 2:400 5:400 --output "$folder/6_final.v"
      build "$folder/6_final.v" "$folder"
      shift_chains "$folder" "$folder/6_final.v" "$report" || status=$?
      ;;
    wrong_parity)
      sed -E '/^chain 6 /s/parity odd  scan_out = inverted/parity even  scan_out =/' "$report" \
        > "$folder/scan_chains.rpt"
      touch -r "$report" "$folder/scan_chains.rpt"
      cmp -s "$report" "$folder/scan_chains.rpt" && { echo "chain 6 header not changed"; return 1; }
      ln -sf "$out/selftest/base/scan_shift_tb.vvp" "$folder/scan_shift_tb.vvp"
      shift_chains "$folder" "$netlist" "$folder/scan_chains.rpt" || status=$?
      ;;
    wrong_length)
      sed -E -e '/^chain 1 /s/flops 725 /flops 724 /' -e '/^chain 2 /s/flops 725 /flops 726 /' \
        "$report" > "$folder/scan_chains.rpt"
      touch -r "$report" "$folder/scan_chains.rpt"
      [ "$(diff "$report" "$folder/scan_chains.rpt" | grep -c '^>')" -eq 2 ] \
        || { echo "chain 1 and 2 headers not changed"; return 1; }
      ln -sf "$out/selftest/base/scan_shift_tb.vvp" "$folder/scan_shift_tb.vvp"
      shift_chains "$folder" "$netlist" "$folder/scan_chains.rpt" || status=$?
      ;;
    unlisted_flop)
      sed -E '/^chain 0 /s/flops 725 /flops 724 /' "$report" > "$folder/scan_chains.rpt"
      touch -r "$report" "$folder/scan_chains.rpt"
      cmp -s "$report" "$folder/scan_chains.rpt" && { echo "chain 0 header not changed"; return 1; }
      shift_chains "$folder" "$netlist" "$folder/scan_chains.rpt" | tee "$folder/shift_chains.log" || true
      grep -q 'scan flops and the chains list' "$folder/shift_chains.log" && return 0 || return 1
      ;;
  esac
  [ "$status" -eq 1 ]
}

if [ "${1:-}" = "--selftest" ]; then
  if [ -z "$report" ] || [ ! -f "$report" ]; then
    echo "FAIL: chain report ${report:-(none, set CHAIN_REPORT)} not found"
    exit 1
  fi
  start=$SECONDS
  rm -rf "$out/selftest"
  build "$netlist" "$out/selftest/base"

  # Two cases at a time
  cases=(missing_netlist unlisted_flop cut_chain crossed_chains wrong_parity wrong_length)
  declare -A job
  for name in "${cases[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
      wait -n || true
    done
    mkdir -p "$out/selftest"
    selftest_case "$name" > "$out/selftest/$name.log" 2>&1 &
    job[$name]=$!
  done
  failed=0
  for name in "${cases[@]}"; do
    if wait "${job[$name]}"; then
      verdict="FAIL as required"
    else
      verdict="NOT CAUGHT"
      failed=1
    fi
    echo "== $name: $verdict"
    sed 's/^/   /' "$out/selftest/$name.log"
  done
  echo "self-test time $((SECONDS - start)) s"
  if [ "$failed" -ne 0 ]; then
    echo "FAIL: the self-test let a damaged input through"
    exit 1
  fi
  echo "PASS"
  exit 0
fi

start=$SECONDS
echo "netlist $netlist"
echo "chains  ${report:-(none)}"
build "$netlist" "$out" || exit 1
built=$SECONDS
status=0
shift_chains "$out" "$netlist" "$report" "$@" || status=$?
echo "build $((built - start)) s, shift $((SECONDS - built)) s"
if [ "$status" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
