#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/crossings
checker=$root/tools/check_crossings.py
out=${CROSSINGS_BUILD:-$root/build/crossings/test}
threads=${THREADS:-2}
export TMPDIR=/tmp
mkdir -p "$out"
output=$out/output.txt

passed=0
failed=0

pass() {
    echo "ok    $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL  $1"
    sed 's/^/      /' "$output"
    failed=$((failed + 1))
}

# expect NAME STATUS MESSAGE COMMAND...: exit status and a line of the output
expect() {
    local name=$1 status=$2 message=$3
    shift 3
    "$@" >"$output" 2>&1
    local actual=$?
    if [ "$actual" -eq "$status" ] && grep -qF -- "$message" "$output"; then
        pass "$name"
    else
        echo "exit $actual, expected $status and '$message'" >>"$output"
        fail "$name"
    fi
}

# build NAME TOP DEFINE SOURCES...: synthesis, placement and routing with the LPF of TOP
build() {
    local name=$1 top=$2 define=$3
    shift 3
    local folder=$out/$name
    mkdir -p "$folder"
    (cd "$root" && timeout 600 yosys -q -l "$folder/synth.log" \
        -p "read_verilog -DSYNTHESIS $define $*" \
        -p "synth_ecp5 -top $top -nowidelut -json $folder/synth.json") || return 1
    timeout 900 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --threads "$threads" \
        --json "$folder/synth.json" --lpf "$cases/$top.lpf" --lpf-allow-unconstrained \
        --report "$folder/report.json" --detailed-timing-report --write "$folder/routed.json" \
        >"$folder/pnr.log" 2>&1 || return 1
    grep -q "^Info: Routing complete" "$folder/pnr.log"
}

pair="tests/cases/crossings/crossing_pair.v rtl/async_fifo.v rtl/config_crossing.v"
buffered="tests/cases/crossings/buffered_clock.v rtl/clock_generation.v rtl/synchronizer.v"
for design in "clean crossing_pair" "planted crossing_pair -DPLANT_UNSYNCHRONIZED" "buffered buffered_clock" \
        "dedicated pll_reference -DREFERENCE_BUFFER" "promoted pll_reference"; do
    set -- $design
    case $2 in
        crossing_pair) sources=$pair ;;
        buffered_clock) sources=$buffered ;;
        *) sources=tests/cases/crossings/$2.v ;;
    esac
    if ! build "$1" "$2" "${3:-}" $sources; then
        echo "build of $1 failed, see $out/$1" >"$output"
        fail "build $1"
        echo "crossings: $passed passed, $failed failed"
        exit 1
    fi
done

check() {
    check_table "$cases/crossing_pair.csv" "$@"
}

check_table() {
    local table=$1
    shift
    timeout 600 python3 "$checker" --table "$table" check --lpf "$cases/crossing_pair.lpf" "$@"
}

# the clean design, timed from the detailed report and from the Trellis data alone
expect "clean design, detailed report" 0 "crossings: pass" \
    check "$out/clean/routed.json" --report "$out/clean/report.json"
expect "clean design, Trellis data" 0 "crossings: pass" \
    check "$out/clean/routed.json" --delays trellis

# a register of clock_a read straight into a register of clock_b
expect "planted crossing rejected" 1 "crossing not in the table: stray_source" \
    check "$out/planted/routed.json" --report "$out/planted/report.json"

# a clock net left without routing, as nextpnr leaves a ninth clock that drives fabric
python3 - "$out/clean/routed.json" "$out/unrouted.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for name, net in design["modules"]["top"]["netnames"].items():
    if name.startswith("$glbnet$clock_b"):
        net["attributes"]["ROUTING"] = " "
json.dump(design, open(sys.argv[2], "w"))
EOF
expect "unrouted clock rejected" 1 'net $glbnet$clock_b$TRELLIS_IO_IN has no routing' \
    check "$out/unrouted.json" --delays trellis

