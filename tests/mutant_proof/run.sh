#!/usr/bin/env bash
# Equivalence proofs of the two surviving mutants of the sign-off draw
#
# Usage: run.sh               prove that both mutants leave the ports unchanged
#        run.sh --self-test   run the same proofs on two mutants that do change the ports, which
#                             must both end in a counterexample
#
# A proof passes only when SBY reports PASS within MUTANT_PROOF_SECONDS (600 by default). A
# counterexample, an undecided proof, a time-out or a missing tool fails it.
#
# Seen to fail: with --self-test both proofs end in a counterexample within a minute, the plain
# run with the hand-off patch swapped for the self-test's exits with status 1, and
# MUTANT_PROOF_SECONDS=5 gives TIMEOUT and exit status 1.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/mutant_proof"
out="${MUTANT_PROOF_OUT:-$root/build/mutant_proof}"
limit_seconds="${MUTANT_PROOF_SECONDS:-600}"

self_test=0
case "${1:-}" in
  "") ;;
  --self-test) self_test=1 ;;
  *)
    echo "usage: $0 [--self-test]"
    exit 2
    ;;
esac

for tool in sby yosys yosys-abc yosys-smtbmc z3 patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

# Proof, patch of the mutant, and the RTL files that the mutant's copy is made from
if [ "$self_test" -eq 0 ]; then
  runs=(
    "handoff handoff_sweeping_reset.patch frame_handoff"
    "decimator decimator_valid_every_cycle.patch halfband_decimator,lms_update"
  )
  expected=PASS
else
  runs=(
    "handoff handoff_sweeping_stuck.patch frame_handoff"
    "decimator decimator_valid_odd_phases.patch halfband_decimator,lms_update"
  )
  expected=FAIL
fi

# Mutant copy
# The patch is applied to copies of the named RTL files, and every module that they define is
# renamed with a _mutant suffix, so that the mutant can sit beside the RTL in one miter.
make_mutant() {
  local work=$1 patch_file=$2 files=$3
  local file module

  rm -rf "$work/tree" "$work/mutant"
  mkdir -p "$work/tree/rtl" "$work/mutant"
  for file in ${files//,/ }; do
    cp "$root/rtl/$file.sv" "$work/tree/rtl/"
  done
  if ! (cd "$work/tree" && patch -p1 --quiet --no-backup-if-mismatch < "$here/$patch_file"); then
    echo "FAIL: $patch_file does not apply to rtl/"
    return 1
  fi

  local renames=()
  for file in ${files//,/ }; do
    for module in $(sed -n -E 's/^module ([a-z_0-9]+).*/\1/p' "$work/tree/rtl/$file.sv"); do
      renames+=(-e "s/\\b$module\\b/${module}_mutant/g")
    done
  done
  for file in ${files//,/ }; do
    sed -E "${renames[@]}" "$work/tree/rtl/$file.sv" > "$work/mutant/${file}_mutant.sv"
  done
}

status=0
for run in "${runs[@]}"; do
  read -r proof patch_file files <<< "$run"
  work="$out/$proof"
  if [ "$self_test" -eq 1 ]; then
    work="$out/self_test_$proof"
  fi
  mkdir -p "$work"

  if ! make_mutant "$work" "$patch_file" "$files"; then
    status=1
    continue
  fi

  sed -e "s#@PROOF@#$here#g" -e "s#@RTL@#$root/rtl#g" -e "s#@MUTANT@#$work/mutant#g" \
    "$here/$proof.sby" > "$work/$proof.sby"
  rm -rf "${work:?}/$proof"

  start=$(date +%s)
  rc=0
  (cd "$work" && timeout "$limit_seconds" sby -f "$proof.sby" > "$proof.log" 2>&1) || rc=$?
  seconds=$(( $(date +%s) - start ))

  result=ERROR
  if [ "$rc" -eq 124 ]; then
    result=TIMEOUT
  elif [ -f "$work/$proof/status" ]; then
    result=$(cut -d ' ' -f 1 "$work/$proof/status")
  fi

  detail="$patch_file, ${seconds} s, log $work/$proof.log"
  if [ "$result" = FAIL ]; then
    step=$(sed -n -E 's/.*failed assertion .* step ([0-9]+)$/\1/p' "$work/$proof.log" | head -n 1)
    detail="$detail, counterexample at step ${step:-unknown}"
  fi
  echo "$result $proof ($detail)"

  if [ "$result" != "$expected" ] || { [ "$expected" = PASS ] && [ "$rc" -ne 0 ]; }; then
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  if [ "$self_test" -eq 1 ]; then
    echo "PASS: both proofs found the changed mutants"
  else
    echo "PASS: both mutants are equivalent to the RTL at the ports"
  fi
else
  if [ "$self_test" -eq 1 ]; then
    echo "FAIL: a proof did not end in the expected counterexample"
  else
    echo "FAIL: a proof did not pass"
  fi
fi
exit "$status"
