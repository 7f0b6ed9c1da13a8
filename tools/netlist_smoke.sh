#!/bin/bash
# usage: tools/netlist_smoke.sh [CASE...]
# Runs the top-level testbench around the synthesized netlist, on every case
# in tests/cases/netlist unless cases are named. NETLIST_VERILOG names a
# netlist to take instead of synthesizing, such as one with a planted fault,
# NETLIST_OUT another build folder, NETLIST_JOBS the compile jobs (3),
# NETLIST_LIMIT each simulation's limit in seconds (3600) and BUILD the
# reference model's build folder as in the Makefile.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=${NETLIST_OUT:-build/netlist}
jobs=${NETLIST_JOBS:-3}
mkdir -p "$out"

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=(tests/cases/netlist/*.case)
fi

passed=0
failed=0

# a failure before the cases run fails every case
finish() {
    if [ "$1" -ne 0 ] && [ $((passed + failed)) -eq 0 ]; then
        failed=${#cases[@]}
    fi
    echo "netlist smoke: $passed passed, $failed failed"
    [ "$1" -eq 0 ] && [ $failed -eq 0 ]
    exit $?
}

seconds_since() {
    echo $(( $(date +%s) - $1 ))
}

for case_file in "${cases[@]}"; do
    if [ ! -f "$case_file" ]; then
        echo "FAIL $case_file does not exist"
        finish 1
    fi
done

for tool in yosys yosys-config verilator python3 timeout sha256sum; do
    if ! command -v $tool >/dev/null; then
        echo "FAIL $tool is not installed"
        finish 1
    fi
done

cells=$(yosys-config --datdir)/ecp5
if [ ! -f "$cells/common_sim.vh" ] || [ ! -f "$cells/ccu2c_sim.vh" ] || [ ! -f "$cells/../simcells.v" ]; then
    echo "FAIL the Yosys ECP5 simulation models are missing under $cells"
    finish 1
fi

refmodel=${BUILD:-build}/ref/refmodel
if ! make --no-print-directory -s BUILD=${BUILD:-build} $refmodel >"$out/refmodel-build.log" 2>&1 || [ ! -x $refmodel ]; then
    echo "FAIL the reference model does not build"
    tail -n 20 "$out/refmodel-build.log"
    finish 1
fi

# netlist: the one given, else the flow's synthesis output when it is current,
# else a synthesis of our own with the flow's commands
start=$(date +%s)
synth_stamp=$(cat flow/synthesize.sh rtl/*.v | sha256sum | cut -c1-16)
if [ -n "${NETLIST_VERILOG:-}" ]; then
    netlist=$NETLIST_VERILOG
    echo "netlist: $netlist as given"
    if [ ! -f "$netlist" ]; then
        echo "FAIL $netlist does not exist"
        finish 1
    fi
else
    netlist=$out/embothrium_top.v
    if [ -f "$netlist" ] && [ "$(cat "$out/netlist.stamp" 2>/dev/null)" = "$synth_stamp" ]; then
        echo "netlist: up to date ($synth_stamp)"
    else
        rm -f "$out/netlist.stamp" "$netlist"
        # the flow rewrites its JSON after removing its stamp, so a copy taken
        # between two matching stamp reads is whole
        json=""
        if [ "$(cat build/synth/stamp 2>/dev/null)" = "$synth_stamp" ]; then
            cp build/synth/embothrium_top.json "$out/flow.json"
            if [ "$(cat build/synth/stamp 2>/dev/null)" = "$synth_stamp" ]; then
                json=$out/flow.json
                echo "netlist: converting the flow's synthesis output ($synth_stamp)"
            fi
        fi
        if [ -n "$json" ]; then
            yosys -q -l "$out/synth.log" -p "read_json $json" -p "write_verilog -noattr $netlist"
        else
            echo "netlist: synthesizing ($synth_stamp)"
            yosys -q -l "$out/synth.log" \
                -p "read_verilog -DSYNTHESIS rtl/*.v" \
                -p "synth_ecp5 -top embothrium_top -nowidelut -json $out/embothrium_top.json" \
                -p "write_verilog -noattr $netlist"
        fi
        if [ $? -ne 0 ] || [ ! -s "$netlist" ]; then
            echo "FAIL no netlist, see $out/synth.log"
            grep -E "ERROR" "$out/synth.log" | head -n 10
            finish 1
        fi
        if [ -z "$json" ] && grep -E "Latch inferred|found logic loop" "$out/synth.log"; then
            echo "FAIL the synthesis found a latch or a logic loop, which the flow refuses"
            finish 1
        fi
        echo "$synth_stamp" >"$out/netlist.stamp"
        echo "netlist in $(seconds_since $start) s"
    fi
fi

# the block RAM model against a plain array, in the two modes of the netlist
mkdir -p "$out/dp16kd"
for width in 36 9; do
    model_out=$out/dp16kd/width$width
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dp16kd_tb -GWIDTH=$width \
            -Mdir "$model_out" -o dp16kd_tb tb/netlist/dp16kd_tb.sv tb/netlist/DP16KD.v >"$model_out.log" 2>&1 ||
       ! "$model_out/dp16kd_tb" >>"$model_out.log" 2>&1 ||
       ! grep -q '^dp16kd_tb: [1-9][0-9]* passed, 0 failed$' "$model_out.log"; then
        echo "FAIL the DP16KD model at width $width, see $model_out.log"
        grep -E '^FAIL|%Error|%Fatal' "$model_out.log" | head -n 5
        finish 1
    fi
done

# the pad names that tb/netlist/netlist_pads.svh and the QSPI probe take from the netlist
for channel in 0 1 2 3; do
    if ! grep -qF "\\channel[$channel].io.memory.io.dq_pin[31].buffer " "$netlist"; then
        echo "FAIL the netlist has no data pad of SDRAM channel $channel under the expected name"
        finish 1
    fi
done
if ! grep -q "^  wire qspi_data_output_enable;" "$netlist"; then
    echo "FAIL the netlist has no wire qspi_data_output_enable"
    finish 1
fi

# testbench, built only when a source changed in content
# the pad model comes ahead of the Yosys library, whose own is replaced
sources=(tb/models/*.sv tb/top/sdram_board.sv tb/top/top_tb.sv tb/netlist/DP16KD.v tb/netlist/TRELLIS_IO.v
         "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$netlist")
# The netlist's flop updates become C++ files of over 20,000 lines, so the
# fast code is compiled at -O1 rather than the default -Os, in groups that
# spread over the jobs.
flags=(--binary --timing -O3 --x-assign fast --x-initial fast -Wno-fatal -Wno-lint -Wno-style
       -Wno-MULTIDRIVEN --timescale 1ns/1ps --top-module top_tb -j "$jobs" --output-groups $((8 * jobs))
       -MAKEFLAGS OPT_FAST=-O1 +define+NETLIST
       +define+NO_INCLUDES -Itb/top -Itb/netlist -y tb/primitives -v "$cells/../simcells.v")
stamp=$( (cat "${sources[@]}" tb/top/*.svh tb/netlist/*.svh tb/primitives/*.v; echo "${flags[*]}") |
         sha256sum | cut -d' ' -f1)
start=$(date +%s)
if [ ! -x "$out/obj/toptb" ] || [ "$(cat "$out/obj/stamp" 2>/dev/null)" != "$stamp" ]; then
    echo "building the netlist testbench"
    rm -rf "$out/obj"
    if ! verilator "${flags[@]}" -Mdir "$out/obj" -o toptb "${sources[@]}" >"$out/build.log" 2>&1; then
        echo "FAIL the netlist testbench does not build, see $out/build.log"
        grep -E '%Error' "$out/build.log" | head -n 20
        finish 1
    fi
    duplicates=$(grep -o "Duplicate declaration of module: '[^']*'" "$out/build.log" | sort -u)
    if [ "$duplicates" != "Duplicate declaration of module: 'TRELLIS_IO'" ] ||
       ! grep -q "^%Warning-MODDUP: $cells/common_sim.vh:.*'TRELLIS_IO'" "$out/build.log"; then
        echo "FAIL a cell model other than the pad is defined twice, or the Yosys pad model came first"
        echo "$duplicates"
        finish 1
    fi
    echo "$stamp" >"$out/obj/stamp"
    echo "built in $(seconds_since $start) s"
fi

# one case, its report on stdout and its verdict as the exit status
run_case() {
    local case_file=$1
    local name dir start status wall timed_out simulated sim_line sim_ok resets epochs epoch line extra model_text model_ok
    name=$(basename "$case_file" .case)
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! python3 tools/make_stimulus.py "$case_file" -o "$dir/stimulus" --refmodel $refmodel 2>"$dir/stimulus.log"; then
        echo "FAIL $name: no stimulus"
        sed 's/^/     /' "$dir/stimulus.log"
        return 1
    fi

    start=$(date +%s)
    timeout "${NETLIST_LIMIT:-3600}" "$out/obj/toptb" +stimulus="$dir/stimulus" +out="$dir" \
        +verilator+error+limit+100000 >"$dir/sim.log" 2>&1
    status=$?
    wall=$(seconds_since $start)
    timed_out=""
    [ $status -eq 124 ] && timed_out=", timed out after ${NETLIST_LIMIT:-3600} s"
    simulated=$(grep -o '^simulated [0-9]* us' "$dir/sim.log" | cut -d' ' -f2)
    sim_line=$(grep -E '^toptb: [0-9]+ passed, [0-9]+ failed$' "$dir/sim.log" | tail -n 1)
    sim_ok=1
    if [ $status -ne 0 ] || [ -z "$sim_line" ] || ! echo "$sim_line" | grep -q ' 0 failed$'; then
        sim_ok=0
    fi

    # an epoch for the start and one more for each core reset, every one judged
    resets=$(awk '$1 == "reset" { if ($3 !~ /^[0-9]+$/) print "bad"; else if ($3 % 2 == 1) print "core" }' \
             "$dir/stimulus")
    if echo "$resets" | grep -q bad; then
        echo "FAIL $name: a reset line of the stimulus has no decimal value"
        return 1
    fi
    resets=$(echo "$resets" | grep -c core)
    epochs=$((resets + 1))
    model_ok=1
    model_text=""
    rm -f "$dir/model.log"
    for ((epoch = 0; epoch < epochs; epoch++)); do
        if [ ! -f "$dir/record.$epoch" ] || [ ! -f "$dir/trace.$epoch" ]; then
            echo "epoch $epoch: no record.$epoch or trace.$epoch" >>"$dir/model.log"
            model_text="$model_text; epoch $epoch missing"
            model_ok=0
            continue
        fi
        timeout 300 $refmodel trace --stimulus "$dir/record.$epoch" --trace "$dir/trace.$epoch" \
            >"$dir/model.$epoch.log" 2>&1
        status=$?
        line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/model.$epoch.log" | tail -n 1)
        sed "s/^/epoch $epoch: /" "$dir/model.$epoch.log" >>"$dir/model.log"
        model_text="$model_text; epoch $epoch ${line:-no result}"
        if [ $status -ne 0 ] || ! echo "$line" | grep -q '^[1-9][0-9]* passed, 0 failed$'; then
            model_ok=0
        fi
    done
    extra=$(ls "$dir" | grep -E '^(record|trace)\.[0-9]+$' | sed 's/.*\.//' | sort -un | awk -v last=$epochs '$1 >= last')
    if [ -n "$extra" ]; then
        echo "epochs $(echo $extra) beyond the $resets core resets of the stimulus" >>"$dir/model.log"
        model_text="$model_text; $(echo "$extra" | wc -l) epochs more than the core resets allow"
        model_ok=0
    fi

    line=${sim_line#toptb: }
    summary="testbench ${line:-no result}, model ${model_text#; }, ${simulated:-?} us in $wall s$timed_out"
    if [ $sim_ok -eq 1 ] && [ $model_ok -eq 1 ]; then
        echo "ok   $name ($summary)"
        return 0
    fi
    echo "FAIL $name ($summary)"
    grep -E '^FAIL|%Error|%Fatal|Assertion' "$dir/sim.log" | head -n 10 | sed 's/^/     /'
    grep -vE '^epoch [0-9]+: [0-9]+ passed, [0-9]+ failed$' "$dir/model.log" 2>/dev/null | head -n 10 | sed 's/^/     /'
    return 1
}

for case_file in "${cases[@]}"; do
    if run_case "$case_file"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
finish 0
