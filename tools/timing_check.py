#!/usr/bin/env python3
"""Checks a nextpnr timing report against the clock plan of the pin file."""
import json
import re
import sys

LPF = "constraints/embothrium.lpf"

# clocks that only feed output DDR cells or the PLL feedback, so nextpnr has no
# register-to-register path to report for them
OUTPUT_ONLY = {"clock_tx90", "clock_sdram_phase"}


def planned_clocks(path):
    clocks = {}
    pattern = re.compile(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ', re.I)
    with open(path) as lpf:
        for line in lpf:
            match = pattern.match(line)
            if match:
                clocks[match.group(1)] = float(match.group(2))
    if not clocks:
        sys.exit(f"timing check cannot run: no FREQUENCY lines in {path}")
    return clocks


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_check.py REPORT.json")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"timing check cannot run: {error}")
    if "fmax" not in report:
        sys.exit("timing check cannot run: report has no fmax section")

    # nextpnr names a clock by its global net, such as $glbnet$clock_core or
    # $glbnet$rgmii0_rx_clock$TRELLIS_IO_IN
    fmax = {}
    for name, entry in report["fmax"].items():
        fmax[re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", name)] = entry
    failures = 0
    print(f"{'clock':24} {'target MHz':>10} {'achieved MHz':>13}  result")
    for clock, target in sorted(planned_clocks(LPF).items()):
        entry = fmax.get(clock)
        if entry is None:
            if clock in OUTPUT_ONLY:
                print(f"{clock:24} {target:10.2f} {'-':>13}  no internal path")
                continue
            print(f"{clock:24} {target:10.2f} {'-':>13}  MISSING")
            failures += 1
            continue
        achieved = entry["achieved"]
        met = achieved >= target * 0.9999
        failures += 0 if met else 1
        print(f"{clock:24} {target:10.2f} {achieved:13.2f}  {'met' if met else 'MISSED'}")

    unplanned = sorted(set(fmax) - set(planned_clocks(LPF)))
    for clock in unplanned:
        print(f"{clock:24} {'-':>10} {fmax[clock]['achieved']:13.2f}  NOT CONSTRAINED")
        failures += 1

    print(f"timing: {failures} clock(s) failing")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
