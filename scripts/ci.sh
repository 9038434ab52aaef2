#!/bin/bash
# Runs the landing checks and counts them; any failure fails the run.
# Two lines run side by side: the function checks (benches, bridge checker, four-state reset), and the
# physical line (partition and top through placement, then scan and targets on the placed levels), which
# reads nothing that the function checks write. Each step's output goes to its own log, printed when the
# line ends, so that the two lines' output does not interleave.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
CI_OUT=${CI_OUT:-build/ci}

# The top is placed against the placed partition's views, so CI never routes the partition.
export LANE_ABSTRACT_SOURCE=placed

rm -rf "$CI_OUT"
mkdir -p "$CI_OUT/logs"
results=$CI_OUT/results.txt
: > "$results"

step() {
  local name=$1
  shift
  local log=$CI_OUT/logs/$name.log
  local start=$SECONDS
  echo "=== $name: $*" > "$log"
  if "$@" >> "$log" 2>&1; then
    echo "=== $name passed in $((SECONDS - start)) s" >> "$log"
    echo "$name passed $((SECONDS - start))" >> "$results"
  else
    echo "=== $name FAILED in $((SECONDS - start)) s" >> "$log"
    echo "$name FAILED $((SECONDS - start))" >> "$results"
  fi
  cat "$log"
}

function_line() {
  # The goals include the outline (die_area_um2), which only a whole run on the layout measures, so they
  # are judged in the whole runs of make signoff.
  step top_bench signoff run signoff/hist_top.toml --only lock,design,bench,mutants,coverage,faults
  step lane_bench signoff run signoff/hist_lane.toml --only lock,design,bench,coverage
  step apb_checks make --no-print-directory apb-checks apb-checks-fault

  # FOUR-STATE RESET
  step reset_x make --no-print-directory reset-x reset-x-fault

  # GDS ANTENNA CHECK ON ITS DRAWN BAD INPUT
  step gds_antenna_fault make --no-print-directory gds-antenna-fault
}

physical_line() {
  # PARTITION THROUGH PLACEMENT
  # The early checks write to folders of their own, since the function line's runs use the default ones.
  step lane_place make --no-print-directory THREADS=$THREADS hist_lane-place
  step lane_floorplan_check make --no-print-directory THREADS=$THREADS hist_lane-check hist_lane-check-fault
  step lane_early signoff run signoff/hist_lane.toml --early build/hist_lane/5_place.odb \
    --out "$CI_OUT/early/hist_lane"

  # TOP SYNTHESIS
  step top_synth make --no-print-directory THREADS=$THREADS hist_top-synth
  step top_early signoff run signoff/hist_top.toml --early build/hist_top/1_synth.v --out "$CI_OUT/early/hist_top"

  # TOP THROUGH PLACEMENT
  step top_place make --no-print-directory THREADS=$THREADS hist_top-place
  step top_floorplan_check make --no-print-directory THREADS=$THREADS hist_top-check hist_top-check-fault

  # SCAN AND TARGETS ON THE PLACED LEVELS
  # The three scan runs write to folders of their own.
  step scan_shift make --no-print-directory -j 3 scan-shift scan-shift-fault scan-shift-strobe-fault
  step targets make --no-print-directory targets targets-fault targets-spare-fault
}

function_line > "$CI_OUT/function.log" 2>&1 &
function_pid=$!
physical_line > "$CI_OUT/physical.log" 2>&1 &
physical_pid=$!
wait "$function_pid"
wait "$physical_pid"
cat "$CI_OUT/function.log" "$CI_OUT/physical.log"

echo "=== results"
cat "$results"
passed=$(grep -c ' passed ' "$results")
failed=$(grep -c ' FAILED ' "$results")
total=$((passed + failed))
if [ "$failed" -gt 0 ]; then
  echo "failed: $(awk '$2 == "FAILED" {print $1}' "$results" | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed"
# Fourteen steps: one missing from the results (a line that died) fails the run as well.
steps=14
[ "$failed" -eq 0 ] && [ "$total" -eq $steps ] || { [ "$total" -eq $steps ] || echo "ci: $total of $steps steps reported"; exit 1; }
