#!/bin/bash
# out-of-context synthesis and place and route of one channel at the closure targets
set -u
cd "$(dirname "$0")/../../.."
trap 'echo "timing: FAILED (step exited $?)"; exit 1' ERR
export TMPDIR=/tmp
out=build/sdram
mkdir -p $out
seed=${1:-1}

yosys -q -l $out/synth.log -p "read_verilog rtl/async_fifo.v rtl/sdram_controller.v rtl/sdram_io.v rtl/sdram_channel.v; synth_ecp5 -top sdram_channel -json $out/sdram_channel.json"

# out of context the ports have no I/O cells, so the I/O registers stay in the fabric and the
# forwarded clock, which has no timing path of its own, is removed
yosys -q -p "read_json $out/sdram_channel.json; setattr -unset syn_useioff; delete t:ODDRX1F; write_json $out/sdram_channel_ooc.json"

cat > $out/clocks.py <<'PY'
ctx.addClock("core_clock", 125)
ctx.addClock("sdram_clock", 178)
ctx.addClock("sdram_phase_clock", 178)
PY

status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" \
    --json $out/sdram_channel_ooc.json --pre-pack $out/clocks.py --report $out/report-$seed.json \
    >$out/pnr-$seed.log 2>&1 || status=$?

grep -E '^\s+(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4|PFUMX|L6MUX21)\s' $out/synth.log | tail -n 7
grep -E 'Total (LUT4s|DFFs)|DP16KD:' $out/pnr-$seed.log | tail -n 3
grep -E 'Max frequency for clock' $out/pnr-$seed.log | tail -n 2
if [ "$status" -ne 0 ]; then
    echo "timing seed $seed: FAILED (nextpnr exit $status)"
    exit 1
fi
echo "timing seed $seed: met"

# packing check at channel 0's pins: every one of the 52 pins must take its registers into its I/O cell;
# the core-side ports have no pins here, so they are left to the placer
sed -n -e 's/"sdram0_clock"/"sdram_clock_pin"/' -e 's/"sdram0_/"sdram_/' -e '/"sdram_/p' \
    constraints/embothrium.lpf >$out/channel0.lpf
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" --json $out/sdram_channel.json \
    --lpf $out/channel0.lpf --lpf-allow-unconstrained >$out/packing-$seed.log 2>&1 || true
cells=$(grep -E '^Info:\s+SIOLOGIC:' $out/packing-$seed.log | awk '{print $3}' | cut -d/ -f1)
if ! [[ "$cells" =~ ^[0-9]+$ ]] || [ "$cells" -ne 52 ]; then
    echo "packing: FAILED (${cells:-no} I/O logic cells, 52 expected)"
    exit 1
fi
echo "packing: 52 pins with registers in their I/O cells"
