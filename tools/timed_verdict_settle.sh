#!/bin/bash
# Pass or fail of a timed poppy run whose bench first lets the netlist settle with its clocks
# stopped: timed_verdict_settle.sh LOG VIOLATION_REPORT DELAY_FILES PASS_LINE [SETTLE_PS]
#
# As timed_verdict.sh, but a timing check that fires while the netlist settles from its unknown
# start, before the bench starts any clock (200 ns in the final-netlist benches), is listed and
# not counted: a flop whose clock rests high, such as the TAP flops on the falling edge of tck,
# sees its clock rise out of the unknown value there. Every later row fails the run.
log=$1
report=$2
files=$3
pass_line=$4
settle_ps=${5:-200000}

fail() {
    echo "timed run: FAIL, $1"
    exit 1
}

test -s "$log" || fail "no log $log"
test -s "$report" || fail "no violation report $report"

# Every delay file read whole, each cell found
test "$(grep -c '^\[sdf\]' "$log")" -eq "$files" || fail "not $files delay files read"
test "$(grep '^\[sdf\]' "$log" | grep -c '(0 not found, 0 CELLTYPE mismatch)')" -eq "$files" || fail "cells of a delay file not found"
test "$(grep '^\[sdf\]' "$log" | grep -c 'parse errors 0;')" -eq "$files" || fail "delay file parse errors"

# Timing checks ran; none fired once the clocks run
grep '^\[tchk\]' "$log" || fail "timing checks did not run"
head -1 "$report" | grep -q '^t	instance	cell	check' || fail "no header in $report"
settling=$(tail -n +2 "$report" | awk -F '\t' -v limit="$settle_ps" '$1 ~ /^[0-9]+$/ && $1 < limit' | wc -l)
rows=$(tail -n +2 "$report" | awk -F '\t' -v limit="$settle_ps" '!($1 ~ /^[0-9]+$/ && $1 < limit)' | wc -l)
if [ "$settling" -ne 0 ]; then
    echo "timed run: $settling timing-check rows before $settle_ps ps, while the netlist settles with the clocks stopped, not counted:"
    tail -n +2 "$report" | awk -F '\t' -v limit="$settle_ps" '$1 ~ /^[0-9]+$/ && $1 < limit'
fi
if [ "$rows" -ne 0 ]; then
    head -11 "$report"
    fail "$rows timing-check violations"
fi

grep -q "$pass_line" "$log" || fail "no '$pass_line' in $log"
echo "timed run: PASS, $files delay files, 0 timing-check violations once the clocks run"
