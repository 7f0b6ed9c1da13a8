#!/bin/bash
# lint, the crossbar with four request queues in both simulators, then planted faults that must be caught
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/links_dev/request_links
bench=tb/unit/request_crossbar/dev_links_tb.v
mkdir -p $out
status=0

for top in request_crossbar request_queues; do
    if verilator --lint-only -Wall -Irtl tools/lint.vlt rtl/$top.v --top-module $top >$out/lint-$top.log 2>&1; then
        echo "lint $top: clean"
    else
        echo "lint $top: FAILED"; head -n 20 $out/lint-$top.log; status=1
    fi
done

# simulate CROSSBAR QUEUES LOG SEED [PLUSARG], passing only on a PASS line
simulate() {
    local crossbar=$1 queues=$2 log=$3 seed=$4
    shift 4
    rm -f $out/links.vvp "$log"
    iverilog -g2005 -Wall -Wno-timescale -o $out/links.vvp $bench "$crossbar" "$queues" >"$log" 2>&1 \
        && timeout 600 vvp -n $out/links.vvp +seed="$seed" "$@" >>"$log" 2>&1 \
        && grep -q '^PASS' "$log"
}

for seed in 1 2 3; do
    if simulate rtl/request_crossbar.v rtl/request_queues.v $out/sim-$seed.log $seed; then
        echo "links seed $seed: $(grep -E '^(one bank|edges|offered)' $out/sim-$seed.log | tr '\n' ' ')"
    else
        echo "links seed $seed: FAILED"; tail -n 5 $out/sim-$seed.log; status=1
    fi
done

if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 --top-module dev_links_tb \
        -Mdir $out/verilator -o dev_links_tb $bench rtl/request_crossbar.v rtl/request_queues.v \
        >$out/verilator_build.log 2>&1 \
    && timeout 600 $out/verilator/dev_links_tb +seed=4 >$out/sim-verilator.log 2>&1 \
    && grep -q '^PASS' $out/sim-verilator.log; then
    echo "links verilator seed 4: passed"
else
    echo "links verilator seed 4: FAILED"; tail -n 5 $out/verilator_build.log $out/sim-verilator.log 2>/dev/null; status=1
fi

# plant NAME FILE SED-EXPRESSION PATTERN [PLUSARG]: the run must fail and show PATTERN
plant() {
    local name=$1 file=$2 expression=$3 pattern=$4
    shift 4
    local crossbar=rtl/request_crossbar.v queues=rtl/request_queues.v
    local copy=$out/fault-$name-$(basename $file)
    sed -e "$expression" $file >$copy
    [ $file = rtl/request_crossbar.v ] && crossbar=$copy || queues=$copy
    if [ -n "$expression" ] && cmp -s $file $copy; then
        echo "fault $name: not planted"; status=1
    elif simulate $crossbar $queues $out/fault-$name.log 1 "$@"; then
        echo "fault $name: MISSED"; status=1
    elif grep -q -E "$pattern" $out/fault-$name.log; then
        echo "fault $name: caught, $(grep -m 1 -E "$pattern" $out/fault-$name.log)"
    else
        echo "fault $name: failed without the expected report"; tail -n 3 $out/fault-$name.log; status=1
    fi
}

plant credit_reset_5 rtl/request_crossbar.v "s/credits <= 3'd4;/credits <= 3'd5;/" \
    'request_crossbar: credit count'
plant credit_reset_5_unchecked rtl/request_crossbar.v \
    "s/credits <= 3'd4;/credits <= 3'd5;/; s/credits_next > 4'd4/1'b0/" 'request_queues: write into the full queue'
plant credit_ignored rtl/request_crossbar.v 's/held \&\& credits\[channel\]/held/' 'request_crossbar: credit count'
plant credit_lost rtl/request_crossbar.v "s/credit_landed <= reset ? 16'd0 : credit_return;/credit_landed <= 16'd0;/" \
    '^FAIL'
plant pop_empty rtl/request_queues.v '' 'request_queues: pop of the empty queue' +pop_empty
plant wrong_port rtl/request_queues.v "s/landed_port    <= write_port;/landed_port    <= write_port ^ 2'd1;/" \
    '^FAIL'
plant head_payload rtl/request_queues.v "s/wire \[3:0\] read_index  = {payload_port, head_slot};/wire [3:0] read_index  = {payload_port, 2'd0};/" \
    '^FAIL .*head_payload'

[ "$status" -eq 0 ] && echo "request links: passed" || echo "request links: FAILED"
exit $status
