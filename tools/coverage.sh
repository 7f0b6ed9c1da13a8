#!/bin/bash
# usage: tools/coverage.sh [folder], build/coverage by default
# TOPTB_SLOW=1 adds the top-level testbench's slow cases
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
export TMPDIR=/tmp

missing=""
for tool in verilator verilator_coverage python3 sha256sum git; do
    command -v $tool >/dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
    echo "not on PATH:$missing"
    echo "coverage: FAILED"
    exit 1
fi

out=$(realpath -m "${1:-build/coverage}")
mkdir -p "$out"
rm -rf "$out/data" "$out/rtl" "$out/annotated" "$out"/*.log "$out/merged.dat" "$out/report.md" "$out/table.tsv"
mkdir -p "$out/data"
problems=()

# the RTL as measured
cp -r rtl "$out/rtl"
rtl_before=$(sha256sum rtl/*.v)
bench_files() {
    git ls-files --cached --others --exclude-standard tb tests tools model | sort -u | xargs -r sha256sum 2>&1
}
benches_before=$(bench_files)
{
    echo "commit $(git rev-parse HEAD)"
    echo "verilator $(verilator --version)"
    echo "changed in rtl/ against the commit:"
    git status --porcelain rtl | sed 's/^/    /'
    echo "changed in the benches, models and tools against the commit:"
    git status --porcelain tb tests tools model | sed 's/^/    /'
} >"$out/tree.txt"

export COVERAGE=$out/data

# the unit tests are listed before the run, so a test added during it is not expected
expected=()
for file in tb/unit/*/test_*.sv; do
    expected+=("unit_$(basename "${file%.sv}")")
done
for name in fragment_parser request_crossbar verdict_merge statistics; do
    expected+=("core_$name")
done
expected+=(bank_rules bank_bench)

# benches
suite() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    if "$@" >"$out/$name.log" 2>&1; then
        echo "ok   $name ($(grep -E '[0-9]+ passed, [0-9]+ failed|^test passed' "$out/$name.log" | tail -n 1), $(( $(date +%s) - start )) s)"
    else
        echo "FAIL $name, see $out/$name.log"
        grep -E '^FAIL|FAILED|failed' "$out/$name.log" | head -n 10 | sed 's/^/     /'
        problems+=("$name failed")
    fi
}

suite unit tb/unit/run.sh
suite core tb/unit/run_core.sh
BANK_OUT=$out/bank suite bank tb/unit/cache_bank/dev_run.sh rules bank
TOPTB_OUT=$out/toptb suite toptb tb/top/run.sh

# one coverage file from every Verilator run; top-level cases are added as they ran
top_cases=0
for log in "$out"/toptb/*/sim.log; do
    [ -e "$log" ] || continue
    expected+=("top_$(basename "$(dirname "$log")")")
    top_cases=$((top_cases + 1))
done
[ $top_cases -gt 0 ] || problems+=("no top-level case ran")
for name in "${expected[@]}"; do
    [ -s "$out/data/$name.dat" ] || problems+=("no coverage file $name.dat")
done
for file in "$out"/data/*.dat; do
    [ -e "$file" ] || continue
    name=$(basename "$file" .dat)
    printf '%s\n' "${expected[@]}" | grep -qx "$name" || problems+=("unexpected coverage file $name.dat")
done

# a run that straddles an edit of the RTL mixes two designs
changed=$(diff <(echo "$rtl_before") <(sha256sum rtl/*.v) | sed -n 's/^[<>] [0-9a-f]*  rtl\///p' | sort -u | tr '\n' ' ' | sed 's/ $//')
[ -z "$changed" ] || problems+=("rtl/ changed during the run: $changed")

# a bench edited during the run is noted but does not fail it, since every bench still saw the same RTL
bench_changed=$(diff <(echo "$benches_before") <(bench_files) | sed -n 's/^[<>] [0-9a-f]*  //p' | sort -u | tr '\n' ' ' | sed 's/ $//')
if [ -n "$bench_changed" ]; then
    echo "benches changed during the run: $bench_changed" | tee -a "$out/tree.txt"
fi

# merge and report
files=("$out"/data/*.dat)
if [ ! -e "${files[0]}" ]; then
    problems+=("no coverage data at all")
elif ! verilator_coverage --write "$out/merged.dat" "${files[@]}" >"$out/merge.log" 2>&1; then
    problems+=("verilator_coverage could not merge, see $out/merge.log")
else
    verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" >"$out/annotate.log" 2>&1 \
        || problems+=("verilator_coverage could not annotate, see $out/annotate.log")
    if python3 tools/coverage_report.py "$out/merged.dat" --root "$root" --sources "$out/rtl" \
            --table "$out/table.tsv" >"$out/report.md" 2>"$out/report.log"; then
        cat "$out/report.md"
    else
        problems+=("no report: $(tail -n 1 "$out/report.log")")
    fi
fi

echo "measured: ${#files[@]} coverage files, $top_cases top-level cases; tree in $out/tree.txt"
if [ ${#problems[@]} -gt 0 ]; then
    printf 'FAIL %s\n' "${problems[@]}"
    echo "coverage: FAILED, ${#problems[@]} problems"
    exit 1
fi
echo "coverage: complete"
