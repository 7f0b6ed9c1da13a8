#!/usr/bin/env python3
"""Finds every register-to-register path between two clocks of a routed nextpnr-ecp5 design and checks it against the crossing table."""
import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

TABLE = "constraints/crossings.csv"
LPF = "constraints/embothrium.lpf"
SPEC = "doc/specification.rst"
SPEED = "8"
TABLE_COLUMNS = ["from", "to", "signal", "synchronizer", "bound", "expect", "source", "destination"]

# synchronizer kinds, the bound each needs, and whether logic may sit on the path
KINDS = {
    "two-flop": ("period", False),
    "two-flop after logic": ("period", True),
    "gray": ("skew", False),
    "gray, moves by a frame": ("unsafe", False),
    "gray, moves by a frame, tolerated": ("tolerated", False),
    "handshake data": ("settled", True),
    "memory": ("settled", True),
    "reset": ("none", True),
}
BOUNDS = {"period", "skew", "settled", "none", "unsafe", "tolerated"}
EXPECTS = {"paths", "none"}
SPECIAL_SOURCES = ("<pin>", "<lock>")
MODEL_TOLERANCE = 0.05
TOOL = "crossing check"


def fail(message):
    sys.exit(f"{TOOL} cannot run: {message}")


def read_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{what} {path}: {error}")


def ns(picoseconds):
    return picoseconds / 1000.0


# clock plan

def read_frequencies(path):
    pattern = re.compile(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.I)
    periods = {}
    try:
        with open(path) as lpf:
            for line in lpf:
                match = pattern.match(line)
                if match:
                    periods[match.group(1)] = 1000.0 / float(match.group(2))
                elif re.match(r"^\s*FREQUENCY\b", line, re.I):
                    fail(f"{path}: FREQUENCY line not understood: {line.strip()!r}")
    except OSError as error:
        fail(f"constraint file {path}: {error}")
    if not periods:
        fail(f"{path} has no FREQUENCY lines")
    return periods


# crossing table

def read_table(path):
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        fail(f"crossing table {path}: {error}")
    reader = csv.reader(lines)
    rows = list(reader)
    if not rows or [cell.strip() for cell in rows[0]] != TABLE_COLUMNS:
        fail(f"{path}: the first row must name the columns {','.join(TABLE_COLUMNS)}")
    table = []
    for number, row in enumerate(rows[1:], start=1):
        if len(row) != len(TABLE_COLUMNS):
            fail(f"{path}: row {number} has {len(row)} fields, not {len(TABLE_COLUMNS)}")
        entry = dict(zip(TABLE_COLUMNS, (cell.strip() for cell in row)))
        if entry["synchronizer"] not in KINDS:
            fail(f"{path}: row {number} names an unknown synchronizer {entry['synchronizer']!r}")
        if entry["bound"] not in BOUNDS:
            fail(f"{path}: row {number} names an unknown bound {entry['bound']!r}")
        if entry["bound"] != KINDS[entry["synchronizer"]][0]:
            fail(f"{path}: row {number}: a {entry['synchronizer']} crossing needs the {KINDS[entry['synchronizer']][0]} bound")
        if entry["expect"] not in EXPECTS:
            fail(f"{path}: row {number} expects {entry['expect']!r}, not paths or none")
        for field in TABLE_COLUMNS:
            if not entry[field]:
                fail(f"{path}: row {number} leaves {field} empty")
        entry["row"] = number
        table.append(entry)
    if not table:
        fail(f"{path} has no crossings")
    return table


def expand(entry):
    """One instance per value of the {p} (port) or {c} (channel) index the row uses."""
    text = " ".join(entry[field] for field in ("from", "to", "source", "destination"))
    keys = sorted(set(re.findall(r"\{(\w)\}", text)))
    if any(key not in "pc" for key in keys):
        fail(f"crossing table row {entry['row']} uses an index other than {{p}} or {{c}}")
    if len(keys) > 1:
        fail(f"crossing table row {entry['row']} uses more than one index")
    if not keys:
        return [(entry, "", entry["from"], entry["to"], entry["source"], entry["destination"])]
    key = keys[0]
    instances = []
    for value in range(4):
        def fill(field):
            return entry[field].replace("{" + key + "}", str(value))
        instances.append((entry, f"{key}={value}", fill("from"), fill("to"), fill("source"), fill("destination")))
    return instances


# netlist

class Netlist:
    def __init__(self, path):
        design = read_json(path, "routed netlist")
        modules = design.get("modules")
        if not isinstance(modules, dict) or len(modules) != 1:
            fail(f"{path} must hold exactly one module")
        self.module = next(iter(modules.values()))
        for key in ("cells", "netnames", "ports"):
            if key not in self.module:
                fail(f"{path} has no {key}")
        self.cells = self.module["cells"]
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
                        if bit in self.driver:
                            fail(f"{path}: net bit {bit} has two drivers")
                        self.driver[bit] = (name, port)
                    elif direction in ("input", "inout"):
                        self.users[bit].append((name, port))
                    else:
                        fail(f"{path}: cell {name} port {port} has direction {direction!r}")

        self.names = {}
        self.routing = {}
        for name, net in self.module["netnames"].items():
            attributes = net.get("attributes", {})
            for bit in net.get("bits", []):
                if not isinstance(bit, int):
                    continue
                if bit not in self.names or rank(name, net) < rank(self.names[bit][0], self.names[bit][1]):
                    self.names[bit] = (name, net)
            if "ROUTING" in attributes and len(net["bits"]) == 1:
                self.routing[net["bits"][0]] = attributes["ROUTING"]
        if not self.routing:
            fail(f"{path} carries no ROUTING attribute, so it is not a routed design")
        self.port_of_bit = {}
        for name, port in self.module["ports"].items():
            bits = port.get("bits", [])
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.port_of_bit[bit] = name if len(bits) == 1 else f"{name}[{index}]"

    def name(self, bit):
        return self.names[bit][0] if bit in self.names else f"bit {bit}"

    def top_name(self, bit):
        if bit not in self.names:
            return None
        name, net = self.names[bit]
        if net.get("hide_name", 0) or "." in name or name.startswith("$"):
            return None
        return name

    def clock_names(self, bit):
        """Top-level names a clock output goes by: its own net's and those of the global buffers it feeds."""
        names = [self.top_name(bit)]
        for cell, port in self.users.get(bit, ()):
            if self.cells[cell]["type"] == "DCCA" and port == "CLKI":
                names.append(self.top_name(self.bit(cell, "CLKO")))
        return {name for name in names if name is not None}

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def bel(self, cell):
        return self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL")


