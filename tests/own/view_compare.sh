#!/usr/bin/env bash
# Port slacks of vtx_top through Liberty views against flat timing or the routed top
set -u

here=$(dirname "$(realpath "$0")")
cd "$here/../.." || exit 1
# VIEW_LEVEL=top compares the top's own view with the routed top, otherwise the tiles' views with flat timing.
corners=${VIEW_CORNERS:-SS FF}
work=${VIEW_WORK:-build/scratch_view_compare}
export VIEW_WORK=$work
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "view compare: $1"
  echo "OWN CHECK FAIL"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
mkdir -p "$work" || fail "cannot make $work"
measure=()
[ -x /usr/bin/time ] && measure=(/usr/bin/time -f "%e %M" -o "$work/session.time")

failed=0
for corner in $corners; do
  for session in view flat compare; do
    log=$work/${corner}_$session.log
    threads=2
    [ "$session" = compare ] && threads=1
    rm -f "$work/session.time"
    VIEW_SESSION=$session VIEW_CORNER=$corner "${measure[@]}" timeout "${VIEW_TIMEOUT:-1800}" \
      sta -exit -no_init -threads $threads "$here/view_compare.tcl" > "$log" 2>&1
    status=$?
    usage=""
    if [ -f "$work/session.time" ]; then
      read -r seconds kilobytes < <(tail -n 1 "$work/session.time")
      [[ $kilobytes =~ ^[0-9]+$ ]] && usage=$(awk -v s="$seconds" -v k="$kilobytes" 'BEGIN { printf ", %.0f s, %.1f GB", s, k / 1048576 }')
    fi
    echo "$corner $session: exit $status$usage, log $log"
    if [ "$session" = compare ]; then
      awk '/^(== |view compare: |note: )/ { shown = 1 } shown && !/^(OWN CHECK|Command exited)/' "$log"
    else
      grep -E "^(view compare:|note:|table |skipped |port budgets )" "$log" | sed 's/^/  /'
    fi

    # Each session closes with its own verdict. A session without one crashed or timed out.
    verdict=$(grep -v "^Command exited" "$log" | tail -n 1)
    if [ "$verdict" != "OWN CHECK PASS" ] && [ "$verdict" != "OWN CHECK FAIL" ]; then
      echo "view compare: the $corner $session session ended without a verdict"
      failed=1
    elif [ "$verdict" != "OWN CHECK PASS" ] || [ $status -ne 0 ]; then
      failed=1
    fi
  done
done

echo
echo "== summary, limit ${VIEW_DIFF_LIMIT:-10} ps"
for corner in $corners; do
  grep -hE "^(worst |PASS |FAIL )" "$work/${corner}_compare.log" 2>/dev/null \
    || echo "$corner: no comparison"
done
if [ $failed -ne 0 ]; then
  echo "OWN CHECK FAIL"
  exit 1
fi
echo "OWN CHECK PASS"
