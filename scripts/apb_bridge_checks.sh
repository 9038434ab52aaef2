#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# The checker is bound inside apb_bridge, which the signoff bench does not allow, so it runs
# here on a bench build of its own. A check that cannot run fails with status 2.
build=${APB_CHECKS_BUILD:-build/apb_bridge_checks}
runs=("+test=resets" "+test=resets +seed=3" "+test=bist")
fault=0
[ "${1:-}" = "--fault" ] && fault=1

cannot_run() {
  echo "FAIL $*"
  exit 2
}

for tool in verilator python3 make; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
rm -rf "$build"
mkdir -p "$build"

# FILES FROM DESIGN.JSON
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || cannot_run "design.json lists no RTL or bench files"

# KIT CELLS
# Behaviour of the clock gate and the tie cell, whose kit models Verilator cannot read.
cat > "$build/cells.sv" << 'EOF'
module sky130_fd_sc_hd__sdlclkp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = GATE || SCE;
  assign GCLK = CLK && enable_latch;
endmodule

module sky130_fd_sc_hd__conb_1 (output wire HI, output wire LO);
  assign HI = 1'b1;
  assign LO = 1'b0;
endmodule
EOF

# BAD INPUT
# With --fault the bridge's live flop waits 63 more edges after the release, so requests made then are
# refused, and the checker must report them.
if [ $fault = 1 ]; then
  runs=("+test=resets")
  python3 scripts/apb_bridge_late_live.py rtl/top/apb_bridge.sv "$build/apb_bridge.sv" \
    || cannot_run "bad copy of apb_bridge.sv not written"
  mapfile -t rtl < <(printf '%s\n' "${rtl[@]}" | sed "s#^rtl/top/apb_bridge.sv\$#$build/apb_bridge.sv#")
fi

# BUILD
# The bench compiles at -O0, because gcc takes about 19 minutes on its 10 MB main file at the default -Os
# and 85 s at -O0, while the three runs still take about 8 s each.
packages=()
others=()
for file in "${bench[@]}"; do
  case $file in
    *_pkg.sv) packages+=("$file") ;;
    *) others+=("$file") ;;
  esac
done
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -j 4 --Mdir "$build/obj" --top-module hist_top_tb -o bench \
  -Itb -Irtl/lane -Irtl/lib -Irtl/top \
  rtl/lane/lane_pkg.sv "${packages[@]}" tb/models/*.sv "$build/cells.sv" \
  $(printf '%s\n' "${rtl[@]}" | grep -v '^rtl/lane/lane_pkg.sv$') "${others[@]}" tb/apb_bridge_checks.sv \
  > "$build/build.log" 2>&1
[ -x "$build/obj/bench" ] || cannot_run "bench build, see $build/build.log"

# RUNS
missed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  log=$build/$name.log
  timeout 300 "$build/obj/bench" $plusargs +period_ns=13.333 > "$log" 2>&1
  summary=$(grep -E '^apb_bridge_checks: [0-9]+ failures$' "$log" | tail -1)
  [ -n "$summary" ] || cannot_run "$plusargs ended without the checker's summary, see $log"
  grep -h '^CHECK FAIL' "$log" | head -5
  if [ "$summary" = "apb_bridge_checks: 0 failures" ] && grep -q '^BENCH PASS' "$log"; then
    echo "PASS $plusargs: $summary"
  else
    echo "FAIL $plusargs: $summary, $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)"
    missed=1
  fi
done
if [ $fault = 0 ]; then
  exit $missed
fi

# FAULT VERDICT
# Like the other fault targets, this one passes when the checker reports the bad bridge.
if [ "$summary" != "apb_bridge_checks: 0 failures" ]; then
  echo "PASS fault caught: $summary on the bridge whose live flop waits 63 more edges"
  exit 0
fi
echo "FAIL fault missed: the checker reported nothing on the bridge whose live flop waits 63 more edges"
exit 1
