#!/bin/bash
# plants one fault at a time in a copy of the rtl and expects the testbench to fail
set -u
cd "$(dirname "$0")"
export TMPDIR=/tmp

root=../../..
build=$root/build/rgmii_port/mutants
rtl=(rgmii_port.v rgmii_rx.v rgmii_tx.v frame_fifo.v status_fifo.v crc32_d8.v clock_monitor.v synchronizer.v)
bench=(rgmii_port_tb.v rgmii_source.v rx_checker.v tx_monitor.v)
models=($root/tb/primitives/IDDRX1F.v $root/tb/primitives/ODDRX1F.v)

# file, expression to replace, replacement
mutants=(
    "rgmii_rx.v|32'hdebb20e3|32'hdebb20e2"
    "rgmii_tx.v|4'd11|4'd10"
    "clock_monitor.v|if (drained)|if (1'b1)"
    "status_fifo.v|if (!read_freeze)|if (1'b1)"
    "rgmii_port.v|status_valid && status_shown|status_valid"
)

caught=0
missed=0
for index in "${!mutants[@]}"; do
    IFS='|' read -r file before after <<< "${mutants[$index]}"
    dir=$build/$index
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    for name in "${rtl[@]}"; do
        cp "$root/rtl/$name" "$dir/rtl/$name"
    done
    if ! grep -qF "$before" "$dir/rtl/$file"; then
        echo "mutant $index: '$before' not found in $file, FAILED"
        missed=$((missed + 1))
        continue
    fi
    python3 -c "import sys; p=sys.argv[1]; t=open(p).read(); open(p,'w').write(t.replace(sys.argv[2], sys.argv[3], 1))" \
        "$dir/rtl/$file" "$before" "$after"

    verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY --output-split-cfuncs 0 \
        --timescale 1ns/1ps -I. --top-module rgmii_port_tb -Mdir "$dir/obj" -o tb \
        "${bench[@]}" "${models[@]}" "${rtl[@]/#/$dir/rtl/}" > "$dir/build.log" 2>&1
    if [ ! -x "$dir/obj/tb" ]; then
        echo "mutant $index ($file: $before -> $after): does not build, FAILED"
        missed=$((missed + 1))
        continue
    fi
    "$dir/obj/tb" > "$dir/sim.log" 2>&1
    if grep -q "^TEST PASSED" "$dir/sim.log"; then
        echo "mutant $index ($file: $before -> $after): not caught"
        missed=$((missed + 1))
    else
        echo "mutant $index ($file: $before -> $after): caught, $(grep -m1 -E 'error|FAILED' "$dir/sim.log" | sed 's/^ *//')"
        caught=$((caught + 1))
    fi
done

echo "mutants: $caught caught, $missed not caught"
[ "$missed" -eq 0 ]
