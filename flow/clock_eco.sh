#!/usr/bin/env bash
# Clock ECO stage: rounds of measurement with extracted parasitics and edits on the routed database
set -euo pipefail

flow_dir=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$flow_dir")
work="$OBJECTS_DIR/clock_eco"
rm -rf "$work"
mkdir -p "$work"
rounds=${CLOCK_ECO_ROUNDS:-2}

# Parasitics and the sink tables of both corners, one session each
measure() {
  local odb=$1 name=$2
  ECO_ODB="$odb" ECO_SPEF="$work/$name.spef" $OPENROAD_CMD -no_splash "$CLOCK_ECO_EXTRACT_TCL" \
    > "$LOG_DIR/5_4_clock_eco_extract_$name.log" 2>&1
  local pids=()
  for corner in slow fast; do
    local libs_variable="${corner^^}_LIB_FILES"
    ODB="$odb" SPEF="$work/$name.spef" SDC="$root/constraints/vashka_src_func.sdc" CORNER=$corner \
      LIB_FILES="${!libs_variable}" REPORT="$work/${name}_$corner.rpt" SINK_TABLE="$work/${name}_$corner.sinks" \
      $OPENROAD_EXE -threads 2 -no_init -no_splash -exit "$CLOCK_REPORT_TCL" \
      > "$LOG_DIR/5_4_clock_eco_report_${name}_$corner.log" 2>&1 &
    pids+=($!)
    ODB="$odb" SPEF="$work/$name.spef" SDC="$root/constraints/vashka_src_shift.sdc" MODE=shift \
      CORNER=$corner LIB_FILES="${!libs_variable}" REPORT="$work/${name}_shift_$corner.rpt" \
      $OPENROAD_EXE -threads 2 -no_init -no_splash -exit "$CLOCK_REPORT_TCL" \
      > "$LOG_DIR/5_4_clock_eco_report_${name}_shift_$corner.log" 2>&1 &
    pids+=($!)
  done
  # The report exits 1 on a missed target, which is what the rounds are for
  for pid in "${pids[@]}"; do
    wait "$pid" || true
  done
  for corner in slow fast; do
    if [ ! -s "$work/${name}_$corner.sinks" ] || ! grep -q '^result ' "$work/${name}_$corner.rpt" \
      || ! grep -q '^result ' "$work/${name}_shift_$corner.rpt"; then
      echo "clock ECO: the $corner clock report of $name did not finish"
      exit 1
    fi
  done
}

odb="$RESULTS_DIR/5_route.odb"
for round in $(seq 1 "$rounds"); do
  measure "$odb" "before_$round"
  # A later round runs only if the layout still misses a target of the clock report
  if [ "$round" -gt 1 ] && grep -q '^result PASS' "$work/before_${round}_slow.rpt" \
    && grep -q '^result PASS' "$work/before_${round}_fast.rpt"; then
    echo "clock ECO: both corners pass before round $round, which is skipped"
    break
  fi
  ECO_ODB_IN="$odb" ECO_SPEF_IN="$work/before_$round.spef" ECO_ROUND=$round \
    ECO_TABLE_SLOW="$work/before_${round}_slow.sinks" ECO_TABLE_FAST="$work/before_${round}_fast.sinks" \
    ECO_ODB_OUT="$work/round_$round.odb" ECO_LOG="$LOG_DIR/5_4_clock_eco_round_$round.log" \
    $OPENROAD_CMD -no_splash "$CLOCK_ECO_TCL" > "$LOG_DIR/5_4_clock_eco_round_$round.log" 2>&1
  odb="$work/round_$round.odb"
done
measure "$odb" after

# Summary of each measurement
for report in "$work"/before_[0-9]_slow.rpt "$work"/before_[0-9]_fast.rpt "$work"/after_slow.rpt "$work"/after_fast.rpt \
  "$work"/before_*_shift_slow.rpt "$work"/before_*_shift_fast.rpt "$work"/after_shift_slow.rpt \
  "$work"/after_shift_fast.rpt; do
  echo "== $(basename "$report" .rpt)"
  grep -E '^(PASS|FAIL) ' "$report"
done > "$REPORTS_DIR/5_4_clock_eco.rpt"

cp "$odb" "$RESULTS_DIR/5_4_clock_eco.odb"
cp "$odb" "$RESULTS_DIR/6_1_fill.odb"
cp "$RESULTS_DIR/5_route.sdc" "$RESULTS_DIR/6_1_fill.sdc"
