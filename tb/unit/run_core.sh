#!/bin/bash
# usage: tb/unit/run_core.sh [--planted] [seed]
# The seed also comes from SEED and defaults to 1. With --planted every bench
# runs against copies of its RTL with one fault planted, and each fault must be
# caught.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
planted=0
if [ "${1:-}" = --planted ]; then
    planted=1
    shift
fi
seed=${1:-${SEED:-1}}

benches="fragment_parser hold_buffer request_crossbar verdict_merge statistics links"

# sources of each bench, the bench file first
sources() {
    case $1 in
        fragment_parser) echo "tb/unit/fragment_parser/test_fragment_parser.v rtl/fragment_parser.v rtl/siphash.v" ;;
        hold_buffer) echo "tb/unit/hold_buffer/test_hold_buffer.v rtl/hold_buffer.v" ;;
        request_crossbar) echo "tb/unit/request_crossbar/test_request_crossbar.v rtl/request_crossbar.v rtl/request_queues.v" ;;
        verdict_merge) echo "tb/unit/verdict_merge/test_verdict_merge.v rtl/verdict_merge.v rtl/verdict_sender.v" ;;
        links) echo "tb/unit/links/test_links.v rtl/link_sender.v rtl/link_receiver.v" ;;
        statistics) echo "tb/unit/statistics/test_statistics.v rtl/statistics.v" ;;
    esac
}

# the statistics bench runs 2.9 million cycles, which takes Icarus too long
simulator() {
    case $1 in
        statistics) echo verilator ;;
        # line coverage needs Verilator, in which the hold buffer's bench does not finish
        fragment_parser|request_crossbar|verdict_merge) [ -n "${COVERAGE:-}" ] && echo verilator || echo iverilog ;;
        *) echo iverilog ;;
    esac
}

