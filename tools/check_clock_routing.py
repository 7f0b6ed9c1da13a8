#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

TOOL = "clock routing"
FABRIC_GLOBALS = 8
GLOBAL_WIRE = re.compile(r"^G_(?:UL|UR|LL|LR)PCLK(\d+)$")
PIP = re.compile(r"^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\S+)->(-?\d+)_(-?\d+)_(\S+)$")
BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
HARDWIRED = re.compile(r"^G_(HPBX|VPTX|HPRX)(\d\d)00$")
PAD_WIRE = re.compile(r"^JPADDI[A-D]_PIO$")

# pins nextpnr counts as clock pins when it picks a network; any other load
# needs one of the networks that also reach fabric inputs
NEXTPNR_CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}
REGISTER_CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK"),
                       ("DP16KD", "CLKA"), ("DP16KD", "CLKB")}
PLL_INPUT_PINS = {("EHXPLLL", "CLKI"), ("EHXPLLL", "CLKFB")}
PLL_SITES = {"clocks.pll_core": "X124/Y94/EHXPLL_LR"}
LOAD_LABELS = {"TRELLIS_FF": "FF", "TRELLIS_COMB": "LUT RAM", "DP16KD": "EBR", "IOLOGIC": "I/O", "SIOLOGIC": "I/O",
               "EHXPLLL": "PLL"}


def fail(message):
    sys.exit(f"{TOOL} cannot run: {message}")


def is_clock_input(port):
    return re.fullmatch(r"CLK\w*|\w*CLK|WCK", port) is not None


def sink_wire(kind, port, bel):
    match = BEL.match(bel or "")
    if not match:
        return None
    x, y, site = match.group(1), match.group(2), match.group(3)
    tile = f"X{x}/Y{y}/"
    slice_site = re.match(r"^SLICE([A-D])\.(FF|K)[01]$", site)
    if kind == "TRELLIS_FF" and port == "CLK" and slice_site:
        return tile + f"CLK{'ABCD'.index(slice_site.group(1))}_SLICE"
    if kind == "TRELLIS_COMB" and port == "WCK" and slice_site:
        return tile + f"WCK{'ABCD'.index(slice_site.group(1))}_SLICE"
    if kind in ("IOLOGIC", "SIOLOGIC") and port == "CLK" and site.startswith(kind):
        return tile + f"JCLK{site[len(kind):]}_{kind}"
    if kind == "DP16KD" and port in ("CLKA", "CLKB") and site.startswith("EBR"):
        return tile + f"J{port}_EBR"
    if kind == "EHXPLLL" and port in ("CLKI", "CLKFB"):
        return tile + f"{port}_PLL"
    if kind == "DCCA" and port == "CLKI":
        return f"X0/Y0/G_CLKI_{site}"
    return None


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"routed netlist {path}: {error}")
        modules = design.get("modules") if isinstance(design, dict) else None
        if not isinstance(modules, dict) or len(modules) != 1:
            fail(f"{path} must hold exactly one module")
        module = next(iter(modules.values()))
        for key in ("cells", "netnames"):
            if not isinstance(module.get(key), dict):
                fail(f"{path} has no {key}")
        self.cells = module["cells"]

        self.driver = {}
        self.users = defaultdict(list)
        for name, cell in self.cells.items():
            for key in ("type", "connections", "port_directions"):
                if key not in cell:
                    fail(f"{path}: cell {name} has no {key}")
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    elif direction in ("input", "inout"):
                        self.users[bit].append((name, port))
                    else:
                        fail(f"{path}: cell {name} port {port} has direction {direction!r}")

        self.names = {}
        self.routing = {}
        for name, net in module["netnames"].items():
            bits = net.get("bits", [])
            routing = net.get("attributes", {}).get("ROUTING")
            for bit in bits:
                if isinstance(bit, int) and (bit not in self.names or len(name) < len(self.names[bit])):
                    self.names[bit] = name
            if routing is not None and len(bits) == 1 and isinstance(bits[0], int):
                self.routing[bits[0]] = routing
        if not self.routing:
            fail(f"{path} carries no ROUTING attribute, so it is not a routed design")

    def name(self, bit):
        return self.names.get(bit, f"bit {bit}")

    def kind(self, cell):
        return self.cells[cell]["type"]

    def bel(self, cell):
        return self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL")

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None


