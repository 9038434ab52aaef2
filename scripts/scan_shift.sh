#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift.sh [--level hist_lane|hist_top|all] [--fault | --early-strobe] [--out DIR]"
levels=all
fault=0
early_strobe=0
out=${BUILD:-build}/scan_shift
while [ $# -gt 0 ]; do
  case $1 in
    --level) levels=${2:-}; shift ;;
    --fault) fault=1 ;;
    --early-strobe) early_strobe=1 ;;
    --out) out=${2:-}; shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done
case $levels in
  all) levels="hist_lane hist_top" ;;
  hist_lane|hist_top) ;;
  *) echo "$usage"; exit 2 ;;
esac
[ $fault = 1 ] && [ $early_strobe = 1 ] && { echo "$usage"; exit 2; }
[ $early_strobe = 1 ] && levels=hist_top
build=${BUILD:-build}

# A check that cannot run fails with status 2, a check that runs and misses fails with status 1.
cannot_run() {
  echo "FAIL $*"
  exit 2
}

# TOOLS AND KIT
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -f "$cells/primitives.v" ] && [ -f "$cells/sky130_fd_sc_hd.v" ] || cannot_run "no sky130_fd_sc_hd models under $cells"

source scripts/latest_db.sh

# Writes the level's netlist without taps, fill and decap into the given folder.
export_netlist() {
  local database=$1
  local folder=$2
  mkdir -p "$folder"
  LEVEL_DB=$database LEVEL_OUT=$folder timeout 300 openroad -no_init -no_splash -exit -threads 1 \
    scripts/write_level_netlist.tcl > "$folder/export.log" 2>&1
  [ $? = 0 ] && [ -s "$folder/netlist.v" ] || cannot_run "netlist export of $database, see $folder/export.log"
}

# CHAIN LENGTHS
# Prints "chain length" for every chain of a list, after checking each header against the flop names below
# it. A partition chain of the top's list takes its length from the lane's lengths, given as the second file.
chain_lengths() {
  local list=$1
  local lanes=${2:-/dev/null}
  [ -f "$list" ] || cannot_run "no chain list $list"
  awk -v lanes="$lanes" '
    BEGIN { while ((getline line < lanes) > 0) { split(line, field, " "); lane[field[1]] = field[2] } }
    function close_chain() {
      if (name == "") return
      if (count != listed) { print "chain " name " lists " count " flops under a header of " listed > "/dev/stderr"; bad = 1 }
      print name, listed
      name = ""
    }
    /^chain .* partition / {
      close_chain()
      pin = $NF
      gsub(/[^0-9]/, "", pin)
      if (!(pin in lane)) { print "no lane chain " pin " for chain " $2 > "/dev/stderr"; bad = 1; next }
      print $2, lane[pin]
      next
    }
    /^chain [0-9]+ / { close_chain(); name = $2; listed = $NF; count = 0; next }
    /^  [^ ]/ { count++ }
    END { close_chain(); exit bad }
  ' "$list"
}

rm -rf "$out"
mkdir -p "$out"
lane_db=$(latest_db hist_lane 4) || cannot_run "no scanned database of hist_lane under $build/hist_lane"
lane_list=$build/hist_lane/scan_chains.txt

# FAULT COPY OF THE LANE
if [ $fault = 1 ]; then
  levels=hist_lane
  mkdir -p "$out/fault"
  CASE_DB=$lane_db CASE_CHAINS=$lane_list CASE_OUT=$out/fault/skipped.odb openroad -no_init -no_splash -exit \
    tests/cases/hist_lane_skipped_scan_flop.tcl > "$out/fault/case.log" 2>&1
  [ -f "$out/fault/skipped.odb" ] || cannot_run "fault case, see $out/fault/case.log"
  grep '^case:' "$out/fault/case.log"
  lane_db=$out/fault/skipped.odb
fi

echo "NOTE hist_lane from $lane_db"
export_netlist "$lane_db" "$out/hist_lane"
chain_lengths "$lane_list" > "$out/hist_lane/chains.txt" 2> "$out/hist_lane/chains.err" \
  || cannot_run "$lane_list: $(head -1 "$out/hist_lane/chains.err")"

