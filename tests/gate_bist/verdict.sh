#!/usr/bin/env bash
# usage: tests/gate_bist/verdict.sh pass|stuck_one|stuck_unknown LOG
set -u

kind=${1:-}
log=${2:-}
[ -f "$log" ] || { echo "FAIL gate-bist: log $log missing"; exit 1; }

grep -E "^(read data bit|FIGURE bist_|BENCH (PASS|FAIL)|GATE BIST|exit )" "$log"

fail() {
  echo "FAIL gate-bist $kind: $1, see $log"
  exit 1
}

# slices whose BIST_RESULT read as VALUE
slices_reading() {
  grep -oE "^GATE BIST BIST_RESULT of slice [0-7] reads $1 " "$log" | sort -u | wc -l
}

status=$(sed -n 's/^exit \([0-9]*\) after [0-9]* s$/\1/p' "$log" | tail -n 1)
[ -n "$status" ] || fail "no exit status"
[ "$status" -ne 124 ] || fail "time-out"

case "$kind" in
  pass)
    [ "$status" -eq 0 ] || fail "exit $status"
    grep -qx "FIGURE bist_macros_passed 88" "$log" || fail "not every macro passed"
    grep -qE "^FIGURE bist_cycles [0-9]+$" "$log" || fail "no bist_cycles figure"
    grep -qx "BENCH PASS" "$log" || fail "no BENCH PASS"
    ! grep -qE "BENCH FAIL|GATE BIST FAIL|^ERROR" "$log" || fail "an error was reported"
    grep -qE "^GATE BIST checked [1-9][0-9]* ring flits .*, 0 unknown$" "$log" || fail "no ring flits checked"
    [ "$(slices_reading 0000)" -eq 8 ] || fail "not every slice read BIST_RESULT 0000"
    ! grep -E "^GATE BIST BIST_RESULT " "$log" | grep -qv " reads 0000 " || fail "a BIST_RESULT read other than 0000"
    echo "PASS gate-bist: 88 of 88 macros passed"
    ;;
  stuck_one)
    [ "$status" -ne 0 ] || fail "the run passed"
    [ "$(grep -cE "^read data bit 17 held at 1 in .*u_slice_3\.u_way_5\.u_mem$" "$log")" -eq 1 ] || fail "the stuck bit was not placed in one macro"
    grep -qx "FIGURE bist_macros_passed 87" "$log" || fail "not one macro failed"
    grep -qE "^BENCH FAIL \[bist cycle [0-9]+\] 1 macros failed the march$" "$log" || fail "the bench did not fail on the march"
    ! grep -qx "BENCH PASS" "$log" || fail "BENCH PASS"
    grep -qE "^GATE BIST BIST_RESULT of slice 3 reads 0020 " "$log" || fail "way 5 of slice 3 was not the failure"
    [ "$(slices_reading 0000)" -eq 7 ] || fail "another slice did not read 0000"
    echo "PASS gate-bist-cases: the stuck bit failed way 5 of slice 3 alone"
    ;;
  stuck_unknown)
    [ "$status" -ne 0 ] || fail "the run passed"
    [ "$(grep -cE "^read data bit 17 held at x in .*u_slice_3\.u_way_5\.u_mem$" "$log")" -eq 1 ] || fail "the unknown bit was not placed in one macro"
    # the unknown may first reach a valid or a field of a transfer, or the ring's read of BIST_RESULT
    grep -qE "^GATE BIST FAIL unknown (ring_out_data [0-9a-fA-FxzXZ]{4}|ring_out_valid|valid output|credit output|[a-z_]+ field( of lane [01])?) in cycle [0-9]+$" "$log" || fail "the unknown result was not caught"
    ! grep -qx "BENCH PASS" "$log" || fail "BENCH PASS"
    echo "PASS gate-bist-cases: the unknown bit was caught"
    ;;
  *)
    echo "usage: tests/gate_bist/verdict.sh pass|stuck_one|stuck_unknown LOG"
    exit 2
    ;;
esac
