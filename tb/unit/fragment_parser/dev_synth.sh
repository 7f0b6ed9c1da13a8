#!/bin/bash
# synthesizes one unit alone and places it out of context, usage: dev_synth.sh TOP [SEED...]
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

top=${1:?top module}
shift
seeds=("${@:-1}")
out=build/parser/synth
mkdir -p "$out"

if ! yosys -q -l "$out/$top.log" -p "read_verilog rtl/siphash.v rtl/fragment_parser.v rtl/hold_buffer.v; synth_ecp5 -top $top -json $out/$top.json; tee -o $out/$top.stat stat" >/dev/null 2>&1; then
    echo "synth $top: FAILED"
    tail -n 20 "$out/$top.log"
    echo "synth: 0 passed, 1 failed"
    exit 1
fi
grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4|L6MUX21|PFUMX|MULT18X18D)$' "$out/$top.stat" | sort -u -k2

# the core runs at 93.75 MHz, the unit is placed against 125 MHz for margin
passed=0
failed=0
for seed in "${seeds[@]}"; do
    log="$out/$top-seed$seed.log"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 --seed "$seed" \
        --json "$out/$top.json" --log "$log" >/dev/null 2>&1
    line=$(grep -E "Max frequency for clock" "$log" | tail -n 1)
    if [ -z "$line" ]; then
        echo "pnr $top seed $seed: no timing result"
        failed=$((failed + 1))
        continue
    fi
    mhz=$(echo "$line" | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
    echo "pnr $top seed $seed: $mhz MHz"
    if awk -v f="$mhz" 'BEGIN { exit !(f >= 93.75) }'; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "synth: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
