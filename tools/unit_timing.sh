#!/bin/bash
# usage: tools/unit_timing.sh UNIT [SEED...]
# Places and routes one unit out of context at its aim, a third above each
# of its clocks, on seeds 1 to 4 unless named, side by side.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

unit=${1:?usage: tools/unit_timing.sh UNIT [SEED...]}
shift
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2 3 4)

# aims in MHz per clock port
case $unit in
    cache_bank|fragment_parser|request_crossbar|request_queues|verdict_merge|statistics|hold_buffer)
        clocks=("clock 125") ;;
    sdram_channel)
        clocks=("core_clock 125" "sdram_clock 178" "sdram_phase_clock 178") ;;
    rgmii_port)
        clocks=("clock_core 125" "clock_tx 166.7" "clock_tx90 166.7" "rgmii_rx_clock 166.7") ;;
    # both sides at the faster of its uses, receive writes and transmit reads at 125 MHz
    frame_fifo)
        clocks=("write_clock 166.7" "read_clock 166.7") ;;
    *)
        echo "unit timing $unit: no aims for this unit"
        exit 1 ;;
esac

out=build/unit_timing/$unit
mkdir -p "$out"

# synthesis, skipped when the RTL is unchanged in content
stamp=$( (cat tools/unit_timing.sh rtl/*.v; echo "$unit") | sha256sum | cut -c1-16)
if [ "$(cat "$out/stamp" 2>/dev/null)" != "$stamp" ] || [ ! -s "$out/$unit.json" ]; then
    rm -f "$out/stamp"
    if ! yosys -q -l "$out/synth.log" \
            -p "read_verilog -DSYNTHESIS rtl/*.v" \
            -p "synth_ecp5 -top $unit -nowidelut -json $out/$unit.json" \
            -p "tee -o $out/stat.txt stat" >/dev/null 2>&1; then
        echo "unit timing $unit: synthesis failed, see $out/synth.log"
        exit 1
    fi
    echo "$stamp" > "$out/stamp"
fi

: > "$out/clocks.py"
for entry in "${clocks[@]}"; do
    read -r net mhz <<< "$entry"
    echo "ctx.addClock(\"$net\", $mhz)" >> "$out/clocks.py"
done

# The I/O registers of these two units pack only against real pins, so they are placed as top-level
# designs with the pins of SDRAM channel 3 or RGMII port 1 from the pin file and the rest where nextpnr
# chooses.
case $unit in
    sdram_channel)
        placement=(--lpf "$out/pins.lpf" --lpf-allow-unconstrained)
        grep -E '"sdram3_' constraints/embothrium.lpf | sed -e 's/"sdram3_clock"/"sdram_clock_pin"/' \
            -e 's/"sdram3_/"sdram_/' >"$out/pins.lpf" ;;
    rgmii_port)
        placement=(--lpf "$out/pins.lpf" --lpf-allow-unconstrained)
        grep -E '"rgmii1_' constraints/embothrium.lpf | grep -v '^FREQUENCY' |
            sed -e 's/"rgmii1_/"rgmii_/' >"$out/pins.lpf" ;;
    *)
        placement=(--out-of-context) ;;
esac

for seed in "${seeds[@]}"; do
    mkdir -p "$out/seed$seed"
    rm -f "$out/seed$seed/report.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 "${placement[@]}" \
        --json "$out/$unit.json" --pre-pack "$out/clocks.py" \
        --placer static --seed "$seed" \
        --report "$out/seed$seed/report.json" \
        >"$out/seed$seed/pnr.log" 2>&1 &
done
wait

# one line per seed and clock, failing a missing report or a missed aim
status=0
for seed in "${seeds[@]}"; do
    report=$out/seed$seed/report.json
    if [ ! -s "$report" ]; then
        echo "unit timing $unit seed $seed: no report, see $out/seed$seed/pnr.log"
        status=1
        continue
    fi
    python3 - "$report" "$unit" "$seed" <<'PYTHON' || status=1
import json, sys

report, unit, seed = sys.argv[1:]
fmax = json.load(open(report)).get("fmax", {})
if not fmax:
    print(f"unit timing {unit} seed {seed}: the report has no clocks")
    sys.exit(1)
missed = False
for clock, figures in sorted(fmax.items()):
    achieved, aim = figures["achieved"], figures["constraint"]
    verdict = "meets" if achieved >= aim else "MISSES"
    missed |= achieved < aim
    print(f"unit timing {unit} seed {seed}: {clock} {achieved:.2f} MHz, aim {aim:.1f} MHz, {verdict}")
sys.exit(1 if missed else 0)
PYTHON
done
exit $status
