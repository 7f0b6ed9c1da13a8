#!/bin/bash
# whole-design synthesis; skipped when no input changed in content
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=build/synth
mkdir -p "$out"

stamp=$(cat flow/synthesize.sh rtl/*.v | sha256sum | cut -c1-16)
if [ -f "$out/embothrium_top.json" ] && [ "$(cat "$out/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "synthesis: up to date ($stamp)"
    exit 0
fi
rm -f "$out/stamp"

yosys -q -l "$out/synth.log" \
    -p "read_verilog -DSYNTHESIS rtl/*.v" \
    -p "synth_ecp5 -top embothrium_top -nowidelut -json $out/embothrium_top.json" \
    -p "tee -o $out/stat.txt stat"

# a latch or a combinational loop is a design error, never a warning
if grep -E "Latch inferred|found logic loop" "$out/synth.log"; then
    echo "synthesis: latch or logic loop, see $out/synth.log"
    exit 1
fi

echo "$stamp" > "$out/stamp"
grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|EHXPLLL|CCU2C|TRELLIS_DPR16X4" "$out/stat.txt" | tail -n 8
