#!/usr/bin/env bash
# Runs every check of continuous integration, counts the passes and failures, and fails if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

step model-check make --no-print-directory model-check
step cases-check make --no-print-directory cases-check
step clock-sim make --no-print-directory clock-sim
step xprop-sim make --no-print-directory xprop-sim
step loop-latency make --no-print-directory loop-latency
step bench make --no-print-directory bench
step eco-model-check make --no-print-directory eco-model-check
step eco-cases-check make --no-print-directory eco-cases-check
step eco-bench make --no-print-directory eco-bench
step place-gp make --no-print-directory place-gp
step floorplan-check make --no-print-directory floorplan-check
step early make --no-print-directory early
step r14-place-gp make --no-print-directory r14-place-gp
step r14-floorplan-check make --no-print-directory r14-floorplan-check
step eco-early make --no-print-directory eco-early

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
