#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/bist_netlist.sh [--sets 'none port0 port1'] [--bench FILE] [--fault] [--out DIR]"
sets="none port0 port1"
bench=tests/bist_netlist/bist_netlist_tb.sv
fault=0
build=${BUILD:-build}
out=$build/bist_netlist
while [ $# -gt 0 ]; do
  case $1 in
    --sets) sets=${2:-}; shift ;;
    --bench) bench=${2:-}; shift ;;
    --fault) fault=1 ;;
    --out) out=${2:-}; shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done
fault_table=tests/cases/bist_faults.txt

# A check that cannot run fails with status 2, a check that runs and misses fails with status 1.
cannot_run() {
  echo "FAIL $*"
  exit 2
}

# TOOLS, KIT AND FINAL NETLISTS
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
openram=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog
[ -f "$cells/primitives.v" ] && [ -f "$cells/sky130_fd_sc_hd.v" ] || cannot_run "no sky130_fd_sc_hd models under $cells"
[ -f "$fault_table" ] || cannot_run "no fault table $fault_table"
[ -f "$bench" ] || cannot_run "no bench $bench"
netlists=()
for level in hist_top hist_lane; do
  netlist=$build/$level/$level.v
  database=$build/$level/10_final.odb
  [ -f "$database" ] || cannot_run "no final database $database"
  [ -f "$netlist" ] || cannot_run "no final netlist $netlist"
  [ "$netlist" -ot "$database" ] && cannot_run "$netlist is older than $database"
  netlists+=("$netlist")
done

rm -rf "$out"
mkdir -p "$out"

# MODELS
# Run-time copies of the kit's OpenRAM models, renamed so that tests/bist_netlist/sram_read_faults.sv can put
# a read fault behind each port. VERBOSE is cleared, and mem is declared before the access messages use it.
memories=()
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  [ -f "$openram/$macro.v" ] || cannot_run "no model $openram/$macro.v"
  { echo '`timescale 1ns/1ps'
    sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
        -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
        -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];' \
        -e "s/^module $macro(/module ${macro}_kit(/" \
        "$openram/$macro.v"
  } > "$out/${macro}_kit.v"
  grep -q "^module ${macro}_kit(" "$out/${macro}_kit.v" || cannot_run "could not rename $macro"
  [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$out/${macro}_kit.v")" = 1 ] || cannot_run "could not move mem in $macro.v"
  memories+=("$out/${macro}_kit.v")
done

# Every flop without a reset starts at 0. The APB handshake registers have no reset by design, and in a
# four-state netlist simulation they would stay X for ever.
awk '/^primitive sky130_fd_sc_hd__udp_dff\$P \(/ { inside = 1 }
     { print }
     inside && /^ *reg Q;/ { print "    initial Q = 1'"'"'b0;"; inside = 0 }' \
  "$cells/primitives.v" > "$out/primitives.v"
[ "$(grep -c "initial Q = 1'b0;" "$out/primitives.v")" = 1 ] || cannot_run "could not set the start value of udp_dff\$P"

# COMPILE
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s bist_netlist_tb -o "$out/bist_netlist.vvp" \
  "$bench" tests/bist_netlist/sram_read_faults.sv "${memories[@]}" "${netlists[@]}" \
  "$out/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/compile.log" 2>&1
[ $? = 0 ] && [ -f "$out/bist_netlist.vvp" ] || cannot_run "netlists do not compile, see $out/compile.log"

# Runs one set and prints its lines. Returns 0 when every check passed, 1 on a miss.
simulate() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  timeout 600 vvp -n "$out/bist_netlist.vvp" +fault_table="$fault_table" "$@" > "$log" 2>&1
  [ $? = 124 ] && cannot_run "$name took more than 600 s"
  echo "=== $name ($((SECONDS - start)) s)"
  grep -E '^(PASS|FAIL|NOTE|FIGURE) ' "$log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  [ -n "$summary" ] || cannot_run "$name ended without a summary, see $log"
  echo "$summary"
  [ "$(echo "$summary" | awk '{ print $1 }')" -gt 0 ] || cannot_run "$name passed no check"
  ! grep -q '^FAIL ' "$log"
}

if [ $fault = 0 ]; then
  status=0
  for set_name in $sets; do
    simulate "$set_name" +bist_faults="$set_name" || status=1
  done
  exit $status
fi

# FAULT VERDICT
# The port 1 faults are injected and the results checked against the port 0 set, so every macro must fail on
# its port and address while the run length still passes. A bench that starts a second run reports each
# macro once for each run, so macros are counted, not lines.
simulate port1_against_port0 +bist_faults=port1 +expect_faults=port0
log=$out/port1_against_port0.log
macros=$(grep -o '^FAIL macro [0-7] ' "$log" | sort -u | wc -l)
if grep -q '^PASS BIST_CYCLES ' "$log" && [ "$macros" = 8 ]; then
  echo "PASS fault caught: all 8 macros report a failure other than the expected one"
  exit 0
fi
echo "FAIL fault missed: $macros of 8 macros differ from the port 0 set"
exit 1