def rank(name, net):
    return (net.get("hide_name", 0), "." in name, name.startswith("$"), len(name))


def parameter_number(text):
    text = str(text).strip()
    if re.fullmatch(r"[01]{32}", text):
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        fail(f"parameter value {text!r} not understood")


# port roles: which ports launch or capture on which clock pin, and which are logic

FF_CAPTURE = {"DI", "M", "CE", "LSR"}
DP16KD_PORT = re.compile(r"^(DI|AD|CS|DO)([AB])\d+$|^(CE|OCE|WE|RST)([AB])$|^CLK([AB])$")
IO_CAPTURE = re.compile(r"^(TXDATA\d|TSDATA\d|CE|LSR)$")
IO_LAUNCH = re.compile(r"^(RXDATA\d|INFF)$")


class Roles:
    """For a cell: launch outputs and capture inputs with their clock pin, logic arcs, and the rest."""

    def __init__(self, netlist):
        self.netlist = netlist

    def of(self, name):
        cell = self.netlist.cells[name]
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        used = [port for port, bits in cell["connections"].items() if bits and isinstance(bits[0], int)]
        directions = cell["port_directions"]
        launch, capture, logic_in, logic_out, asynchronous = {}, {}, [], [], set()

        if kind == "TRELLIS_FF":
            for port in used:
                if port == "Q":
                    launch[port] = "CLK"
                elif port in FF_CAPTURE:
                    capture[port] = "CLK"
                    if port == "LSR" and parameters.get("SRMODE") == "ASYNC":
                        asynchronous.add(port)
                elif port != "CLK":
                    fail(f"flip-flop {name} uses an unknown port {port}")
        elif kind == "TRELLIS_COMB":
            mode = parameters.get("MODE", "LOGIC")
            for port in used:
                if mode == "DPRAM" and (port in ("WD", "WRE") or port.startswith("WAD")):
                    capture[port] = "WCK"
                elif port == "WCK":
                    continue
                elif directions[port] == "output":
                    logic_out.append(port)
                    if mode == "DPRAM" and port == "F":
                        launch[port] = "WCK"
                else:
                    logic_in.append(port)
        elif kind == "TRELLIS_RAMW":
            for port in used:
                (logic_out if directions[port] == "output" else logic_in).append(port)
        elif kind == "DP16KD":
            # at 36 bits the block is a simple dual port: DIA and DIB write on CLKA, DOA and DOB read on CLKB
            wide = parameter_number(parameters.get("DATA_WIDTH_A", "18")) == 36
            for port in used:
                match = DP16KD_PORT.match(port)
                if not match:
                    fail(f"block RAM {name} uses an unknown port {port}")
                side = match.group(2) or match.group(4) or match.group(5)
                if port.startswith("CLK"):
                    continue
                if wide and match.group(1) in ("DI", "DO"):
                    side = "A" if match.group(1) == "DI" else "B"
                if directions[port] == "output":
                    launch[port] = "CLK" + side
                else:
                    capture[port] = "CLK" + side
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            for port in used:
                if port in ("CLK", "PADDI", "IOLDO", "IOLTO"):
                    continue
                if IO_LAUNCH.match(port):
                    launch[port] = "CLK"
                elif IO_CAPTURE.match(port):
                    capture[port] = "CLK"
                    if port == "LSR" and parameters.get("SRMODE") == "ASYNC":
                        asynchronous.add(port)
                else:
                    fail(f"I/O register {name} uses an unknown port {port}")
        elif kind in ("TRELLIS_IO", "EHXPLLL", "DCCA"):
            pass
        else:
            fail(f"cell {name} has a type the check does not know: {kind}")
        return launch, capture, logic_in, logic_out, asynchronous


# clocks

