#!/usr/bin/env bash
# One equivalence proof against a surviving mutant: prove.sh NAME MUTANT TOP PASS|FAIL "FILES" [product options]
# EQUIVALENCE_MITER names another proof whose miter this one reuses, with its .sby file unless the
# proof has its own.
set -euo pipefail

name=$1
mutant=$2
top=$3
expected=$4
files=$5
shift 5

here=tests/formal/equivalence
folder=build/formal/equivalence/$name
YOSYS=${YOSYS:-yosys}
SBY=${SBY:-sby}
start=$(date +%s)

rm -rf "$folder"
mkdir -p "$folder"

# mutated copy of the RTL
python3 $here/mutate.py "$mutant" "$folder/mutant" || { echo "FAIL $name: the mutant did not apply"; exit 1; }

# Both copies are read the same way. Files outside rtl/ (the SRAM model, unit wrappers) are shared.
for copy in original mutant; do
  root=.
  [ "$copy" = mutant ] && root=$folder/mutant
  sources=()
  for file in $files; do
    case $file in
      rtl/*) sources+=("$root/$file") ;;
      *) sources+=("$file") ;;
    esac
  done
  $YOSYS -q -w "Latch inferred for signal .*enable_latch" -l "$folder/$copy.log" -p "
    read_verilog -sv $here/clock_gate_cell.v
    read_slang --top $top --no-implicit-memories ${sources[*]}
    hierarchy -top $top
    proc
    flatten
    memory
    delete t:\$scopeinfo
    opt_clean
    formalff -declockgate
    opt_clean
    select -assert-none t:\$dlatch t:\$adlatch
    write_json $folder/$copy.json" \
    || { echo "FAIL $name: yosys could not read the $copy copy (log $folder/$copy.log)"; exit 1; }
done

python3 $here/product.py --original "$folder/original.json" --mutant "$folder/mutant.json" --top "$top" \
  --output "$folder/product.json" --header "$folder/product.vh" --report "$folder/product.txt" "$@" \
  || { echo "FAIL $name: no product of the two copies"; exit 1; }

miter=${EQUIVALENCE_MITER:-$name}
script=$here/$name.sby
[ -f "$script" ] || script=$here/$miter.sby
cp $script "$folder/$name.sby"
cp $here/${miter}_miter.sv $here/*.svh "$folder/"
# Tasks run one at a time unless EQUIVALENCE_JOBS allows more. A task takes one solver process, a
# k-induction two.
jobs=${EQUIVALENCE_JOBS:-1}
(cd "$folder" && $SBY -f -j $jobs $name.sby > sby.log 2>&1) || true

# One SBY folder, or one for each task of the .sby file. A proof passes only on PASS: UNKNOWN, TIMEOUT
# and ERROR fail like FAIL.
tasks=$(sed -n '/^\[tasks\]/,/^\[/{/^[a-z_]/p}' $script)
runs=$name
[ -n "$tasks" ] && runs=$(for task in $tasks; do echo ${name}_$task; done)
verdict=0
for run in $runs; do
  log=$folder/$run/logfile.txt
  status=$(cut -d' ' -f1 "$folder/$run/status" 2>/dev/null || echo ERROR)
  failed=$(sed -n 's/.*Assert failed in [^:]*: \(.*\)$/\1/p' "$log" 2>/dev/null | sort -u | paste -sd' ')
  seconds=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$/\1/p' "$log" 2>/dev/null | tail -1)
  if [ "$status" != "$expected" ]; then
    echo "FAIL $run: $status, expected $expected${failed:+, failed $failed} (log $log)"
    verdict=1
  elif [ "$expected" = FAIL ]; then
    echo "PASS $run: the proof fails as expected${failed:+ at $failed}, ${seconds:-?} s"
  elif grep -q "summary: successful proof" "$log"; then
    echo "PASS $run: proved by k-induction, ${seconds:-?} s"
  elif grep -q "returned pass$" "$log" && grep -q "^mode bmc" "$folder/$run/config.sby"; then
    echo "PASS $run: bounded check passed, ${seconds:-?} s"
  else
    echo "FAIL $run: PASS without a completed proof (log $log)"
    verdict=1
  fi
done
echo "$name: $(( $(date +%s) - start )) s"
exit $verdict
