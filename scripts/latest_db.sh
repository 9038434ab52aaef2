# Prints the most recently written database of a level, from the given stage on. Sub-stages such as
# 8_1_eco and databases kept beside a stage (8_route_clean) share a stage number, so the stage order
# cannot tell a leftover from an earlier run, and the write time decides.
latest_db() {
  local level=$1
  local first_stage=$2
  local found=""
  local path
  local stage
  for path in $(ls -t "$build/$level"/[0-9]*_*.odb 2> /dev/null); do
    stage=$(basename "$path")
    stage=${stage%%_*}
    if [ "$stage" -ge "$first_stage" ]; then
      found=$path
      break
    fi
  done
  [ -n "$found" ] && echo "$found"
}
