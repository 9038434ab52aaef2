#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/partition_budgets.sh [--setup-margin NS] [--hold-margin NS] [--case FILE | --fault] [--flat DIR] [--out DIR]"
build=${BUILD:-build}
setup_margin=0.05
hold_margin=0.02
case_file=""
flat=""
fault=0
out=$build/partition_budgets
while [ $# -gt 0 ]; do
  case $1 in
    --setup-margin) setup_margin=${2:-}; shift ;;
    --hold-margin) hold_margin=${2:-}; shift ;;
    --case) case_file=${2:-}; shift ;;
    --flat) flat=${2:-}; shift ;;
    --fault) fault=1 ;;
    --out) out=${2:-}; shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done
[[ $setup_margin =~ ^[0-9]*\.?[0-9]+$ && $hold_margin =~ ^[0-9]*\.?[0-9]+$ ]] || { echo "$usage"; exit 2; }
lane=$build/hist_lane
top=$build/hist_top
modes="func shift capture"
corners="ss_100C_1v60 ff_n40C_1v95"
lanes="u_lane0 u_lane1 u_lane2 u_lane3"
jobs=${JOBS:-6}
[[ $jobs =~ ^[1-9][0-9]*$ ]] || { echo "JOBS must be a count of sessions"; exit 2; }
[ "$jobs" -le 6 ] || jobs=6

# A check that cannot run fails with status 2, a check that runs and misses fails with status 1.
cannot_run() {
  echo "FAIL $*"
  exit 2
}

# FAULT RUN
# The case raises the output budget of u_lane3/ro_valid past its slack in the partition's setup sessions. The
# check must then fail on that pin's partition side, which passes without the case, while the same pin of
# the other lanes keeps its figures. The run with the case reads the flat figures of the run without it.
if [ $fault = 1 ]; then
  rm -rf "$out"
  mkdir -p "$out"
  margins=(--setup-margin "$setup_margin" --hold-margin "$hold_margin")
  scripts/partition_budgets.sh "${margins[@]}" --out "$out/clean" ${flat:+--flat "$flat"} > "$out/clean.log" 2>&1
  clean_status=$?
  [ $clean_status != 2 ] || cannot_run "run without the case, see $out/clean.log"
  [ -n "$flat" ] || flat=$out/clean/flat
  scripts/partition_budgets.sh "${margins[@]}" --case tests/cases/hist_lane_tight_budget.tcl --flat "$flat" \
    --out "$out/tight_budget" > "$out/tight_budget.log" 2>&1
  case_status=$?
  [ $case_status != 2 ] || cannot_run "run with the case, see $out/tight_budget.log"
  miss='^MISS [a-z]* ss_100C_1v60 setup u_lane3/ro_valid partition '
  grep "$miss" "$out/tight_budget.log"

  figure() {
    awk -v lane=$2 '$1 == "func" && $3 == "setup" && $4 == lane && $5 == "ro_valid" { print $10 }' "$1/per_pin.txt"
  }
  moved=""
  for other in u_lane0 u_lane1 u_lane2; do
    [ -n "$(figure "$out/clean" $other)" ] && [ "$(figure "$out/clean" $other)" = "$(figure "$out/tight_budget" $other)" ] \
      || moved="$moved $other"
  done
  [ -z "$moved" ] || echo "FAIL ro_valid partition side moved in$moved, so the case reached other lanes"
  echo "NOTE u_lane3/ro_valid partition side at ss in func $(figure "$out/clean" u_lane3) ns without the case," \
    "$(figure "$out/tight_budget" u_lane3) ns with it"

  if [ $case_status = 1 ] && [ -z "$moved" ] && grep -q "$miss" "$out/tight_budget.log" \
    && ! grep -q "$miss" "$out/clean.log"; then
    echo "PASS fault caught: u_lane3/ro_valid output budget past its slack"
    exit 0
  fi
  echo "FAIL fault missed: u_lane3/ro_valid output budget past its slack"
  exit 1
fi

