#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
refmodel=${REFMODEL:-$root/build/ref/refmodel}
cases=${CASES:-$root/tests/cases}
out=${OUT:-$root/build/reftests}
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

# canaries: a wrong verdict, a wrong counter, an unknown line and a late force must each be refused
# for their own reason, otherwise a model that accepts or refuses everything would go unnoticed
canary() {
    local name=$1 source=$2 expression=$3 reason=$4
    local file=$out/canary/$name.case
    sed "$expression" "$source" > "$file"
    if cmp -s "$source" "$file"; then
        echo "FAIL canary $name: the edit did not change $source"
        failed=$((failed + 1))
        return
    fi
    timeout 60 "$refmodel" case "$file" > "$out/logs/canary-$name.log" 2>&1
    local status=$?
    if [ $status -ge 1 ] && [ $status -le 123 ] && grep -qF "$reason" "$out/logs/canary-$name.log"; then
        echo "ok   canary $name refused (exit $status)"
        passed=$((passed + 1))
    else
        echo "FAIL canary $name: exit $status, the model did not refuse it with '$reason'"
        failed=$((failed + 1))
    fi
}

canary wrong-verdict "$cases/nonfragment.case" '0,/^expect PASS_NONFRAGMENT/s//expect PASS_FRAGMENT/' \
    "expected PASS_FRAGMENT, got PASS_NONFRAGMENT"
canary wrong-counter "$cases/nonfragment.case" 's/^expect_counter EXPIRED_COUNT 0$/expect_counter EXPIRED_COUNT 1/' \
    "EXPIRED_COUNT expected 1, got 0"
canary unknown-line "$cases/nonfragment.case" '1i unknown_directive 1' "unknown line 'unknown_directive'"
canary late-force "$cases/nonfragment.case" '$a force fingerprint 1' "force fingerprint must come before any frame"

# the model's own checks of layout, ages and set rules, then the trace replay
tally() {
    local name=$1 log=$2 status=$3
    local summary self_passed=0 self_failed=0
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -n "$summary" ]; then
        self_passed=$(echo "$summary" | cut -d' ' -f1)
        self_failed=$(echo "$summary" | cut -d' ' -f3)
    fi
    if [ $self_failed -eq 0 ] && { [ $status -ne 0 ] || [ -z "$summary" ]; }; then
        self_failed=1
    fi
    passed=$((passed + self_passed))
    failed=$((failed + self_failed))
    if [ $self_failed -eq 0 ]; then
        echo "ok   $name ($self_passed checks)"
    else
        echo "FAIL $name: exit $status"
        grep -v '^pass \|^ok ' "$log" | sed 's/^/     /' | head -40
    fi
}

timeout 60 "$refmodel" selftest > "$out/logs/selftest.log" 2>&1
tally selftest "$out/logs/selftest.log" $?
REFMODEL=$refmodel OUT=$out timeout 300 "$root/tests/ref/trace_check.sh" > "$out/logs/traces.log" 2>&1
tally traces "$out/logs/traces.log" $?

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
