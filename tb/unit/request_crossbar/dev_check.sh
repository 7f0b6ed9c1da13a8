#!/bin/bash
# lint, simulation on three seeds in both simulators, then planted faults that the testbench must catch
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/fabric/request_crossbar
mkdir -p $out
status=0

verilator --lint-only -Wall rtl/request_crossbar.v || status=1

simulate() {
    local design=$1 log=$2 seed=$3
    if iverilog -g2005 -Wall -Wno-timescale -o $out/tb.vvp tb/unit/request_crossbar/dev_crossbar_tb.v "$design" \
        && vvp -n $out/tb.vvp +seed="$seed" >"$log" 2>&1 && grep -q '^PASS' "$log"; then
        return 0
    fi
    return 1
}

for seed in 1 2 3; do
    if simulate rtl/request_crossbar.v $out/sim-$seed.log $seed; then
        echo "request_crossbar seed $seed: $(grep -E '^accepted' $out/sim-$seed.log)"
    else
        echo "request_crossbar seed $seed: FAILED"; tail -n 5 $out/sim-$seed.log; status=1
    fi
done

if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module dev_crossbar_tb \
        -Mdir $out/verilator -o dev_crossbar_tb tb/unit/request_crossbar/dev_crossbar_tb.v rtl/request_crossbar.v \
        >$out/verilator_build.log 2>&1 \
    && $out/verilator/dev_crossbar_tb +seed=4 >$out/sim-verilator.log 2>&1 \
    && grep -q '^PASS' $out/sim-verilator.log; then
    echo "request_crossbar verilator: passed"
else
    echo "request_crossbar verilator: FAILED"; tail -n 5 $out/sim-verilator.log 2>/dev/null; status=1
fi

# planted faults
plant() {
    local name=$1 expression=$2
    sed -e "$expression" rtl/request_crossbar.v >$out/fault-$name.v
    if cmp -s rtl/request_crossbar.v $out/fault-$name.v; then
        echo "fault $name: not planted"; status=1
    elif simulate $out/fault-$name.v $out/fault-$name.log 1; then
        echo "fault $name: MISSED"; status=1
    else
        echo "fault $name: caught, $(grep -m 1 -E '^FAIL' $out/fault-$name.log)"
    fi
}

plant any_full   's/!full\[channel\]/!(|full)/'
plant pop_empty  's/wire pop  = head_pop\[INDEX\] \&\& head_valid\[INDEX\];/wire pop  = head_pop[INDEX];/'
plant no_reset   's/assign head_valid\[INDEX\] = !reset \&\& /assign head_valid[INDEX] = /'

[ "$status" -eq 0 ] && echo "request_crossbar: passed" || echo "request_crossbar: FAILED"
exit $status