# reference model and parser vectors, shared by every run of the parser bench
prepare_vectors() {
    local dir=$out/fragment_parser
    mkdir -p "$dir"
    rm -rf "$dir/vectors"
    if ! g++ -std=c++17 -O2 -o "$out/refmodel" model/ref/*.cpp >"$dir/refmodel.log" 2>&1; then
        echo "the reference model does not build, see $dir/refmodel.log" >"$dir/vectors.log"
        return 1
    fi
    python3 tb/unit/fragment_parser/test_fragment_parser_vectors.py --refmodel "$out/refmodel" \
        --cases tests/cases --output "$dir/vectors" --seed "$seed" >"$dir/vectors.log" 2>&1
}

# builds and runs one bench in dir, with sources given after the name, and
# writes its verdict lines to dir/result
run_bench() {
    local name=$1
    local dir=$2
    shift 2
    local result=$dir/result
    local plusargs="+seed=$seed"
    mkdir -p "$dir"
    : >"$result"

    if [ "$name" = fragment_parser ]; then
        if [ ! -d "$out/fragment_parser/vectors" ]; then
            echo "FAIL $name: no vectors, $(tail -n 1 "$out/fragment_parser/vectors.log")" >>"$result"
            return
        fi
        plusargs="$plusargs +vectors=$out/fragment_parser/vectors"
    fi

    local command
    if [ "$(simulator "$name")" = verilator ]; then
        # COVERAGE names a folder for line coverage, planted runs excepted
        local coverage=""
        if [ -n "${COVERAGE:-}" ] && [ $planted -eq 0 ]; then
            coverage=--coverage-line
            plusargs="$plusargs +verilator+coverage+file+$COVERAGE/core_$name.dat"
        fi
        rm -rf "$dir/obj"
        if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY $coverage \
                --top-module "test_$name" -Mdir "$dir/obj" -o sim "$@" >"$dir/build.log" 2>&1; then
            echo "FAIL $name: build failed, see $dir/build.log" >>"$result"
            return
        fi
        command="$dir/obj/sim"
    else
        if ! iverilog -g2012 -o "$dir/sim" "$@" >"$dir/build.log" 2>&1; then
            echo "FAIL $name: build failed, see $dir/build.log" >>"$result"
            return
        fi
        command="vvp -n $dir/sim"
    fi

    timeout 1200 $command $plusargs >"$dir/run.log" 2>&1
    local status=$?
    grep -E '^(result|info|FAIL)' "$dir/run.log" | head -n 60 >>"$result"
    if [ $status -ne 0 ]; then
        echo "FAIL $name: simulation exit status $status, see $dir/run.log" >>"$result"
    elif ! grep -q -E '^test (passed|failed)' "$dir/run.log"; then
        echo "FAIL $name: the simulation ended without its last line, see $dir/run.log" >>"$result"
    fi
}

missing=""
for tool in iverilog vvp verilator g++ python3 timeout flock; do
    command -v "$tool" >/dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
    echo "missing tools:$missing"
    echo "0 passed, $(echo $benches | wc -w) failed"
    exit 1
fi

# Every run works in a folder of its own and holds a lock on it until it ends,
# so a second run at the same time neither shares nor removes its files.
runs=$root/build/coretests
mkdir -p "$runs"
out=$(mktemp -d "$runs/run.XXXXXX") || { echo "cannot make a run folder in $runs"; echo "0 passed, 1 failed"; exit 1; }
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

prepare_vectors
sed 's/^/info /' "$out/fragment_parser/vectors.log"

if [ $planted -eq 0 ]; then
    for name in $benches; do
        run_bench "$name" "$out/$name" $(sources "$name") &
    done
    wait

    passed=0
    failed=0
    for name in $benches; do
        result=$out/$name/result
        echo "== $name"
        if [ ! -s "$result" ]; then
            echo "FAIL $name: no result"
            failed=$((failed + 1))
            continue
        fi
        cat "$result"
        bench_passed=$(grep -c '^result PASS' "$result")
        bench_failed=$(grep -c '^result FAIL' "$result")
        # a bench that stopped early or never ran counts once more
        if grep -q -E "^FAIL $name:" "$result" || [ $((bench_passed + bench_failed)) -eq 0 ]; then
            bench_failed=$((bench_failed + 1))
        fi
        passed=$((passed + bench_passed))
        failed=$((failed + bench_failed))
    done
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
fi

# planted faults: bench, file, sed expression, what it breaks
faults=$(cat <<'EOF'
fragment_parser@fragment_parser.v@s/bypass_drop ? BYPASS_DROP : BYPASS_PASS/bypass_drop ? BYPASS_PASS : BYPASS_DROP/@bypass reasons swapped
fragment_parser@fragment_parser.v@s/end else if (malformed) begin/end else if (malformed \&\& channel_tracking[channel]) begin/@bypass wins over MALFORMED
fragment_parser@fragment_parser.v@s/arrival_tick    <= tick;/arrival_tick    <= arrival_tick;/; s/key_ready   <= 1'b1;/key_ready   <= 1'b1; arrival_tick <= tick;/@tick stamped after the header
fragment_parser@siphash.v@s/{v1\[50:0\], v1\[63:51\]}/{v1[51:0], v1[63:52]}/@wrong SipHash rotation
fragment_parser@fragment_parser.v@s/hash\[34:20\]/hash[35:21]/@fingerprint taken one bit high
fragment_parser@fragment_parser.v@s/bit_index + 2 < table_bits/bit_index + 1 < table_bits/@set one bit wider than the table
hold_buffer@hold_buffer.v@s/ || (head_reason == 4'd10);/;/@BYPASS_PASS frames discarded
hold_buffer@hold_buffer.v@s/({4'd0, hold_frame_length} <= {free_words, 3'b000})/({4'd0, hold_frame_length} < {free_words, 3'b000})/@last word of the store never used
hold_buffer@hold_buffer.v@s/{1'b0, tx_fifo_free} >= {2'b0, frame_words}/1'b1/@transmit room ignored
hold_buffer@hold_buffer.v@s/{5'd0, tx_fifo_used, 3'b000}/18'd0/@transmit FIFO left out of the head frame's wait
hold_buffer@hold_buffer.v@s/({1'b0, backlog_bytes} > gap_bytes)/({1'b0, backlog_bytes} > gap_bytes + 16'd64)/@backlog mark 64 bytes high
links@link_sender.v@s/available <= credits_next != {BITS{1'b0}};/available <= credits != {BITS{1'b0}};/@ready from the count before the edge
links@link_receiver.v@s/link_credit <= pop \&\& !reset;/link_credit <= held \&\& !reset;/@credit for every cycle with a word held
links@link_receiver.v@s/held          <= write_next != read_next;/held          <= write_pointer != read_pointer;/@valid a cycle behind the pointers
request_crossbar@request_crossbar.v@s/credits <= 3'd4;/credits <= 3'd3;/@three credits per queue after reset
request_crossbar@request_crossbar.v@s/wire       returned = credit_landed\[INDEX\];/wire       returned = credit_return[INDEX];/@credit counted without its landing register
request_crossbar@request_crossbar.v@s/turn <= 2'd0;/turn <= 2'd1;/@first turn after reset given to port 1
request_crossbar@request_crossbar.v@s/bus\[21:20\], bus\[17:0\]}/bus[19:18], bus[17:0]}/@channel in place of the key port
request_crossbar@request_queues.v@s/2'd0:    head_slot = read_slots\[1:0\];/2'd0:    head_slot = write_slots[1:0];/@port 0 payload read at the tail
request_crossbar@request_queues.v@s/valid <= !reset \&\& write_next != read_next;/valid <= !reset \&\& write_pointer != read_pointer;/@head_valid a cycle behind the pointers
verdict_merge@verdict_merge.v@s/for (step = 1; step <= 4; step = step + 1)/for (step = 0; step <= 3; step = step + 1)/@round robin starts at the bank served last
verdict_merge@verdict_merge.v@s/wire        bank_taken   = found \&\& !parser_first;/wire        bank_taken   = found;/@parser verdict displaces a bank verdict
verdict_merge@verdict_merge.v@s/credit_return <= reset ? 16'd0 : queue_pop;/credit_return <= queue_pop;/@credit_return not cleared by the reset
verdict_merge@verdict_merge.v@s/held  <= push || count\[4:1\]/held  <= count[4:1]/@a push into an empty queue shows a cycle late
verdict_merge@verdict_sender.v@s/credits\[BITS\*p +: BITS\] <= CREDITS\[BITS-1:0\];/credits[BITS*p +: BITS] <= CREDITS[BITS-1:0] - 1'b1;/@fifteen credits per port after reset
links@link_sender.v@s/credits   <= CREDITS\[BITS-1:0\];/credits   <= CREDITS[BITS-1:0] - 1'b1;/@one credit short after reset
verdict_merge@verdict_sender.v@s/assign ready = available\[port\];/assign ready = available[0];/@ready from the pool of port 0
request_crossbar@request_crossbar.v@s/else if (taken\[port\])/else if (turn == port)/@staging register cleared without a write
request_crossbar@request_crossbar.v@s/bank_write_fields  <= {bus\[211:197\]/bank_write_fields  <= {bus[210:196]/@fingerprint taken one bit low
statistics@statistics.v@s/wire \[11:0\] tx_bytes  = {1'b0, tx_length} + 12'd4;/wire [11:0] tx_bytes  = {1'b0, tx_length};/@transmit bytes without the FCS
statistics@statistics.v@s/host_spacing == 3'd7 \&\& !host_hazard;/host_spacing == 3'd7;/@read meets a fold of its counter
statistics@statistics.v@s/write_data    <= {advance_tally, advance_count + {{32-BYTE_WIDTH{1'b0}}, advance}};/write_data    <= {advance_tally, 1'b0, advance_count[30:0] + {{31-BYTE_WIDTH{1'b0}}, advance}};/@counts wrap at 2^31
statistics@statistics.v@s/({2'd0, event_expired\[2:0\]} + {2'd0, event_expired\[5:3\]})/({4'd0, event_expired[0]} + {4'd0, event_expired[3]})/@expiry counts of two banks taken as single events
statistics@statistics.v@s/else if (scan_address == 8'h42)/else if (scan_address == 8'h52)/@scan also folds sixteen unused offsets
EOF
)

number=0
while IFS=@ read -r name file expression what; do
    number=$((number + 1))
    dir=$out/planted/$number
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "rtl/$file" "$dir/$file"
    sed -i "$expression" "$dir/$file"
    echo "$name@$what" >"$dir/fault"
    if cmp -s "rtl/$file" "$dir/$file"; then
        echo "FAIL $name: the planted fault does not apply" >"$dir/result"
        continue
    fi
    list=""
    for source in $(sources "$name"); do
        [ "$source" = "rtl/$file" ] && source=$dir/$file
        list="$list $source"
    done
    run_bench "$name" "$dir" $list &
    # at most six at a time
    while [ "$(jobs -r | wc -l)" -ge 6 ]; do
        sleep 1
    done
done <<<"$faults"
wait

passed=0
failed=0
for fault in "$out"/planted/*/fault; do
    dir=$(dirname "$fault")
    name=$(cut -d@ -f1 "$fault")
    what=$(cut -d@ -f2 "$fault")
    if grep -q "does not apply\|build failed" "$dir/result"; then
        echo "FAIL $name, $what: $(grep -m1 '^FAIL' "$dir/result")"
        failed=$((failed + 1))
    elif grep -q -E "^result FAIL|^test failed|^FAIL $name\." "$dir/run.log" 2>/dev/null; then
        echo "caught $name, $what: $(grep -m1 -E '^FAIL|^result FAIL' "$dir/result")"
        passed=$((passed + 1))
    else
        echo "FAIL $name, $what: not caught"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
