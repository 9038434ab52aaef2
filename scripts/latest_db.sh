# Prints the database of a level from the latest stage on or after the given one, and among sub-stages of one
# number (8_1_eco, 8_2_eco_clock, 8_route) the newest. A stage that make found unchanged keeps its old write
# time, so the time decides only within one number. A database older than the given stage's own was left
# over from an earlier run.
latest_db() {
  local level=$1
  local first_stage=$2
  local found=""
  local found_stage=-1
  local reference
  local path
  local stage
  reference=$(ls "$build/$level/${first_stage}"_*.odb 2> /dev/null | head -n 1)
  for path in "$build/$level"/[0-9]*_*.odb; do
    [ -f "$path" ] || continue
    stage=$(basename "$path")
    stage=${stage%%_*}
    [ "$stage" -ge "$first_stage" ] || continue
    if [ -n "$reference" ] && [ "$path" -ot "$reference" ]; then
      continue
    fi
    if [ "$stage" -gt "$found_stage" ] || { [ "$stage" -eq "$found_stage" ] && [ "$path" -nt "$found" ]; }; then
      found=$path
      found_stage=$stage
    fi
  done
  [ -n "$found" ] && echo "$found"
}
