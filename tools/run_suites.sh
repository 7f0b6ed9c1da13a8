#!/bin/bash
# runs each named suite, keeps its log, and adds up the "N passed, M failed" lines
set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs

total_passed=0
total_failed=0
status=0

for suite in "$@"; do
    log="build/logs/$suite.log"
    echo "== $suite"
    make --no-print-directory "suite-$suite" >"$log" 2>&1
    rc=$?
    tail -n 5 "$log"
    line=$(grep -E '^([A-Za-z]+: )?[0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1)
    if [ -z "$line" ]; then
        echo "$suite: no result line (exit $rc)"
        total_failed=$((total_failed + 1))
        status=1
        continue
    fi
    passed=$(echo "$line" | sed -E 's/^([A-Za-z]+: )?([0-9]+) passed, ([0-9]+) failed.*/\2/')
    failed=$(echo "$line" | sed -E 's/^([A-Za-z]+: )?([0-9]+) passed, ([0-9]+) failed.*/\3/')
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
    if [ "$rc" -ne 0 ] || [ "$failed" -ne 0 ]; then
        echo "$suite: FAILED (exit $rc)"
        status=1
        # a suite that exits non-zero with no failure counted still counts as one failure
        [ "$failed" -eq 0 ] && total_failed=$((total_failed + 1))
    fi
done

echo "$total_passed passed, $total_failed failed"
exit $status
