#!/bin/bash
# synthesis alone and out-of-context place and route at the 125 MHz aim (the core runs at 93.75 MHz)
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/fabric/statistics
mkdir -p $out
seed=${1:-1}

yosys -q -l $out/synth.log -p "read_verilog rtl/statistics.v; synth_ecp5 -top statistics -json $out/statistics.json; tee -q -o $out/synth_stat.txt stat" >/dev/null || { echo "statistics synthesis: FAILED"; exit 1; }

echo 'ctx.addClock("clock", 125)' >$out/clock.py
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" \
    --json $out/statistics.json --pre-pack $out/clock.py --report $out/report-$seed.json \
    >$out/pnr-$seed.log 2>&1 || status=$?

grep -E '^\s+[0-9]+\s+(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$' $out/synth_stat.txt
grep -E 'Total (LUT4s|DFFs)|DP16KD:|TRELLIS_RAMW:' $out/pnr-$seed.log | tail -n 4
grep -E 'Max frequency for clock' $out/pnr-$seed.log | tail -n 1
if [ "$status" -ne 0 ]; then
    echo "statistics timing seed $seed: FAILED (nextpnr exit $status)"
    exit 1
fi
echo "statistics timing seed $seed: met"
