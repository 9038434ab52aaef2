#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/reset_x.sh [--fault] [--srams tb|kit]"
fault=0
srams=${RESET_X_SRAMS:-tb}
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1 ;;
    --srams) srams=${2:-}; shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done

build=build/reset_x/$srams
if [ $fault = 1 ]; then
  build=build/reset_x/fault_$srams
fi
rm -rf "$build"
mkdir -p "$build"

# A check that cannot run fails with status 2, a check that runs and misses fails with status 1.
cannot_run() {
  echo "FAIL $*"
  exit 2
}

# TOOLS AND KIT
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -f "$cells/primitives.v" ] && [ -f "$cells/sky130_fd_sc_hd.v" ] || cannot_run "no sky130_fd_sc_hd models under $cells"

# RTL FROM DESIGN.JSON
rtl=()
while read -r file; do
  rtl+=("$file")
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl[@]} -gt 0 ] || cannot_run "design.json lists no RTL files"
for file in "${rtl[@]}"; do
  [ -f "$file" ] || cannot_run "$file from design.json does not exist"
done

# FAULT COPY OF THE MERGER
# The copy loses the reset value of m_axis_tvalid. The bench holds m_axis_tready low until the
# frame end, so the unknown output register is never reloaded and must be reported.
if [ $fault = 1 ]; then
  cp rtl/top/merger.sv "$build/merger.sv"
  sed -i "/m_axis_tvalid <= 1'b0;/d" "$build/merger.sv"
  removed=$(( $(wc -l < rtl/top/merger.sv) - $(wc -l < "$build/merger.sv") ))
  [ $removed = 1 ] || cannot_run "fault patch removed $removed lines from rtl/top/merger.sv, expected 1"
  for index in "${!rtl[@]}"; do
    if [ "${rtl[$index]}" = rtl/top/merger.sv ]; then
      rtl[$index]=$build/merger.sv
    fi
  done
fi

# SRAM MODELS
case $srams in
  tb)
    memories=(tb/sram_probe_pkg.sv tb/models/*.sv)
    ;;
  kit)
    # Run-time copies of the kit's OpenRAM models. Icarus needs mem declared before the
    # access messages use it, and VERBOSE is cleared so that no access is printed.
    openram=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog
    memories=()
    for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
      [ -f "$openram/$macro.v" ] || cannot_run "no model $openram/$macro.v"
      sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
          -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
          -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];' \
          "$openram/$macro.v" > "$build/$macro.v"
      grep -q 'parameter VERBOSE = 0' "$build/$macro.v" || cannot_run "could not clear VERBOSE in $macro.v"
      [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$build/$macro.v")" = 1 ] || cannot_run "could not move mem in $macro.v"
      memories+=("$build/$macro.v")
    done
    ;;
  *)
    echo "$usage"
    exit 2
    ;;
esac

# COMPILE
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s hist_top_reset_x_tb -o "$build/reset_x.vvp" \
  tests/reset_x/hist_top_reset_x_tb.sv "${memories[@]}" "${rtl[@]}" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/compile.log" 2>&1
if [ $? != 0 ] || [ ! -f "$build/reset_x.vvp" ]; then
  grep -E ': (error|syntax error|sorry)' "$build/compile.log" | grep -v 'constant selects' \
    | awk -F: '!seen[$1]++' | sed -E 's/^([^:]+):([0-9]+): (.*)$/FAIL Icarus cannot read \1 (line \2, \3)/'

  cannot_run "compile, see $build/compile.log"
fi

# RUN
timeout 60 vvp -n "$build/reset_x.vvp" > "$build/sim.log" 2>&1
status=$?
[ $status = 124 ] && cannot_run "simulation took more than 60 s"
collisions=$(grep -c 'WARNING: Writing and reading' "$build/sim.log")
grep -E '^(PASS|FAIL|NOTE) ' "$build/sim.log"
if [ $srams = kit ]; then
  echo "NOTE $collisions same-address read and write pairs, which the kit model reads without an X"
fi
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
[ -n "$summary" ] || cannot_run "simulation ended without a summary (status $status), see $build/sim.log"
failed=$(echo "$summary" | awk '{ print $3 }')
passed=$(echo "$summary" | awk '{ print $1 }')
[ "$passed" -gt 0 ] || cannot_run "no check passed, see $build/sim.log"

if [ $fault = 0 ]; then
  [ "$failed" = 0 ] || exit 1
  exit 0
fi

# FAULT VERDICT
if [ "$failed" != 0 ] && grep -q '^FAIL m_axis_tvalid' "$build/sim.log"; then
  echo "PASS fault caught: merger without the reset value of m_axis_tvalid"
  exit 0
fi
echo "FAIL fault missed: merger without the reset value of m_axis_tvalid"
exit 1
