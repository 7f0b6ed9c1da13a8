#!/bin/bash
# usage: tb/unit/cache_bank/dev_run.sh [lint|rules|bank|collide] ...
# BANK_RTL names another folder of bank sources and BANK_OUT another build folder
set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)
out=${BANK_OUT:-$root/build/bank}
rtl=${BANK_RTL:-$root/rtl}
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
[ ${#selected[@]} -gt 0 ] || selected=(lint rules bank collide)
failed=0

model_sources=()
for file in "$root"/model/ref/*.cpp; do
    [ "$(basename "$file")" = main.cpp ] || model_sources+=("$file")
done

# COVERAGE names a folder for line coverage
coverage=()
[ -z "${COVERAGE:-}" ] || coverage=(--coverage-line)

run_lint() {
    local top
    for top in context_update scanner cache_bank; do
        if verilator --lint-only -Wall --top-module $top "$rtl/cache_bank.v" "$rtl/context_update.v" \
            "$rtl/scanner.v" "$rtl"/bank_*.v >"$out/lint-$top.log" 2>&1; then
            echo "lint $top: clean"
        else
            echo "lint $top: FAILED"
            head -n 30 "$out/lint-$top.log"
            failed=1
        fi
    done
}

run_rules() {
    if ! verilator --cc --exe --build -j 4 -O2 "${coverage[@]}" --Mdir "$out/rules" -CFLAGS "-std=c++17 -O1 -I$root/model/ref" \
        "$rtl/context_update.v" "$root/tb/unit/cache_bank/dev_context_update.cpp" "${model_sources[@]}" \
        >"$out/rules-build.log" 2>&1; then
        echo "rules: build FAILED"
        tail -n 30 "$out/rules-build.log"
        failed=1
        return
    fi
    timeout 900 "$out/rules/Vcontext_update" tests/cases/*.case tests/cases/murphi/*.case --random=200000 \
        ${COVERAGE:+"+verilator+coverage+file+$COVERAGE/bank_rules.dat"} \
        >"$out/rules.log" 2>&1
    cat "$out/rules.log"
    grep -q "^test passed" "$out/rules.log" || failed=1
}

# builds the bank bench in $1 from the bank's sources, with $2 as the block RAM
build_bank() {
    local folder=$1 ram=$2
    verilator --cc --exe --build -j 4 -O2 -Wno-fatal "${coverage[@]}" --Mdir "$folder" --top-module cache_bank \
        -CFLAGS "-std=c++17 -O1 -I$root/model/ref" \
        "$rtl/cache_bank.v" "$rtl/context_update.v" "$rtl/scanner.v" "$ram" \
        "$root/tb/unit/cache_bank/dev_cache_bank.cpp" "${model_sources[@]}" >"$folder.log" 2>&1
}

run_bank() {
    if ! build_bank "$out/bank" "$rtl/bank_ram.v"; then
        echo "bank: build FAILED"
        tail -n 30 "$out/bank.log"
        failed=1
        return
    fi
    timeout 900 "$out/bank/Vcache_bank" ${COVERAGE:+"+verilator+coverage+file+$COVERAGE/bank_bench.dat"} >"$out/bank-run.log" 2>&1
    cat "$out/bank-run.log"
    grep -q "^test passed" "$out/bank-run.log" || failed=1
}

# the bench must see a use of a colliding read, so it is run once with every read
# made during any write inverted and is expected to fail
run_collide() {
    local ram=$out/collide_ram.v
    sed 's/if (write_enable && write_address == read_address)/if (write_enable)/' "$rtl/bank_ram.v" >"$ram"
    if cmp -s "$ram" "$rtl/bank_ram.v"; then
        echo "collide: the block RAM's collision inversion was not found"
        failed=1
        return
    fi
    if ! build_bank "$out/collide" "$ram"; then
        echo "collide: build FAILED"
        tail -n 30 "$out/collide.log"
        failed=1
        return
    fi
    timeout 900 "$out/collide/Vcache_bank" +stop=3 ${COVERAGE:+"+verilator+coverage+file+$out/collide-coverage.dat"} \
        >"$out/collide-run.log" 2>&1
    if grep -q "^test failed" "$out/collide-run.log" && grep -q "^ERROR" "$out/collide-run.log"; then
        echo "collide: every read during a write inverted, the bench fails as it must"
        grep -m 1 "^ERROR" "$out/collide-run.log"
    else
        echo "collide: FAILED, the bench passed with every read during a write inverted"
        tail -n 5 "$out/collide-run.log"
        failed=1
    fi
}

for name in "${selected[@]}"; do
    case $name in
        lint) run_lint ;;
        rules) run_rules ;;
        bank) run_bank ;;
        collide) run_collide ;;
        *) echo "unknown selection $name"; failed=1 ;;
    esac
done

if [ $failed -eq 0 ]; then
    echo "test passed"
else
    echo "test failed"
fi
exit $failed
