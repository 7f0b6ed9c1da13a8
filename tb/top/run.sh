#!/bin/bash
# usage: tb/top/run.sh [CASE...]
# TOPTB_RTL names another RTL folder, such as a copy with a planted bug,
# TOPTB_OUT another build folder, and BUILD the reference model's build folder
# as in the Makefile.
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

out=${TOPTB_OUT:-build/toptb}
rtl_dir=${TOPTB_RTL:-rtl}
mkdir -p $out

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    # a case whose first line is "# slow case" runs only when named or with TOPTB_SLOW=1
    for case_file in tests/cases/top/*.case; do
        if [ "${TOPTB_SLOW:-0}" = 1 ] || ! head -n 1 "$case_file" | grep -q "^# slow case"; then
            cases+=("$case_file")
        else
            echo "skipping the slow case $case_file"
        fi
    done
fi

passed=0
failed=0

result() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

finish() {
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit $?
}

# reference model
refmodel=${BUILD:-build}/ref/refmodel
if ! make --no-print-directory -s BUILD=${BUILD:-build} $refmodel >$out/refmodel-build.log 2>&1 || [ ! -x $refmodel ]; then
    echo "FAIL the reference model does not build"
    tail -n 20 $out/refmodel-build.log
    failed=$((failed + ${#cases[@]}))
    finish
fi

# behavioural PLL against the clock plan, in Icarus
mkdir -p $out/pll
if iverilog -g2005 -Wall -Wno-timescale -o $out/pll/pll_tb.vvp -s pll_tb tb/top/pll_tb.v tb/primitives/EHXPLLL.v \
        $rtl_dir/clock_generation.v >$out/pll/build.log 2>&1; then
    timeout 120 vvp -n $out/pll/pll_tb.vvp >$out/pll/run.log 2>&1
fi
if grep -q '^pll_tb: [1-9][0-9]* passed, 0 failed' $out/pll/run.log 2>/dev/null; then
    echo "ok   pll ($(grep -o '^pll_tb: [0-9]* passed' $out/pll/run.log | cut -d' ' -f2) checks)"
    result 0
else
    echo "FAIL pll"
    cat $out/pll/build.log $out/pll/run.log 2>/dev/null | grep -v '^VCD' | head -n 20
    result 1
fi

# sources, and the build only when their content changed; units are found by
# module name in the RTL folder, so a unit still being written elsewhere in it
# does not stop the build
library=(-y $rtl_dir -y tb/primitives)
sources=(tb/models/*.sv tb/top/sdram_board.sv tb/top/top_tb.sv $rtl_dir/embothrium_top.v)
flags=(--binary --timing -O3 --x-assign fast --x-initial fast -Wno-fatal -Wno-lint -Wno-style
       -Wno-MULTIDRIVEN --timescale 1ns/1ps --top-module top_tb -j 3 -Itb/top
       --output-split 0 --output-split-cfuncs 0)
# COVERAGE names a folder for line coverage
[ -z "${COVERAGE:-}" ] || flags+=(--coverage-line)
stamp=$( (cat "${sources[@]}" tb/top/*.svh $rtl_dir/*.v tb/primitives/*.v; echo "${flags[*]}") | sha256sum | cut -d' ' -f1)

if [ ! -x $out/obj/toptb ] || [ "$(cat $out/obj/stamp 2>/dev/null)" != "$stamp" ]; then
    echo "building the top-level testbench"
    rm -rf $out/obj
    start=$(date +%s)
    if ! verilator "${flags[@]}" "${library[@]}" -Mdir $out/obj -o toptb "${sources[@]}" >$out/build.log 2>&1; then
        echo "FAIL the top-level testbench does not build"
        grep -E '%Error' $out/build.log | head -n 20
        failed=$((failed + ${#cases[@]} + 1))
        finish
    fi
    echo "$stamp" >$out/obj/stamp
    echo "built in $(( $(date +%s) - start )) s"
fi

# unknown outputs after reset, four-state in Icarus with the SDRAM models; the
# run takes minutes, so it goes on beside the cases and is judged after them
mkdir -p $out/xcheck
rm -f $out/xcheck/run.log
# the bench comes first so that its timescale carries over to the files without one
(
    if iverilog -g2012 -Wno-timescale -o $out/xcheck/x_tb.vvp -s x_tb "${library[@]}" tb/top/x_tb.v \
            tb/models/sdram_model.sv tb/top/sdram_board.sv $rtl_dir/embothrium_top.v >$out/xcheck/build.log 2>&1; then
        timeout 1200 vvp -n $out/xcheck/x_tb.vvp >$out/xcheck/run.log 2>&1
    fi
) &
xcheck_job=$!

# one case, its report on stdout and its verdict as the exit status
run_case() {
    local case_file=$1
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
    timeout 1800 $out/obj/toptb +stimulus="$dir/stimulus" +out="$dir" +verilator+error+limit+100000 \
        ${COVERAGE:+"+verilator+coverage+file+$COVERAGE/top_$name.dat"} >"$dir/sim.log" 2>&1
    status=$?
    wall=$(( $(date +%s) - start ))
    simulated=$(grep -o '^simulated [0-9]* us' "$dir/sim.log" | cut -d' ' -f2)

    sim_line=$(grep -E '^toptb: [0-9]+ passed, [0-9]+ failed$' "$dir/sim.log" | tail -n 1)
    sim_ok=1
    if [ $status -ne 0 ] || [ -z "$sim_line" ] || ! echo "$sim_line" | grep -q ' 0 failed$'; then
        sim_ok=0
    fi

    # the model follows the last epoch, the frames after the last core reset
    last=$(ls "$dir"/trace.* 2>/dev/null | sed 's/.*trace\.//' | sort -n | tail -n 1)
    model_ok=0
    model_line=""
    if [ -n "$last" ]; then
        timeout 300 $refmodel trace --stimulus "$dir/record.$last" --trace "$dir/trace.$last" >"$dir/model.log" 2>&1
        model_status=$?
        model_line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/model.log" | tail -n 1)
        if [ $model_status -eq 0 ] && echo "$model_line" | grep -q ' 0 failed$'; then
            model_ok=1
        fi
    fi

    summary="testbench ${sim_line#toptb: }, model ${model_line:-no result}, ${simulated:-?} us in $wall s"
    [ -n "$last" ] && [ "$last" -gt 0 ] && summary="$summary, model follows epoch $last"
    if [ $sim_ok -eq 1 ] && [ $model_ok -eq 1 ]; then
        echo "ok   $name ($summary)"
        return 0
    else
        echo "FAIL $name ($summary)"
        grep -E '^FAIL|%Error|%Fatal|Assertion' "$dir/sim.log" | head -n 10 | sed 's/^/     /'
        grep -vE '^[0-9]+ passed, [0-9]+ failed$' "$dir/model.log" 2>/dev/null | head -n 10 | sed 's/^/     /'
        return 1
    fi
}

# cases run side by side, TOPTB_JOBS at a time, and report in their own order
jobs=${TOPTB_JOBS:-6}
rm -rf $out/reports
mkdir -p $out/reports
pids=()
for index in "${!cases[@]}"; do
    while [ "$(jobs -rp | wc -l)" -gt "$jobs" ]; do
        wait -n
    done
    ( run_case "${cases[$index]}" >$out/reports/$index.log 2>&1; echo $? >$out/reports/$index.exit ) &
    pids+=($!)
done
wait "${pids[@]}"
for index in "${!cases[@]}"; do
    cat $out/reports/$index.log
    if [ "$(cat $out/reports/$index.exit 2>/dev/null)" = "0" ]; then
        result 0
    else
        result 1
    fi
done

wait $xcheck_job
if grep -q '^x_tb: [1-9][0-9]* passed, 0 failed' $out/xcheck/run.log 2>/dev/null; then
    echo "ok   unknown outputs after reset ($(grep -o '^x_tb: [0-9]* passed' $out/xcheck/run.log | cut -d' ' -f2) checks)"
    result 0
else
    echo "FAIL unknown outputs after reset"
    cat $out/xcheck/build.log $out/xcheck/run.log 2>/dev/null | grep -v '^ *Time:' | head -n 20
    result 1
fi

finish
