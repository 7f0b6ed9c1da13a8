#!/bin/bash
# whole-design synthesis, pin check of the netlist and nextpnr's packer for the device
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0

if flow/synthesize.sh; then
    echo "synthesis: done"
    passed=$((passed + 1))
else
    echo "synthesis: FAILED"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

if python3 tools/check_pins.py --netlist build/synth/embothrium_top.json; then
    passed=$((passed + 1))
else
    echo "netlist pins: FAILED"
    failed=$((failed + 1))
fi

if python3 tools/check_pll.py build/synth/embothrium_top.json; then
    passed=$((passed + 1))
else
    echo "pll settings: FAILED"
    failed=$((failed + 1))
fi

mkdir -p build/pack
if nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json build/synth/embothrium_top.json \
    --lpf constraints/embothrium.lpf \
    --pack-only >build/pack/pack.log 2>&1; then
    grep -A 30 "Device utilisation" build/pack/pack.log | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL|TRELLIS_RAMW"
    echo "pack: done"
    passed=$((passed + 1))
else
    tail -n 20 build/pack/pack.log
    echo "pack: FAILED"
    failed=$((failed + 1))
fi

echo "design: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
