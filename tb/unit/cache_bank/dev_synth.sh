#!/bin/bash
# synthesizes cache_bank alone and places and routes it out of context
# usage: tb/unit/cache_bank/dev_synth.sh [frequency in MHz, 125 by default] [seed ...]
# several seeds are placed and routed in parallel from one synthesis
# BANK_RTL names another folder of bank sources and BANK_OUT another build folder
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
frequency=${1:-125}
seeds=("${@:2}")
[ ${#seeds[@]} -gt 0 ] || seeds=(1)
out=${BANK_OUT:-build/bank}/synth
rtl=${BANK_RTL:-rtl}
sources="$rtl/cache_bank.v $rtl/context_update.v $rtl/scanner.v $rtl/bank_ram.v"
mkdir -p "$out"

for tool in yosys nextpnr-ecp5; do
    if ! command -v $tool >/dev/null; then
        echo "$tool is not on PATH"
        echo "synth failed"
        exit 1
    fi
done

# multiple drivers or inferred latches fail here, before the long run
if ! yosys -l "$out/check.log" -p "read_verilog -DSYNTHESIS $sources; hierarchy -check -top cache_bank; proc; check -assert" >/dev/null 2>&1 \
    || grep -qE "^Warning: (Latch inferred|multiple conflicting drivers|Driver-driver conflict)" "$out/check.log"; then
    echo "yosys check failed"
    grep -iE "warning|error" "$out/check.log" | head -n 10
    echo "synth failed"
    exit 1
fi

if ! yosys -l "$out/yosys.log" -p "read_verilog -DSYNTHESIS $sources; synth_ecp5 -top cache_bank -json $out/cache_bank.json; stat" >/dev/null 2>&1; then
    echo "yosys failed"
    tail -n 20 "$out/yosys.log"
    echo "synth failed"
    exit 1
fi
if grep -qE "^Warning: (Latch inferred|multiple conflicting drivers|Driver-driver conflict)" "$out/yosys.log"; then
    echo "yosys reported latches or conflicting drivers"
    echo "synth failed"
    exit 1
fi
sed -n '/Printing statistics/,$p' "$out/yosys.log" | grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_DPR16X4|CCU2C|PFUMX|L6MUX21" | sort | uniq

# the device budget gives each bank 30 EBRs; the last statistics of the module count
ebrs=$(awk '/=== cache_bank ===/ { total = 0 } $1 ~ /^[0-9]+$/ && $2 ~ /^(DP16KD|PDPW16KD)$/ { total += $1 }
    END { print total + 0 }' "$out/yosys.log")
echo "EBRs: $ebrs"
if [ "$ebrs" -ne 30 ]; then
    echo "the bank takes $ebrs EBRs against 30"
    echo "synth failed"
    exit 1
fi

# a missed frequency is judged below, after the critical path is kept
declare -A jobs
for seed in "${seeds[@]}"; do
    mkdir -p "$out/seed-$seed"
    rm -f "$out/seed-$seed/nextpnr.log"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$out/cache_bank.json" \
        --freq "$frequency" --seed "$seed" --timing-allow-fail --report "$out/seed-$seed/report.json" \
        --log "$out/seed-$seed/nextpnr.log" >/dev/null 2>&1 &
    jobs[$seed]=$!
done

failed=0
for seed in "${seeds[@]}"; do
    run=$out/seed-$seed
    # the placer also prints a frequency, so a crash in routing must not pass
    status=0
    wait "${jobs[$seed]}" || status=$?
    achieved=$(grep -E "Max frequency for clock" "$run/nextpnr.log" 2>/dev/null | tail -n 1 | grep -oE "[0-9]+\.[0-9]+ MHz" | head -n 1)
    if [ $status -ne 0 ] || [ -z "$achieved" ]; then
        echo "seed $seed: nextpnr failed"
        grep -E "ERROR" "$run/nextpnr.log" 2>/dev/null | tail -n 5
        failed=1
        continue
    fi
    grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):" "$run/nextpnr.log" | tail -n 4
    awk '/Critical path report for clock/,/^Info: Max frequency/' "$run/nextpnr.log" \
        | grep -E "Source|Sink|Info: [0-9.]+ +[0-9.]+ +Net|logic|routing" | tail -n 30 > "$run/critical.txt"
    echo "seed $seed: achieved $achieved"
    if grep -q "FAIL" <(grep -E "Max frequency for clock" "$run/nextpnr.log" | tail -n 1); then
        echo "seed $seed: below $frequency MHz"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "synth failed"
    exit 1
fi
echo "synth passed"
