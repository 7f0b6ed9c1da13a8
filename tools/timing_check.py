#!/usr/bin/env python3
"""Checks a routed nextpnr run against the clock plan of the pin file: frequency from the report, hold from the log."""
import argparse
import json
import re
import sys

# clocks that only feed output DDR cells or the PLL feedback, so nextpnr has no
# register-to-register path to report for them
OUTPUT_ONLY = {"clock_tx90", "clock_sdram_phase"}

NUMBER = r"-?\d+\.\d\d"
SEGMENT = re.compile(
    r"^Info: +(clk-to-q|source|logic|setup|hold|routing|clk-to-clk|clk-skew) +(" + NUMBER + r") +(" + NUMBER
    + r") (?:Source \S.*|Net .* \(\d+,\d+\) -> \(\d+,\d+\))$")
PATH_HEADER = re.compile(r"^Info: Critical path report for (?:clock '.+' \((?:pos|neg)edge -> (?:pos|neg)edge\)"
                         r"|cross-domain path '.+' -> '.+'):$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_HEADER = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (?:clock '.+'|path '.+' -> '.+'):$")
CLOCK_FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'(.+)': (\d+\.\d\d) MHz "
                        r"\((?:PASS|FAIL) at \d+\.\d\d MHz\)$")
SOURCE_ENTRY = re.compile(r"^Info: {31}\S.*$")
DEFINED_IN = re.compile(r"^Info: {26}Defined in:$")
NO_FMAX = "Info: No Fmax available; no interior timing paths found in design."
FINISHED = "Info: Program finished normally."

# every other line nextpnr prints after routing
OTHER_LINES = [re.compile(pattern) for pattern in (
    r"^$",
    r"^Info: Router[12] time \d+\.\d+s$",
    r"^Info: Checksum: 0x[0-9a-f]+$",
    r"^Info: +type curr  total name$",
    r"^Info: {26}Sink .+$",
    r"^Info: " + NUMBER + r" ns logic, " + NUMBER + r" ns routing$",
    r"^(?:Info|Warning|ERROR): Max frequency for +.+ -> .+: (?:\d+\.\d\d|inf) MHz \((?:PASS|FAIL) at \d+\.\d\d MHz\)$",
    r"^Info: Clock to clock delay .+ -> .+: " + NUMBER + r" ns$",
    r"^Info: Clock '.+' has no interior paths$",
    r"^Info: Max delay .+ -> .+: " + NUMBER + r" ns$",
    r"^Info: Slack histogram:$",
    r"^Info:  legend: \* represents \d+ endpoint\(s\)$",
    r"^Info: {10}\+ represents \[1,\d+\) endpoint\(s\)$",
    r"^Info: \[ *-?\d+, *-?\d+\) \|\**[+ ]$",
    r"^\d+ warnings?, \d+ errors?$",
)]


def fail(message):
    sys.exit(f"timing check cannot run: {message}")


