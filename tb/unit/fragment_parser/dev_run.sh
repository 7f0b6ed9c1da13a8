#!/bin/bash
# lint, siphash vectors, parser and parser with hold buffer; --corrupt plants a wrong expectation in each
set -u
cd "$(dirname "$0")/../../.."
here=tb/unit/fragment_parser
out=build/parser
export PYTHONDONTWRITEBYTECODE=1
mkdir -p "$out"

corrupt=()
[ "${1:-}" = "--corrupt" ] && corrupt=(--corrupt)

passed=0
failed=0

# each step is one check, its log is kept under build/parser
step() {
    local name=$1
    shift
    if "$@" >"$out/$name.log" 2>&1 && grep -qE '^[a-z ]+: [1-9][0-9]* passed, 0 failed' "$out/$name.log"; then
        echo "$name: $(grep -E 'passed, [0-9]+ failed' "$out/$name.log" | tail -n 1)"
        passed=$((passed + 1))
    else
        echo "$name: FAILED"
        grep -vE 'readmemh|finish called' "$out/$name.log" | tail -n 8
        failed=$((failed + 1))
    fi
}

lint() {
    verilator --lint-only -Wall --top-module fragment_parser rtl/fragment_parser.v rtl/siphash.v \
        && echo "lint: 1 passed, 0 failed"
}
step lint-parser lint

g++ -std=c++17 -O2 -o "$out/refmodel" model/ref/*.cpp >"$out/refmodel-build.log" 2>&1 \
    || echo "reference model did not build, the hash cross-check will fail"

python3 "$here/dev_siphash.py" --vectors "$out/siphash_vectors.txt" "${corrupt[@]}" >"$out/siphash-model.log" 2>&1 \
    || { echo "siphash model: FAILED"; cat "$out/siphash-model.log"; failed=$((failed + 1)); }
iverilog -g2012 -o "$out/siphash_tb" "$here/dev_siphash_tb.v" rtl/siphash.v
step siphash vvp -n "$out/siphash_tb" +vectors="$out/siphash_vectors.txt"

python3 "$here/dev_frames.py" --frames "$out/frames.txt" --bytes "$out/frames.hex" \
    --refmodel "$out/refmodel" --cases tests/cases "${corrupt[@]}" >"$out/frames.log" 2>&1
if [ $? -eq 0 ]; then
    grep -E "hashes|case frames" "$out/frames.log"
    passed=$((passed + 1))
else
    echo "frames: FAILED"
    cat "$out/frames.log"
    failed=$((failed + 1))
fi

iverilog -g2012 -o "$out/parser_tb" "$here/dev_parser_tb.v" rtl/fragment_parser.v rtl/siphash.v
iverilog -g2012 -o "$out/pair_tb" "$here/dev_pair_tb.v" rtl/fragment_parser.v rtl/siphash.v rtl/hold_buffer.v
for seed in 1 2 3; do
    step "parser-seed$seed" vvp -n "$out/parser_tb" +seed=$seed +frames="$out/frames.txt" +bytes="$out/frames.hex"
done
step pair vvp -n "$out/pair_tb" +seed=1 +frames="$out/frames.txt" +bytes="$out/frames.hex"

echo "parser: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
