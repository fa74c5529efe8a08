#!/usr/bin/env bash
# Flat timing of vtx_top with its tiles at every corner and mode, one OpenSTA session each
set -u

here=$(dirname "$(realpath "$0")")
cd "$here/../.." || exit 1
corners=${FLAT_CORNERS:-SS FF}
modes=${FLAT_MODES:-func shift}
work=${FLAT_WORK:-build/own_checks/flat_timing}
export FLAT_WORK=$work
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "flat timing: $1"
  echo "OWN CHECK FAIL"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
mkdir -p "$work" || fail "cannot make $work"
measure=()
[ -x /usr/bin/time ] && measure=(/usr/bin/time -f "%e %M" -o "$work/session.time")

failed=0
for corner in $corners; do
  for mode in $modes; do
    log=$work/${corner}_$mode.log
    rm -f "$work/session.time"
    FLAT_CORNER=$corner FLAT_MODE=$mode "${measure[@]}" timeout "${FLAT_TIMEOUT:-3600}" \
      sta -exit -no_init -threads 2 "$here/flat_timing.tcl" > "$log" 2>&1
    status=$?
    usage=""
    if [ -f "$work/session.time" ]; then
      read -r seconds kilobytes < <(tail -n 1 "$work/session.time")
      [[ $kilobytes =~ ^[0-9]+$ ]] && usage=$(awk -v s="$seconds" -v k="$kilobytes" 'BEGIN { printf ", %.0f s, %.1f GB", s, k / 1048576 }')
    fi
    echo "$corner $mode: exit $status$usage, log $log"
    grep -E "^(PASS|FAIL) |^flat timing: |^note: " "$log"

    # Each session closes with its own verdict. A session without one crashed or timed out.
    verdict=$(grep -v "^Command exited" "$log" | tail -n 1)
    if [ "$verdict" != "OWN CHECK PASS" ] && [ "$verdict" != "OWN CHECK FAIL" ]; then
      echo "flat timing: the $corner $mode session ended without a verdict"
      failed=1
    elif [ "$verdict" != "OWN CHECK PASS" ] || [ $status -ne 0 ]; then
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "OWN CHECK FAIL"
  exit 1
fi
echo "OWN CHECK PASS"