class Clocks:
    def __init__(self, netlist, periods):
        self.netlist = netlist
        self.periods = periods
        self.by_bit = {}
        self.problems = []
        self.seen = {}

    def of(self, cell, pin):
        bit = self.netlist.bit(cell, pin)
        if bit is None:
            return None
        if bit not in self.by_bit:
            self.by_bit[bit] = self.trace(bit)
        return self.by_bit[bit]

    def trace(self, bit):
        netlist = self.netlist
        chain = []
        # the clock is named after the output net of a DCCA of the design, as nextpnr names it. The
        # buffers nextpnr inserts drive hidden $glbnet$ nets and are passed through.
        buffered = None
        while True:
            chain.append(bit)
            if bit not in netlist.driver:
                port = netlist.port_of_bit.get(bit)
                if port is None:
                    fail(f"clock net {netlist.name(bit)} has no driver")
                return self.finish(buffered or port, chain)
            cell, port = netlist.driver[bit]
            kind = netlist.cells[cell]["type"]
            if kind == "DCCA":
                if buffered is None:
                    buffered = netlist.top_name(bit)
                bit = netlist.bit(cell, "CLKI")
                if bit is None:
                    fail(f"global buffer {cell} has no input")
                continue
            if kind == "EHXPLLL":
                name = buffered or netlist.top_name(bit)
                if name is None:
                    fail(f"output {port} of PLL {cell} carries no top-level name, only {netlist.name(bit)}, "
                         f"and reaches the clock pin through no global buffer with one")
                return self.finish(name, chain)
            if kind == "TRELLIS_IO" and port == "O":
                pad = netlist.bit(cell, "B")
                name = netlist.port_of_bit.get(pad)
                if name is None:
                    fail(f"clock input buffer {cell} reaches no top-level port")
                return self.finish(buffered or name, chain)
            fail(f"clock net {netlist.name(bit)} is driven by {kind} {cell}, not by a PLL, a pin or a global buffer")

    def finish(self, name, chain):
        netlist = self.netlist
        for bit in chain:
            has_users = bool(netlist.users.get(bit))
            if not has_users or bit in netlist.port_of_bit and bit not in netlist.driver:
                continue
            routing = netlist.routing.get(bit, "").strip()
            if not routing:
                problem = f"clock {name}: net {netlist.name(bit)} has no routing, so its loads receive no clock"
                if problem not in self.problems:
                    self.problems.append(problem)
        self.seen[name] = chain
        if name not in self.periods:
            fail(f"clock {name} has no FREQUENCY in the constraints")
        return name


# Trellis timing data

def find_trellis(explicit):
    candidates = [explicit] if explicit else []
    candidates += [os.environ.get("TRELLIS_DB", "")]
    candidates += ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
    for candidate in candidates:
        if candidate and os.path.isfile(os.path.join(candidate, "ECP5", "timing", f"speed_{SPEED}", "cells.json")):
            return candidate
    fail("the Trellis database (ECP5/timing/speed_8) was not found; give --trellis")


class Trellis:
    """Cell and interconnect delays of speed grade 8, in the form nextpnr-ecp5 builds its timing from."""

    LANE_INPUT = re.compile(r"(J?[ABCDM]|CLK|LSR|CE)\d")
    LANE_OUTPUT = re.compile(r"J?[FQ]|CLK\d")
    PIP = re.compile(r"^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)$")

    def __init__(self, root):
        base = os.path.join(root, "ECP5", "timing", f"speed_{SPEED}")
        self.root = root
        cells = read_json(os.path.join(base, "cells.json"), "Trellis cell timing")
        self.interconnect = read_json(os.path.join(base, "interconnect.json"), "Trellis interconnect timing")
        self.paths = {}
        self.checks = {}
        for kind, entries in cells.items():
            for entry in entries:
                if entry.get("type") == "IOPath":
                    low = min(entry["rising"][0], entry["falling"][0])
                    high = max(entry["rising"][2], entry["falling"][2])
                    self.paths[(kind, entry["from_pin"], entry["to_pin"])] = (ns(low), ns(high))
                elif entry.get("type") == "SetupHold" and isinstance(entry["pin"], str):
                    self.checks[(kind, entry["pin"], entry["clock"][1])] = (ns(entry["setup"][2]), ns(entry["hold"][2]))
        self.unknown_classes = Counter()

    def path(self, kind, source, target):
        key = (kind, source, target)
        if key not in self.paths:
            fail(f"the Trellis timing data has no {kind} arc {source} -> {target}")
        return self.paths[key]

    def setup_hold(self, kind, pin, clock):
        key = (kind, pin, clock)
        if key not in self.checks:
            fail(f"the Trellis timing data has no {kind} setup and hold for {pin} at {clock}")
        return self.checks[key]

    def setup(self, kind, pin, clock):
        return self.setup_hold(kind, pin, clock)[0]

    # cell figures

    def launch(self, netlist, cell, port):
        info = netlist.cells[cell]
        kind = info["type"]
        if kind == "TRELLIS_FF":
            return self.path("SLOGICB", "CLK", "Q0")
        if kind == "TRELLIS_COMB":
            return self.path("SDPRAME", "WCK", "F0")
        if kind == "DP16KD":
            return self.path(block_ram_variant(info), "CLKB", "DOB0")
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if info["parameters"].get("MODE", "").startswith("IDDR"):
                return self.path("IOLOGIC:MODE=IDDRX1F", "CLK", "RXDATA0")
            return self.path("IOLOGIC:MODE=IREG", "CLK", "INFF")
        fail(f"no launch delay for {kind} {cell}")

    def setup_of(self, netlist, cell, port):
        info = netlist.cells[cell]
        kind = info["type"]
        if kind == "TRELLIS_FF":
            return self.setup("SLOGICB", {"DI": "DI0", "M": "M0"}.get(port, port), "CLK")
        if kind == "TRELLIS_COMB":
            return self.setup("SDPRAME", {"WD": "WD0"}.get(port, "WAD0" if port.startswith("WAD") else port), "WCK")
        if kind == "DP16KD":
            pin = re.sub(r"\d+$", "0", port) if port[:2] in ("DI", "AD") else port
            if pin.startswith("DI") and parameter_number(info["parameters"].get("DATA_WIDTH_A", "18")) == 36:
                pin = "DIA0"
            return self.setup(block_ram_variant(info), pin, "CLK" + block_ram_side(pin))
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if info["parameters"].get("MODE", "").startswith("IDDR"):
                return 0.0
            if port.startswith("TSDATA"):
                return self.setup("IOLOGIC:MODE=TSREG", "TSDATA0", "CLK")
            return self.setup("IOLOGIC:MODE=OREG", "TXDATA0" if port.startswith("TXDATA") else port, "CLK")
        fail(f"no setup figure for {kind} {cell}")

    def logic(self, netlist, cell, source, target):
        info = netlist.cells[cell]
        kind = info["type"]
        if kind == "TRELLIS_RAMW":
            return (0.0, 0.0)
        mode = info.get("parameters", {}).get("MODE", "LOGIC")
        if mode == "CCU2":
            if source == "FCI":
                if target == "FCO":
                    return self.path("SCCU2C", "FCI", "FCO")
                return (self.path("SCCU2C", "FCI", "F0")[0], self.path("SCCU2C", "FCI", "F1")[1])
            if target == "FCO":
                return self.path("SCCU2C", "A0", "FCO")
            return self.path("SCCU2C", "A0", "F0")
        if mode == "DPRAM":
            return self.path("SDPRAME", "RAD0", "F0")
        if target == "OFX":
            if source in ("FXA", "FXB"):
                return self.path("SLOGICB", source, "OFX1")
            if source == "M":
                return self.path("SLOGICB", "M0", "OFX0")
            return self.path("SLOGICB", "A0", "OFX0")
        return self.path("SLOGICB", "A0", "F0")

    # interconnect, with the pip classes of the Trellis timing fit

    def pip_class(self, source, sink, offset):
        if "FCO" in source or "FCI" in sink:
            return "zero"
        if "F5" in source or "FX" in source or "FXA" in sink or "FXB" in sink:
            return "zero"
        if "JCLK" in source:
            source = source.replace("JCLK", "CLK")
        if denormal(source) or denormal(sink):
            return None
        if source.endswith("_SLICE") or source.startswith("MUX") or sink.endswith("_SLICE"):
            return "slice_internal"
        if source.endswith("_EBR") or sink.endswith("_EBR"):
            return "ebr_internal"
        if self.LANE_INPUT.match(sink):
            if self.LANE_OUTPUT.match(source):
                return f"{source[:-1].lower()}_to_{sink[:-1].lower()}"
            if span(source):
                return f"{span(source)}_to_{sink[:-1].lower()}{offset}"
            if "HPBX" in source:
                return "global_to_" + sink[:-1].lower()
            return None
        if span(sink):
            if self.LANE_OUTPUT.match(source):
                return f"{source[:-1].lower()}_to_{span(sink)}{offset}"
            if span(source):
                return f"{span(source)}_to_{span(sink)}{offset}"
            if "HPBX" in source:
                return "global_to_" + span(sink)
            return None
        if source.startswith("LSR") and sink.startswith("MUXLSR"):
            return "lsr_to_muxlsr"
        return None

    def pip_delay(self, name, fanout):
        klass = name
        if klass == "zero":
            return (0.0, 0.0)
        if klass not in self.interconnect:
            # nextpnr gives every pip outside the fitted classes 50 ps
            self.unknown_classes[klass] += 1
            return (0.05, 0.05)
        entry = self.interconnect[klass]
        return (ns(entry["delay"][0] * 1.1 + fanout * entry["fanout"][0]),
                ns(entry["delay"][2] * 1.1 + fanout * entry["fanout"][2]))


