#!/usr/bin/env python3
"""Checks that every signal between a cache bank and the central units runs from register to register."""
import argparse
import json
import re
import signal
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETLIST = "build/synth/embothrium_top.json"
TOP = "embothrium_top"
TIME_LIMIT = 900
TOOL = "boundary check"

# units of each side by instance path or top-level register, {c} for the channel
BANK_UNITS = [
    "channel[{c}].bank",
    "channel[{c}].queues",
    "channel[{c}].verdict_link",
    "channel[{c}].command_sender",
    "channel[{c}].write_sender",
    "channel[{c}].read_receiver",
    "channel[{c}].bank_timeout",
    "channel[{c}].bank_policy_evict",
    "channel[{c}].bank_bypass_drop",
    "channel[{c}].bank_scan_interval",
    "channel[{c}].bank_tick",
    "channel[{c}].channel_ready_seen",
]
CENTRAL_UNITS = [
    "crossbar",
    "merge",
    "registers",
    "statistics",
    "channel[{c}].io.memory",
    "channel[{c}].command_receiver",
    "channel[{c}].write_receiver",
    "channel[{c}].read_sender",
    "channel[{c}].channel_ready_sent",
    "channel_reset[{c}].core_side",
    "reset_crossbar",
    "reset_merge",
    "reset_statistics",
    "reset_shared",
    "enable_previous",
    "bank_tracking_seen",
    "bank_clearing_seen",
    "event_expired_seen",
    "event_evicted_seen",
    "event_takeover_seen",
    "core_pending_level",
    "queue_pending_seen",
    "clear_pulse",
    "table_bits_held",
]

# Top-level vectors with a slice per channel, as name, bits per channel and
# side. The copies of the clear pulse and of the table size belong to the
# bank they feed, like the reset copy.
CHANNEL_VECTORS = [
    ("reset_bank", 1, "bank"),
    ("clear_start", 4, "bank"),
    ("bank_table_bits", 5, "bank"),
    ("queue_pending", 1, "bank"),
    ("reset_channel", 1, "central"),
]

# Pins that take no part in the rule. Clock pins are fed by the global
# clock network, and the read address of a LUT RAM is a combinational path
# through the RAM, so it is followed like a LUT input.
CLOCK_PINS = {"CLK", "WCK", "SCLK", "CLKA", "CLKB", "CLKI", "CLKFB"}
LOGIC = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_"}
MEMORY_READ = {"TRELLIS_DPR16X4": ({"RAD"}, {"DO"})}
ENDPOINTS = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4", "IDDRX1F", "ODDRX1F",
             "EHXPLLL", "DCCA", "TRELLIS_IO"}
IGNORED = {"$scopeinfo"}

SCOPE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?")
LOCAL_NAME = re.compile(r"[A-Za-z_][^\s]*")
SOURCE = re.compile(r"([^:]+):(\d+)\.\d+-(\d+)\.\d+")


class Failure(Exception):
    pass


def time_out(number, frame):
    raise Failure("time limit reached")


def source_stamp(tree):
    command = "cat flow/synthesize.sh rtl/*.v | sha256sum | cut -c1-16"
    try:
        result = subprocess.run(["bash", "-o", "pipefail", "-c", command], cwd=tree,
                                capture_output=True, text=True)
    except OSError as error:
        raise Failure(f"cannot hash the sources in {tree}: {error}")
    if result.returncode != 0 or not re.fullmatch(r"[0-9a-f]{16}\n", result.stdout):
        raise Failure(f"cannot hash the sources in {tree}: {result.stderr.strip()}")
    return result.stdout.strip()


def within(name, unit):
    return name == unit or name.startswith(unit + ".") or name.startswith(unit + "[")


def source_lines(item):
    # (file, first line) of each source position outside the yosys library
    found = []
    for part in item.get("attributes", {}).get("src", "").split("|"):
        if not part or part.startswith("/"):
            continue
        match = SOURCE.fullmatch(part)
        if not match:
            raise Failure(f"unparsed source position {part}")
        found.append((match.group(1), int(match.group(2))))
    return found


