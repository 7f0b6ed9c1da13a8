#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
refmodel=${REFMODEL:-$root/build/ref/refmodel}
cases=${CASES:-$root/tests/cases}
out=$root/build/reftests
mkdir -p "$out/logs" "$out/canary"

shopt -s nullglob
files=("$cases"/*.case "$cases"/murphi/*.case)
if [ ${#files[@]} -eq 0 ]; then
    echo "FAIL no case files in $cases"
    echo "0 passed, 1 failed"
    exit 1
fi

if [ ! -x "$refmodel" ]; then
    echo "FAIL reference model $refmodel is missing, build it first"
    echo "0 passed, ${#files[@]} failed"
    exit 1
fi

passed=0
failed=0
failed_files=0

# canaries: a wrong verdict, a wrong counter and an unknown line must each be refused,
# otherwise a model that accepts everything would pass every case
canary() {
    local name=$1 source=$2 expression=$3
    local file=$out/canary/$name.case
    sed "$expression" "$source" > "$file"
    if cmp -s "$source" "$file"; then
        echo "FAIL canary $name: the edit did not change $source"
        failed=$((failed + 1))
        return
    fi
    timeout 60 "$refmodel" case "$file" > "$out/logs/canary-$name.log" 2>&1
    local status=$?
    if [ $status -ge 1 ] && [ $status -le 123 ]; then
        echo "ok   canary $name refused (exit $status)"
        passed=$((passed + 1))
    else
        echo "FAIL canary $name: exit $status, the model did not refuse it"
        failed=$((failed + 1))
    fi
}

canary wrong-verdict "$cases/nonfragment.case" '0,/^expect PASS_NONFRAGMENT/s//expect PASS_FRAGMENT/'
canary wrong-counter "$cases/nonfragment.case" 's/^expect_counter EXPIRED_COUNT 0$/expect_counter EXPIRED_COUNT 1/'
canary unknown-line "$cases/nonfragment.case" '1i unknown_directive 1'

# cases, totalled from the model's own pass and fail lines
for file in "${files[@]}"; do
    name=$(basename "$file" .case)
    log=$out/logs/$name.log
    timeout 300 "$refmodel" case "$file" > "$log" 2>&1
    status=$?

    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    errors=$(grep -E '^[0-9]+ error\(s\)$' "$log" | tail -n 1 | cut -d' ' -f1)
    checks_passed=0
    checks_failed=0
    if [ -n "$summary" ]; then
        checks_passed=$(echo "$summary" | cut -d' ' -f1)
        checks_failed=$(echo "$summary" | cut -d' ' -f3)
    fi
    checks_failed=$((checks_failed + ${errors:-0}))

    # a crash, timeout or missing summary still counts as one failure
    if [ $status -ne 0 ] && [ $checks_failed -eq 0 ]; then
        checks_failed=1
    fi
    if [ $status -eq 0 ] && { [ -z "$summary" ] || [ $checks_failed -ne 0 ]; }; then
        checks_failed=$((checks_failed + 1))
        status=1
    fi
    passed=$((passed + checks_passed))
    failed=$((failed + checks_failed))

    if [ $status -eq 0 ]; then
        echo "ok   $name ($checks_passed checks)"
    else
        [ $status -eq 124 ] && echo "FAIL $name: timed out" || echo "FAIL $name: exit $status"
        sed 's/^/     /' "$log" | head -40
        failed_files=$((failed_files + 1))
    fi
done

echo "$((${#files[@]} - failed_files)) of ${#files[@]} case files passed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $failed_files -eq 0 ]