def denormal(wire):
    if wire[:3] in ("H06", "V06") and not wire.endswith("03"):
        return True
    if wire[:3] in ("H02", "V02") and not wire.endswith("01"):
        return True
    return False


def span(wire):
    if wire[:1] in ("H", "V") and wire[1:3].isdigit():
        return "span" + wire[2] + wire[0].lower() + wire[3].lower()
    return None


def offset_name(source, sink):
    text = ""
    if sink[1] < source[1]:
        text += f"n{source[1] - sink[1]}"
    elif sink[1] > source[1]:
        text += f"s{sink[1] - source[1]}"
    if sink[0] < source[0]:
        text += f"w{source[0] - sink[0]}"
    elif sink[0] > source[0]:
        text += f"e{sink[0] - source[0]}"
    return "_" + text if text else ""


def block_ram_side(port):
    match = DP16KD_PORT.match(port)
    return match.group(2) or match.group(4) or match.group(5)


def block_ram_variant(info):
    parameters = info.get("parameters", {})
    return "DP16KD:REGMODE_A={},REGMODE_B={}".format(parameters.get("REGMODE_A", "NOREG"),
                                                      parameters.get("REGMODE_B", "NOREG"))


class Routes:
    """Routed delay from a net's driver to each of its sinks, from the pips of the ROUTING attribute."""

    def __init__(self, netlist, trellis):
        self.netlist = netlist
        self.trellis = trellis
        self.trees = {}
        self.pips = {}
        self.approximate = 0

    def tree_pips(self, bit):
        self.tree(bit)
        return self.pips[bit]

    def tree(self, bit):
        if bit in self.trees:
            return self.trees[bit]
        routing = self.netlist.routing.get(bit, "").strip()
        if not routing:
            fail(f"net {self.netlist.name(bit)} carries no routing")
        parts = routing.split(";")
        if len(parts) % 3 != 0:
            fail(f"net {self.netlist.name(bit)}: ROUTING is not a list of wire, pip and strength")
        uphill = {}
        fanout = Counter()
        for index in range(0, len(parts), 3):
            pip = parts[index + 1]
            if not pip:
                continue
            match = Trellis.PIP.match(pip)
            if not match:
                fail(f"net {self.netlist.name(bit)}: pip {pip!r} not understood")
            x, y = int(match.group(1)), int(match.group(2))
            source = (x + int(match.group(3)), y + int(match.group(4)), match.group(5))
            sink = (x + int(match.group(6)), y + int(match.group(7)), match.group(8))
            uphill[sink] = source
            fanout[source] += 1
        leaves = [wire for wire in uphill if wire not in fanout]
        self.pips[bit] = [(source, sink) for sink, source in uphill.items()]
        delays = {}
        for leaf in leaves:
            low = high = 0.0
            wire = leaf
            steps = 0
            while wire in uphill:
                source = uphill[wire]
                klass = self.trellis.pip_class(source[2], wire[2], offset_name(source, wire))
                fast, slow = self.trellis.pip_delay(klass, fanout[source])
                low, high = low + fast, high + slow
                wire = source
                steps += 1
                if steps > 10000:
                    fail(f"net {self.netlist.name(bit)}: routing loops")
            delays[leaf] = (low, high)
        self.trees[bit] = delays
        return delays

    def delay(self, bit, cell, port):
        leaves = self.tree(bit)
        if not leaves:
            return (0.0, 0.0)
        bel = self.netlist.bel(cell)
        match = re.match(r"^X(\d+)/Y(\d+)/(\S+)$", bel or "")
        if not match:
            fail(f"cell {cell} is not placed")
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        wanted = sink_wires(self.netlist.cells[cell], port, site)
        here = {wire[2]: value for wire, value in leaves.items() if (wire[0], wire[1]) == (x, y)}
        for name in wanted:
            if name in here:
                return here[name]
        candidates = [value for name, value in here.items() if name.lstrip("J").startswith(port)]
        if not candidates:
            candidates = list(here.values()) or list(leaves.values())
        self.approximate += 1
        return (min(value[0] for value in candidates), max(value[1] for value in candidates))