def inside(module, lines):
    return module is not None and any(file == module[0] and module[1] <= line <= module[2]
                                      for file, line in lines)


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise Failure(f"netlist {path}: {error}")
        module = design.get("modules", {}).get(TOP)
        if module is None:
            raise Failure(f"netlist {path} has no module {TOP}")
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.ports = module["ports"]

        # instance tree, with the file and lines of each instance's module
        self.scopes = {"": self.module_lines(module.get("attributes", {}).get("src", ""), TOP)}
        for name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo":
                self.scopes[name] = self.module_lines(cell["attributes"].get("module_src", ""), name)
        self.channels = sorted({int(match) for name in self.scopes
                                for match in re.findall(r"^channel\[(\d+)\]\.", name)})
        if not self.channels:
            raise Failure("no channel[c] instances in the netlist")
        self.generate = {name.split(".")[0] for name in self.scopes if "." in name}

        # Names of every bit that come from the sources. Names that yosys
        # made up from a neighbouring cell are left out, because they can
        # carry the name of a unit on the other side.
        self.aliases = defaultdict(list)
        for name, net in self.nets.items():
            if net.get("hide_name"):
                continue
            hdlname = net.get("attributes", {}).get("hdlname")
            if not hdlname and not inside(self.scopes[""], source_lines(net)):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                number = offset + (width - 1 - index if net.get("upto") else index)
                if hdlname:
                    scope = ".".join(hdlname.split(" ")[:-1])
                    self.aliases[bit].append((scope, name))
                else:
                    self.aliases[bit].append(("", name + (f"[{number}]" if width > 1 else "")))

        # drivers and loads
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind not in LOGIC and kind not in ENDPOINTS:
                raise Failure(f"cell {name} of unknown type {kind}")
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise Failure(f"bit {bit} driven by {self.driver[bit][0]} and {name}")
                        self.driver[bit] = (name, pin)
                    elif direction == "input":
                        self.loads[bit].append((name, pin))
        self.inputs = set()
        for port in self.ports.values():
            if port["direction"] in ("input", "inout"):
                self.inputs.update(bit for bit in port["bits"] if isinstance(bit, int))

    @staticmethod
    def module_lines(source, name):
        match = SOURCE.fullmatch(source)
        if not match:
            raise Failure(f"no source lines for the module of {name or TOP}: {source!r}")
        return match.group(1), int(match.group(2)), int(match.group(3))


class Sides:
    def __init__(self, netlist):
        self.units = []
        for template in BANK_UNITS:
            for channel in netlist.channels:
                self.units.append((template.format(c=channel), f"bank {channel}"))
        for template in CENTRAL_UNITS:
            for channel in netlist.channels:
                self.units.append((template.format(c=channel), "central"))
        self.units = list(dict.fromkeys(self.units))
        self.cache = {}

    def of_name(self, name):
        if name in self.cache:
            return self.cache[name]
        side = None
        for unit, label in self.units:
            if within(name, unit):
                side = label
                break
        match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
        if side is None and match:
            for vector, width, label in CHANNEL_VECTORS:
                if match.group(1) == vector:
                    channel = int(match.group(2)) // width
                    side = f"bank {channel}" if label == "bank" else label
        self.cache[name] = side
        return side


def scope_of(netlist, name):
    position = len(name)
    while position > 0:
        position = name.rfind(".", 0, position)
        if position <= 0:
            break
        if name[:position] in netlist.scopes:
            return name[:position]
    return ""


def parse_name(netlist, name):
    scope = scope_of(netlist, name)
    local = name[len(scope) + 1:] if scope else name
    if not LOCAL_NAME.fullmatch(local):
        return None
    if not scope:
        head = local.split(".")[0]
        if "." in local and head not in netlist.generate:
            return None
        if not SCOPE_NAME.match(head):
            return None
    return scope, local


