#!/bin/bash
# lint, simulation on three seeds and a wrap run, then planted faults that the testbench must catch
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/fabric/statistics
mkdir -p $out
status=0

verilator --lint-only -Wall rtl/statistics.v || status=1

simulate() {
    local design=$1 log=$2 seed=$3
    if iverilog -g2005 -Wall -Wno-timescale -o $out/tb.vvp tb/unit/statistics/dev_statistics_tb.v "$design" \
        && vvp -n $out/tb.vvp +seed="$seed" >"$log" 2>&1 && grep -q '^PASS' "$log"; then
        return 0
    fi
    return 1
}

for seed in 1 2 3; do
    if simulate rtl/statistics.v $out/sim-$seed.log $seed; then
        echo "statistics seed $seed: $(grep -E '^reads' $out/sim-$seed.log)"
    else
        echo "statistics seed $seed: FAILED"; tail -n 5 $out/sim-$seed.log; status=1
    fi
done

# the 32-bit wrap needs about two million cycles, so it runs in Verilator
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module dev_statistics_tb \
        -Mdir $out/verilator -o dev_statistics_tb tb/unit/statistics/dev_statistics_tb.v rtl/statistics.v \
        >$out/verilator_build.log 2>&1 \
    && $out/verilator/dev_statistics_tb +wrap +seed=4 >$out/sim-wrap.log 2>&1 \
    && grep -q '^PASS' $out/sim-wrap.log; then
    echo "statistics wrap: passed"
else
    echo "statistics wrap: FAILED"; tail -n 5 $out/sim-wrap.log 2>/dev/null; status=1
fi

# planted faults
plant() {
    local name=$1 expression=$2
    sed -e "$expression" rtl/statistics.v >$out/fault-$name.v
    if cmp -s rtl/statistics.v $out/fault-$name.v; then
        echo "fault $name: not planted"; status=1
    elif simulate $out/fault-$name.v $out/fault-$name.log 1; then
        echo "fault $name: MISSED"; status=1
    else
        echo "fault $name: caught, $(grep -m 1 -E '^FAIL' $out/fault-$name.log)"
    fi
}

plant narrow_tally 's/localparam COUNT_WIDTH = 7;/localparam COUNT_WIDTH = 6;/'
plant no_spacing   's/host_wanted \&\& !host_slot \&\& host_spacing == 3.d7/host_wanted \&\& !host_slot/'
plant no_hazard    's/|| (advance_fold \&\& advance_address == host_offset)//'
plant stale_store  's/(clearing \&\& host_offset >= scan_address)/1'"'"'b0/'

[ "$status" -eq 0 ] && echo "statistics: passed" || echo "statistics: FAILED"
exit $status
