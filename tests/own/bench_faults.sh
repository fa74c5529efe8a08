#!/usr/bin/env bash
# RTL faults that the bench must catch. Usage: tests/own/bench_faults.sh [work folder]
set -u

work=${1:-build/own_checks/bench_faults}
here=$(dirname "$0")
icg_model=$(realpath "$here/icg_model.sv")
jobs=${BENCH_FAULT_JOBS:-4}

fail() {
  echo "bench faults: $1"
  echo "BENCH FAULTS FAIL"
  exit 1
}

for tool in verilator python3 patch make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f design.json ] || fail "design.json not found"
[ -f "$icg_model" ] || fail "$here/icg_model.sv not found"
patches=$(ls "$here"/bench_faults/*.patch 2> /dev/null)
[ -n "$patches" ] || fail "no fault in $here/bench_faults"
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

# sources, bench, clock period and timescale from design.json
python3 - design.json > "$work/design.txt" <<'PY' || fail "cannot read design.json"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(design["clocks"][0]["period_ns"], bench["timescale"], bench["top"])
print(" ".join(design["files"] + bench["files"]))
PY
read -r period timescale bench_top < <(sed -n 1p "$work/design.txt")
files=$(sed -n 2p "$work/design.txt")
[ -n "$period" ] && [ -n "$files" ] || fail "design.json has no clock or no files"

# A copy holds what the bench reads, so that a fault stays inside it.
copy() {
  mkdir -p "$1" && cp -r rtl models tb design.json "$1"/ && mkdir -p "$1/tests" && cp -r tests/cases "$1/tests/" \
    || fail "cannot copy the sources to $1"
}

build() {
  local folder=$1 sources=()
  for file in $files; do
    [ -f "$folder/$file" ] || fail "$file (listed in design.json) not found"
    sources+=("$file")
  done
  (cd "$folder" && verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    --top-module "$bench_top" --Mdir obj -o bench -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Irtl -Irtl/common -Irtl/tile -Irtl/top models/fakeram7_*.sv "$icg_model" \
    "${sources[@]}") > "$folder/build.log" 2>&1
  [ -x "$folder/obj/bench" ] || fail "the bench did not build in $folder (log $folder/build.log)"
}

# last line of a run: BENCH PASS, BENCH FAIL, or what else ended it
run() {
  local folder=$1 test=$2 log=$1/run.$2.log
  (cd "$folder" && timeout 600 obj/bench +verilator+seed+1 "+$test" "+period_ns=$period") > "$log" 2>&1
  echo "exit $?" >> "$log"
  grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1
}

# every named run passes on the sources as they are
copy "$work/clean"
build "$work/clean"
tests=$(sed -n 's/^run: //p' $patches | sort -u)
[ -n "$tests" ] || fail "no fault names its run"
for test in $tests; do
  result=$(run "$work/clean" "$test")
  [ "$result" = "BENCH PASS" ] || fail "$test does not pass on the sources (log $work/clean/run.$test.log)"
  echo "clean $test: BENCH PASS"
done

# and fails on each fault with the line that the fault names
caught=0
for patch in $patches; do
  name=$(basename "$patch" .patch)
  test=$(sed -n 's/^run: //p' "$patch")
  says=$(sed -n 's/^says: //p' "$patch")
  [ -n "$test" ] && [ -n "$says" ] || fail "$name names no run or no message"
  copy "$work/$name"
  (cd "$work/$name" && patch -p1 -s -F0 --no-backup-if-mismatch) < "$patch" > "$work/$name.patch.log" 2>&1 \
    || fail "$name does not apply (log $work/$name.patch.log)"
  build "$work/$name"
  result=$(run "$work/$name" "$test")
  log=$work/$name/run.$test.log
  [ "$result" = "BENCH FAIL" ] || fail "$name not caught: $test ended with '${result:-no verdict}' (log $log)"
  grep -Eq "$says" "$log" || fail "$name: $test failed without '$says' (log $log)"
  echo "$name: caught by $test ($(grep -Ec "$says" "$log") lines '$says')"
  caught=$((caught + 1))
done

echo "bench faults: $caught of $(echo "$patches" | wc -w) caught"
echo "BENCH FAULTS PASS"
