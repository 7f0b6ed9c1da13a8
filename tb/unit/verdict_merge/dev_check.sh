#!/bin/bash
# lint, simulation on three seeds in both simulators, then planted faults that must be caught
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/links_dev/verdict_merge
bench=tb/unit/verdict_merge/dev_merge_tb.v
mkdir -p $out
status=0

if verilator --lint-only -Wall -Irtl tools/lint.vlt rtl/verdict_merge.v --top-module verdict_merge \
        >$out/lint.log 2>&1; then
    echo "lint verdict_merge: clean"
else
    echo "lint verdict_merge: FAILED"; head -n 20 $out/lint.log; status=1
fi

# simulate DESIGN LOG SEED [PLUSARG], passing only on a PASS line
simulate() {
    local design=$1 log=$2 seed=$3
    shift 3
    rm -f $out/tb.vvp "$log"
    iverilog -g2005 -Wall -Wno-timescale -o $out/tb.vvp $bench "$design" >"$log" 2>&1 \
        && timeout 600 vvp -n $out/tb.vvp +seed="$seed" "$@" >>"$log" 2>&1 \
        && grep -q '^PASS' "$log"
}

for seed in 1 2 3; do
    if simulate rtl/verdict_merge.v $out/sim-$seed.log $seed; then
        echo "verdict_merge seed $seed: $(grep -E '^(four banks|longest|sent)' $out/sim-$seed.log | tr '\n' ' ')"
    else
        echo "verdict_merge seed $seed: FAILED"; tail -n 5 $out/sim-$seed.log; status=1
    fi
done

if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 --top-module dev_merge_tb \
        -Mdir $out/verilator -o dev_merge_tb $bench rtl/verdict_merge.v \
        >$out/verilator_build.log 2>&1 \
    && timeout 600 $out/verilator/dev_merge_tb +seed=4 >$out/sim-verilator.log 2>&1 \
    && grep -q '^PASS' $out/sim-verilator.log; then
    echo "verdict_merge verilator seed 4: passed"
else
    echo "verdict_merge verilator seed 4: FAILED"; tail -n 5 $out/verilator_build.log $out/sim-verilator.log 2>/dev/null
    status=1
fi

# plant NAME SED-EXPRESSION PATTERN [PLUSARG]: the run must fail and show PATTERN
plant() {
    local name=$1 expression=$2 pattern=$3
    shift 3
    sed -e "$expression" rtl/verdict_merge.v >$out/fault-$name.v
    if [ -n "$expression" ] && cmp -s rtl/verdict_merge.v $out/fault-$name.v; then
        echo "fault $name: not planted"; status=1
    elif simulate $out/fault-$name.v $out/fault-$name.log 1 "$@"; then
        echo "fault $name: MISSED"; status=1
    elif grep -q -E "$pattern" $out/fault-$name.log; then
        echo "fault $name: caught, $(grep -m 1 -E "$pattern" $out/fault-$name.log)"
    else
        echo "fault $name: failed without the expected report"; tail -n 3 $out/fault-$name.log; status=1
    fi
}

plant credit_start_17 '' 'verdict_merge: verdict pushed into the full queue' +credit_start=17
plant credit_lost "s/credit_return <= reset ? 16'd0 : queue_pop;/credit_return <= 16'd0;/" '^FAIL'
plant unlanded 's/wire \[13:0\] verdict = landed_flat\[14\*bank +: 14\];/wire [13:0] verdict = bank_verdict_flat[14*bank +: 14];/' \
    '^FAIL'
plant fixed_priority 's/if (bank_taken)/if (1'"'"'b0)/' '^FAIL bank waited too long'
plant parser_queued 's/wire        bank_taken   = found \&\& !parser_first;/wire        bank_taken   = found;/' '^FAIL'

[ "$status" -eq 0 ] && echo "verdict_merge: passed" || echo "verdict_merge: FAILED"
exit $status
