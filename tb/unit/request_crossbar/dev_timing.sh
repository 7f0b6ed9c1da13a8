#!/bin/bash
# usage: dev_timing.sh [SEED...]
# synthesis of the crossbar and of the request queues alone, then out-of-context
# place and route at the 125 MHz aim (the core runs at 93.75 MHz), two seeds at a time
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2)
status=0

for unit in request_crossbar request_queues; do
    out=build/links_dev/timing/$unit
    mkdir -p $out
    rm -f $out/$unit.json $out/stat.txt
    if ! yosys -q -l $out/synth.log \
            -p "read_verilog -DSYNTHESIS rtl/$unit.v" \
            -p "synth_ecp5 -top $unit -nowidelut -json $out/$unit.json" \
            -p "tee -q -o $out/stat.txt stat" >/dev/null 2>&1 || [ ! -s $out/stat.txt ]; then
        echo "$unit synthesis: FAILED, see $out/synth.log"
        status=1
        continue
    fi
    echo "$unit cells: $(grep -E '^\s+[0-9]+\s+(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$' $out/stat.txt \
        | awk '{printf "%s %s, ", $2, $1}')"
    echo 'ctx.addClock("clock", 125)' >$out/clock.py

    for ((i = 0; i < ${#seeds[@]}; i += 2)); do
        for seed in "${seeds[@]:i:2}"; do
            rm -f $out/report-$seed.json
            nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 \
                --seed $seed --json $out/$unit.json --pre-pack $out/clock.py --report $out/report-$seed.json \
                >$out/pnr-$seed.log 2>&1 &
        done
        wait
    done

    for seed in "${seeds[@]}"; do
        python3 - $out/report-$seed.json $unit $seed <<'PYTHON' || status=1
import json, sys

report, unit, seed = sys.argv[1:]
try:
    fmax = json.load(open(report))["fmax"]
    achieved, aim = fmax["clock"]["achieved"], fmax["clock"]["constraint"]
except (OSError, ValueError, KeyError) as problem:
    print(f"{unit} timing seed {seed}: FAILED, no clock figure in {report} ({problem})")
    sys.exit(1)
verdict = "meets" if achieved >= aim else "MISSES"
print(f"{unit} timing seed {seed}: {achieved:.2f} MHz, aim {aim:.1f} MHz, {verdict}")
sys.exit(0 if achieved >= aim else 1)
PYTHON
    done
done

exit $status
