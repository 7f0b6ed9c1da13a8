#!/bin/bash
# verilator lint of every unit top against the whole rtl folder
set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs

tops=(embothrium_top rgmii_port sdram_channel host_registers fragment_parser hold_buffer request_crossbar verdict_merge statistics cache_bank)
sources=(rtl/*.v)
primitives=(tb/primitives/*.v)

passed=0
failed=0
for top in "${tops[@]}"; do
    if verilator --lint-only -Wall -Wno-MULTITOP --top-module "$top" tools/lint.vlt \
        -Itb/primitives "${primitives[@]}" "${sources[@]}" >"build/logs/lint-$top.log" 2>&1; then
        echo "lint $top: clean"
        passed=$((passed + 1))
    else
        echo "lint $top: FAILED"
        head -n 20 "build/logs/lint-$top.log"
        failed=$((failed + 1))
    fi
done

echo "lint: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
