#!/usr/bin/env python3
"""Checks the PLL settings of a synthesized netlist against the clock plan and the ECP5 ranges."""
import json
import sys

REFERENCE_MHZ = 25.0
# ECP5 EHXPLLL operating ranges
VCO_RANGE = (400.0, 800.0)
PFD_RANGE = (3.125, 400.0)

# instance, output, planned MHz, planned phase in degrees
PLAN = {
    "clocks.pll_core": {"CLKOP": (125.0, 0.0), "CLKOS": (125.0, 90.0), "CLKOS2": (93.75, 0.0)},
    "clocks.pll_sdram": {"CLKOP": (133.333, 0.0), "CLKOS": (133.333, 162.0)},
}


def number(value):
    return int(value, 2) if set(str(value)) <= {"0", "1"} and len(str(value)) > 1 else int(value)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_pll.py NETLIST.json")
    try:
        design = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        sys.exit(f"pll check cannot run: {error}")
    tops = [module for module in design["modules"].values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2 if len(str(module.get("attributes", {}).get("top", "0"))) > 1 else 10)]
    if len(tops) != 1:
        sys.exit("pll check cannot run: no single top module in the netlist")
    cells = tops[0]["cells"]
    plls = {name: cell["parameters"] for name, cell in cells.items() if cell["type"] == "EHXPLLL"}

    passed = failed = 0

    def judge(ok, text):
        nonlocal passed, failed
        passed, failed = passed + ok, failed + (not ok)
        print(("ok   " if ok else "FAIL ") + text)

    judge(set(plls) == set(PLAN), f"PLL instances {sorted(plls)}")
    for name, outputs in PLAN.items():
        if name not in plls:
            continue
        parameters = plls[name]
        feedback = parameters["FEEDBK_PATH"]
        pfd = REFERENCE_MHZ / number(parameters["CLKI_DIV"])
        vco = pfd * number(parameters["CLKFB_DIV"]) * number(parameters[f"{feedback}_DIV"])
        judge(PFD_RANGE[0] <= pfd <= PFD_RANGE[1], f"{name} phase detector {pfd:.3f} MHz")
        judge(VCO_RANGE[0] <= vco <= VCO_RANGE[1], f"{name} VCO {vco:.1f} MHz")
        for output, (frequency, phase) in outputs.items():
            divide = number(parameters[f"{output}_DIV"])
            actual = vco / divide
            # zero phase is CPHASE = DIV - 1; each CPHASE step is one VCO period, each FPHASE step an eighth
            steps = (number(parameters[f"{output}_CPHASE"]) - (divide - 1)) + number(parameters[f"{output}_FPHASE"]) / 8
            degrees = 360.0 * steps / divide
            judge(abs(actual - frequency) < 0.01 and abs(degrees - phase) < 0.5,
                  f"{name} {output} {actual:.3f} MHz at {degrees:.1f} degrees, planned {frequency} at {phase}")

    print(f"pll: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
