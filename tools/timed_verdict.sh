#!/bin/bash
# Pass or fail of a timed poppy run: timed_verdict.sh LOG VIOLATION_REPORT DELAY_FILES PASS_LINE
#
# poppy 2026-12-14 prints timing-check violations as warnings and exits 0 whatever --violations
# says, so the report that -tchk_report writes is read instead, and any row in it fails the run.
log=$1
report=$2
files=$3
pass_line=$4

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

# Timing checks ran and none fired
grep '^\[tchk\]' "$log" || fail "timing checks did not run"
rows=$(tail -n +2 "$report" | wc -l)
if [ "$rows" -ne 0 ]; then
    head -11 "$report"
    fail "$rows timing-check violations"
fi

grep -q "$pass_line" "$log" || fail "no '$pass_line' in $log"
echo "timed run: PASS, $files delay files, 0 timing-check violations"