# The unit of a register or memory comes from its source file, checked
# against the instances named on its outputs. Cell names are not trusted,
# because yosys names a cell after one of the wires it drives, and that wire
# may belong to the unit on the other side of a port.
class Owners:
    def __init__(self, netlist, sides):
        self.label = {}
        self.unit = {}
        self.by_name = 0
        self.misnamed = []
        self.unparsed = []
        self.unresolved = []
        self.merged = []

        for name, cell in netlist.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            parsed = parse_name(netlist, name)
            if parsed is None:
                self.unparsed.append(name)
                continue
            if kind in LOGIC:
                continue
            scope, local = parsed
            outputs = [bit for pin, bits in cell["connections"].items()
                       if cell["port_directions"].get(pin) == "output"
                       for bit in bits if isinstance(bit, int)]
            inputs = [bit for pin, bits in cell["connections"].items()
                      if cell["port_directions"].get(pin) == "input" and pin not in CLOCK_PINS
                      for bit in bits if isinstance(bit, int)]
            named = [alias_scope for bit in outputs for alias_scope, alias in netlist.aliases[bit]]
            fallback = [alias_scope for bit in inputs for alias_scope, alias in netlist.aliases[bit]]
            if kind == "TRELLIS_IO":
                self.unit[name] = "<pin>"
                self.label[name] = "pin"
                continue
            lines = source_lines(cell)
            if not lines:
                # memories and recoded state machines keep no source line, so
                # the unit in their name is taken
                module = netlist.scopes[scope]
                lines = [(module[0], module[1])]
                self.by_name += 1
            matching = [candidate for candidate in dict.fromkeys([scope] + named)
                        if inside(netlist.scopes.get(candidate), lines)]
            if not matching:
                matching = [candidate for candidate in dict.fromkeys(fallback)
                            if inside(netlist.scopes.get(candidate), lines)]
            if not matching:
                self.unresolved.append(f"{name} ({', '.join(f'{file}:{line}' for file, line in lines)})")
                continue
            owner = matching[0]

            if owner:
                # the copies of one unit on several sides, merged by synthesis
                found = {sides.of_name(candidate) for candidate in matching}
            else:
                # a top-level register takes the side of its own wire
                tops = [alias for bit in outputs for alias_scope, alias in netlist.aliases[bit] if not alias_scope]
                found = {sides.of_name(alias) for alias in tops} - {None} or {None}
                owner = next((alias for alias in tops if sides.of_name(alias)), tops[0] if tops else local)
            if len(found) > 1:
                # kept under the side of the copy whose name it carries, so the
                # paths to the other copies' consumers show as crossings
                self.merged.append((name, sorted(label if label else "no group" for label in found)))
                label = sides.of_name(owner)
            else:
                label = found.pop()
            self.unit[name] = owner
            self.label[name] = label if label else f"other {owner}"
            if owner != scope and owner and scope and sides.of_name(scope) != sides.of_name(owner):
                self.misnamed.append((name, owner))


def is_bank(label):
    return label.startswith("bank ")


def crossing(labels):
    banks = {label for label in labels if is_bank(label)}
    return bool(banks) and (len(banks) > 1 or "central" in labels)


def stray(labels):
    if not any(is_bank(label) for label in labels):
        return set()
    return {label for label in labels if label.startswith("other ") or label in ("pin", "undriven")}


