#!/bin/bash
# runs the named suites side by side, keeps each log, and adds up their "N passed, M failed" lines
set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs

pids=()
for suite in "$@"; do
    (make --no-print-directory "suite-$suite" >"build/logs/$suite.log" 2>&1; echo $? >"build/logs/$suite.exit") &
    pids+=($!)
done
wait "${pids[@]}"

total_passed=0
total_failed=0
status=0

for suite in "$@"; do
    log="build/logs/$suite.log"
    rc=$(cat "build/logs/$suite.exit" 2>/dev/null || echo 1)
    echo "== $suite"
    tail -n 6 "$log"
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