def planned_clocks(path):
    clocks = {}
    pattern = re.compile(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ', re.I)
    try:
        with open(path) as lpf:
            for line in lpf:
                match = pattern.match(line)
                if match:
                    clocks[match.group(1)] = float(match.group(2))
    except OSError as error:
        fail(error)
    if not clocks:
        fail(f"no FREQUENCY lines in {path}")
    return clocks


def clock_name(net):
    # nextpnr names a clock by its global net, such as $glbnet$clock_core or
    # $glbnet$rgmii0_rx_clock$TRELLIS_IO_IN
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(error)
    if "fmax" not in report:
        fail(f"{path} has no fmax section")
    return report["fmax"]


def read_routed_timing(path):
    """Parses the timing analysis nextpnr prints after routing; returns the fmax lines and the hold figures."""
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(error)

    # the analysis of the routed design follows the last router message
    routed = [number for number, line in enumerate(lines) if line == "Info: Routing complete."]
    if not routed:
        fail(f"{path} has no 'Routing complete', so no timing of a routed design")
    first = routed[-1] + 1
    ends = [number for number in range(first, len(lines)) if lines[number] == FINISHED]
    if not ends:
        fail(f"{path} stops before 'Program finished normally' (crash, time-out or a run still going)")
    last = ends[0]
    if any(line.strip() for line in lines[last + 1:]):
        fail(f"{path} continues after 'Program finished normally'")

    fmax = {}
    hold_count = None
    hold_reports = []
    path_reports = 0
    no_fmax = False
    report = None
    in_sources = False
    for number in range(first, last):
        line = lines[number]
        where = f"line {number + 1} of {path}"
        if in_sources and SOURCE_ENTRY.match(line):
            continue
        in_sources = False

        segment = SEGMENT.match(line)
        if segment:
            if report is None:
                fail(f"{where} is a path segment outside a path report")
            report.append(float(segment.group(3)))
            continue
        if PATH_HEADER.match(line):
            report = []
            path_reports += 1
            continue
        if HOLD_HEADER.match(line):
            if hold_count is None:
                fail(f"{where} reports a hold violation before the violation count")
            report = []
            hold_reports.append(report)
            continue
        match = HOLD_COUNT.match(line)
        if match:
            if hold_count is not None:
                fail(f"{where} repeats the hold violation count")
            hold_count = int(match.group(1))
            report = None
            continue
        match = CLOCK_FMAX.match(line)
        if match:
            fmax[match.group(1)] = float(match.group(2))
            report = None
            continue
        if DEFINED_IN.match(line):
            in_sources = True
            continue
        if line == NO_FMAX:
            no_fmax = True
            continue
        if any(pattern.match(line) for pattern in OTHER_LINES):
            continue
        fail(f"{where} is not understood: {line!r}")

    # critical paths are printed in the same pass as the hold violations, so
    # without them an empty hold count proves nothing
    if path_reports == 0 and not no_fmax:
        fail(f"{path} has no critical path report after routing")
    if not fmax and not no_fmax:
        fail(f"{path} has no clock frequency after routing")
    if hold_count is None:
        hold_count = 0
    if len(hold_reports) != min(hold_count, 10) or any(not report for report in hold_reports):
        fail(f"{path} counts {hold_count} hold violations but lists {len(hold_reports)} paths")
    worst = min((report[-1] for report in hold_reports), default=None)
    return fmax, hold_count, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr log of the same run")
    parser.add_argument("--lpf", default="constraints/embothrium.lpf")
    arguments = parser.parse_args()

    planned = planned_clocks(arguments.lpf)
    report_fmax = read_report(arguments.report)
    log_fmax, hold_count, worst_hold = read_routed_timing(arguments.log)

    # the report and the log must come from the same run
    if set(report_fmax) != set(log_fmax):
        fail(f"report clocks {sorted(report_fmax)} and log clocks {sorted(log_fmax)} differ")
    for net, achieved in log_fmax.items():
        if abs(report_fmax[net]["achieved"] - achieved) > 0.006:
            fail(f"{net} reaches {report_fmax[net]['achieved']:.2f} MHz in the report, {achieved:.2f} MHz in the log")

    fmax = {clock_name(net): entry for net, entry in report_fmax.items()}
    failures = 0
    print(f"{'clock':24} {'target MHz':>10} {'achieved MHz':>13}  result")
    for clock, target in sorted(planned.items()):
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

    for clock in sorted(set(fmax) - set(planned)):
        print(f"{clock:24} {'-':>10} {fmax[clock]['achieved']:13.2f}  NOT CONSTRAINED")
        failures += 1

    if hold_count:
        print(f"{'hold':24} {'-':>10} {'-':>13}  VIOLATED on {hold_count} path(s), worst slack {worst_hold:.2f} ns")
    else:
        print(f"{'hold':24} {'-':>10} {'-':>13}  met, no violation")

    print(f"timing: {failures} clock(s) failing, {hold_count} hold violation(s)")
    sys.exit(1 if failures or hold_count else 0)


if __name__ == "__main__":
    main()
