#!/bin/bash
# Runs the landing checks in order and counts them; any failure fails the run.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}

# The top is placed against the placed partition's views, so CI never routes the partition.
export LANE_ABSTRACT_SOURCE=placed
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# FUNCTION
# The goals include the outline (die_area_um2), which only a whole run on the layout measures, so they are
# judged in the whole runs of make signoff.
step top_bench signoff run signoff/hist_top.toml --only lock,design,bench,mutants,coverage
step lane_bench signoff run signoff/hist_lane.toml --only lock,design,bench,coverage
step apb_checks make --no-print-directory apb-checks apb-checks-fault

# FOUR-STATE RESET
step reset_x make --no-print-directory reset-x reset-x-fault

# PARTITION THROUGH PLACEMENT
step lane_place make --no-print-directory THREADS=$THREADS hist_lane-place
step lane_floorplan_check make --no-print-directory THREADS=$THREADS hist_lane-check hist_lane-check-fault
step lane_early signoff run signoff/hist_lane.toml --early build/hist_lane/5_place.odb

# TOP SYNTHESIS
step top_synth make --no-print-directory THREADS=$THREADS hist_top-synth
step top_early signoff run signoff/hist_top.toml --early build/hist_top/1_synth.v

# TOP THROUGH PLACEMENT
step top_place make --no-print-directory THREADS=$THREADS hist_top-place
step top_floorplan_check make --no-print-directory THREADS=$THREADS hist_top-check hist_top-check-fault

# SCAN AND TARGETS ON THE PLACED LEVELS
step scan_shift make --no-print-directory scan-shift scan-shift-fault scan-shift-strobe-fault
step targets make --no-print-directory targets targets-fault

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
