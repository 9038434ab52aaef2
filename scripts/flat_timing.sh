#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/flat_timing.sh [--parasitics auto|extracted|estimated] [--case FILE | --fault] [--out DIR]"
parasitics=auto
case_file=""
fault=0
out=${BUILD:-build}/flat_timing
while [ $# -gt 0 ]; do
  case $1 in
    --parasitics) parasitics=${2:-}; shift ;;
    --case) case_file=${2:-}; shift ;;
    --fault) fault=1 ;;
    --out) out=${2:-}; shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done
case $parasitics in
  auto|extracted|estimated) ;;
  *) echo "$usage"; exit 2 ;;
esac
build=${BUILD:-build}
limits=signoff/hist_top.limits.toml
slow=ss_100C_1v60
fast=ff_n40C_1v95

# A check that cannot run fails with status 2, a check that runs and misses fails with status 1.
cannot_run() {
  echo "FAIL $*"
  exit 2
}

# FAULT RUN
# Lane 2 clocked 2.5 ns late must fail the check and cost its ready output most of that in setup slack,
# against a run of the same databases without the case, while the other lanes' ready outputs keep theirs.
if [ $fault = 1 ]; then
  rm -rf "$out"
  mkdir -p "$out"
  scripts/flat_timing.sh --parasitics $parasitics --out "$out/clean" > "$out/clean.log" 2>&1
  clean_status=$?
  scripts/flat_timing.sh --parasitics $parasitics --case tests/cases/flat_timing_late_lane_clock.tcl \
    --out "$out/late_lane" > "$out/late_lane.log" 2>&1
  case_status=$?
  [ $clean_status != 2 ] || cannot_run "run without the case, see $out/clean.log"
  [ $case_status != 2 ] || cannot_run "run with the case, see $out/late_lane.log"
  grep '^FAIL' "$out/late_lane.log"
  slack() {
    awk -v lane=$2 '$1 == "path" && $2 == "timestamp_out" && $3 == lane { print $4 }' "$1"
  }
  before=$(slack "$out/clean/setup.txt" u_lane2)
  after=$(slack "$out/late_lane/setup.txt" u_lane2)
  [ -n "$before" ] && [ -n "$after" ] || cannot_run "no ts2_ready path in one of the runs"
  echo "NOTE ts2_ready setup slack $before ns without the case, $after ns with it"
  arrival() {
    awk '$1 == "skew" && $2 == "u_lane2" { print $5 }' "$1"
  }
  clean_arrival=$(arrival "$out/clean/setup.txt")
  late_arrival=$(arrival "$out/late_lane/setup.txt")
  [ -z "$clean_arrival" ] || [ -z "$late_arrival" ] \
    || echo "NOTE lane 2 mean clock arrival $clean_arrival ns without the case, $late_arrival ns with it"

  # The port budgets must keep the clock of the clean tree, so the other lanes' ready paths keep their slack.
  moved=""
  for lane in u_lane0 u_lane1 u_lane3; do
    awk -v before="$(slack "$out/clean/setup.txt" $lane)" -v after="$(slack "$out/late_lane/setup.txt" $lane)" \
      'BEGIN { exit !(before == "" || after == "" || before - after > 0.05 || after - before > 0.05) }' \
      && moved="$moved $lane"
  done
  [ -z "$moved" ] || echo "FAIL ready path slack moved in$moved, so the case moved the port budgets' clock"

  if [ $case_status = 1 ] && [ -z "$moved" ] \
    && awk -v before="$before" -v after="$after" 'BEGIN { exit !(before - after >= 1.5 && after < 0) }'; then
    echo "PASS fault caught: lane 2 clocked 2.5 ns late"
    exit 0
  fi
  echo "FAIL fault missed: lane 2 clocked 2.5 ns late"
  exit 1
fi

# TOOLS
for tool in sta openroad python3 timeout; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
[ -z "$case_file" ] || [ -f "$case_file" ] || cannot_run "no case file $case_file"

# LIMITS
# The clk period and uncertainties of the func mode, and the timestamp budgets.
[ -f "$limits" ] || cannot_run "no $limits"
limit_values=$(python3 - "$limits" <<'EOF'
import sys
import tomllib

limits = tomllib.load(open(sys.argv[1], "rb"))
timing = limits.get("timing", {})

def entry(kind, name, key):
    for item in timing.get(kind, []):
        names = item["name"] if isinstance(item["name"], list) else [item["name"]]
        if name in names and "func" in item.get("modes", ["func"]) and key in item:
            return item[key]
    sys.exit(f"no {kind} entry for {name} with {key}")

clock = entry("clock", "clk", "period_ns")
hold, setup = entry("clock", "clk", "uncertainty_ns")
timestamp_in = entry("port", "ts*_valid", "input_ns")[1]
timestamp_out = entry("port", "ts*_ready", "output_ns")[1]
print(clock, setup, hold, timestamp_in, timestamp_out)
EOF
) || cannot_run "cannot read the limits from $limits"
read -r period setup_uncertainty hold_uncertainty timestamp_in timestamp_out <<< "$limit_values"