def sink_wires(cell, port, site):
    kind = cell["type"]
    match = re.match(r"^SLICE([A-D])\.(FF|K)([01])$", site)
    if kind in ("TRELLIS_FF", "TRELLIS_COMB") and match:
        slice_index = "ABCD".index(match.group(1))
        lane = 2 * slice_index + int(match.group(3))
        if port in ("CE", "LSR", "CLK", "WRE", "WCK"):
            return [f"{port}{slice_index}_SLICE"]
        return [f"{port}{lane}_SLICE"]
    letter = site[-1]
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return [f"J{port}{letter}_{kind}", f"{port}{letter}_{kind}"]
    if kind == "DP16KD":
        return [f"J{port}_EBR"]
    if kind == "TRELLIS_IO":
        return [f"{port}{letter}_PIO", f"J{port}{letter}_PIO"]
    return [f"J{port}", port]


# delays from a detailed nextpnr timing report

class ReportArrivals:
    def __init__(self, report, path):
        self.arrivals = {}
        entries = report.get("detailed_net_timings")
        if not isinstance(entries, list):
            fail(f"{path} has no detailed_net_timings list")
        for entry in entries:
            try:
                launch = clock_of_event(entry["event"])
                for endpoint in entry["endpoints"]:
                    key = (endpoint["cell"], endpoint["port"], launch)
                    low, high = float(endpoint["delay"][0]), float(endpoint["delay"][1])
                    old = self.arrivals.get(key)
                    self.arrivals[key] = (low, high) if old is None else (min(old[0], low), max(old[1], high))
            except (KeyError, TypeError, IndexError, ValueError) as error:
                fail(f"{path}: detailed net timing entry not understood ({error}): {str(entry)[:200]}")

    def arrival(self, cell, port, launch):
        return self.arrivals.get((cell, port, launch))


def clock_of_event(event):
    match = re.match(r"^(?:posedge|negedge) (\S+)$", event)
    if event == "<async>":
        return "<async>"
    if not match:
        raise ValueError(f"event {event!r}")
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", match.group(1))


# paths between clocks

