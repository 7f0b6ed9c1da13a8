#!/bin/bash
# place and route of the whole design for one seed
# usage: flow/place_route.sh [SEED [NAME [nextpnr option ...]]]
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

seed=${1:-1}
name=${2:-seed$seed}
options=("${@:3}")
case " ${options[*]} " in
    *" --placer "*) ;;
    *) options=(--placer static "${options[@]}") ;;
esac
out=build/pnr/$name
mkdir -p "$out"

flow/synthesize.sh

stamp=$( (cat build/synth/stamp; cat flow/place_route.sh flow/floorplan.py constraints/embothrium.lpf; echo "$seed ${options[*]}") | sha256sum | cut -c1-16)
# timing with hold, clock crossings and I/O figures of the routed design
checks() {
    local failed=0
    python3 tools/timing_check.py "$out/report.json" "$out/pnr.log" || failed=1
    python3 tools/check_clock_routing.py "$out/routed.json" >"$out/clock_routing.txt" 2>&1 || failed=1
    tail -n 1 "$out/clock_routing.txt"
    python3 tools/check_crossings.py check "$out/routed.json" --report "$out/report.json" \
        >"$out/crossings.txt" 2>&1 || failed=1
    tail -n 3 "$out/crossings.txt"
    python3 tools/io_budget.py "$out/routed.json" >"$out/io_budget.txt" 2>&1 || failed=1
    tail -n 1 "$out/io_budget.txt"
    return $failed
}

if [ -f "$out/report.json" ] && [ "$(cat "$out/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "place and route seed $seed: up to date ($stamp)"
    checks
    exit
fi
rm -f "$out/stamp"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json build/synth/embothrium_top.json \
    --lpf constraints/embothrium.lpf \
    --pre-place flow/floorplan.py \
    --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report \
    --placed-svg "$out/placed.svg" \
    --write "$out/routed.json" \
    --textcfg "$out/embothrium_top.config" \
    "${options[@]}" \
    >"$out/pnr.log" 2>&1 || status=$?

# nextpnr fails a routed design whose clocks miss; the report still stands
if ! grep -q "^Info: Routing complete" "$out/pnr.log" || [ ! -s "$out/report.json" ]; then
    echo "place and route seed $seed: not routed (nextpnr exit ${status:-0}), see $out/pnr.log"
    exit 1
fi
ecppack --compress "$out/embothrium_top.config" "$out/embothrium_top.bit" >"$out/ecppack.log" 2>&1 \
    || { echo "place and route seed $seed: ecppack failed, see $out/ecppack.log"; exit 1; }
echo "$stamp" > "$out/stamp"
checks