status=0
for level in $levels; do
  folder=$out/$level
  netlists=("$out/hist_lane/netlist.v")
  defines=()
  plusargs=()
  if [ $level = hist_top ]; then
    top_db=$(latest_db hist_top 4) || cannot_run "no scanned database of hist_top under $build/hist_top"
    top_list=$build/hist_top/scan_chains.txt
    echo "NOTE hist_top from $top_db"
    export_netlist "$top_db" "$folder"
    netlists=("$folder/netlist.v" "${netlists[@]}" tests/scan_shift/sky130_sram_*_stub.sv
      tests/scan_shift/reset_strobe_check.sv)
    defines=(-DHIST_TOP)
    [ $early_strobe = 1 ] && plusargs=(+early_strobe)

    chain_lengths "$top_list" "$out/hist_lane/chains.txt" > "$folder/chains.txt" 2> "$folder/chains.err" \
      || cannot_run "$top_list: $(head -1 "$folder/chains.err")"
  fi

  # COMPILE
  # Flops get a 1 ns clock-to-output. With zero delay, a flop on a deeper clock branch captured its
  # neighbour's new value in the same time step, and chain 1 of the lane came out seven flops short.
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 "${defines[@]}" -s scan_shift_tb -o "$folder/scan_shift.vvp" \
    tests/scan_shift/scan_shift_tb.sv "${netlists[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$folder/compile.log" 2>&1
  [ $? = 0 ] && [ -f "$folder/scan_shift.vvp" ] || cannot_run "$level does not compile, see $folder/compile.log"

  # SHIFT
  timeout 240 vvp -n "$folder/scan_shift.vvp" +chains="$folder/chains.txt" "${plusargs[@]}" > "$folder/sim.log" 2>&1
  [ $? = 124 ] && cannot_run "$level simulation took more than 240 s"
  echo "=== $level"
  grep -E '^(PASS|FAIL|NOTE) ' "$folder/sim.log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder/sim.log" | tail -1)
  [ -n "$summary" ] || cannot_run "$level simulation ended without a summary, see $folder/sim.log"
  echo "$summary"
  passed=$(echo "$summary" | awk '{ print $1 }')
  failed=$(echo "$summary" | awk '{ print $3 }')
  [ "$passed" -gt 0 ] || [ "$failed" -gt 0 ] || cannot_run "$level shifted no chain"
  [ "$failed" = 0 ] || status=1

  # RESET PINS TO THE APB OUTPUTS
  if [ $level = hist_top ]; then
    strobes=$(grep -E '^(PASS|FAIL) reset pins to APB outputs: ' "$folder/sim.log" | tail -1)
    [ -n "$strobes" ] || cannot_run "hist_top simulation ended without the reset pin strobes, see $folder/sim.log"
    case $strobes in
      FAIL*) status=1 ;;
    esac
  fi
done

# EARLY STROBE VERDICT
# Every chain must still pass, and every first strobe after a reset pin change must be reported early while
# the values themselves stay right, since the simulation has no real gate delay.
if [ $early_strobe = 1 ]; then
  verdict=$(awk '
    /^FAIL chain / { chain = 1 }
    /^FAIL reset pins to APB outputs: / {
      for (i = 2; i <= NF; i++) {
        if ($i == "first") first = $(i - 1)
        if ($i == "early,") early = $(i - 1)
        if ($i == "wrong") wrong = $(i - 1)
      }
    }
    END { print (!chain && first > 0 && early == first && wrong == 0) ? "caught" : "missed" }
  ' "$out/hist_top/sim.log")
  if [ $status = 1 ] && [ "$verdict" = caught ]; then
    echo "PASS fault caught: every strobe on the first pclk edge after a reset pin change reported"
    exit 0
  fi
  echo "FAIL fault missed: strobes on the first pclk edge after a reset pin change"
  exit 1
fi

if [ $fault = 0 ]; then
  exit $status
fi

# FAULT VERDICT
# The skipped flop must show as chain 2 alone, with the walking one out one edge early.
verdict=$(awk '
  /^FAIL chain 2: / { short = ($11 == $4 - 1) }
  /^FAIL chain [013]:/ { other = 1 }
  END { print (short && !other) ? "caught" : "missed" }
' "$out/hist_lane/sim.log")
if [ $status = 1 ] && [ "$verdict" = caught ]; then
  echo "PASS fault caught: chain 2 one flop short of its list"
  exit 0
fi
echo "FAIL fault missed: chain 2 with one flop skipped"
exit 1