# TOOLS AND INPUTS
for tool in openroad sta python3 timeout; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
lib_dir=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib
required=("$top/10_final.odb" "$top/hist_top.v" "$lane/10_final.odb" "$lane/hist_lane.v")
for corner in $corners; do
  required+=("$lib_dir/sky130_fd_sc_hd__$corner.lib" "$lane/hist_lane_$corner.lib" "$top/hist_top_$corner.spef"
    "$lane/hist_lane_$corner.spef")
done
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  required+=("$top/lib/${name}_TT_1p8V_25C.lib")
done
for mode in $modes; do
  required+=("constraints/hist_top/$mode.sdc" "constraints/hist_lane/$mode.sdc")
done
for path in "${required[@]}"; do
  [ -s "$path" ] || cannot_run "no $path"
done
[ -z "$case_file" ] || [ -s "$case_file" ] || cannot_run "no case file $case_file"
[ -z "$flat" ] || [ -d "$flat" ] || cannot_run "no flat figure: no folder $flat"

rm -rf "$out"
mkdir -p "$out/sessions"
sessions=$out/sessions
started=$(date +%s)

# SESSIONS
# Single-threaded sessions of one corner each, at most JOBS (6) of them at a time, each with its status beside
# its log.
session() {
  local name=$1
  local tool=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    env "$@" TOP_BUILD=$top LANE_BUILD=$lane BUDGET_OUT=$sessions/$name.txt timeout 1200 \
      $tool -no_init -no_splash -exit scripts/partition_budgets.tcl > "$sessions/$name.log" 2>&1
    echo $? > "$sessions/$name.status"
  ) &
}

check_sessions() {
  local name
  for name in "$@"; do
    [ -f "$sessions/$name.status" ] || cannot_run "session $name left no status, see $sessions/$name.log"
    if [ "$(cat "$sessions/$name.status")" != 0 ]; then
      grep -h '^error ' "$sessions/$name.txt" 2> /dev/null | head -1
      cannot_run "session $name ended with status $(cat "$sessions/$name.status"), see $sessions/$name.log"
    fi
  done
}

# The partition sessions of a mode and corner start once the top's session has ended, because they take the
# slews and loads from it.
names=()
flat_names=()
for mode in $modes; do
  for corner in $corners; do
    session top_${mode}_$corner "openroad -threads 1" BUDGET_SIDE=top MODE=$mode CORNER=$corner
    names+=(top_${mode}_$corner)
  done
done
if [ -z "$flat" ]; then
  for mode in $modes; do
    for corner in $corners; do
      session flat_${mode}_$corner sta BUDGET_SIDE=flat MODE=$mode CORNER=$corner
      flat_names+=(flat_${mode}_$corner)
    done
  done
fi
for mode in $modes; do
  for corner in $corners; do
    while [ ! -s "$sessions/top_${mode}_$corner.status" ]; do
      sleep 2
    done
    if [ "$(cat "$sessions/top_${mode}_$corner.status")" != 0 ]; then
      wait
      check_sessions top_${mode}_$corner
    fi
    for instance in $lanes; do
      session lane_${instance}_${mode}_$corner "openroad -threads 1" BUDGET_SIDE=lane LANE=$instance MODE=$mode \
        CORNER=$corner TOP_FIGURES=$sessions/top_${mode}_$corner.txt BUDGET_CASE=$case_file
      names+=(lane_${instance}_${mode}_$corner)
    done
  done
done
wait
check_sessions "${names[@]}" "${flat_names[@]}"

# Own flat figures go where the flat timing script writes its results, one file for each mode and check.
if [ -z "$flat" ]; then
  flat=$out/flat
  mkdir -p "$flat"
  for name in "${flat_names[@]}"; do
    mode=${name#flat_}
    mode=${mode%%_*}
    check=setup
    [[ $name == *ff_n40C_1v95 ]] && check=hold
    grep '^pin ' "$sessions/$name.txt" > "$flat/${mode}_$check.txt"
  done
fi

# VERDICT
source_note="$(realpath "$build")${case_file:+ with $case_file}"
python3 scripts/partition_budgets.py --sessions "$sessions" --flat "$flat" --out "$out" \
  --setup-margin "$setup_margin" --hold-margin "$hold_margin" --source "$source_note" > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"
echo "NOTE $(( $(date +%s) - started )) s with $jobs sessions at a time"
exit $status
