#!/bin/bash
# GDS ANTENNA CHECK
# The top's GDS, flat with the partitions' and SRAMs' own layout, against the side-area antenna rule of the
# technology LEF on li1 and met1 to met5 (scripts/gds_antenna.drc). check_antennas, in the flow and in
# sign-off, sees of a macro only what its LEF states, so this check stands in for the wire and gates inside
# them. Each gate region over the rule is named by the cell and input pin of the final database that holds it.
#
#   scripts/gds_antenna.sh [--out DIR] [--threads N]      the top's GDS of $BUILD; fails on any region over
#   scripts/gds_antenna.sh --fault [--out DIR]            a drawn bad input that the check must fail
#
# Exit 0: nothing over the rule (with --fault: the bad input failed as it must), 1: over the rule (with
# --fault: the check missed), 2: the check could not run.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/gds_antenna
threads=4
fault=0
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --fault) fault=1; shift ;;
    *) echo "FAIL unknown argument $1"; exit 2 ;;
  esac
done

cannot_run() {
  echo "FAIL $*"
  exit 2
}

for tool in klayout python3 openroad; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
rm -rf "$out"
mkdir -p "$out"

if [ $fault = 1 ]; then
  cells=${FLOW_HOME:?}/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
  [ -f "$cells" ] || cannot_run "no $cells"
  python3 tests/cases/gds_antenna_layout.py "$cells" "$out/case.gds" > "$out/layout.log" 2>&1 \
    || cannot_run "bad input not written, see $out/layout.log"
  gds=$out/case.gds
  topcell=gds_antenna_case
else
  gds=$build/hist_top/hist_top.gds
  db=$build/hist_top/10_final.odb
  topcell=hist_top
  for path in "$gds" "$db"; do
    [ -f "$path" ] || cannot_run "no $path"
  done
fi

# CHECK
start=$(date +%s)
timeout 7200 klayout -b -r scripts/gds_antenna.drc -rd input="$gds" -rd topcell=$topcell -rd report="$out/regions.rpt" \
  -rd threads=$threads > "$out/klayout.log" 2>&1 || cannot_run "klayout ended with status $?, see $out/klayout.log"
summary=$(grep -E '^CHECKED [0-9]+ gate regions, [0-9]+ over the rule$' "$out/regions.rpt" | tail -1)
[ -n "$summary" ] || cannot_run "no summary line in $out/regions.rpt"
# every line is a violation or the summary
unread=$(grep -v -E '^(VIOLATION (li1|met[1-5]) ratio [0-9.]+ allowed [0-9.]+ gate_area [0-9.]+ diff_area [0-9.]+ at -?[0-9.]+ -?[0-9.]+|CHECKED .*)$' \
  "$out/regions.rpt" | head -1)
[ -z "$unread" ] || cannot_run "unparsed line in $out/regions.rpt: $unread"
count=$(grep -c '^VIOLATION' "$out/regions.rpt")
echo "gds_antenna: $summary, in $(( $(date +%s) - start )) s"

if [ $fault = 1 ]; then
  # cases 1 (y 0 to 3) and 3 (y 40 to 43) over the rule on met2, case 2 (y 20 to 23) within it
  case1=$(awk '$1 == "VIOLATION" && $2 == "met2" && $NF >= 0 && $NF < 3' "$out/regions.rpt" | wc -l)
  case2=$(awk '$1 == "VIOLATION" && $NF >= 20 && $NF < 23' "$out/regions.rpt" | wc -l)
  case3=$(awk '$1 == "VIOLATION" && $2 == "met2" && $NF >= 40 && $NF < 43' "$out/regions.rpt" | wc -l)
  if [ "$case1" -gt 0 ] && [ "$case3" -gt 0 ] && [ "$case2" = 0 ] && [ "$count" = $((case1 + case3)) ]; then
    echo "PASS fault caught: met2 over the rule on the bare wire ($case1 regions) and on the wire whose driver" \
      "joins on met3 ($case3), nothing on the wire with a diode"
    exit 0
  fi
  echo "FAIL fault missed: $case1 regions on the bare wire, $case3 on the wire joined on met3, $case2 on the" \
    "wire with a diode, $count in all"
  exit 1
fi

# NAMES
if [ "$count" -gt 0 ]; then
  TOP_DB=$db REGIONS=$out/regions.rpt NAMED=$out/violations.rpt openroad -no_init -no_splash -exit \
    scripts/gds_antenna_names.tcl > "$out/names.log" 2>&1 || cannot_run "naming failed, see $out/names.log"
  head -20 "$out/violations.rpt"
  echo "FAIL $(grep -c . "$out/violations.rpt") gate pins over the antenna rule in $gds ($count regions)"
  exit 1
fi
echo "PASS no gate over the antenna rule in $gds"
exit 0
