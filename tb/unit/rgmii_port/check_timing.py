#!/usr/bin/env python3
"""Checks a nextpnr log of the rgmii_port run against the operating clocks.

Fails when routing did not finish, a clock is missing, or a clock's routed
maximum frequency is below its operating frequency. A clock below its
out-of-context target is reported but passes.
"""
import re
import sys

OPERATING = {"clock_core": 93.75, "rgmii_rx_clock": 125.0, "clock_tx": 125.0}

def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_timing.py NEXTPNR_LOG")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"timing check: cannot read log: {error}")

    routed = text.rfind("Routing complete")
    if routed < 0:
        sys.exit("timing check: FAILED, routing did not complete")

    pattern = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
    achieved = {}
    for match in pattern.finditer(text, routed):
        achieved[match.group(1)] = (float(match.group(2)), float(match.group(4)))

    failed = False
    for clock, operating in OPERATING.items():
        if clock not in achieved:
            print(f"{clock}: FAILED, no routed figure")
            failed = True
            continue
        fmax, target = achieved[clock]
        verdict = "meets operating" if fmax >= operating else "FAILED, below operating"
        aim = "target met" if fmax >= target else "target missed"
        print(f"{clock}: {fmax:.2f} MHz, operating {operating:.2f}, target {target:.2f}: {verdict}, {aim}")
        failed = failed or fmax < operating
    if failed:
        sys.exit("timing check: FAILED")
    print("timing check: passed")

if __name__ == "__main__":
    main()
