#!/bin/bash
# builds and runs the channel testbenches; -G arguments go to verilator, the rest to the simulation
set -u
cd "$(dirname "$0")/../../.."
out=build/sdram/tb
mkdir -p $out

parameters=()
arguments=()
for argument in "$@"; do
    case "$argument" in
        -G*) parameters+=("$argument") ;;
        *) arguments+=("$argument") ;;
    esac
done

rtl=(rtl/async_fifo.v rtl/sdram_controller.v rtl/sdram_io.v rtl/sdram_channel.v)
primitives=(tb/primitives/BB.v tb/primitives/IFS1P3DX.v tb/primitives/ODDRX1F.v tb/primitives/OFS1P3BX.v
    tb/primitives/OFS1P3DX.v)
passed=0
failed=0

# traffic against the memory model, in verilator
rm -f $out/run.log
if verilator --binary --timing -j 8 --output-split 0 --output-split-cfuncs 0 --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module sdram_channel_tb -Itb/primitives -Mdir $out/obj -o sdram_channel_tb "${parameters[@]}" \
        tb/unit/sdram_channel/sdram_channel_tb.sv tb/models/sdram_model.sv "${primitives[@]}" "${rtl[@]}" \
        >$out/build.log 2>&1; then
    $out/obj/sdram_channel_tb +verilator+error+limit+1000 "${arguments[@]}" >$out/run.log 2>&1
else
    tail -n 30 $out/build.log
fi
grep -E '^(ok|FAIL)|latency|refreshes|mismatches|waiting|errors' $out/run.log
if grep -q '^sdram_channel_tb: [1-9][0-9]* passed, 0 failed' $out/run.log; then
    passed=$((passed + 1))
else
    echo "sdram_channel_tb: FAILED"
    failed=$((failed + 1))
fi

# four-state run without a memory, no unknown control output after reset
rm -f $out/x.log
if iverilog -g2005 -o $out/x.vvp -s sdram_channel_x_tb tb/unit/sdram_channel/sdram_channel_x_tb.v \
        "${primitives[@]}" "${rtl[@]}" >$out/x-build.log 2>&1; then
    vvp -n $out/x.vvp >$out/x.log 2>&1
else
    tail -n 30 $out/x-build.log
fi
grep -E 'FAIL|sdram_channel_x_tb' $out/x.log
if grep -q '^sdram_channel_x_tb: 1 passed, 0 failed' $out/x.log; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

echo "sdram channel: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
