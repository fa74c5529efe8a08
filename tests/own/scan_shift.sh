#!/usr/bin/env bash
# Scan shift simulation of a netlist in Icarus, with the kit's cell models
set -u

# A hierarchical top needs each block's netlist, and the LEF and a model of every macro without scan.
top=
clocks="clk s_axi_aclk"
lefs=()
models=()
work=
while getopts "t:c:l:m:w:" option; do
  case $option in
    t) top=$OPTARG ;;
    c) clocks=$OPTARG ;;
    l) lefs+=("$(realpath "$OPTARG")") ;;
    m) models+=("$(realpath "$OPTARG")") ;;
    w) work=$OPTARG ;;
    *) echo "SCAN SHIFT FAIL"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))

fail() {
  echo "scan shift: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ $# -ge 2 ] || fail "usage: $0 [-t top] [-c clocks] [-l lef] [-m model] [-w work] CHAINS NETLIST [NETLIST...]"
chains=$1
shift
[[ $chains =~ ^[1-9][0-9]*$ ]] || fail "$chains is not a number of chains"
netlists=()
for netlist in "$@"; do
  [ -f "$netlist" ] || fail "$netlist not found"
  netlists+=("$(realpath "$netlist")")
done
[ -n "$top" ] || top=$(basename "${netlists[0]}" .v)
[ -n "$work" ] || work=build/own_checks/scan_$top
mkdir -p "$work" || fail "cannot make $work"
here=$(dirname "$(realpath "$0")")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_models=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
[ -f "${kit_models[0]}" ] || fail "no cell models under $FLOW_HOME/platforms/asap7/verilog/stdcell"
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# flop count, cell models and harness
rm -f "$work/scan_counts.txt" "$work/scan_dut.sv" "$work/scan_cells.v" "$work/scan_delayed.txt"
SCAN_TOP=$top SCAN_NETLISTS="${netlists[*]}" SCAN_CHAINS=$chains SCAN_CLOCKS=$clocks SCAN_LEFS="${lefs[*]}" \
  SCAN_MODELS="${models[*]}" SCAN_WORK=$work \
  timeout 600 openroad -exit -no_init -no_splash -threads 2 "$here/scan_netlist.tcl" > "$work/netlist.log" 2>&1
status=$?
grep "^scan netlist" "$work/netlist.log"
if [ $status -ne 0 ] || [ ! -f "$work/scan_counts.txt" ]; then
  grep -E "ERROR|Error|error" "$work/netlist.log" | head -5
  fail "the netlist could not be read, log $work/netlist.log"
fi
flops=$(awk '$1 == "flops" {print $2}' "$work/scan_counts.txt")
[[ $flops =~ ^[0-9]+$ ]] || fail "no flop count in $work/scan_counts.txt"

# The simulator reads copies of the netlists in which every flop is the delayed copy of its model.
[ -s "$work/scan_delayed.txt" ] || fail "no flop masters in $work/scan_delayed.txt"
masters=$(paste -sd'|' "$work/scan_delayed.txt")
delayed_netlists=()
for netlist in "${netlists[@]}"; do
  copy="$work/delayed_$(basename "$netlist")"
  sed -E "s/(^|[^A-Za-z0-9_])($masters)([^A-Za-z0-9_]|$)/\1\2_delayed\3/g" "$netlist" > "$copy" \
    || fail "cannot write $copy"
  delayed_netlists+=("$copy")
done

# simulation
iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.CHAINS=$chains -P scan_shift_tb.FLOPS=$flops \
  -o "$work/scan_shift.vvp" "$here/scan_shift_tb.sv" "$work/scan_dut.sv" "$work/scan_cells.v" \
  "${delayed_netlists[@]}" "${models[@]}" "${kit_models[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/compile.log" > "$work/compile_other.log"
if [ $status -ne 0 ] || grep -q -E ": (error|sorry):|error\(s\)" "$work/compile_other.log"; then
  grep -E ": (error|sorry):|error\(s\)" "$work/compile_other.log" | sort -u | head -10
  fail "Icarus could not compile the netlist, log $work/compile.log"
fi

timeout "${SCAN_TIMEOUT:-3600}" vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1
status=$?
grep "^SCAN" "$work/sim.log"
[ $status -eq 124 ] && fail "simulation timed out, log $work/sim.log"
[ $status -ne 0 ] && fail "vvp exited with $status, log $work/sim.log"
grep -q "^SCAN: FAIL" "$work/sim.log" && fail "see $work/sim.log"
[ "$(tail -n 3 "$work/sim.log" | grep -c '^SCAN SHIFT PASS$')" = 1 ] || fail "the simulation did not reach its end, log $work/sim.log"
echo "scan shift: $top, $chains chains, every one of $flops flops on exactly one chain"
