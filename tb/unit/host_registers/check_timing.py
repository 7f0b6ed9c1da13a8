import json
import sys

targets = {
    "clock_reference": 25.0,
    "clock_core": 93.75,
    "clock_tx": 125.0,
    "clock_sdram": 133.33,
}

report = json.load(open(sys.argv[1]))
fmax = report["fmax"]
failures = 0

for clock, target in targets.items():
    if clock not in fmax:
        print(f"{clock}: not timed")
        failures += 1
        continue
    achieved = fmax[clock]["achieved"]
    verdict = "met" if achieved >= target else "MISSED"
    if achieved < target:
        failures += 1
    print(f"{clock}: {achieved:.1f} MHz against {target} MHz, {verdict}")

for cell, use in sorted(report["utilization"].items()):
    if use["used"]:
        print(f"{cell}: {use['used']} of {use['available']}")

sys.exit(1 if failures else 0)
