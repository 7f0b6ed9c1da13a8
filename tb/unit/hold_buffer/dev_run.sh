#!/bin/bash
# lint and the self-checking testbench on a few seeds; --corrupt plants a wrong expectation
set -u
cd "$(dirname "$0")/../../.."
here=tb/unit/hold_buffer
out=build/parser
mkdir -p "$out"

corrupt=()
[ "${1:-}" = "--corrupt" ] && corrupt=(+corrupt)

passed=0
failed=0

if verilator --lint-only -Wall --top-module hold_buffer rtl/hold_buffer.v >"$out/lint-hold.log" 2>&1; then
    echo "lint-hold: clean"
    passed=$((passed + 1))
else
    echo "lint-hold: FAILED"
    tail -n 20 "$out/lint-hold.log"
    failed=$((failed + 1))
fi

if ! iverilog -g2012 -o "$out/hold_tb" "$here/dev_hold_buffer_tb.v" rtl/hold_buffer.v >"$out/hold-build.log" 2>&1; then
    echo "hold buffer testbench does not build"
    cat "$out/hold-build.log"
    failed=$((failed + 1))
fi
for seed in 1 2 3 4; do
    log="$out/hold-seed$seed.log"
    if vvp -n "$out/hold_tb" +seed=$seed "${corrupt[@]}" >"$log" 2>&1 \
            && grep -qE '^hold buffer: [1-9][0-9]* passed, 0 failed' "$log"; then
        echo "hold-seed$seed: $(grep -E 'passed, [0-9]+ failed' "$log")"
        passed=$((passed + 1))
    else
        echo "hold-seed$seed: FAILED"
        grep -v finish "$log" | tail -n 8
        failed=$((failed + 1))
    fi
done

echo "hold buffer: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
