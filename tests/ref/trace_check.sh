#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
refmodel=${REFMODEL:-$root/build/ref/refmodel}
out=${OUT:-$root/build/reftests}/traces
mkdir -p "$out"

passed=0
failed=0

if [ ! -x "$refmodel" ]; then
    echo "FAIL reference model $refmodel is missing, build it first"
    echo "0 passed, 1 failed"
    exit 1
fi

key="--port 0 --src 10.0.0.1 --dst 10.0.0.2 --proto 17"
fragment() {
    "$refmodel" frame port=0 tick=0 src=10.0.0.1 dst=10.0.0.2 proto=17 id=$1 offset=0 mf=1 len=8
}
set_of() {
    "$refmodel" set --table-bits 8 $key --id $1 | sed -n 's/^\(channel\|set\) //p' | tr '\n' ' '
}

# ids 1 and shared fall in one table set, ids 1 and apart in two
shared=$("$refmodel" collide --table-bits 8 $key --id 1 --vary id --count 1 | sed -n 's/^id \([0-9]*\) .*/\1/p')
home=$(set_of 1)
apart=2
while [ -n "$home" ] && [ "$(set_of $apart)" = "$home" ] && [ $apart -lt 100 ]; do
    apart=$((apart + 1))
done
if [ -z "$shared" ] || [ -z "$home" ] || [ "$(set_of $apart)" = "$home" ]; then
    echo "FAIL the model's set and collide modes give no ids for the order checks"
    echo "0 passed, 1 failed"
    exit 1
fi

# two first fragments on port 0, every counter read back
write_pair() {
    local name=$1 first=$2 second=$3
    {
        echo "register 0 TABLE_BITS 8"
        echo "register 0 CONTROL 1"
        echo "send 0 1000 $(fragment $first)"
        echo "send 0 2000 $(fragment $second)"
    } > "$out/$name.stimulus"
}

counters() {
    local port reason name value
    for port in 0 1 2 3; do
        for reason in PASS_NONFRAGMENT PASS_FRAGMENT OVERLAP DUPLICATE TOO_LONG TOO_MANY_RANGES EXPIRED \
                DATAGRAM_DROPPED TABLE_FULL MALFORMED BYPASS_PASS BYPASS_DROP HOLD_OVERFLOW SHORT_TRANSPORT \
                HEADER_OVERWRITE RESERVED; do
            name=VERDICT_COUNT.$port.$reason
            value=0
            [ $port = 0 ] && [ $reason = "$1" ] && value=2
            echo "counter $name $value"
        done
        for name in RX_FRAMES RX_BYTES RX_FCS_ERRORS RX_LENGTH_ERRORS RX_ERRORS RX_OVERFLOWS TX_FRAMES \
                TX_BYTES RX_CLOCK_LOSSES; do
            value=0
            case $port.$name in
                0.RX_FRAMES | 1.TX_FRAMES) value=2 ;;
                0.RX_BYTES | 1.TX_BYTES) value=128 ;;
            esac
            echo "counter PORT_COUNT.$port.$name $value"
        done
    done
    echo "counter EXPIRED_COUNT $2"
    echo "counter EVICTED_COUNT 0"
    echo "counter TAKEOVER_COUNT 0"
}

check() {
    local name=$1 want=$2 pattern=${3:-}
    timeout 60 "$refmodel" trace --stimulus "$out/$name.stimulus" --trace "$out/$name.trace" \
        > "$out/$name.log" 2>&1
    local status=$?
    if [ $want = pass ] && [ $status -eq 0 ] && grep -q '^[0-9]* passed, 0 failed$' "$out/$name.log"; then
        echo "ok   trace $name"
        passed=$((passed + 1))
    elif [ $want = refuse ] && [ $status -eq 1 ] && grep -q "$pattern" "$out/$name.log"; then
        echo "ok   trace $name refused"
        passed=$((passed + 1))
    else
        echo "FAIL trace $name: exit $status, expected the model to $want it"
        sed 's/^/     /' "$out/$name.log" | head -20
        failed=$((failed + 1))
    fi
}

# one key met again after 300,000 ticks: the scanner has freed its way, so a
# model without visits would see a 19-bit age below zero and a duplicate
idle() {
    local name=$1 verdict=$2
    write_pair $name 1 1
    {
        echo "request 0 0 10"
        echo "request 0 1 300010"
        echo "commit 0 0"
        echo "commit 0 1"
        echo "verdict 0 0 PASS_FRAGMENT"
        echo "verdict 0 1 $verdict"
        counters PASS_FRAGMENT 2
    } > "$out/$name.trace"
}
idle idle-gap PASS_FRAGMENT
check idle-gap pass
idle idle-gap-duplicate DUPLICATE
check idle-gap-duplicate refuse "port 0 seq 1 expected PASS_FRAGMENT, got DUPLICATE"

# commit order is kept per port for each table set, and free across sets
reordered() {
    local name=$1 second=$2
    write_pair $name 1 $second
    {
        echo "request 0 0 10"
        echo "request 0 1 10"
        echo "commit 0 1"
        echo "commit 0 0"
        echo "verdict 0 0 PASS_FRAGMENT"
        echo "verdict 0 1 PASS_FRAGMENT"
        counters PASS_FRAGMENT 2
    } > "$out/$name.trace"
}
reordered reorder-two-sets $apart
check reorder-two-sets pass
reordered reorder-one-set $shared
check reorder-one-set refuse "committed after seq 1 of the same port and table set"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
