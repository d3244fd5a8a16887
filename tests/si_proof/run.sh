#!/usr/bin/env bash
# Proof that no SI pin reaches the design with scan_en and test_mode at 0, and its self-test
#
# Seen to fail: the release 1.1 netlist with the SE pin of one scan flop moved to a tie-high net
# ends in "FAIL: 1 of 82550 $equiv cells unproven" (exit status 1), SI_PROOF_SECONDS=30 gives a
# time-out FAIL, and a netlist without scan flops gives "FAIL: no scan flops".
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${SI_PROOF_OUT:-$root/build/si_proof}"
netlist=$(realpath -m "${NETLIST:-$root/build/vashka_src/results/asap7/vashka_src/base/6_final.v}")
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
yosys="${YOSYS:-yosys}"
limit_seconds="${SI_PROOF_SECONDS:-900}"
mkdir -p "$out"

for tool in "$yosys" python3 make timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

if [ ! -f "$netlist" ]; then
  echo "FAIL: netlist $netlist not found"
  exit 1
fi

# Liberty of the slow corner, as the flow's configuration lists it
libs=$(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  FLOW_HOME="$flow_home" WORK_HOME="$out/flow" print-SLOW_LIB_FILES 2> "$out/libs.log" \
  | sed -n 's/^SLOW_LIB_FILES: //p')
if [ -z "$libs" ]; then
  echo "FAIL: the flow configuration gives no SLOW_LIB_FILES"
  exit 1
fi

# proof NAME NETLIST: the script's output goes to NAME.txt, and its exit status is returned
proof() {
  local name=$1 design=$2 status=0
  mkdir -p "$out/$name"
  # shellcheck disable=SC2086
  timeout "$limit_seconds" python3 "$root/scripts/si_proof.py" prove --netlist "$design" \
    --out "$out/$name" --yosys "$yosys" --liberty $libs > "$out/$name.txt" 2>&1 || status=$?
  cat "$out/$name.txt"
  if [ "$status" -eq 124 ]; then
    echo "FAIL: the $name proof timed out after $limit_seconds s"
  fi
  return "$status"
}

status=0
start=$SECONDS
proof netlist "$netlist" || status=1
if ! grep -q '^PASS' "$out/netlist.txt"; then
  status=1
fi
echo "netlist proof: $((SECONDS - start)) s"

# Self-test: one SE pin on a tie-high net must leave that flop's SI pin live and fail the proof
start=$SECONDS
bad="$out/self_test.v"
if ! python3 "$root/scripts/si_proof.py" damage --netlist "$netlist" --output "$bad"; then
  status=1
else
  expected=0
  proof self_test "$bad" || expected=$?
  if [ "$expected" -eq 1 ] && grep -q '^FAIL: .* \$equiv cells unproven' "$out/self_test.txt"; then
    echo "self-test: the damaged netlist failed as it must"
  else
    echo "FAIL: the damaged netlist did not end in an unproven \$equiv cell (status $expected)"
    status=1
  fi
fi
echo "self-test: $((SECONDS - start)) s"

if [ "$status" -ne 0 ]; then
  echo "FAIL: SI proof"
  exit 1
fi
echo "PASS: SI proof and its self-test"
