# Prints the database of the latest stage of a level, from the given stage on. A stage older than the one
# before it was left over from an earlier run, so the search stops there.
latest_db() {
  local level=$1
  local first_stage=$2
  local found=""
  local previous=""
  local stage
  local path
  while read -r stage path; do
    if [ -n "$previous" ] && [ "$path" -ot "$previous" ]; then
      echo "NOTE $path is older than $previous and is left out" >&2
      break
    fi
    previous=$path
    [ "$stage" -ge "$first_stage" ] && found=$path
  done < <(for path in "$build/$level"/[0-9]*_*.odb; do
             [ -f "$path" ] || continue
             stage=$(basename "$path")
             echo "${stage%%_*} $path"
           done | sort -n)
  [ -n "$found" ] && echo "$found"
}
