#!/usr/bin/env bash
# Verdict of one SBY task folder: sby_result.sh FOLDER PASS, or sby_result.sh FOLDER FAIL PROPERTY
set -u
folder=$1
expected=$2
property=${3:-}
task=$(basename "$folder")

if [ ! -f "$folder/status" ] || [ ! -f "$folder/logfile.txt" ]; then
  echo "FAIL $task: no status in $folder"
  exit 1
fi
read -r status _ < "$folder/status"
seconds=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$/\1/p' "$folder/logfile.txt" | tail -1)
failed=$(sed -n 's/.*Assert failed in [^:]*: \([^ ]*\)$/\1/p' "$folder/logfile.txt" | sort -u | paste -sd' ')
reached=$(grep -c "Reached cover statement" "$folder/logfile.txt")

# A proof or cover passes only on PASS. UNKNOWN, TIMEOUT and ERROR fail like FAIL.
if [ "$expected" = PASS ]; then
  if [ "$status" != PASS ]; then
    echo "FAIL $task: $status${failed:+, failed $failed} (log $folder/logfile.txt)"
    exit 1
  fi
  grep -q "summary: successful proof" "$folder/logfile.txt" && kind=proved || kind="$reached covers reached"
  echo "PASS $task: $kind, ${seconds:-?} s"
  exit 0
fi

# The cut counter must fail at exactly the property named.
if [ "$status" != FAIL ] || [ "$failed" != "$property" ]; then
  echo "FAIL $task: $status, failed '${failed}', expected FAIL at '$property' (log $folder/logfile.txt)"
  exit 1
fi
echo "PASS $task: FAIL at $failed as expected, ${seconds:-?} s"
