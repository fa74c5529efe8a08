#!/bin/bash
# Test of flow/signoff_steps.sh on a scratch Makefile
set -u
steps=$(cd "$(dirname "$0")/../.." && pwd)/flow/signoff_steps.sh
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"
cat > Makefile <<'MK'
a: ; @sleep 2; echo a >> order
b: ; @sleep 1; echo b >> order
c: ; @echo c >> order; exit 1
d: ; @echo d >> order
e: ; @echo e >> order
MK
bad=0
check() {
  if [ "$2" = 0 ]; then echo "PASS $1"; else echo "FAIL $1"; bad=1; fi
}

# A and B start together; C follows B and fails; D follows A and C, E books the whole budget and so waits
# until nothing else runs.
"$steps" logs 10 "A:a::4" "B:b::4" "C:c:B:2" "D:d:A,C:2" "E:e::10" > run.log 2>&1
check "good list exits 0" $?
check "order b c a d e" "$([ "$(tr '\n' ' ' < order)" = "b c a d e " ]; echo $?)"
check "failed step named" "$([ "$(cat logs/failed 2>/dev/null)" = C ]; echo $?)"

expect_2() {
  rm -rf logs order
  "$steps" logs 10 "$@" > bad.log 2>&1
  local status=$?
  check "$(head -1 bad.log | cut -c1-70)" "$([ $status = 2 ] && [ ! -e order ]; echo $?)"
}
expect_2 "A:a:1"
expect_2 "A:a::x"
expect_2 "A:a::1" "B:b:Z:1"
expect_2 "A:a:B:1" "B:b:A:1"
expect_2 "A:a::1" "A:b::1"
expect_2 "A:a::11"
exit $bad
