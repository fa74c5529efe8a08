#!/usr/bin/env bash
# Four-state reset simulation of vtx_top in Icarus. Usage: tests/own/reset_x.sh [design.json] [work folder]
set -u

design=${1:-design.json}
work=${2:-build/own_checks/reset_x}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
icg_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
here=$(dirname "$0")

fail() {
  echo "reset X check: $1"
  echo "RESET X CHECK FAIL"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
[ -f "$design" ] || fail "$design not found"
[ -f "$icg_model" ] || fail "$icg_model not found"
mkdir -p "$work" || fail "cannot make $work"

# RTL as listed, then the SRAM models and the kit's clock-gate cell
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
sources=()
for file in $files; do
  [ -f "$file" ] || fail "$file (listed in $design) not found"
  sources+=("$file")
done
sources+=(models/fakeram7_*.sv "$icg_model" "$here/reset_x_tb.sv")

iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" "${sources[@]}" > "$work/compile.log" 2>&1
status=$?

# Icarus' "sorry" notes on always_* sensitivity to constant selects and on the kit's specify paths leave the
# function as written, so they are kept in the log. Any other note is a construct that Icarus cannot model.
grep -v -e "sorry: constant selects in always_\* processes are not fully supported" \
        -e "sorry: ifnone with an edge-sensitive path is not supported" "$work/compile.log" > "$work/compile_other.log"
if [ $status -ne 0 ] || grep -q -E ": (error|sorry):|error\(s\)" "$work/compile_other.log"; then
  grep -E ": (error|sorry):|error\(s\)" "$work/compile_other.log" | sort -u | head -20
  fail "Icarus could not compile the RTL, log $work/compile.log"
fi
grep -h -o "^[^:]*:[0-9]*: sorry: constant selects" "$work/compile.log" | sort -u | sed 's/: sorry.*/: always_* sensitivity widened by Icarus/' \
  > "$work/widened.txt"

timeout 900 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1
status=$?
grep "^X-CHECK" "$work/sim.log"
[ $status -eq 124 ] && fail "simulation timed out, log $work/sim.log"
[ $status -ne 0 ] && fail "vvp exited with $status, log $work/sim.log"
grep -q "^X-CHECK FAIL" "$work/sim.log" && fail "unknown control outputs or incomplete traffic, log $work/sim.log"
[ "$(tail -n 5 "$work/sim.log" | grep -c '^X-CHECK PASS$')" = 1 ] || fail "the simulation did not reach its end, log $work/sim.log"

echo "RESET X CHECK PASS"