# logic between registers, with the sides that reach every bit
class Cones:
    def __init__(self, netlist, sides, owners):
        self.netlist = netlist
        self.sides = sides
        self.owners = owners
        self.reach = {}
        self.evidence_cache = {}

    def through(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return None
        name, pin = driver
        cell = self.netlist.cells[name]
        kind = cell["type"]
        if kind in LOGIC:
            pins = [pin_name for pin_name, direction in cell["port_directions"].items() if direction == "input"]
        elif kind in MEMORY_READ and pin in MEMORY_READ[kind][1]:
            pins = sorted(MEMORY_READ[kind][0])
        else:
            return None
        return name, [item for pin_name in pins for item in cell["connections"].get(pin_name, [])
                      if isinstance(item, int)]

    def launch(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return "pin" if bit in self.netlist.inputs else "undriven"
        name = driver[0]
        if name not in self.owners.label:
            raise Failure(f"no side for {name}")
        return self.owners.label[name]

    def evidence(self, bit):
        # A logic output named inside the units of one side only is logic of
        # that side. A net named on two sides is a port between them and
        # tells nothing about where its driver sits, and a register's own
        # output is never asked, because it may feed the far side and its
        # own logic at once.
        if bit not in self.evidence_cache:
            found = set()
            for scope, alias in self.netlist.aliases[bit]:
                if scope:
                    label = self.sides.of_name(scope)
                    found.add(label if label else f"other {scope}")
            self.evidence_cache[bit] = frozenset(found) if len(found) == 1 else frozenset()
        return self.evidence_cache[bit]

    def sides_of(self, start):
        if start in self.reach:
            return self.reach[start]
        stack = [(start, False)]
        active = set()
        while stack:
            bit, done = stack.pop()
            if bit in self.reach:
                continue
            step = self.through(bit)
            if step is None:
                self.reach[bit] = frozenset([self.launch(bit)])
                continue
            name, inputs = step
            if done:
                active.discard(bit)
                labels = set(self.evidence(bit))
                for item in inputs:
                    labels |= self.reach[item]
                if self.netlist.cells[name]["type"] in MEMORY_READ:
                    labels.add(self.launch(bit))
                self.reach[bit] = frozenset(labels)
                continue
            if bit in active:
                raise Failure(f"logic loop through {name}")
            active.add(bit)
            stack.append((bit, True))
            for item in inputs:
                if item not in self.reach:
                    if item in active:
                        raise Failure(f"logic loop through {name}")
                    stack.append((item, False))
        return self.reach[start]

    def cone(self, start):
        cells = {}
        launches = set()
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            step = self.through(bit)
            if step is None:
                launches.add(bit)
                continue
            name, inputs = step
            cells.setdefault(name, set()).add(bit)
            if self.netlist.cells[name]["type"] in MEMORY_READ:
                launches.add(bit)
            stack.extend(inputs)
        return cells, launches

    def paths(self, start, land_label):
        cells, launches = self.cone(start)
        found = []
        for launch_bit in launches:
            # the logic on the way from this launch to the landing bit
            between = set()
            frontier = [launch_bit]
            reached = {launch_bit}
            while frontier:
                bit = frontier.pop()
                for name, pin in self.netlist.loads.get(bit, []):
                    if name not in cells:
                        continue
                    kind = self.netlist.cells[name]["type"]
                    if kind in MEMORY_READ and pin not in MEMORY_READ[kind][0]:
                        continue
                    between.add(name)
                    for output in cells[name]:
                        if output not in reached:
                            reached.add(output)
                            frontier.append(output)
            driver = self.netlist.driver.get(launch_bit)
            launch_name = driver[0] if driver else f"<{self.launch(launch_bit)}>"
            if driver and self.netlist.cells[driver[0]]["type"] in MEMORY_READ:
                between.add(driver[0])
            labels = {self.launch(launch_bit), land_label}
            for name in between:
                for output in cells.get(name, ()):
                    labels |= self.evidence(output)
            if crossing(labels) or stray(labels):
                found.append((launch_name, sorted(between), labels))
        return found


# CE and LSR land like DI, since a register that drives them directly is a
# register-to-register path as well
def landing_pins(cell):
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) != "input" or pin in CLOCK_PINS:
            continue
        if cell["type"] in MEMORY_READ and pin in MEMORY_READ[cell["type"]][0]:
            continue
        for bit in bits:
            if isinstance(bit, int):
                yield pin, bit


def pin_class(kind, pin):
    if kind == "TRELLIS_FF":
        return pin
    if kind in ("DP16KD", "PDPW16KD", "TRELLIS_DPR16X4"):
        return "RAM"
    return "other"


def describe(labels):
    return ", ".join(sorted(labels))


def check(netlist_path, tree, expected, show, list_links, list_paths):
    stamp_path = netlist_path.parent / "stamp"
    try:
        stamp = stamp_path.read_text().strip()
    except OSError as error:
        raise Failure(f"stamp {stamp_path}: {error}")
    if expected is None:
        expected = source_stamp(tree)
    if stamp != expected:
        raise Failure(f"{netlist_path} is stamped {stamp}, expected {expected} from {tree}")

    netlist = Netlist(netlist_path)
    sides = Sides(netlist)
    owners = Owners(netlist, sides)
    cones = Cones(netlist, sides, owners)
    print(f"{TOOL}: {netlist_path}, stamp {stamp}, channels {', '.join(map(str, netlist.channels))}")

    problems = 0
    for name in owners.unparsed:
        print(f"{TOOL}: FAIL unparsed cell name {name}")
        problems += 1
    for item in owners.unresolved:
        print(f"{TOOL}: FAIL no unit for {item}")
        problems += 1
    if problems:
        print(f"{TOOL}: paths not followed, every register and memory needs a unit first")
        return problems

    # copies that synthesis merged into one register serve more than one side
    merged = defaultdict(list)
    for name, found in owners.merged:
        unit = re.sub(r"\[\d+\]$", "", owners.unit[name])
        merged[(unit, tuple(found))].append(name)
    for (unit, found), names in sorted(merged.items()):
        print(f"{TOOL}: FAIL {len(names)} registers of {unit} are shared by {', '.join(found)}, "
              f"so they cannot sit beside each: {', '.join(sorted(names)[:show])}")
        problems += 1

    sizes = Counter(owners.label.values())
    print(f"{TOOL}: registers and memories by side: "
          + ", ".join(f"{label} {count}" for label, count in sorted(sizes.items())
                      if not label.startswith("other ")) +
          f", other units {sum(count for label, count in sizes.items() if label.startswith('other '))}"
          f" ({owners.by_name} placed by name alone, no source line)")

    links = Counter()
    pairs = Counter()
    offending = {}

    def offend(kind, launch_name, land_name, pin, between, labels):
        entry = offending.setdefault((kind, launch_name, land_name), [set(), set(), set()])
        entry[0].update(between)
        entry[1].add(pin)
        entry[2].update(labels)

    for name in sorted(owners.label):
        cell = netlist.cells[name]
        land_label = owners.label[name]
        for pin, bit in landing_pins(cell):
            if cones.through(bit) is None:
                labels = {cones.launch(bit), land_label}
                source = netlist.driver[bit][0] if bit in netlist.driver else f"<{cones.launch(bit)}>"
                if crossing(labels):
                    links[pin_class(cell["type"], pin)] += 1
                    pairs[(owners.unit.get(source, source), owners.unit[name], pin)] += 1
                if stray(labels):
                    offend("stray", source, name, pin, (), stray(labels))
                continue
            labels = set(cones.sides_of(bit)) | {land_label}
            if not crossing(labels) and not stray(labels):
                continue
            for launch_name, between, path_labels in cones.paths(bit, land_label):
                if crossing(path_labels):
                    offend("logic", launch_name, name, pin, between, path_labels)
                if stray(path_labels):
                    offend("stray", launch_name, name, pin, between, stray(path_labels))

    # a port between two sides driven by logic, wherever that logic sits
    ports = {}
    for bit, (driver_name, pin) in netlist.driver.items():
        if cones.through(bit) is None:
            continue
        scopes = {}
        for scope, alias in netlist.aliases[bit]:
            if scope:
                label = sides.of_name(scope)
                scopes[scope] = label if label else f"other {scope}"
        labels = set(scopes.values())
        if crossing(labels) or stray(labels):
            entry = ports.setdefault(tuple(sorted(scopes)), [set(), set(), labels])
            entry[0].update(alias for scope, alias in netlist.aliases[bit] if scope)
            entry[1].add(driver_name)
    for scopes, (names, drivers, labels) in sorted(ports.items()):
        print(f"{TOOL}: FAIL logic drives a port between {', '.join(scopes)} ({describe(labels)}): "
              f"{len(drivers)} cells")
        for item in sorted(names)[:show]:
            print(f"    net {item}")
        if len(names) > show:
            print(f"    net {len(names) - show} more")
        for item in sorted(drivers)[:show]:
            print(f"    driven by {netlist.cells[item]['type']} {item}")
        if len(drivers) > show:
            print(f"    driven by {len(drivers) - show} more")
        problems += 1

    print(f"{TOOL}: {sum(links.values())} bits cross between a bank and another side from a register to a "
          "register: " + ", ".join(f"{pin} {count}" for pin, count in sorted(links.items())))
    if list_links:
        for (launch_unit, land_unit, pin), count in sorted(pairs.items()):
            print(f"    {launch_unit} to {land_unit}, {pin}: {count}")

    if owners.misnamed:
        print(f"{TOOL}: {len(owners.misnamed)} registers carry the name of a unit on another side, "
              "and follow their source file instead:")
        for name, owner in sorted(owners.misnamed)[:show]:
            print(f"    {name} is in {owner}")
        if len(owners.misnamed) > show:
            print(f"    and {len(owners.misnamed) - show} more")

    # one entry per pair of units
    def unit_of(name):
        return re.sub(r"\[\d+\]$", "", owners.unit.get(name, name))

    grouped = {}
    for (kind, launch_name, land_name), (between, pins, labels) in offending.items():
        entry = grouped.setdefault((kind, unit_of(launch_name), unit_of(land_name)),
                                   [set(), set(), set(), set(), set(), 0])
        entry[0].add(launch_name)
        entry[1].update(between)
        entry[2].add(land_name)
        entry[3].update(pins)
        entry[4].update(labels)
        entry[5] += 1

    def listing(word, names):
        for item in sorted(names)[:show]:
            print(f"    {word} {netlist.cells[item]['type'] if item in netlist.cells else 'port'} {item}")
        if len(names) > show:
            print(f"    {word} {len(names) - show} more")

    for (kind, launch_unit, land_unit), (launches, between, landings, pins, labels, count) in sorted(grouped.items()):
        launch_side = describe({owners.label.get(item, "pin") for item in launches})
        land_side = describe({owners.label[item] for item in landings})
        if kind == "logic":
            print(f"{TOOL}: FAIL logic between {launch_unit} ({launch_side}) and {land_unit} ({land_side}): "
                  f"{count} paths from {len(launches)} registers through {len(between)} cells, crossing "
                  f"{describe(labels)}, into {'/'.join(sorted(pins))} of {len(landings)} registers")
        else:
            print(f"{TOOL}: FAIL {launch_unit} ({launch_side}) to {land_unit} ({land_side}) joins a bank to a unit "
                  f"in no group: {count} paths from {len(launches)} registers through {len(between)} cells into "
                  f"{'/'.join(sorted(pins))} of {len(landings)} registers")
        listing("from", launches)
        listing("through", between)
        listing("into", landings)
        if list_paths:
            for (path_kind, launch_name, land_name), (path_between, path_pins, _) in sorted(offending.items()):
                if (path_kind, unit_of(launch_name), unit_of(land_name)) == (kind, launch_unit, land_unit):
                    print(f"    path {launch_name} > {' > '.join(sorted(path_between))} > "
                          f"{land_name} {'/'.join(sorted(path_pins))}")
        problems += 1
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=str(ROOT / NETLIST),
                        help="yosys JSON netlist, with its stamp beside it")
    parser.add_argument("--tree", default=str(ROOT),
                        help="source tree whose flow/synthesize.sh and rtl/*.v the stamp must match")
    parser.add_argument("--stamp", help="stamp the netlist must carry, instead of the hash of the tree")
    parser.add_argument("--links", action="store_true", help="list the register-to-register bits by unit")
    parser.add_argument("--paths", action="store_true", help="list every offending path with its cells")
    parser.add_argument("--show", type=int, default=8, help="names listed per group")
    parser.add_argument("--limit", type=int, default=TIME_LIMIT, help="time limit in seconds")
    arguments = parser.parse_args()

    signal.signal(signal.SIGALRM, time_out)
    signal.alarm(arguments.limit)
    try:
        problems = check(Path(arguments.netlist), Path(arguments.tree), arguments.stamp, arguments.show,
                         arguments.links, arguments.paths)
    except Failure as error:
        print(f"{TOOL}: FAIL {error}")
        return 1
    if problems:
        print(f"{TOOL}: FAIL, {problems} problems")
        return 1
    print(f"{TOOL}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