# SOURCES
# Extracted: the final netlist and the SPEF of each corner that each level's flow writes after routing.
# Estimated: each level's latest placed database, with parasitics estimated from placement.
rm -rf "$out"
mkdir -p "$out"
final_files() {
  echo "$build/$1/$1.v $build/$1/$1_$slow.spef $build/$1/$1_$fast.spef"
}
extracted=1
missing=()
for level in hist_top hist_lane; do
  for file in $(final_files $level); do
    [ -f "$file" ] || { extracted=0; missing+=("$file"); }
  done
done
if [ $parasitics = extracted ] && [ $extracted = 0 ]; then
  for file in "${missing[@]}"; do
    echo "FAIL no $file"
  done
  cannot_run "extracted parasitics asked for, and the final netlist or SPEF is missing"
fi
[ $parasitics = estimated ] && extracted=0

source scripts/latest_db.sh

if [ $extracted = 1 ]; then
  top_netlist=$build/hist_top/hist_top.v
  lane_netlist=$build/hist_lane/hist_lane.v
  source_note="final netlists and extracted SPEF of both levels"
  clocks=propagated
else
  top_db=$(latest_db hist_top 5) || cannot_run "no placed database of hist_top under $build/hist_top"
  lane_db=$(latest_db hist_lane 5) || cannot_run "no placed database of hist_lane under $build/hist_lane"
  for level in hist_top hist_lane; do
    database=$lane_db
    lane_lib=()
    if [ $level = hist_top ]; then
      database=$top_db
      [ -f "$build/hist_lane/hist_lane_${slow}.lib" ] && lane_lib=(LANE_LIB=$build/hist_lane/hist_lane_${slow}.lib)
    fi
    echo "NOTE $level from $database"
    mkdir -p "$out/$level"
    env LEVEL_DB="$database" LEVEL_OUT="$out/$level" ESTIMATE_SPEF=1 "${lane_lib[@]}" timeout 300 \
      openroad -no_init -no_splash -exit -threads 1 scripts/write_level_netlist.tcl > "$out/$level/export.log" 2>&1
    [ $? = 0 ] && [ -s "$out/$level/netlist.v" ] && [ -s "$out/$level/estimated.spef" ] \
      || cannot_run "export of $database, see $out/$level/export.log"
  done
  top_netlist=$out/hist_top/netlist.v
  lane_netlist=$out/hist_lane/netlist.v
  source_note="$(basename "$top_db") and $(basename "$lane_db"), parasitics estimated from placement, one estimate for both corners"

  # The top's clock is propagated once its own tree is built (stage 6 on).
  top_stage=$(basename "$top_db")
  top_stage=${top_stage%%_*}
  clocks=ideal
  [ "$top_stage" -ge 6 ] && clocks=propagated
fi

# TIMING
# One session for each corner, setup at the slow corner and hold at the fast one, run side by side.
run_corner() {
  local corner=$1
  local check=$2
  local spef_top=$out/hist_top/estimated.spef
  local spef_lane=$out/hist_lane/estimated.spef
  if [ $extracted = 1 ]; then
    spef_top=$build/hist_top/hist_top_$corner.spef
    spef_lane=$build/hist_lane/hist_lane_$corner.spef
  fi
  FLAT_CORNER=$corner FLAT_CHECK=$check FLAT_CLOCKS=$clocks FLAT_CASE=$case_file \
    FLAT_TOP_NETLIST=$top_netlist FLAT_LANE_NETLIST=$lane_netlist FLAT_TOP_SPEF=$spef_top FLAT_LANE_SPEF=$spef_lane \
    FLAT_PERIOD=$period FLAT_UNCERTAINTY_SETUP=$setup_uncertainty FLAT_UNCERTAINTY_HOLD=$hold_uncertainty \
    FLAT_TS_INPUT=$timestamp_in FLAT_TS_OUTPUT=$timestamp_out \
    FLAT_RESULTS=$out/$check.txt FLAT_PATHS=$out/${check}_paths.rpt \
    timeout 600 sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/$check.log" 2>&1
}
run_corner $slow setup &
setup_job=$!
run_corner $fast hold &
hold_job=$!
wait $setup_job
setup_status=$?
wait $hold_job
hold_status=$?
for check in setup hold; do
  [ -f "$out/$check.txt" ] || cannot_run "the $check session wrote no results, see $out/$check.log"
  if grep -q '^error ' "$out/$check.txt"; then
    cannot_run "$check session: $(grep '^error ' "$out/$check.txt" | head -1 | cut -d' ' -f2-)"
  fi
