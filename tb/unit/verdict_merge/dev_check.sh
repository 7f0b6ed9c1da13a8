#!/bin/bash
# lint, simulation on three seeds in both simulators, then planted faults that the testbench must catch
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/fabric/verdict_merge
mkdir -p $out
status=0

verilator --lint-only -Wall rtl/verdict_merge.v || status=1

simulate() {
    local design=$1 log=$2 seed=$3
    if iverilog -g2005 -Wall -Wno-timescale -o $out/tb.vvp tb/unit/verdict_merge/dev_merge_tb.v "$design" \
        && vvp -n $out/tb.vvp +seed="$seed" >"$log" 2>&1 && grep -q '^PASS' "$log"; then
        return 0
    fi
    return 1
}

for seed in 1 2 3; do
    if simulate rtl/verdict_merge.v $out/sim-$seed.log $seed; then
        echo "verdict_merge seed $seed: $(grep -E '^(sent|longest)' $out/sim-$seed.log | tr '\n' ' ')"
    else
        echo "verdict_merge seed $seed: FAILED"; tail -n 5 $out/sim-$seed.log; status=1
    fi
done

if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module dev_merge_tb \
        -Mdir $out/verilator -o dev_merge_tb tb/unit/verdict_merge/dev_merge_tb.v rtl/verdict_merge.v \
        >$out/verilator_build.log 2>&1 \
    && $out/verilator/dev_merge_tb +seed=4 >$out/sim-verilator.log 2>&1 \
    && grep -q '^PASS' $out/sim-verilator.log; then
    echo "verdict_merge verilator: passed"
else
    echo "verdict_merge verilator: FAILED"; tail -n 5 $out/sim-verilator.log 2>/dev/null; status=1
fi

# planted faults
plant() {
    local name=$1 expression=$2
    sed -e "$expression" rtl/verdict_merge.v >$out/fault-$name.v
    if cmp -s rtl/verdict_merge.v $out/fault-$name.v; then
        echo "fault $name: not planted"; status=1
    elif simulate $out/fault-$name.v $out/fault-$name.log 1; then
        echo "fault $name: MISSED"; status=1
    else
        echo "fault $name: caught, $(grep -m 1 -E '^FAIL' $out/fault-$name.log)"
    fi
}

plant no_backpressure 's/assign bank_verdict_ready\[bank\] = !reset \&\& !full\[target\];/assign bank_verdict_ready[bank] = !reset;/'
plant fixed_priority  's/if (bank_taken)/if (1'"'"'b0)/'
plant parser_queued   's/wire        bank_taken   = found \&\& !parser_first;/wire        bank_taken   = found;/'

[ "$status" -eq 0 ] && echo "verdict_merge: passed" || echo "verdict_merge: FAILED"
exit $status
