#!/bin/bash
# usage: tools/full_runs.sh [CASE...]
# Runs the long top-level cases, tests/cases/long by default, FULLRUN_JOBS at
# a time (4) in FULLRUN_OUT (build/fullrun), each limited to FULLRUN_LIMIT
# seconds of wall time (12 hours).
# FULLRUN_PLUSARGS adds testbench plusargs to every run (+ops traces requests).
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=${FULLRUN_OUT:-build/fullrun}
jobs=${FULLRUN_JOBS:-4}
limit=${FULLRUN_LIMIT:-43200}
mkdir -p $out

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=(tests/cases/long/*.case)
fi

# steady-state judgement of each run
declare -A judgement=(
    [flood_evict]="--budget evict"
    [flood_drop]="--budget drop"
    [worst_pattern]="--budget worst --tail-us 2000"
    [fast_all]="--after-short-gap"
    [fast_mixed]="--after-short-gap"
    [fast_tenfold]="--after-short-gap"
)

fail_all() {
    echo "FAIL $1"
    echo "0 passed, ${#cases[@]} failed"
    exit 1
}

# reference model and preload generator
refmodel=build/ref/refmodel
if ! make --no-print-directory -s $refmodel >$out/refmodel-build.log 2>&1 || [ ! -x $refmodel ]; then
    fail_all "the reference model does not build"
fi
generator_sources=(tools/make_preload.cpp $(ls model/ref/*.cpp | grep -v '/main\.cpp$'))
generator_stamp=$(cat "${generator_sources[@]}" model/ref/*.h | sha256sum | cut -d' ' -f1)
if [ ! -x $out/make_preload ] || [ "$(cat $out/make_preload.stamp 2>/dev/null)" != "$generator_stamp" ]; then
    rm -f $out/make_preload
    if ! g++ -std=c++17 -O2 -Wall -Wextra -Imodel/ref -o $out/make_preload "${generator_sources[@]}" \
            >$out/make_preload.log 2>&1; then
        fail_all "the preload generator does not build"
    fi
    echo "$generator_stamp" >$out/make_preload.stamp
fi

# the top-level testbench with its long-run probes, compiled with -O2, which
# takes three times as long as the default and runs a fifth faster
library=(-y rtl -y tb/primitives)
sources=(tb/models/*.sv tb/top/sdram_board.sv tb/top/top_tb.sv rtl/embothrium_top.v)
flags=(--binary --timing -O3 --x-assign fast --x-initial fast -Wno-fatal -Wno-lint -Wno-style
       -Wno-MULTIDRIVEN --timescale 1ns/1ps --top-module top_tb -j 3 -Itb/top
       --output-split 0 --output-split-cfuncs 0 +define+LONG_RUN -CFLAGS -O2)
stamp=$( (cat "${sources[@]}" tb/top/*.svh rtl/*.v tb/primitives/*.v; echo "${flags[*]}") | sha256sum | cut -d' ' -f1)
if [ ! -x $out/obj/toptb ] || [ "$(cat $out/obj/stamp 2>/dev/null)" != "$stamp" ]; then
    echo "building the top-level testbench with the long-run probes"
    rm -rf $out/obj
    start=$(date +%s)
    if ! verilator "${flags[@]}" "${library[@]}" -Mdir $out/obj -o toptb "${sources[@]}" >$out/build.log 2>&1; then
        grep -E '%Error' $out/build.log | head -n 20
        fail_all "the testbench does not build"
    fi
    echo "$stamp" >$out/obj/stamp
    echo "built in $(( $(date +%s) - start )) s"
fi

# one preload per distinct table, named by the lines that shape it and by the generator
preload_of() {
    (grep -E '^(config|preload)' "$1" | grep -vE '^config (ppm|rate_ns|start_ns|bypass)'; echo $generator_stamp) |
        sha256sum | cut -c1-16
}

make_preload() {
    local case_file=$1
    local folder=$out/preload/$(preload_of "$case_file")
    local start=$(date +%s)
    rm -rf $folder
    mkdir -p $folder
    if ! $out/make_preload "$case_file" -o $folder >$folder.log 2>&1; then
        rm -rf $folder
        return 1
    fi
    echo "preloaded $folder for $(basename "$case_file" .case) in $(( $(date +%s) - start )) s"
}

# preloads of earlier generators or cases are removed, the missing ones made side by side
wanted=()
for case_file in "${cases[@]}"; do
    grep -q '^preload' "$case_file" && wanted+=($(preload_of "$case_file"))
done
mkdir -p $out/preload
for folder in $out/preload/*/; do
    [ -d "$folder" ] || continue
    key=$(basename $folder)
    [[ " ${wanted[*]} " == *" $key "* ]] || rm -rf $folder $out/preload/$key.log
done
made=()
for case_file in "${cases[@]}"; do
    grep -q '^preload' "$case_file" || continue
    key=$(preload_of "$case_file")
    [ -f $out/preload/$key/summary ] && continue
    [[ " ${made[*]} " == *" $key "* ]] && continue
    made+=($key)
    while [ $(jobs -rp | wc -l) -ge $jobs ]; do
        wait -n
    done
    make_preload "$case_file" &
done
wait
for key in "${wanted[@]}"; do
    if [ ! -f $out/preload/$key/summary ]; then
        cat $out/preload/$key.log 2>/dev/null
        fail_all "no preload $key"
    fi
done

# the sources of the runs, kept since the work tree may differ from its commit
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
changed=$(git status --porcelain 2>/dev/null | wc -l)
tar czf $out/sources.tar.gz rtl tb model/ref tools tests/cases/long Makefile
sources_sha=$(sha256sum $out/sources.tar.gz | cut -c1-16)

# stimuli one at a time, since each builds its frames with three model processes
make_case_stimulus() {
    local case_file=$1
    local name=$(basename "$case_file" .case)
    local dir=$out/$name
    local summary=$dir/summary
    rm -rf "$dir"
    mkdir -p "$dir"
    {
        echo "case $case_file, commit $commit with $changed changed files in the work tree"
        echo "testbench build $(cut -c1-16 $out/obj/stamp), sources kept in $out/sources.tar.gz ($sources_sha)"
        echo "started $(date -u '+%Y-%m-%d %H:%M UTC')"
    } >$summary
    if [ -z "${judgement[$name]+set}" ]; then
        echo "FAIL no steady-state judgement is defined for $name" >>$summary
        return 1
    fi

    local preload_options=()
    if grep -q '^preload' "$case_file"; then
        preload_options=(--preload $out/preload/$(preload_of "$case_file"))
    fi
    # a stimulus is kept by the content of what makes it, comments left out
    local key=$( (grep -v '^#' "$case_file"; echo "${preload_options[*]}";
                  cat tools/make_stimulus.py model/ref/*.cpp model/ref/*.h) | sha256sum | cut -c1-16)
    mkdir -p $out/stimuli
    if [ -s $out/stimuli/$key ]; then
        ln -f $out/stimuli/$key "$dir/stimulus"
        echo "stimulus of $(grep -c '^frame' $dir/stimulus) frames kept from an earlier run ($key)" >>$summary
        return 0
    fi
    local start=$(date +%s)
    if ! python3 tools/make_stimulus.py "$case_file" -o "$dir/stimulus" "${preload_options[@]}" \
            2>"$dir/stimulus.log"; then
        echo "FAIL no stimulus: $(tail -n 1 $dir/stimulus.log)" >>$summary
        rm -f "$dir/stimulus"
        return 1
    fi
    ln -f "$dir/stimulus" $out/stimuli/$key
    echo "stimulus of $(grep -c '^frame' $dir/stimulus) frames in $(( $(date +%s) - start )) s ($key)" >>$summary
}

simulate_case() {
    local case_file=$1
    local name=$(basename "$case_file" .case)
    local dir=$out/$name
    local summary=$dir/summary
    [ -f "$dir/stimulus" ] || return 1

    local start=$(date +%s)
    timeout $limit $out/obj/toptb +stimulus="$dir/stimulus" +out="$dir" +window_us=1000 \
        +verilator+error+limit+100000 ${FULLRUN_PLUSARGS:-} >"$dir/sim.log" 2>&1
    local status=$?
    local wall=$(( $(date +%s) - start ))
    local simulated=$(grep -o '^simulated [0-9]* us' "$dir/sim.log" | cut -d' ' -f2)
    local sim_line=$(grep -E '^toptb: [0-9]+ passed, [0-9]+ failed$' "$dir/sim.log" | tail -n 1)
    local ok=1
    echo "simulated ${simulated:-?} us in $wall s, exit status $status" >>$summary
    [ $status -eq 124 ] && echo "FAIL the simulation ran out of its $limit s" >>$summary
    if [ $status -ne 0 ] || [ -z "$sim_line" ] || ! echo "$sim_line" | grep -q ' 0 failed$'; then
        ok=0
    fi
    echo "testbench ${sim_line#toptb: }" >>$summary
    grep -E '^FAIL' "$dir/sim.log" | head -n 20 >>$summary
    grep -E '^long ' "$dir/sim.log" >>$summary

    # the whole run is one epoch, as no case resets the core
    local model_line=""
    if [ -f "$dir/trace.0" ] && [ ! -f "$dir/trace.1" ]; then
        timeout 3600 $refmodel trace --stimulus "$dir/record.0" --trace "$dir/trace.0" >"$dir/model.log" 2>&1
        local model_status=$?
        model_line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/model.log" | tail -n 1)
        if [ $model_status -ne 0 ] || ! echo "$model_line" | grep -q ' 0 failed$'; then
            ok=0
            grep -vE '^[0-9]+ passed, [0-9]+ failed$' "$dir/model.log" | head -n 20 >>$summary
        fi
    else
        ok=0
    fi
    echo "model ${model_line:-did not run}" >>$summary

    if ! python3 tools/long_report.py "$dir/windows" ${judgement[$name]} >"$dir/steady.log" 2>&1; then
        ok=0
    fi
    cat "$dir/steady.log" >>$summary
    echo "finished $(date -u '+%Y-%m-%d %H:%M UTC')" >>$summary
    [ $ok -eq 1 ]
}

for case_file in "${cases[@]}"; do
    make_case_stimulus "$case_file"
done

# runs side by side, each leaving its result beside its summary
for case_file in "${cases[@]}"; do
    while [ $(jobs -rp | wc -l) -ge $jobs ]; do
        wait -n
    done
    name=$(basename "$case_file" .case)
    (if simulate_case "$case_file"; then result=ok; else result=FAIL; fi; echo $result >$out/$name/result) &
done
wait

passed=0
failed=0
for case_file in "${cases[@]}"; do
    name=$(basename "$case_file" .case)
    if [ "$(cat $out/$name/result 2>/dev/null)" = ok ]; then
        echo "ok   $name ($(grep -E '^(simulated|testbench|model)' $out/$name/summary | paste -sd ';' | sed 's/;/; /g'))"
        passed=$((passed + 1))
    else
        echo "FAIL $name"
        grep -E '^(FAIL|simulated|testbench|model|steady)' $out/$name/summary 2>/dev/null | sed 's/^/     /'
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
