#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/flat_timing.sh [--parasitics auto|extracted|estimated] [--modes func,shift,capture]
       [--case FILE | --fault] [--out DIR]"
parasitics=auto
modes="func shift capture"
case_file=""
fault=0
out=${BUILD:-build}/flat_timing
while [ $# -gt 0 ]; do
  case $1 in
    --parasitics) parasitics=${2:-}; shift ;;
    --modes) modes=${2:-}; modes=${modes//,/ }; shift ;;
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
chosen=""
for mode in $modes; do
  case $mode in
    func|shift|capture) ;;
    *) echo "$usage"; exit 2 ;;
  esac
  [[ " $chosen " == *" $mode "* ]] || chosen="$chosen $mode"
done
modes=${chosen# }
[ -n "$modes" ] || { echo "$usage"; exit 2; }
build=${BUILD:-build}
limits=signoff/hist_top.limits.toml
slow=ss_100C_1v60
fast=ff_n40C_1v95

# A check that cannot run fails with status 2, a check that runs and misses fails with status 1.
cannot_run() {
  echo "FAIL $*"
  exit 2
}

# FAULT RUNS
# Lane 2 clocked 2.5 ns late must fail the check and cost its ready output most of that in setup slack,
# against a run of the same databases without the case, while the other lanes' ready outputs keep theirs.
# A 25 ns wire into u_lane1/scan_in[2] must fail the shift check at ss on that chain, while every other
# chain keeps its slack.
if [ $fault = 1 ]; then
  rm -rf "$out"
  mkdir -p "$out"
  scripts/flat_timing.sh --parasitics $parasitics --modes func,shift --out "$out/clean" > "$out/clean.log" 2>&1
  clean_status=$?
  scripts/flat_timing.sh --parasitics $parasitics --modes func --case tests/cases/flat_timing_late_lane_clock.tcl \
    --out "$out/late_lane" > "$out/late_lane.log" 2>&1 &
  late_lane_job=$!
  scripts/flat_timing.sh --parasitics $parasitics --modes shift --case tests/cases/flat_timing_slow_scan_in.tcl \
    --out "$out/slow_scan_in" > "$out/slow_scan_in.log" 2>&1 &
  slow_scan_job=$!
  wait $late_lane_job
  case_status=$?
  wait $slow_scan_job
  scan_status=$?
  [ $clean_status != 2 ] || cannot_run "run without the case, see $out/clean.log"
  [ $case_status != 2 ] || cannot_run "run with the case, see $out/late_lane.log"
  [ $scan_status != 2 ] || cannot_run "run with the slow scan input, see $out/slow_scan_in.log"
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

  late_lane_caught=0
  if [ $case_status = 1 ] && [ -z "$moved" ] \
    && awk -v before="$before" -v after="$after" 'BEGIN { exit !(before - after >= 1.5 && after < 0) }'; then
    late_lane_caught=1
  fi

  # Slow scan input
  slow_chain="u_lane1/scan_in[2]"
  grep '^FAIL' "$out/slow_scan_in.log"
  chain_slack() {
    awk -v chain="$2" '$1 == "scan" && $3 == chain { print $4 }' "$1"
  }
  before=$(chain_slack "$out/clean/shift_setup.txt" "$slow_chain")
  after=$(chain_slack "$out/slow_scan_in/shift_setup.txt" "$slow_chain")
  [ -n "$before" ] && [ -n "$after" ] && [ "$before" != none ] && [ "$after" != none ] \
    || cannot_run "no shift path through $slow_chain in one of the runs"
  echo "NOTE $slow_chain shift setup slack $before ns without the case, $after ns with it"
  moved=$(awk -v chain="$slow_chain" '
    FNR == NR && $1 == "scan" { clean[$3] = $4; next }
    $1 == "scan" && $3 != chain && (!($3 in clean) || clean[$3] - $4 > 0.05 || $4 - clean[$3] > 0.05) {
      printf " %s", $3
    }
  ' "$out/clean/shift_setup.txt" "$out/slow_scan_in/shift_setup.txt")
  [ -z "$moved" ] || echo "FAIL chain slack moved in$moved, so the case reached beyond $slow_chain"
  named=0
  grep -qF "FAIL shift setup: $slow_chain at " "$out/slow_scan_in.log" && named=1
  slow_scan_caught=0
  if [ $scan_status = 1 ] && [ $named = 1 ] && [ -z "$moved" ] \
    && awk -v before="$before" -v after="$after" 'BEGIN { exit !(before - after >= 20 && after < 0) }'; then
    slow_scan_caught=1
  fi

  status=0
  if [ $late_lane_caught = 1 ]; then
    echo "PASS fault caught: lane 2 clocked 2.5 ns late"
  else
    echo "FAIL fault missed: lane 2 clocked 2.5 ns late"
    status=1
  fi
  if [ $slow_scan_caught = 1 ]; then
    echo "PASS fault caught: 25 ns into $slow_chain in the shift mode"
  else
    echo "FAIL fault missed: 25 ns into $slow_chain in the shift mode"
    status=1
  fi
  exit $status
fi

# TOOLS
for tool in sta openroad python3 timeout; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
[ -z "$case_file" ] || [ -f "$case_file" ] || cannot_run "no case file $case_file"

# LIMITS
# The clk period and uncertainties of the func mode, and the timestamp budgets. In the test modes, the period
# and uncertainties of both clocks and the tester's port budgets.
[ -f "$limits" ] || cannot_run "no $limits"
limit_values=$(python3 - "$limits" $modes <<'EOF'
import sys
import tomllib

limits = tomllib.load(open(sys.argv[1], "rb"))
timing = limits.get("timing", {})

def entry(kind, name, key, mode):
    for item in timing.get(kind, []):
        names = item["name"] if isinstance(item["name"], list) else [item["name"]]
        if name in names and mode in item.get("modes", ["func"]) and key in item:
            return item[key]
    sys.exit(f"no {kind} entry for {name} in {mode} with {key}")

for mode in sys.argv[2:]:
    clock = entry("clock", "clk", "period_ns", mode)
    hold, setup = entry("clock", "clk", "uncertainty_ns", mode)
    if mode == "func":
        timestamp_in = entry("port", "ts*_valid", "input_ns", mode)[1]
        timestamp_out = entry("port", "ts*_ready", "output_ns", mode)[1]
        print(mode, clock, setup, hold, timestamp_in, timestamp_out)
        continue
    if [entry("clock", "pclk", key, mode) for key in ("period_ns", "uncertainty_ns")] != [clock, [hold, setup]]:
        sys.exit(f"pclk has other limits than clk in {mode}, and the test modes take one set for both")
    tester_in = entry("port", "*", "input_ns", mode)
    tester_out = entry("port", "*", "output_ns", mode)
    print(mode, clock, setup, hold, ",".join(map(str, tester_in)), ",".join(map(str, tester_out)))
EOF
) || cannot_run "cannot read the limits from $limits"
declare -A mode_limits
while read -r mode values; do
  mode_limits[$mode]=$values
done <<< "$limit_values"
read -r period setup_uncertainty hold_uncertainty timestamp_in timestamp_out <<< "${mode_limits[func]:-}"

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
# One session for each mode and corner, setup at the slow corner and hold at the fast one, all side by side.
# The func sessions keep their old file names.
run_session() {
  local mode=$1
  local corner=$2
  local check=$3
  local name=$4
  local spef_top=$out/hist_top/estimated.spef
  local spef_lane=$out/hist_lane/estimated.spef
  if [ $extracted = 1 ]; then
    spef_top=$build/hist_top/hist_top_$corner.spef
    spef_lane=$build/hist_lane/hist_lane_$corner.spef
  fi
  local mode_period mode_setup mode_hold mode_input mode_output
  read -r mode_period mode_setup mode_hold mode_input mode_output <<< "${mode_limits[$mode]}"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CHECK=$check FLAT_CLOCKS=$clocks FLAT_CASE=$case_file \
    FLAT_TOP_NETLIST=$top_netlist FLAT_LANE_NETLIST=$lane_netlist FLAT_TOP_SPEF=$spef_top FLAT_LANE_SPEF=$spef_lane \
    FLAT_PERIOD=$mode_period FLAT_UNCERTAINTY_SETUP=$mode_setup FLAT_UNCERTAINTY_HOLD=$mode_hold \
    FLAT_TS_INPUT=$mode_input FLAT_TS_OUTPUT=$mode_output FLAT_TEST_INPUT=$mode_input FLAT_TEST_OUTPUT=$mode_output \
    FLAT_RESULTS=$out/$name.txt FLAT_PATHS=$out/${name}_paths.rpt \
    timeout 900 sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
}
sessions=()
declare -A session_job
for mode in $modes; do
  for check in setup hold; do
    corner=$slow
    [ $check = setup ] || corner=$fast
    name=$check
    [ $mode = func ] || name=${mode}_$check
    run_session $mode $corner $check $name &
    session_job[$name]=$!
    sessions+=("$name")
  done
done
declare -A session_status
for name in "${sessions[@]}"; do
  wait ${session_job[$name]}
  session_status[$name]=$?
done
for name in "${sessions[@]}"; do
  label=${name/_/ }
  [ -f "$out/$name.txt" ] || cannot_run "the $label session wrote no results, see $out/$name.log"
  if grep -q '^error ' "$out/$name.txt"; then
    grep '^error ' "$out/$name.txt" | head -n -1 | cut -d' ' -f2- | sed "s|^|FAIL $label session: |"
    cannot_run "$label session: $(grep '^error ' "$out/$name.txt" | tail -1 | cut -d' ' -f2-)"
  fi
done
for name in "${sessions[@]}"; do
  [ ${session_status[$name]} = 0 ] \
    || cannot_run "the ${name/_/ } session ended with status ${session_status[$name]}, see $out/$name.log"
done

# Five path groups for each of the four lanes, and six clock groups once the clock is propagated. In the
# test modes, the scan input and output of the four chains of each lane.
has_mode() {
  [[ " $modes " == *" $1 "* ]]
}
if has_mode func; then
  for check in setup hold; do
    paths=$(grep -c '^path ' "$out/$check.txt")
    [ "$paths" = 20 ] || cannot_run "the $check session reported $paths of 20 path groups"
    groups=$(grep -c '^skew ' "$out/$check.txt")
    [ $clocks = ideal ] || [ "$groups" = 6 ] || cannot_run "the $check session reported $groups of 6 clock groups"
  done
fi
for name in "${sessions[@]}"; do
  [[ $name == *_* ]] || continue
  for side in in out; do
    chains=$(awk -v side=$side '$1 == "scan" && $2 == side && $4 != "none"' "$out/$name.txt" | wc -l)
    [ "$chains" = 16 ] || cannot_run "the ${name/_/ } session timed $chains of 16 chain scan_$side pins"
  done
  grep -q '^worst ' "$out/$name.txt" || cannot_run "the ${name/_/ } session gave no worst path"
done

# PARTITION PINS
# The worst flat slack through every lane signal pin, in every session.
pins=$out/pins.txt
: > "$pins"
pin_count=""
for name in "${sessions[@]}"; do
  count=$(grep -c '^pin ' "$out/$name.txt")
  [ "$count" -gt 0 ] || cannot_run "the ${name/_/ } session wrote no pin lines"
  [ -z "$pin_count" ] || [ "$count" = "$pin_count" ] \
    || cannot_run "the ${name/_/ } session wrote $count pin lines, the ${sessions[0]/_/ } session $pin_count"
  pin_count=$count
  grep '^pin ' "$out/$name.txt" >> "$pins"
done

# REPORT
report=$out/flat_timing.rpt
{
  echo "Flat timing of hist_top with the four hist_lane netlists"
  echo "source: $source_note"
  echo "clocks: $clocks; setup at $slow, hold at $fast"
  echo "SRAMs: typical view only, so a row that starts or ends at an SRAM pin is an estimate"
  has_mode func \
    && echo "limits: clk $period ns, uncertainty $setup_uncertainty ns setup and $hold_uncertainty ns hold, ts inputs $timestamp_in ns, ts ready $timestamp_out ns"
  [ -n "$case_file" ] && echo "case: $case_file"
  if has_mode func; then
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
  fi

  for mode in $modes; do
    [ $mode != func ] || continue
    read -r mode_period mode_setup mode_hold mode_input mode_output <<< "${mode_limits[$mode]}"
    echo
    echo "$mode mode"
    echo "limits: clk and pclk $mode_period ns, uncertainty $mode_setup ns setup and $mode_hold ns hold," \
      "tester ports ${mode_input#*,} ns in and ${mode_output#*,} ns out"
    for check in setup hold; do
      corner=$slow
      [ $check = setup ] || corner=$fast
      awk -v corner=$corner '$1 == "reference" { line = line sprintf(", %s %s", $2, $3) }
        END { print "tester ports at " corner " referred to" substr(line, 2) }' "$out/${mode}_$check.txt"
    done
    echo
    printf "%-8s %-9s %8s %6s %5s %5s  %-9s %6s %5s\n" lane scan_en enables held tied "" test_mode loads held
    awk '
      $1 == "case" && $3 == "scan_en" { scan[$2] = sprintf("%-9s %8d %6d %5d", $4, $6, $8, $10); order[++lanes] = $2 }
      $1 == "case" && $3 == "test_mode" { test[$2] = sprintf("%-9s %6d %5d", $4, $6, $8) }
      END { for (n = 1; n <= lanes; n++) printf "%-8s %s %5s  %s\n", order[n], scan[order[n]], "", test[order[n]] }
    ' "$out/${mode}_setup.txt"
    echo
    printf "%-8s %-22s %9s %9s  %s\n" chain pin "setup ns" "hold ns" "setup path, and the hold path where it differs"
    awk '
      FNR == NR && $1 == "scan" { hold[$3] = $4; hold_path[$3] = $5 " -> " $6; next }
      $1 == "scan" {
        path = $5 " -> " $6
        other = ($3 in hold_path && hold_path[$3] != path) ? "; hold " hold_path[$3] : ""
        held = ($3 in hold) ? sprintf("%.3f", hold[$3]) : "none"
        printf "%-8s %-22s %9.3f %9s  %s%s\n", "scan_" $2, $3, $4, held, path, other
      }
    ' "$out/${mode}_hold.txt" "$out/${mode}_setup.txt"
    echo
    for check in setup hold; do
      awk -v check=$check '$1 == "worst" {
        printf "worst %-5s %9.3f  %s -> %s%s\n", check, $2, $4, $5, ($3 == 1) ? " (estimate)" : ""
      }' "$out/${mode}_$check.txt"
    done
  done

  echo
  echo "partition pins: $pin_count lines per session in $pins"
  for name in "${sessions[@]}"; do
    awk -v label="${name/_/ }" '$1 == "pin" && $6 != "none" && (pin == "" || $6 < worst) { worst = $6; pin = $5 }
      END {
        if (pin == "") printf "worst pin, %-14s %9s\n", label ":", "none"
        else printf "worst pin, %-14s %9.3f  %s\n", label ":", worst, pin
      }' "$out/$name.txt"
  done
} > "$report"
cat "$report"

# VERDICT
# Every group must have a path at both corners with no negative slack, and the clock arrival must have
# been measured in every group. In the test modes, every chain and every path through a lane pin must be met.
failures=""
if has_mode func; then
  failures=$(awk '
    $1 == "path" && $4 == "none" { print "FAIL " FILENAME ": no " $2 " path in " $3 }
    $1 == "path" && $4 != "none" && $4 < 0 { printf "FAIL %s: %s in %s at %.3f ns, %s -> %s\n", FILENAME, $2, $3, $4, $6, $7 }
    $1 == "skew" && $3 == "none" { print "FAIL " FILENAME ": no clock pins in group " $2 }
  ' "$out/setup.txt" "$out/hold.txt" | sed -e "s|$out/setup.txt|setup|" -e "s|$out/hold.txt|hold|")
  [ $clocks = propagated ] || failures="${failures:+$failures
}FAIL clock arrival not measured with ideal clocks"
fi
for name in "${sessions[@]}"; do
  [[ $name == *_* ]] || continue
  missed=$(awk -v label="${name/_/ }" '
    $1 == "scan" && $4 < 0 { printf "FAIL %s: %s at %.3f ns, %s -> %s\n", label, $3, $4, $5, $6 }
    $1 == "pin" && $6 != "none" && $6 < 0 && $5 !~ /\/scan_(in|out)\[/ {
      count++
      if (worst == "" || $6 < worst) { worst = $6; pin = $5 }
    }
    END {
      if (count) printf "FAIL %s: %d lane pins with negative slack, worst %s at %.3f ns\n", label, count, pin, worst
    }
  ' "$out/$name.txt")
  [ -z "$missed" ] || failures="${failures:+$failures
}$missed"

  # A worst path below every lane pin's slack crosses no lane pin, so it is the top's or the lane's own
  # path, which that level's sign-off judges against its own reference register.
  awk -v label="${name/_/ }" '
    $1 == "pin" && $6 != "none" && (lowest == "" || $6 < lowest) { lowest = $6 }
    $1 == "worst" { design = $2; path = $4 " -> " $5 }
    END {
      if (design < 0 && (lowest == "" || design < lowest - 0.0005))
        printf "NOTE %s: worst path of the design at %.3f ns crosses no lane pin, %s\n", label, design, path
    }
  ' "$out/$name.txt"
done
if [ -n "$failures" ]; then
  echo "$failures"
  echo "flat_timing: $(echo "$failures" | wc -l) failures"
  exit 1
fi
echo "flat_timing: pass"