class Crossings:
    def __init__(self, netlist, clocks, roles):
        self.netlist = netlist
        self.clocks = clocks
        self.roles = roles
        self.role = {}
        self.launch_clock = {}
        self.capture_points = []
        for name in netlist.cells:
            launch, capture, logic_in, logic_out, asynchronous = roles.of(name)
            self.role[name] = (launch, capture, logic_in, logic_out, asynchronous)
            for port, pin in launch.items():
                clock = clocks.of(name, pin)
                if clock is not None:
                    self.launch_clock[(name, port)] = clock
            for port, pin in capture.items():
                clock = clocks.of(name, pin)
                if clock is not None:
                    self.capture_points.append((name, port, clock, port in asynchronous))
        self.domains = self.propagate()

    def propagate(self):
        netlist = self.netlist
        domains = defaultdict(set)
        work = []

        def add(bit, labels):
            before = len(domains[bit])
            domains[bit] |= labels
            if len(domains[bit]) != before:
                work.append(bit)

        for (cell, port), clock in self.launch_clock.items():
            add(netlist.bit(cell, port), {clock})
        for name, cell in netlist.cells.items():
            if cell["type"] == "TRELLIS_IO":
                bit = netlist.bit(name, "O")
                if bit is not None:
                    add(bit, {"<pin>"})
            elif cell["type"] == "EHXPLLL":
                bit = netlist.bit(name, "LOCK")
                if bit is not None:
                    add(bit, {"<lock>"})
        while work:
            bit = work.pop()
            labels = domains[bit]
            for cell, port in netlist.users.get(bit, ()):
                _, _, logic_in, logic_out, _ = self.role[cell]
                if port not in logic_in:
                    continue
                for output in logic_out:
                    target = netlist.bit(cell, output)
                    if target is not None:
                        add(target, labels)
        return domains

    def endpoints(self):
        """Capture inputs reached from another clock: (cell, port, capture clock, launch clock, asynchronous)."""
        found = []
        for cell, port, clock, asynchronous in self.capture_points:
            bit = self.netlist.bit(cell, port)
            for launch in sorted(self.domains.get(bit, ())):
                if launch != clock and launch not in SPECIAL_SOURCES:
                    found.append((cell, port, clock, launch, asynchronous))
        return found

    def sources(self, cell, port, launch, routes, trellis):
        """Registers of the launch clock behind one capture input, with their arrival (min, max) and logic depth."""
        netlist = self.netlist
        memo = {}
        visiting = set()
        found = {}

        def tail(bit):
            # (min, max, logic levels) from the output driving bit to the endpoint
            if bit in memo:
                return memo[bit]
            if bit in visiting:
                fail(f"logic loop through {netlist.name(bit)}")
            visiting.add(bit)
            result = None
            for sink, sink_port in netlist.users.get(bit, ()):
                if (sink, sink_port) == (cell, port):
                    route = routes.delay(bit, sink, sink_port)
                    candidate = (route[0], route[1], 0)
                elif sink in cone and sink_port in self.role[sink][2]:
                    candidate = None
                    for output in self.role[sink][3]:
                        target = netlist.bit(sink, output)
                        if target is None or target not in reach:
                            continue
                        below = tail(target)
                        if below is None:
                            continue
                        step = trellis.logic(netlist, sink, sink_port, output)
                        route = routes.delay(bit, sink, sink_port)
                        value = (route[0] + step[0] + below[0], route[1] + step[1] + below[1], below[2] + 1)
                        candidate = value if candidate is None else merge(candidate, value)
                else:
                    continue
                if candidate is not None:
                    result = candidate if result is None else merge(result, candidate)
            visiting.discard(bit)
            memo[bit] = result
            return result

        # the backward cone of the endpoint that carries the launch clock
        reach = set()
        cone = set()
        stack = [netlist.bit(cell, port)]
        while stack:
            bit = stack.pop()
            if bit in reach or launch not in self.domains.get(bit, ()):
                continue
            reach.add(bit)
            driver = netlist.driver.get(bit)
            if driver is None:
                continue
            source_cell, source_port = driver
            if (source_cell, source_port) in self.launch_clock:
                if self.launch_clock[(source_cell, source_port)] == launch:
                    found[(source_cell, source_port)] = bit
                if source_port not in self.role[source_cell][3]:
                    continue
            if source_port in self.role[source_cell][3]:
                cone.add(source_cell)
                for input_port in self.role[source_cell][2]:
                    input_bit = netlist.bit(source_cell, input_port)
                    if input_bit is not None:
                        stack.append(input_bit)

        sources = []
        for (source_cell, source_port), bit in sorted(found.items()):
            value = tail(bit)
            if value is None:
                continue
            start = trellis.launch(netlist, source_cell, source_port)
            sources.append((source_cell, source_port, start[0] + value[0], start[1] + value[1], value[2]))
        return sources


def merge(first, second):
    return (min(first[0], second[0]), max(first[1], second[1]), max(first[2], second[2]))


# checking against the table

def matches(patterns, name):
    # only * is a wildcard; brackets are part of the names
    for pattern in patterns.split("|"):
        expression = re.escape(pattern.strip()).replace(r"\*", ".*")
        if re.fullmatch(expression, name):
            return True
    return False


def bound_text(entry, source_period, destination_period):
    bound = entry["bound"]
    if bound == "skew":
        return source_period, f"skew below {source_period:.2f} ns (one source period)"
    if bound == "settled":
        return 2 * destination_period, f"below {2 * destination_period:.2f} ns (two destination periods)"
    if bound == "period":
        return destination_period, f"below {destination_period:.2f} ns (one destination period)"
    if bound == "unsafe":
        return None, "none holds: several bits change at once"
    if bound == "tolerated":
        return None, "none holds, the reader tolerates a one-cycle wrong sample"
    return None, "none (asynchronous assertion, synchronized release)"