class Tree:
    def __init__(self, name, routing):
        parts = routing.split(";") if routing.strip() else []
        if len(parts) % 3 != 0:
            fail(f"net {name}: ROUTING is not a list of wire, pip and strength")
        self.uphill = {}
        self.roots = set()
        self.by_basename = defaultdict(set)
        for index in range(0, len(parts), 3):
            wire, pip = parts[index], parts[index + 1]
            match = re.match(r"^X(\d+)/Y(\d+)/(\S+)$", wire)
            if not match:
                fail(f"net {name}: wire {wire!r} not understood")
            self.by_basename[match.group(3)].add(wire)
            if not pip:
                self.roots.add(wire)
                continue
            match = PIP.match(pip)
            if not match:
                fail(f"net {name}: pip {pip!r} not understood")
            x, y = int(match.group(1)), int(match.group(2))
            source = f"X{x + int(match.group(3))}/Y{y + int(match.group(4))}/{match.group(5)}"
            sink = f"X{x + int(match.group(6))}/Y{y + int(match.group(7))}/{match.group(8)}"
            if sink != wire:
                fail(f"net {name}: pip {pip} does not drive its wire {wire}")
            self.uphill[wire] = source
        self.sources = {wire for wire in self.roots if not HARDWIRED.match(wire.split("/", 2)[2])}
        self.reached = {}

    def empty(self):
        return not self.roots and not self.uphill

    def wires(self):
        return set(self.uphill) | self.roots

    # nextpnr binds the row, spine and quadrant segments of a global network
    # as separate wires with no pip between them, so each is joined here to
    # the segment that drives it
    def drivers_of(self, wire):
        y, basename = wire.split("/")[1], wire.split("/", 2)[2]
        match = HARDWIRED.match(basename)
        if not match:
            return set()
        kind, network = match.group(1), match.group(2)
        if kind == "HPBX":
            return {candidate for side in "LR" for candidate in self.by_basename.get(f"{side}_HPBX{network}00", ())
                    if candidate.split("/")[1] == y}
        if kind == "VPTX":
            return self.by_basename.get(basename, set()) - {wire}
        return {candidate for quadrant in ("UL", "UR", "LL", "LR")
                for candidate in self.by_basename.get(f"G_{quadrant}PCLK{int(network)}", ())}

    def reaches(self, wire, depth=0):
        path = []
        while wire not in self.reached:
            path.append(wire)
            if wire in self.uphill:
                wire = self.uphill[wire]
                continue
            result = wire in self.sources
            if not result and depth < 4:
                result = any(self.reaches(driver, depth + 1) for driver in self.drivers_of(wire))
            self.reached[wire] = result
            break
        result = self.reached[wire]
        for step in path:
            self.reached[step] = result
        return result


# the first wire of the routing that reaches a PLL's reference input, a pad
# wire of the pin's PIO when the dedicated path is taken
def reference_source(netlist, cell):
    bit = netlist.bit(cell, "CLKI")
    sink = sink_wire("EHXPLLL", "CLKI", netlist.bel(cell))
    routing = netlist.routing.get(bit) if bit is not None else None
    if sink is None or routing is None:
        return "X0/Y0/no routing"
    tree = Tree(netlist.name(bit), routing)
    wire = sink
    while wire in tree.uphill:
        wire = tree.uphill[wire]
    return wire


def clock_name(netlist, bit, buffer):
    output = netlist.name(bit)
    if not output.startswith("$glbnet$"):
        return output
    source = netlist.bit(buffer, "CLKI")
    name = netlist.name(source) if source is not None else output
    return name.replace("$TRELLIS_IO_IN", "")


