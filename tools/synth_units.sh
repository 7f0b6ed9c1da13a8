#!/bin/bash
# synthesizes each unit for the device and reports its size
set -u
cd "$(dirname "$0")/.."
mkdir -p build/synth build/logs

tops=(rgmii_port sdram_channel host_registers fragment_parser hold_buffer request_crossbar verdict_merge statistics cache_bank)

passed=0
failed=0
for top in "${tops[@]}"; do
    log="build/logs/synth-$top.log"
    if yosys -q -l "$log" -p "read_verilog -DSYNTHESIS rtl/*.v; synth_ecp5 -top $top -json build/synth/$top.json; stat" >/dev/null 2>&1 \
        && [ -s "build/synth/$top.json" ] && ! grep -qE "Latch inferred|found logic loop" "$log"; then
        luts=$(grep -E '^\s+[0-9]+\s+LUT4$|^\s+LUT4\s+[0-9]+' "$log" | tail -n 1 | grep -oE '[0-9]+' | head -n 1)
        echo "synth $top: ${luts:-0} LUT4"
        passed=$((passed + 1))
    else
        echo "synth $top: FAILED"
        tail -n 20 "$log"
        failed=$((failed + 1))
    fi
done

echo "synth: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