# broken inputs
expect "missing netlist" 1 "cannot run: routed netlist" check "$out/absent.json"
head -c 4000 "$out/clean/routed.json" >"$out/truncated.json"
expect "truncated netlist" 1 "cannot run: routed netlist" check "$out/truncated.json"
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report.pop("detailed_net_timings"); json.dump(report, open(sys.argv[2], "w"))' \
    "$out/clean/report.json" "$out/plain_report.json"
expect "report without detailed timing" 1 "has no detailed_net_timings" \
    check "$out/clean/routed.json" --report "$out/plain_report.json" --delays report
sed 's/^clock_a,clock_b,setting request,two-flop,/clock_a,clock_b,setting request,three-flop,/' \
    "$cases/crossing_pair.csv" >"$out/bad_table.csv"
expect "unknown synchronizer in the table" 1 "unknown synchronizer 'three-flop'" \
    check_table "$out/bad_table.csv" "$out/clean/routed.json" --delays trellis
grep -v "setting acknowledge" "$cases/crossing_pair.csv" >"$out/short_table.csv"
expect "crossing missing from the table" 1 "crossing not in the table: setting_crossing.acknowledge" \
    check_table "$out/short_table.csv" "$out/clean/routed.json" --delays trellis

# the I/O budget on a design without the board's pins, and with an assumed figure it cannot read
expect "I/O budget without the board's clocks and pins" 1 "no PLL drives clock_tx" \
    timeout 600 python3 "$root/tools/io_budget.py" "$out/clean/routed.json" --spec "$root/doc/specification.rst"
sed 's/^     - 5.4 ns$/     - 5.4 nanoseconds/' "$root/doc/specification.rst" >"$out/bad_spec.rst"
expect "I/O budget with an unreadable figure" 1 "is not a time in ns" \
    timeout 600 python3 "$root/tools/io_budget.py" "$out/clean/routed.json" --spec "$out/bad_spec.rst"

# PLL outputs behind a DCCA of the design, which names the clock net
check_buffered() {
    timeout 600 python3 "$checker" --table "$cases/buffered_clock.csv" check --lpf "$cases/buffered_clock.lpf" "$@"
}
expect "PLL clocks through a DCCA, crossing check" 0 "crossings: pass" \
    check_buffered "$out/buffered/routed.json" --report "$out/buffered/report.json"
expect "PLL clocks through a DCCA, I/O budget" 1 "PLL clocks.pll_sdram: clock_sdram on CLKOP" \
    timeout 600 python3 "$root/tools/io_budget.py" "$out/buffered/routed.json" --spec "$root/doc/specification.rst"

# the buffer output renamed, inside the hierarchy and to a net without a FREQUENCY
rename() {
    rm -f "$1"
    python3 - "$out/buffered/routed.json" "$1" "$2" <<'EOF'
import json, sys
source, target, name = sys.argv[1:]
design = json.load(open(source))
netnames = design["modules"]["top"]["netnames"]
netnames[name] = netnames.pop("clock_tx90")
json.dump(design, open(target, "w"))
EOF
}
rename "$out/hidden_buffer.json" clocks.clock_tx90
expect "DCCA output without a top-level name" 1 "carries no top-level name, only clocks.clock_tx90_pll" \
    check_buffered "$out/hidden_buffer.json" --delays trellis
rename "$out/renamed_buffer.json" clock_tx90_copy
expect "DCCA output without a FREQUENCY" 1 "clock clock_tx90_copy has no FREQUENCY" \
    check_buffered "$out/renamed_buffer.json" --delays trellis

# PLL 0's reference over the dedicated path from its pin, and over a global network
expect "PLL 0 reference over the dedicated path" 0 "reference from X126/Y92/JPADDIC_PIO" \
    timeout 600 python3 "$root/tools/check_clock_routing.py" "$out/dedicated/routed.json"
expect "PLL 0 reference over a global network rejected" 1 "not over the dedicated path" \
    timeout 600 python3 "$root/tools/check_clock_routing.py" "$out/promoted/routed.json"

# the specification table is the one the crossing table generates
expect "specification table up to date" 0 "matches" \
    timeout 600 python3 "$checker" --table "$root/constraints/crossings.csv" table --spec "$root/doc/specification.rst"

echo "crossings: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
