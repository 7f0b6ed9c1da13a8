#!/bin/bash
# synthesis of rgmii_port alone and out-of-context place and route
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

build=build/rgmii_port
bench=tb/unit/rgmii_port
rtl=(rtl/rgmii_port.v rtl/rgmii_rx.v rtl/rgmii_tx.v rtl/frame_fifo.v rtl/status_fifo.v
     rtl/crc32_d8.v rtl/clock_monitor.v rtl/synchronizer.v)
mkdir -p $build

# netlist with the real ddr primitives, for the resource count
yosys -q -l $build/synth.log \
    -p "read_verilog ${rtl[*]}; synth_ecp5 -top rgmii_port -json $build/rgmii_port.json;
        tee -q -o $build/stat.txt stat" >/dev/null \
    || { echo "synthesis FAILED"; exit 1; }
grep -E '^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|IDDRX1F|ODDRX1F)$' $build/stat.txt

# Out of context the ddr primitives have no pads to be packed into, so their
# behavioural models are flattened in as fabric flops for this run.
yosys -q -l $build/synth_ooc.log \
    -p "read_verilog tb/primitives/IDDRX1F.v tb/primitives/ODDRX1F.v ${rtl[*]};
        hierarchy -top rgmii_port; proc; flatten; hierarchy -top rgmii_port;
        synth_ecp5 -top rgmii_port -json $build/rgmii_port_ooc.json" >/dev/null \
    || { echo "out-of-context synthesis FAILED"; exit 1; }

# a missed target makes nextpnr exit non-zero, the checker judges the figures
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1 \
    --json $build/rgmii_port_ooc.json --sdc $bench/rgmii_port.sdc > $build/pnr.log 2>&1
grep -E 'Total LUT4s|Total DFFs|DP16KD:' $build/pnr.log | head -n 3

python3 $bench/check_timing.py $build/pnr.log
timing=$?

# The real ddr primitives pack only into pin-constrained i/o cells, so they
# are checked in a second run on port 0's pins from the pin file. The
# core-side ports get no pins there and its timing is not judged.
grep '"rgmii0_' constraints/embothrium.lpf | sed 's/rgmii0_/rgmii_/g' > $build/port0.lpf
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --json $build/rgmii_port.json \
    --lpf $build/port0.lpf --lpf-allow-unconstrained --sdc $bench/rgmii_port.sdc > $build/pnr_pins.log 2>&1
if grep -q 'Routing complete' $build/pnr_pins.log && grep -qE 'IOLOGIC:\s+11/' $build/pnr_pins.log; then
    echo "ddr primitives: 11 packed into i/o logic, routed"
    packing=0
else
    echo "ddr primitives: packing FAILED"
    packing=1
fi

[ $timing -eq 0 ] && [ $packing -eq 0 ]