done
[ $setup_status = 0 ] || cannot_run "the setup session ended with status $setup_status, see $out/setup.log"
[ $hold_status = 0 ] || cannot_run "the hold session ended with status $hold_status, see $out/hold.log"

# Five path groups for each of the four lanes, and six clock groups once the clock is propagated.
for check in setup hold; do
  paths=$(grep -c '^path ' "$out/$check.txt")
  [ "$paths" = 20 ] || cannot_run "the $check session reported $paths of 20 path groups"
  groups=$(grep -c '^skew ' "$out/$check.txt")
  [ $clocks = ideal ] || [ "$groups" = 6 ] || cannot_run "the $check session reported $groups of 6 clock groups"
done

# REPORT
report=$out/flat_timing.rpt
{
  echo "Flat timing of hist_top with the four hist_lane netlists"
  echo "source: $source_note"
  echo "clocks: $clocks; setup at $slow, hold at $fast"
  echo "SRAMs: typical view only, so a row that starts or ends at an SRAM pin is an estimate"
  echo "limits: clk $period ns, uncertainty $setup_uncertainty ns setup and $hold_uncertainty ns hold, ts inputs $timestamp_in ns, ts ready $timestamp_out ns"
  [ -n "$case_file" ] && echo "case: $case_file"
  echo
  printf "%-18s %-8s %9s %9s  %s\n" path lane "setup ns" "hold ns" "worst setup path"
  awk '
    FNR == NR && $1 == "path" { hold[$2 " " $3] = $4; hold_estimate[$2 " " $3] = $5; next }
    $1 == "path" {
      key = $2 " " $3
      estimate = ($5 == 1 || hold_estimate[key] == 1) ? " (estimate)" : ""
      setup = ($4 == "none") ? "none" : sprintf("%.3f", $4)
      held = (!(key in hold) || hold[key] == "none") ? "none" : sprintf("%.3f", hold[key])
      printf "%-18s %-8s %9s %9s  %s -> %s%s\n", $2, $3, setup, held, $6, $7, estimate
    }
  ' "$out/hold.txt" "$out/setup.txt"
  echo
  if [ $clocks = propagated ]; then
    printf "%-8s %6s %9s %9s %9s %9s   %s\n" group pins "min ns" "mean ns" "max ns" spread "(clock arrival at $slow, late)"
    awk '$1 == "skew" && $3 != "none" { printf "%-8s %6d %9.3f %9.3f %9.3f %9.3f\n", $2, $3, $4, $5, $6, $6 - $4 }' "$out/setup.txt"
    awk '$1 == "skew" && $3 != "none" { if (low == "" || $5 < low) low = $5; if (high == "" || $5 > high) high = $5 }
      END { printf "spread of the group means: %.3f ns\n", high - low }' "$out/setup.txt"
  else
    echo "clock arrival: not measured, the top has no clock tree yet"
  fi
} > "$report"
cat "$report"

# VERDICT
# Every group must have a path at both corners with no negative slack, and the clock arrival must have
# been measured in every group.
failures=$(awk '
  $1 == "path" && $4 == "none" { print "FAIL " FILENAME ": no " $2 " path in " $3 }
  $1 == "path" && $4 != "none" && $4 < 0 { printf "FAIL %s: %s in %s at %.3f ns, %s -> %s\n", FILENAME, $2, $3, $4, $6, $7 }
  $1 == "skew" && $3 == "none" { print "FAIL " FILENAME ": no clock pins in group " $2 }
' "$out/setup.txt" "$out/hold.txt" | sed -e "s|$out/setup.txt|setup|" -e "s|$out/hold.txt|hold|")
[ $clocks = propagated ] || failures="${failures:+$failures
}FAIL clock arrival not measured with ideal clocks"
if [ -n "$failures" ]; then
  echo "$failures"
  echo "flat_timing: $(echo "$failures" | wc -l) failures"
  exit 1
fi
echo "flat_timing: pass"