def check(path):
    netlist = Netlist(path)
    failures = []

    # nets that carry a clock pin
    clock_nets = defaultdict(list)
    for bit, users in netlist.users.items():
        for cell, port in users:
            kind = netlist.kind(cell)
            if not is_clock_input(port):
                continue
            if (kind, port) in REGISTER_CLOCK_PINS or (kind, port) in PLL_INPUT_PINS or (kind, port) == ("DCCA", "CLKI"):
                clock_nets[bit].append((cell, port))
            else:
                failures.append(f"clock pin {port} of {kind} {cell} is not one the check knows")
    if not clock_nets:
        fail(f"{path} has no register clock pin")

    # every register clock on a routed global network
    networks = {}
    rows = []
    for bit in sorted(clock_nets, key=netlist.name):
        name = netlist.name(bit)
        pins = clock_nets[bit]
        registers = [(cell, port) for cell, port in pins if (netlist.kind(cell), port) in REGISTER_CLOCK_PINS]
        driver = netlist.driver.get(bit)
        buffer = driver[0] if driver and netlist.kind(driver[0]) == "DCCA" and driver[1] == "CLKO" else None
        if registers and buffer is None:
            source = f"{netlist.kind(driver[0])} {driver[0]}" if driver else "a top-level port"
            failures.append(f"net {name} clocks {len(registers)} register(s) but is driven by {source}, "
                            "not by a global buffer")
        routing = netlist.routing.get(bit)
        if routing is None:
            failures.append(f"net {name} carries no ROUTING attribute")
            continue
        tree = Tree(name, routing)
        if tree.empty():
            failures.append(f"net {name} has no routing, so its {len(pins)} clock pin(s) receive no clock")
            continue
        if len(tree.sources) != 1:
            failures.append(f"net {name} has {len(tree.sources)} source wires in its routing")

        missed = []
        for cell, port in pins:
            wire = sink_wire(netlist.kind(cell), port, netlist.bel(cell))
            if wire is None:
                failures.append(f"net {name}: pin {port} of {netlist.kind(cell)} {cell} at {netlist.bel(cell)} "
                                "has no known wire")
            elif not tree.reaches(wire):
                missed.append(f"{cell}.{port}")
        if missed:
            failures.append(f"net {name}: {len(missed)} clock pin(s) not reached by its routing, "
                            f"first {', '.join(missed[:3])}")

        if buffer is None:
            continue
        indices = sorted({int(match.group(1)) for match in
                          (GLOBAL_WIRE.match(wire.split("/", 2)[2]) for wire in tree.wires()) if match})
        clock = clock_name(netlist, bit, buffer)
        if len(indices) != 1:
            failures.append(f"clock {clock}: routing uses global network(s) {indices or 'none'}, not exactly one")
            continue
        index = indices[0]
        if index in networks:
            failures.append(f"clock {clock} and clock {networks[index]} both use global {index}")
        networks[index] = clock
        others = sorted({f"{netlist.kind(cell)}.{port}" for cell, port in netlist.users[bit]
                         if (netlist.kind(cell), port) not in NEXTPNR_CLOCK_PINS})
        if others and index >= FABRIC_GLOBALS:
            failures.append(f"clock {clock} reaches {', '.join(others)} on global {index}, "
                            f"which only reaches clock pins")

        source = netlist.bit(buffer, "CLKI")
        if source is None or not netlist.routing.get(source, "").strip():
            failures.append(f"clock {clock}: the input of global buffer {buffer} is not routed")
        loads = Counter(LOAD_LABELS.get(netlist.kind(cell), netlist.kind(cell)) for cell, _ in pins)
        rows.append((index, clock, netlist.bel(buffer), ", ".join(f"{count} {label}" for label, count in
                                                                 sorted(loads.items(), key=lambda item: -item[1]))))

    if not rows:
        failures.append("no clock is routed on a global network")

    # PLL 0 takes the reference over the dedicated path, which only the lower right site has
    for cell, site in PLL_SITES.items():
        if cell not in netlist.cells:
            failures.append(f"PLL {cell} is not in the netlist")
            continue
        if netlist.bel(cell) != site:
            failures.append(f"PLL {cell} is placed at {netlist.bel(cell)}, not at {site}, "
                            "the only site with the dedicated path from the reference pin")
            continue
        source = reference_source(netlist, cell)
        if not PAD_WIRE.match(source.split("/", 2)[2]):
            failures.append(f"PLL {cell} takes its reference from {source}, not over the dedicated path "
                            "from the reference pin")
        else:
            print(f"PLL {cell} at {site}: reference from {source}")

    print(f"{'global':>6}  {'clock':<20} {'buffer':<16} loads")
    for index, clock, bel, loads in sorted(rows):
        print(f"{index:>6}  {clock:<20} {bel or '-':<16} {loads}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Fails a routed nextpnr-ecp5 netlist whose clocks miss a global network.")
    parser.add_argument("netlist", help="routed JSON written by nextpnr --write")
    arguments = parser.parse_args()

    failures = check(arguments.netlist)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"{TOOL}: FAIL, {len(failures)} failure(s)")
        sys.exit(1)
    print(f"{TOOL}: PASS")


if __name__ == "__main__":
    main()