def evaluate(arguments):
    periods = read_frequencies(arguments.lpf)
    table = read_table(arguments.table)
    instances = [instance for entry in table for instance in expand(entry)]
    netlist = Netlist(arguments.routed)
    clocks = Clocks(netlist, periods)
    crossings = Crossings(netlist, clocks, Roles(netlist))

    trellis = Trellis(find_trellis(arguments.trellis))
    routes = Routes(netlist, trellis)
    report_arrivals = None
    report = None
    source_of_delays = "Trellis timing data (pip classes of the routed nets, cell figures of speed grade 8)"
    if arguments.report:
        report = read_json(arguments.report, "timing report")
    if report is not None and arguments.delays != "trellis":
        if "detailed_net_timings" in report:
            report_arrivals = ReportArrivals(report, arguments.report)
            source_of_delays = "detailed timing report (nextpnr arrival at each endpoint)"
        elif arguments.delays == "report":
            fail(f"{arguments.report} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    elif arguments.delays == "report":
        fail("--delays report needs --report")

    groups = defaultdict(list)
    unmatched = []
    ambiguous = []
    missing_arrivals = 0
    endpoints = crossings.endpoints()
    for cell, port, capture, launch, asynchronous in endpoints:
        for source_cell, source_port, low, high, levels in crossings.sources(cell, port, launch, routes, trellis):
            setup = 0.0 if asynchronous else trellis.setup_of(netlist, cell, port)
            delay_low, delay_high, origin_of_delay = low, high, "Trellis"
            if report_arrivals is not None:
                arrival = report_arrivals.arrival(cell, port, launch)
                if arrival is None:
                    missing_arrivals += 1
                else:
                    delay_low, delay_high = arrival
                    origin_of_delay = "report"
            path = dict(source=source_cell, destination=cell, port=port, launch=launch, capture=capture,
                        asynchronous=asynchronous, low=delay_low, high=delay_high, setup=setup, levels=levels,
                        trellis_low=low, trellis_high=high, origin=origin_of_delay)
            hits = []
            for index, (entry, label, origin, target, source_pattern, destination_pattern) in enumerate(instances):
                if origin != launch or target != capture:
                    continue
                if (entry["synchronizer"] == "reset") != asynchronous:
                    continue
                if matches(source_pattern, source_cell) and matches(destination_pattern, cell):
                    hits.append(index)
            if not hits:
                unmatched.append(path)
            elif len(hits) > 1:
                ambiguous.append((path, hits))
            else:
                groups[hits[0]].append(path)
    worst_paths = compare_worst_paths(report, arguments.report, crossings, routes, trellis) if report else []
    return dict(periods=periods, table=table, instances=instances, netlist=netlist, clocks=clocks,
                crossings=crossings, groups=groups, unmatched=unmatched, ambiguous=ambiguous,
                endpoints=endpoints, source_of_delays=source_of_delays, routes=routes, trellis=trellis,
                missing_arrivals=missing_arrivals, report_arrivals=report_arrivals, worst_paths=worst_paths)


def compare_worst_paths(report, path, crossings, routes, trellis):
    """nextpnr's worst path of each clock pair against the Trellis estimate of the same path."""
    compared = []
    entries = report.get("critical_paths")
    if not isinstance(entries, list):
        fail(f"{path} has no critical_paths list")
    for entry in entries:
        try:
            if "<async>" in (entry["from"], entry["to"]):
                continue
            launch, capture = clock_of_event(entry["from"]), clock_of_event(entry["to"])
            if launch == capture:
                continue
            steps = entry["path"]
            arrival = sum(float(step["delay"]) for step in steps if step["type"] != "setup")
            source = steps[0]["from"]["cell"]
            cell, port = steps[-1]["to"]["cell"], steps[-1]["to"]["port"]
        except (KeyError, TypeError, IndexError, ValueError) as error:
            fail(f"{path}: critical path entry not understood ({error})")
        if cell not in crossings.netlist.cells or source not in crossings.netlist.cells:
            fail(f"{path} names cells the netlist does not hold ({source}, {cell}); report and netlist differ")
        estimates = [high for name, _, _, high, _ in crossings.sources(cell, port, launch, routes, trellis)
                     if name == source]
        if not estimates:
            fail(f"{path}: the path {source} -> {cell}.{port} is not found in the netlist")
        compared.append((launch, capture, arrival, max(estimates)))
    return compared


def check(arguments):
    result = evaluate(arguments)
    periods = result["periods"]
    failures = []

    for problem in result["clocks"].problems:
        failures.append(problem)

    print(f"netlist: {arguments.routed}")
    print(f"delays: {result['source_of_delays']}")
    if result["missing_arrivals"]:
        # nextpnr starts no path at a LUT RAM's write clock, so those reads are timed from the Trellis data
        print(f"delays: {result['missing_arrivals']} path(s) not named by the report, taken from the Trellis data")
    print(f"clocks: " + ", ".join(f"{name} {1000.0 / periods[name]:.2f} MHz"
                                  for name in sorted(result["clocks"].seen)))
    print()
    header = (f"{'row':>3} {'from':18} {'to':18} {'index':5} {'paths':>5} {'min ns':>7} {'max ns':>7} "
              f"{'skew ns':>7} {'logic':>5} {'delays':8} bound")
    print(header)
    for index, (entry, label, origin, target, _, _) in enumerate(result["instances"]):
        paths = result["groups"].get(index, [])
        source_period = periods.get(origin)
        destination_period = periods.get(target)
        if source_period is None or destination_period is None:
            failures.append(f"row {entry['row']}: clock {origin} or {target} has no FREQUENCY")
            continue
        limit, text = bound_text(entry, source_period, destination_period)
        if not paths:
            status = "no path" if entry["expect"] == "none" else "MISSING"
            if entry["expect"] == "paths":
                failures.append(f"row {entry['row']} {label}: {entry['signal']} has no path in the netlist")
            print(f"{entry['row']:>3} {origin:18} {target:18} {label:5} {0:>5} {'-':>7} {'-':>7} {'-':>7} {'-':>5} "
                  f"{'-':8} {status}")
            continue
        if entry["expect"] == "none":
            failures.append(f"row {entry['row']} {label}: {entry['signal']} expects no fabric path but has {len(paths)}")
        low = min(path["low"] for path in paths)
        high = max(path["high"] for path in paths)
        worst = max(path["high"] + path["setup"] for path in paths)
        skew = high - low
        levels = max(path["levels"] for path in paths)
        verdict = "ok"
        if entry["bound"] == "unsafe":
            verdict = "UNSAFE"
            failures.append(f"row {entry['row']} {label}: {entry['signal']}: the pointer moves by more than one "
                            f"step, so a sample taken while its bits change decodes to a value never written")
        if entry["bound"] == "tolerated":
            verdict = "tolerated"
        if limit is not None:
            measured = skew if entry["bound"] == "skew" else worst
            if measured > limit:
                verdict = f"VIOLATED ({measured:.2f} ns)"
                failures.append(f"row {entry['row']} {label}: {entry['signal']}: {measured:.2f} ns against {text}")
        if levels and not KINDS[entry["synchronizer"]][1]:
            verdict = "LOGIC BEFORE SYNCHRONIZER"
            failures.append(f"row {entry['row']} {label}: {entry['signal']}: {levels} logic level(s) before a "
                            f"{entry['synchronizer']} synchronizer")
        origins = sorted(set(path["origin"] for path in paths))
        print(f"{entry['row']:>3} {origin:18} {target:18} {label:5} {len(paths):>5} {low:7.2f} {high:7.2f} "
              f"{skew:7.2f} {levels:>5} {'+'.join(origins):8} {text}: {verdict}")

    for path in result["unmatched"]:
        failures.append(f"crossing not in the table: {path['source']} ({path['launch']}) -> "
                        f"{path['destination']}.{path['port']} ({path['capture']})"
                        + (" asynchronous reset" if path["asynchronous"] else ""))
    for path, hits in result["ambiguous"]:
        rows = ", ".join(str(result["instances"][hit][0]["row"]) for hit in hits)
        failures.append(f"crossing {path['source']} -> {path['destination']}.{path['port']} matches rows {rows}")

    if result["report_arrivals"] is not None:
        compared = [path for paths in result["groups"].values() for path in paths]
        compared = [path for path in compared + result["unmatched"] if path["origin"] == "report"]
        if compared:
            latest = max(abs(path["high"] - path["trellis_high"]) for path in compared)
            earliest = max(abs(path["low"] - path["trellis_low"]) for path in compared)
            print(f"Trellis estimate against the report over {len(compared)} path(s): latest arrival within "
                  f"{latest:.3f} ns, earliest within {earliest:.3f} ns")

    if result["worst_paths"]:
        difference = max(abs(nextpnr - estimate) for _, _, nextpnr, estimate in result["worst_paths"])
        print(f"Trellis estimate against nextpnr's worst path of {len(result['worst_paths'])} clock pair(s): "
              f"within {difference:.3f} ns")
        if difference > MODEL_TOLERANCE:
            failures.append(f"the Trellis estimate differs from nextpnr's worst cross-clock path by "
                            f"{difference:.3f} ns, more than {MODEL_TOLERANCE} ns")

    unknown = result["trellis"].unknown_classes
    approximate = result["routes"].approximate
    print()
    total = sum(len(paths) for paths in result["groups"].values())
    print(f"{len(result['endpoints'])} endpoint(s) reached from another clock, {total} path(s) in the table, "
          f"{len(result['unmatched'])} not in the table, {len(result['ambiguous'])} in more than one row")
    print(f"routing: {sum(unknown.values())} pip(s) outside the fitted classes at 50 ps, "
          f"{approximate} sink(s) matched by tile only")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"crossings: {'FAIL' if failures else 'pass'}, {len(failures)} failure(s)")
    return 1 if failures else 0


