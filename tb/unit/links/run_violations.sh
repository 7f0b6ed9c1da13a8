#!/bin/bash
# usage: tb/unit/links/run_violations.sh [folder]
# Each case runs a bench with +violation=<case>, which breaks one rule that the
# RTL checks in simulation. The run must stop with a non-zero status and the
# RTL's own message. The folder defaults to build/violations.
set -u
cd "$(dirname "$0")/../../.."
base=${1:-build/violations}

# bench, case, start of the RTL message
cases=$(cat <<'EOF'
links@sender_credit@link_sender: a credit returned beyond
links@receiver_overflow@link_receiver: a word arrived with all
request_crossbar@credit_count@request_crossbar: credit count of queue
request_crossbar@queue_full@request_queues: write into the full queue
request_crossbar@empty_pop@request_queues: pop of the empty queue
verdict_merge@merge_full@verdict_merge: verdict pushed into the full queue
verdict_merge@sender_credit@verdict_sender: a credit for port
EOF
)
total=$(echo "$cases" | wc -l)

sources() {
    case $1 in
        links) echo "tb/unit/links/test_links.v rtl/link_sender.v rtl/link_receiver.v" ;;
        request_crossbar) echo "tb/unit/request_crossbar/test_request_crossbar.v rtl/request_crossbar.v rtl/request_queues.v" ;;
        verdict_merge) echo "tb/unit/verdict_merge/test_verdict_merge.v rtl/verdict_merge.v rtl/verdict_sender.v" ;;
    esac
}

missing=""
for tool in iverilog vvp timeout grep; do
    command -v "$tool" >/dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
    echo "missing tools:$missing"
    echo "0 passed, $total failed"
    exit 1
fi

mkdir -p "$base"
out=$(mktemp -d "$base/run.XXXXXX") || { echo "cannot make a run folder in $base"; echo "0 passed, $total failed"; exit 1; }

passed=0
failed=0

# a check added to the RTL without a case here counts as a failure
for module in link_sender link_receiver request_crossbar request_queues verdict_merge verdict_sender; do
    if [ ! -f "rtl/$module.v" ]; then
        echo "FAIL rtl/$module.v is missing"
        failed=$((failed + 1))
        continue
    fi
    checks=$(grep -c '\$fatal' "rtl/$module.v")
    covered=$(echo "$cases" | cut -d@ -f3 | grep -c "^$module:")
    if [ "$checks" -ne "$covered" ]; then
        echo "FAIL rtl/$module.v has $checks simulation checks and $covered cases"
        failed=$((failed + 1))
    fi
done

for bench in links request_crossbar verdict_merge; do
    if ! iverilog -g2012 -o "$out/$bench.vvp" $(sources "$bench") >"$out/$bench.build.log" 2>&1; then
        echo "FAIL $bench: build failed, see $out/$bench.build.log"
    fi
done

while IFS=@ read -r bench name message; do
    log=$out/$bench.$name.log
    if [ ! -f "$out/$bench.vvp" ]; then
        echo "FAIL $bench $name: no build"
        failed=$((failed + 1))
        continue
    fi
    timeout 300 vvp -n "$out/$bench.vvp" +seed=1 "+violation=$name" >"$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
        echo "FAIL $bench $name: timed out, see $log"
        failed=$((failed + 1))
    elif [ $status -eq 0 ]; then
        echo "FAIL $bench $name: the run ended normally, see $log"
        failed=$((failed + 1))
    elif ! grep -q "^FATAL: .*$message" "$log"; then
        echo "FAIL $bench $name: status $status without the message \"$message\", see $log"
        failed=$((failed + 1))
    else
        echo "PASS $bench $name: $(grep -m1 '^FATAL' "$log" | sed 's/^FATAL: [^ ]* //')"
        passed=$((passed + 1))
    fi
done <<<"$cases"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
