#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp

cases=tests/cases/hold
out=build/hold_check
checker=${CHECK_TIMING:-tools/timing_check.py}
mkdir -p "$out"

passed=0
failed=0

pass() {
    echo "ok    $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL  $1"
    [ -f "$out/last.txt" ] && sed 's/^/      /' "$out/last.txt"
    failed=$((failed + 1))
}

# synthesis, place and route of one design, failing unless a routed report and log exist
build() {
    local name=$1
    rm -f "$out/$name".{json,report.json,pnr.log,config,exit}
    if ! timeout 300 yosys -q -l "$out/$name.synth.log" \
            -p "read_verilog $cases/$name.v" \
            -p "synth_ecp5 -top hold_top -nowidelut -json $out/$name.json" >"$out/last.txt" 2>&1; then
        echo "yosys failed or timed out, see $out/$name.synth.log" >>"$out/last.txt"
        return 1
    fi

    # nextpnr exits 1 on a hold violation but still writes the report
    timeout 300 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 \
        --json "$out/$name.json" --lpf "$cases/hold.lpf" \
        --report "$out/$name.report.json" --textcfg "$out/$name.config" \
        >"$out/$name.pnr.log" 2>&1
    local status=$?
    echo "nextpnr exit $status" >"$out/last.txt"
    if [ "$status" -gt 1 ] || ! grep -q "^Info: Routing complete" "$out/$name.pnr.log" \
            || [ ! -s "$out/$name.report.json" ]; then
        echo "not routed, see $out/$name.pnr.log" >>"$out/last.txt"
        return 1
    fi
    echo "$status" >"$out/$name.exit"
}

# check <expected exit> <description> <report> <log> <expected text>
check() {
    local expected=$1 description=$2 report=$3 log=$4 text=$5
    python3 "$checker" --lpf "$cases/hold.lpf" "$report" "$log" >"$out/last.txt" 2>&1
    local status=$?
    if [ "$status" -eq "$expected" ] && grep -qE -- "$text" "$out/last.txt"; then
        pass "$description"
    else
        echo "exit $status, expected $expected with: $text" >>"$out/last.txt"
        fail "$description"
    fi
}

for tool in yosys nextpnr-ecp5 python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "$tool not on PATH" >"$out/last.txt"
        fail "tool $tool"
    fi
done

# clock enable: no violation
if build clock_enable; then
    check 0 "clock_enable passes, nextpnr exit $(cat "$out/clock_enable.exit")" \
        "$out/clock_enable.report.json" "$out/clock_enable.pnr.log" "^hold +- +- +met, no violation$"
else
    fail "clock_enable build"
fi

# gated clock: the capture flop's late clock breaks hold
if build gated_clock; then
    check 1 "gated_clock rejected for hold, nextpnr exit $(cat "$out/gated_clock.exit")" \
        "$out/gated_clock.report.json" "$out/gated_clock.pnr.log" \
        "^hold +- +- +VIOLATED on [1-9][0-9]* path\(s\), worst slack -[0-9.]+ ns$"
    sed -n '/Hold\/min time violations/,/ns logic, /p' "$out/gated_clock.pnr.log" | grep -v "Defined in\|\.v:" \
        | sed 's/^/      /'
else
    fail "gated_clock build"
fi

# broken logs of the clean run, each refused
log=$out/clock_enable.pnr.log
report=$out/clock_enable.report.json
if [ -s "$log" ]; then
    (sed '/^Info: Routing complete/,$d' "$log"; echo "Info: Program finished normally.") >"$out/broken_unrouted.log"
    check 1 "log without the routed timing refused" "$report" "$out/broken_unrouted.log" "no timing of a routed design"

    sed '/^Info: Program finished normally/d' "$log" >"$out/broken_cut.log"
    check 1 "log cut short refused" "$report" "$out/broken_cut.log" "stops before"

    sed '/^Info: Slack histogram/i Info: an unknown line' "$log" >"$out/broken_unknown.log"
    check 1 "unknown line in the timing section refused" "$report" "$out/broken_unknown.log" "not understood"

    awk '/^Info: Routing complete/ { routed = 1 }
         routed && /^Info: Critical path report/ { skip = 1 }
         /^Info: Max frequency for clock/ { skip = 0 }
         !skip' "$log" >"$out/broken_paths.log"
    check 1 "log without critical paths refused" "$report" "$out/broken_paths.log" "no critical path report"

    check 1 "missing log refused" "$report" "$out/no_such.log" "cannot run"

    python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
for entry in report["fmax"].values():
    entry["achieved"] += 1
json.dump(report, open(sys.argv[2], "w"))' "$report" "$out/broken_report.json"
    check 1 "report of another run refused" "$out/broken_report.json" "$log" "in the report"
else
    echo "no clean log to break" >"$out/last.txt"
    fail "broken logs"
fi

echo "hold: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