# the specification table

def render_table(table):
    names = {"clock_core": "``clock_core``", "clock_sdram": "``clock_sdram``", "clock_tx": "``clock_tx``",
             "clock_reference": "``clock_reference``"}

    def clock(text):
        if text in names:
            return names[text]
        match = re.match(r"^rgmii\{p\}_rx_clock$", text)
        if match:
            return "receive *p*"
        fail(f"crossing table names a clock the specification table cannot show: {text}")

    def synchronizer(entry):
        return {"two-flop": "two-flop", "two-flop after logic": "two-flop, fed through logic",
                "gray": "Gray-coded pointer, two-flop", "handshake data": "handshake, data held",
                "gray, moves by a frame": "Gray-coded pointer, two-flop, moving by a whole frame at a commit",
                "gray, moves by a frame, tolerated": "Gray-coded pointer, two-flop, moving by a whole frame at "
                                                     "a commit",
                "memory": "RAM read behind the synchronized pointer",
                "reset": "reset synchronizer"}[entry["synchronizer"]]

    def bound(entry):
        return {"skew": "skew between bits below one source period",
                "settled": "settled within two destination periods",
                "period": "delay below one destination period",
                "none": "none, asynchronous assertion",
                "unsafe": "none holds, several bits change at once",
                "tolerated": "none holds, a one-cycle wrong sample is tolerated"}[entry["bound"]]

    lines = [".. list-table:: Clock crossings", "   :header-rows: 1", "   :widths: 13 13 34 20 20", "",
             "   * - from", "     - to", "     - signal", "     - synchronizer", "     - bound"]
    for entry in table:
        signal = entry["signal"]
        lines += [f"   * - {clock(entry['from'])}", f"     - {clock(entry['to'])}", f"     - {signal}",
                  f"     - {synchronizer(entry)}", f"     - {bound(entry)}"]
    return "\n".join(lines) + "\n"


def table_command(arguments):
    table = read_table(arguments.table)
    text = render_table(table)
    if arguments.spec is None:
        sys.stdout.write(text)
        return 0
    try:
        with open(arguments.spec) as handle:
            spec = handle.read()
    except OSError as error:
        fail(f"specification {arguments.spec}: {error}")
    match = re.search(r"\.\. list-table:: Clock crossings\n.*?(?=\n\S|\Z)", spec, re.S)
    if not match:
        fail(f"{arguments.spec} has no 'Clock crossings' list-table")
    if match.group(0).rstrip("\n") + "\n" != text:
        print(f"{arguments.spec}: the Clock crossings table differs from {arguments.table}; "
              f"regenerate it with tools/check_crossings.py table")
        return 1
    print(f"{arguments.spec}: the Clock crossings table matches {arguments.table}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE)
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("check", help="check a routed netlist")
    run.add_argument("routed", help="nextpnr --write JSON")
    run.add_argument("--report", help="nextpnr --report JSON; its detailed_net_timings are used when present")
    run.add_argument("--delays", choices=("auto", "report", "trellis"), default="auto")
    run.add_argument("--lpf", default=LPF)
    run.add_argument("--trellis", help="Trellis database folder")
    show = sub.add_parser("table", help="print the specification table, or compare it with --spec")
    show.add_argument("--spec", nargs="?", const=SPEC)
    arguments = parser.parse_args()
    try:
        if arguments.command == "table":
            sys.exit(table_command(arguments))
        sys.exit(check(arguments))
    except RecursionError:
        fail("logic cone too deep")


if __name__ == "__main__":
    main()
