#!/bin/bash
# usage: tb/unit/run.sh [name ...], a name selects the tests whose file name contains it
# A test is tb/unit/<unit>/test_<name>.sv or .v with a top module of the same name, and it prints "test passed"
# or "test failed". It runs in Verilator if it is .sv or has a line "// simulator: verilator" in its first ten
# lines, otherwise in Icarus. A generator test_<name>_vectors.py beside it runs first, its folder goes to +vectors=.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

tests=()
# the core units' .v tests have their own runner, tb/unit/run_core.sh
for file in tb/unit/*/test_*.sv; do
    [ -e "$file" ] || continue
    name=$(basename "${file%.*}")
    if [ $# -gt 0 ]; then
        selected=0
        for pattern in "$@"; do
            case $name in *"$pattern"*) selected=1 ;; esac
        done
        [ $selected -eq 1 ] || continue
    fi
    tests+=("$file")
done

if [ ${#tests[@]} -eq 0 ]; then
    echo "no unit tests found"
    echo "0 passed, 1 failed"
    exit 1
fi

missing=""
for tool in verilator iverilog vvp python3 g++ flock; do
    command -v $tool >/dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
    echo "not on PATH:$missing"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
fi

# Every run works in a folder of its own and holds a lock on it until it ends,
# so a second run at the same time neither shares nor removes its files.
runs=$root/build/tbunit
mkdir -p "$runs"
out=$(mktemp -d "$runs/run.XXXXXX") || { echo "cannot make a run folder in $runs"; echo "0 passed, ${#tests[@]} failed"; exit 1; }
exec 9>"$out/lock"
flock 9

# finished runs older than six hours go, except the latest
latest=$(readlink "$runs/latest" 2>/dev/null)
for old in "$runs"/run.*; do
    [ -d "$old" ] && [ "$old" != "$out" ] && [ "$(basename "$old")" != "$latest" ] || continue
    if [ -n "$(find "$old" -maxdepth 0 -mmin +360)" ] && flock -n "$old/lock" true 2>/dev/null; then
        rm -rf "$old"
    fi
done
ln -s "$(basename "$out")" "$runs/.latest.$$" && mv -T "$runs/.latest.$$" "$runs/latest"

# the reference model, for the generators that need it
refmodel=$out/refmodel/refmodel
mkdir -p "$out/refmodel"
g++ -std=c++17 -O2 -o "$refmodel" model/ref/*.cpp >"$out/refmodel/build.log" 2>&1 || rm -f "$refmodel"

# one test, its verdict goes to result
run_test() {
    local file=$1
    local name
    name=$(basename "${file%.*}")
    local here
    here=$(dirname "$file")
    local dir=$out/$name
    mkdir -p "$dir"

    local arguments=()
    if [ -f "$here/${name}_vectors.py" ]; then
        if [ ! -x "$refmodel" ]; then
            echo "FAIL $name: the reference model did not build, see $out/refmodel/build.log" >"$dir/result"
            return
        fi
        if ! python3 "$here/${name}_vectors.py" --refmodel "$refmodel" --cases tests/cases \
                --output "$dir/vectors" >"$dir/vectors.log" 2>&1; then
            echo "FAIL $name: vector generation failed, see $dir/vectors.log" >"$dir/result"
            return
        fi
        arguments+=("+vectors=$dir/vectors")
    fi

    local simulation
    if [ "${file##*.}" = sv ] || head -n 10 "$file" | grep -q '^// simulator: verilator'; then
        # COVERAGE names a folder for line coverage
        local coverage=()
        [ -z "${COVERAGE:-}" ] || coverage=(--coverage-line)
        if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN \
                "${coverage[@]}" --top-module "$name" -Mdir "$dir/obj" -o sim \
                -I"$here" -y rtl -y tb/primitives -y tb/models +libext+.v+.sv \
                "$file" >"$dir/build.log" 2>&1; then
            echo "FAIL $name: build failed, see $dir/build.log" >"$dir/result"
            return
        fi
        simulation=("$dir/obj/sim" +verilator+error+limit+1000000)
        [ -z "${COVERAGE:-}" ] || simulation+=("+verilator+coverage+file+$COVERAGE/unit_$name.dat")
    else
        if ! iverilog -g2012 -s "$name" -o "$dir/sim.vvp" -I"$here" -y rtl -y tb/primitives -y tb/models \
                -Y .v -Y .sv "$file" >"$dir/build.log" 2>&1; then
            echo "FAIL $name: build failed, see $dir/build.log" >"$dir/result"
            return
        fi
        simulation=(vvp -n "$dir/sim.vvp")
    fi

    timeout 1800 "${simulation[@]}" "${arguments[@]}" >"$dir/run.log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        echo "FAIL $name: simulation exit status $status, see $dir/run.log" >"$dir/result"
    elif grep -q '^test failed' "$dir/run.log" || ! grep -q '^test passed' "$dir/run.log"; then
        echo "FAIL $name: $(grep -m1 -E '^(FAIL|test failed)' "$dir/run.log" || echo 'no verdict line'), see $dir/run.log" >"$dir/result"
    else
        echo "PASS $name: $(grep -m1 '^test passed' "$dir/run.log")" >"$dir/result"
    fi
}

jobs_running=0
for file in "${tests[@]}"; do
    run_test "$file" &
    jobs_running=$((jobs_running + 1))
    if [ $jobs_running -ge 4 ]; then
        wait -n
        jobs_running=$((jobs_running - 1))
    fi
done
wait

passed=0
failed=0
for file in "${tests[@]}"; do
    name=$(basename "${file%.*}")
    result=$out/$name/result
    if [ -f "$result" ]; then
        cat "$result"
        grep -q '^PASS' "$result" && passed=$((passed + 1)) || failed=$((failed + 1))
    else
        echo "FAIL $name: no result"
        failed=$((failed + 1))
    fi
    grep -h '^info' "$out/$name/run.log" 2>/dev/null | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
