#!/bin/bash
# development tests of the cache bank: context_update against the reference
# model, the bank against a behavioural controller, and lint
# usage: tb/unit/cache_bank/dev_run.sh [rules|bank|lint] ...
set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)
out=$root/build/bank
mkdir -p "$out"
export TMPDIR=/tmp

for tool in verilator g++ make; do
    if ! command -v $tool >/dev/null; then
        echo "$tool is not on PATH"
        echo "test failed"
        exit 1
    fi
done

selected=("$@")
[ ${#selected[@]} -gt 0 ] || selected=(lint rules bank)
failed=0

run_lint() {
    local top
    for top in context_update scanner cache_bank; do
        if verilator --lint-only -Wall --top-module $top rtl/cache_bank.v rtl/context_update.v \
            rtl/scanner.v rtl/bank_*.v >"$out/lint-$top.log" 2>&1; then
            echo "lint $top: clean"
        else
            echo "lint $top: FAILED"
            head -n 30 "$out/lint-$top.log"
            failed=1
        fi
    done
}

run_rules() {
    local sources
    sources=$(ls model/ref/*.cpp | grep -v '/main\.cpp$')
    local sources_absolute=()
    local file
    for file in $sources; do
        sources_absolute+=("$root/$file")
    done
    if ! verilator --cc --exe --build -j 4 -O2 --Mdir "$out/rules" -CFLAGS "-std=c++17 -O1 -I$root/model/ref" \
        rtl/context_update.v "$root/tb/unit/cache_bank/dev_context_update.cpp" "${sources_absolute[@]}" \
        >"$out/rules-build.log" 2>&1; then
        echo "rules: build FAILED"
        tail -n 30 "$out/rules-build.log"
        failed=1
        return
    fi
    if ! "$out/rules/Vcontext_update" tests/cases/*.case tests/cases/murphi/*.case --random=200000 \
        >"$out/rules.log" 2>&1; then
        failed=1
    fi
    cat "$out/rules.log"
    grep -q "^test passed" "$out/rules.log" || failed=1
}

run_bank() {
    if ! verilator --binary -j 4 --timing -Wno-fatal --Mdir "$out/bank" --top-module dev_cache_bank \
        rtl/cache_bank.v rtl/context_update.v rtl/scanner.v rtl/bank_*.v \
        tb/unit/cache_bank/dev_cache_bank.sv >"$out/bank-build.log" 2>&1; then
        echo "bank: build FAILED"
        tail -n 30 "$out/bank-build.log"
        failed=1
        return
    fi
    "$out/bank/Vdev_cache_bank" >"$out/bank.log" 2>&1
    cat "$out/bank.log"
    grep -q "^test passed" "$out/bank.log" || failed=1
}

for name in "${selected[@]}"; do
    case $name in
        lint) run_lint ;;
        rules) run_rules ;;
        bank) run_bank ;;
        *) echo "unknown selection $name"; failed=1 ;;
    esac
done

if [ $failed -eq 0 ]; then
    echo "test passed"
else
    echo "test failed"
fi
exit $failed
