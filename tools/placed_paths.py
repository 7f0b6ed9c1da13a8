#!/usr/bin/env python3
"""Longest register-to-register paths of one clock in a placed nextpnr-ecp5 design.

usage: tools/placed_paths.py PLACED_JSON [CLOCK [COUNT]]

nextpnr reports a critical path only after routing, so this estimates one
from the placement written with --no-route --write: 0.25 ns per logic cell,
0.05 ns per carry step and 0.45 ns plus 0.045 ns per tile of Manhattan
distance per net, 0.4 ns clock to output for a flip-flop, 3.0 ns for an
EBR and 3.0 ns through an unregistered multiplier; other cells end a path. The figures are rough; the paths they rank are what it is for.
"""
import json
import re
import sys

sys.setrecursionlimit(1000000)

if len(sys.argv) < 2:
    sys.exit(__doc__)
design = json.load(open(sys.argv[1]))
clock = sys.argv[2] if len(sys.argv) > 2 else "clock_core"
count = int(sys.argv[3]) if len(sys.argv) > 3 else 30
module = list(design["modules"].values())[0]
cells = module["cells"]

names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
            names[bit] = name

locations = {}
for name, cell in cells.items():
    match = re.match(r"X(\d+)/Y(\d+)", cell["attributes"].get("NEXTPNR_BEL", ""))
    if match:
        locations[name] = (int(match.group(1)), int(match.group(2)))
if not locations:
    sys.exit("no placed cells: write the design after placement")

driver = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = (name, port)


def net_of(cell, port):
    bits = cell["connections"].get(port, [])
    return bits[0] if bits and isinstance(bits[0], int) else None


def clocked(cell, ports):
    return any(clock in names.get(net_of(cell, port), "") for port in ports)


# write side of a distributed RAM, and the flip-flop's data input
SEQUENTIAL_INPUTS = {"WCK", "WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD", "WD0", "WD1", "WD2", "WD3", "DI0", "DI1", "M"}


def wire(source, source_port, sink, sink_port):
    if source_port == "FCO" and sink_port == "FCI":
        return 0.0
    a, b = locations.get(source), locations.get(sink)
    if a is None or b is None:
        return 0.5
    return 0.45 + 0.045 * (abs(a[0] - b[0]) + abs(a[1] - b[1]))


NONE = (-1e9, None)
arrivals = {}


def arrival(bit):
    if bit in arrivals:
        return arrivals[bit]
    arrivals[bit] = NONE
    if bit not in driver:
        return NONE
    name, port = driver[bit]
    cell = cells[name]
    kind = cell["type"]
    result = NONE
    if kind == "TRELLIS_FF":
        result = (0.4, None) if clocked(cell, ["CLK"]) else NONE
    elif kind == "DP16KD":
        result = (3.0, None) if clocked(cell, ["CLKA", "CLKB"]) else NONE
    elif kind in ("TRELLIS_COMB", "MULT18X18D"):
        best = NONE
        for input_port, bits in cell["connections"].items():
            if cell["port_directions"].get(input_port) != "input" or input_port in SEQUENTIAL_INPUTS:
                continue
            for source in bits:
                if not isinstance(source, int) or source not in driver:
                    continue
                time = arrival(source)[0]
                if time < -1e8:
                    continue
                source_cell, source_port = driver[source]
                time += wire(source_cell, source_port, name, input_port)
                if time > best[0]:
                    best = (time, source)
        if best[0] > -1e8:
            step = 3.0 if kind == "MULT18X18D" else 0.05 if port == "FCO" else 0.25
            result = (best[0] + step, best[1])
    arrivals[bit] = result
    return result


endpoints = []
for name, cell in cells.items():
    kind = cell["type"]
    if kind == "TRELLIS_FF" and clocked(cell, ["CLK"]):
        ports = ["DI", "M", "CE", "LSR"]
    elif kind == "DP16KD" and clocked(cell, ["CLKA", "CLKB"]):
        ports = [port for port, direction in cell["port_directions"].items()
                 if direction == "input" and not port.startswith("CLK")]
    elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM" and clocked(cell, ["WCK"]):
        ports = [port for port in cell["connections"] if port in SEQUENTIAL_INPUTS and port != "WCK"]
    else:
        continue
    for port in ports:
        bit = net_of(cell, port)
        if bit is None or bit not in driver:
            continue
        time = arrival(bit)[0]
        if time < -1e8:
            continue
        source_cell, source_port = driver[bit]
        endpoints.append((time + wire(source_cell, source_port, name, port) + 0.2, bit, name, port))

if not endpoints:
    sys.exit(f"no register-to-register path in clock {clock}")

endpoints.sort(key=lambda endpoint: endpoint[0], reverse=True)
shown = set()
for total, bit, name, port in endpoints:
    group = re.sub(r"\d+", "#", name)
    if group in shown:
        continue
    shown.add(group)
    chain = []
    while bit is not None:
        chain.append((names.get(bit, str(bit)), locations.get(driver[bit][0]), arrival(bit)[0]))
        bit = arrival(bit)[1]
    print(f"{total:6.2f} ns  {name}.{port} at {locations.get(name)}")
    for net, location, time in reversed(chain):
        print(f"        {time:6.2f}  {net[:90]}  {location}")
    if len(shown) >= count:
        break
