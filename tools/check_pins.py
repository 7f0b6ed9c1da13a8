#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(here)

attribute_values = {
    "IO_TYPE": None,
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "HYSTERESIS": {"ON", "OFF"},
    "OPENDRAIN": {"ON", "OFF"},
    "CLAMP": {"ON", "OFF"},
}
output_only_attributes = {"DRIVE", "SLEWRATE", "OPENDRAIN"}
frequency_units = {"HZ": 1e-6, "KHZ": 1e-3, "MHZ": 1.0}
frequency_tolerance = 1e-5


class CannotRun(Exception):
    pass


def default_iodb(device):
    database = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    return os.path.join(database, "ECP5", device, "iodb.json")


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except FileNotFoundError:
        raise CannotRun("%s not found: %s" % (what, path))
    except (OSError, ValueError) as error:
        raise CannotRun("cannot read %s %s: %s" % (what, path, error))


def bit_range(text):
    if ":" in text:
        high, low = (int(part) for part in text.split(":"))
        return range(low, high + 1)
    return range(int(text), int(text) + 1)


def expand_plan(plan):
    ports = {}
    for entry in plan["ports"]:
        name = entry["name"]
        width = entry.get("width")
        if isinstance(entry["bank"], dict):
            bank_of_bit = {}
            for bank, text in entry["bank"].items():
                for bit in bit_range(text):
                    bank_of_bit[bit] = int(bank)
        else:
            bank_of_bit = {bit: entry["bank"] for bit in range(width or 1)}
        if sorted(bank_of_bit) != list(range(width or 1)):
            raise CannotRun("plan gives banks for the wrong bits of %s" % name)
        for bit in range(width or 1):
            key = "%s[%d]" % (name, bit) if width else name
            ports[key] = {
                "group": name,
                "direction": entry["direction"],
                "bank": bank_of_bit[bit],
                "function": entry.get("function"),
                "frequency": entry.get("frequency"),
            }
    return ports


def package_table(iodb, package):
    if package not in iodb.get("packages", {}):
        raise CannotRun("package %s is not in the database" % package)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, place in iodb["packages"][package].items():
        site = metadata.get((place["row"], place["col"], place["pio"]))
        if site is None:
            raise CannotRun("ball %s has no PIO metadata in the database" % ball)
        balls[ball] = {"bank": site["bank"], "function": site.get("function", "")}
    return balls


def strip_quotes(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


# comments and statements are split the way nextpnr-ecp5 splits them
def parse_lpf(path, errors):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun("cannot read LPF %s: %s" % (path, error))

    statements = []
    pending = ""
    start = 1
    for number, line in enumerate(text.splitlines(), 1):
        line = re.split(r"#|//", line, maxsplit=1)[0]
        if not line.strip():
            continue
        if not pending.strip():
            start = number
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            if statement.strip():
                statements.append((start, statement.split()))
            start = number
    if pending.strip():
        errors.append("%s:%d: statement without a closing semicolon" % (path, start))

    locates, iobufs, frequencies = [], [], []
    for number, words in statements:
        where = "%s:%d" % (path, number)
        verb = words[0]
        if verb == "LOCATE":
            if len(words) != 5 or words[1] != "COMP" or words[3] != "SITE":
                errors.append("%s: expected LOCATE COMP <port> SITE <ball>" % where)
                continue
            locates.append((where, strip_quotes(words[2]), strip_quotes(words[4])))
        elif verb == "IOBUF":
            if len(words) < 4 or words[1] != "PORT":
                errors.append("%s: expected IOBUF PORT <port> <key>=<value> ..." % where)
                continue
            settings = []
            for word in words[3:]:
                if word.count("=") != 1:
                    errors.append("%s: malformed IOBUF setting '%s'" % (where, word))
                    continue
                settings.append(tuple(word.split("=")))
            iobufs.append((where, strip_quotes(words[2]), settings))
        elif verb == "FREQUENCY":
            if len(words) != 5 or words[1] not in ("PORT", "NET"):
                errors.append("%s: expected FREQUENCY PORT|NET <name> <value> <unit>" % where)
                continue
            unit = words[4].upper()
            try:
                value = float(words[3]) * frequency_units[unit]
            except (ValueError, KeyError):
                errors.append("%s: bad frequency '%s %s'" % (where, words[3], words[4]))
                continue
            frequencies.append((where, words[1], strip_quotes(words[2]), value))
        elif verb in ("SYSCONFIG", "BLOCK"):
            pass
        else:
            errors.append("%s: unknown statement '%s'" % (where, verb))
    return locates, iobufs, frequencies


def check_netlist(path, plan, errors):
    netlist = load_json(path, "netlist")
    tops = [module for module in netlist.get("modules", {}).values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise CannotRun("netlist %s has %d top modules" % (path, len(tops)))
    actual = {name: (port["direction"], len(port["bits"])) for name, port in tops[0]["ports"].items()}
    expected = {entry["name"]: (entry["direction"], entry.get("width", 1)) for entry in plan["ports"]}
    for name in sorted(set(expected) | set(actual)):
        if name not in actual:
            errors.append("netlist has no port %s" % name)
        elif name not in expected:
            errors.append("netlist port %s is not in the plan" % name)
        elif actual[name] != expected[name]:
            errors.append("netlist port %s is %s[%d], plan says %s[%d]"
                          % ((name,) + actual[name] + expected[name]))


def check_document(path, ports, placed, settings_of, balls, errors):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun("cannot read %s: %s" % (path, error))
    row = re.compile(r"^(\S+)\s+([A-Z]{1,2}[0-9]{1,2})\s+([0-9])\s+(LVCMOS[0-9]+)\s+(input|output|inout)\s*$")
    listed = {}
    for number, line in enumerate(lines, 1):
        match = row.match(line)
        if match:
            listed.setdefault(match.group(1), []).append((number, match.groups()[1:]))
    for port in sorted(set(listed) - set(ports)):
        errors.append("%s:%d: port table lists %s, which is not in the plan" % (path, listed[port][0][0], port))
    for port, entry in sorted(ports.items()):
        rows = listed.get(port, [])
        if len(rows) != 1:
            errors.append("%s: port table lists %s %d times" % (path, port, len(rows)))
            continue
        number, (ball, bank, io_type, direction) = rows[0]
        sites = placed.get(port, [])
        actual = (sites[0][1] if sites else None,
                  str(balls[sites[0][1]]["bank"]) if sites and sites[0][1] in balls else None,
                  settings_of.get(port, {}).get("IO_TYPE"), entry["direction"])
        if (ball, bank, io_type, direction) != actual:
            errors.append("%s:%d: port table says %s is %s, pin file and plan say %s"
                          % (path, number, port, " ".join((ball, bank, io_type, direction)),
                             " ".join(str(part) for part in actual)))


def check(arguments):
    errors = []
    plan = load_json(arguments.plan, "pin plan")
    iodb_path = arguments.iodb or default_iodb(plan["device"])
    iodb = load_json(iodb_path, "Trellis I/O database")
    balls = package_table(iodb, plan["package"])
    banks = {int(bank): entry for bank, entry in plan["banks"].items()}
    ports = expand_plan(plan)
    nets = {entry["name"]: entry["frequency"] for entry in plan["nets"]}

    # package against the plan
    for bank, entry in sorted(banks.items()):
        count = sum(1 for ball in balls.values() if ball["bank"] == bank)
        if count != entry["pins"]:
            errors.append("bank %d has %d pins in %s, plan says %d"
                          % (bank, count, plan["package"], entry["pins"]))
    for bank in sorted({ball["bank"] for ball in balls.values()} - set(banks)):
        errors.append("bank %d of %s is missing from the plan" % (bank, plan["package"]))

    locates, iobufs, frequencies = parse_lpf(arguments.lpf, errors)

    # placement
    placed = {}
    for where, port, ball in locates:
        placed.setdefault(port, []).append((where, ball))
    owner = {}
    for port in sorted(placed):
        for where, ball in placed[port]:
            if port not in ports:
                errors.append("%s: %s is not a top-level port of the plan" % (where, port))
            if ball not in balls:
                errors.append("%s: %s is not a ball of %s" % (where, ball, plan["package"]))
                continue
            if ball in owner and owner[ball] != port:
                errors.append("%s: ball %s is used by both %s and %s" % (where, ball, owner[ball], port))
            owner.setdefault(ball, port)
    for port, entry in sorted(ports.items()):
        sites = placed.get(port, [])
        if not sites:
            errors.append("%s has no LOCATE" % port)
            continue
        if len(sites) > 1:
            errors.append("%s is placed %d times (%s)"
                          % (port, len(sites), ", ".join(ball for _, ball in sites)))
        where, ball = sites[0]
        if ball not in balls:
            continue
        bank = balls[ball]["bank"]
        function = balls[ball]["function"]
        if banks.get(bank, {}).get("reserved"):
            errors.append("%s: %s on %s lands in bank %d, which is kept for %s"
                          % (where, port, ball, bank, banks[bank]["reserved"]))
        if bank != entry["bank"]:
            errors.append("%s: %s on %s is in bank %d, the plan puts it in bank %d"
                          % (where, port, ball, bank, entry["bank"]))
        wanted = entry["function"]
        if wanted and wanted.startswith("PCLKT") and not function.startswith("PCLKT"):
            errors.append("%s: %s on %s is not on a PCLKT pin (pin function '%s')"
                          % (where, port, ball, function))
        elif wanted and function != wanted:
            errors.append("%s: %s on %s must be on %s, the pin is '%s'"
                          % (where, port, ball, wanted, function))

    # i/o buffers
    settings_of = {}
    for where, port, settings in iobufs:
        if port not in ports:
            errors.append("%s: IOBUF for %s, which is not a top-level port of the plan" % (where, port))
            continue
        merged = settings_of.setdefault(port, {})
        for key, value in settings:
            if key not in attribute_values:
                errors.append("%s: unknown IOBUF setting %s on %s" % (where, key, port))
            elif attribute_values[key] is not None and value not in attribute_values[key]:
                errors.append("%s: %s=%s on %s is not a legal value" % (where, key, value, port))
            if key in merged and merged[key] != value:
                errors.append("%s: %s on %s set to both %s and %s" % (where, key, port, merged[key], value))
            merged[key] = value
    for port, entry in sorted(ports.items()):
        settings = settings_of.get(port, {})
        io_type = settings.get("IO_TYPE")
        if io_type is None:
            errors.append("%s has no IO_TYPE" % port)
        sites = placed.get(port, [])
        if sites and sites[0][1] in balls:
            bank = balls[sites[0][1]]["bank"]
            standard = banks.get(bank, {}).get("io_type")
            if io_type and standard and io_type != standard:
                errors.append("%s is %s but sits in bank %d at %s V, which takes %s"
                              % (port, io_type, bank, banks[bank]["vccio"], standard))
        if io_type and io_type != banks[entry["bank"]].get("io_type"):
            errors.append("%s is %s, its planned bank %d takes %s"
                          % (port, io_type, entry["bank"], banks[entry["bank"]].get("io_type")))
        if "DRIVE" in settings and io_type != "LVCMOS33":
            errors.append("%s sets DRIVE on %s, which Trellis accepts only on 3.3 V pins" % (port, io_type))
        if entry["direction"] == "input":
            for key in sorted(output_only_attributes & set(settings)):
                errors.append("%s is an input and cannot take %s" % (port, key))

    # clocks
    declared = {}
    for where, kind, name, value in frequencies:
        if kind == "PORT":
            if name not in ports:
                errors.append("%s: FREQUENCY PORT %s is not a top-level port of the plan" % (where, name))
                continue
            if ports[name]["frequency"] is None:
                errors.append("%s: FREQUENCY PORT %s is not a clock input of the plan" % (where, name))
                continue
        elif name not in nets:
            errors.append("%s: FREQUENCY NET %s is not a clock net of the plan" % (where, name))
            continue
        declared.setdefault((kind, name), []).append((where, value))
    wanted = [("PORT", port, entry["frequency"]) for port, entry in sorted(ports.items()) if entry["frequency"]]
    wanted += [("NET", net, frequency) for net, frequency in sorted(nets.items())]
    for kind, name, frequency in wanted:
        found = declared.get((kind, name), [])
        if not found:
            errors.append("%s has no FREQUENCY %s constraint" % (name, kind))
            continue
        if len(found) > 1:
            errors.append("%s has %d FREQUENCY constraints" % (name, len(found)))
        where, value = found[0]
        if abs(value - frequency) > frequency * frequency_tolerance:
            errors.append("%s: %s is constrained to %g MHz, the plan says %g MHz" % (where, name, value, frequency))

    # spare pins per side
    used = {}
    for ball in owner:
        bank = balls[ball]["bank"]
        used[bank] = used.get(bank, 0) + 1
    rows = []
    spare = {}
    for bank, entry in sorted(banks.items()):
        count = sum(1 for ball in balls.values() if ball["bank"] == bank)
        rows.append((bank, entry["side"], entry.get("io_type") or "-", count, used.get(bank, 0)))
        if not entry.get("reserved"):
            spare[entry["side"]] = spare.get(entry["side"], 0) + count - used.get(bank, 0)
    for side, count in sorted(plan["spare"].items()):
        if spare.get(side) != count:
            errors.append("%s side has %s spare pins, plan says %d" % (side, spare.get(side), count))

    if arguments.netlist:
        check_netlist(arguments.netlist, plan, errors)
    if arguments.doc:
        check_document(arguments.doc, ports, placed, settings_of, balls, errors)

    if arguments.report:
        print("bank  side    io type   pins  used  spare")
        for bank, side, io_type, count, in_use in rows:
            print("%4d  %-6s  %-8s  %4d  %4d  %5d" % (bank, side, io_type, count, in_use, count - in_use))
    return errors, len(ports), len([row for row in rows if row[4]])


def main():
    parser = argparse.ArgumentParser(description="Check the board pin file against the pin plan and the Trellis database.")
    parser.add_argument("--lpf", default=os.path.join(root, "constraints", "embothrium.lpf"))
    parser.add_argument("--plan", default=os.path.join(here, "pin_plan.json"))
    parser.add_argument("--iodb", help="Trellis iodb.json (default from TRELLIS_DB or the standard install)")
    parser.add_argument("--netlist", help="yosys JSON netlist whose top-level ports are compared with the plan")
    parser.add_argument("--doc", help="pin and bank plan whose port table is compared with the pin file")
    parser.add_argument("--report", action="store_true", help="print pins used and spare per bank")
    arguments = parser.parse_args()

    try:
        errors, port_count, bank_count = check(arguments)
    except CannotRun as error:
        print("pin check cannot run: %s" % error, file=sys.stderr)
        return 2
    except (KeyError, TypeError, ValueError) as error:
        print("pin check cannot run: malformed plan or database (%s: %s)" % (type(error).__name__, error),
              file=sys.stderr)
        return 2
    for error in errors:
        print("error: %s" % error, file=sys.stderr)
    print("pin check: %d ports, %d banks, %d error%s"
          % (port_count, bank_count, len(errors), "" if len(errors) == 1 else "s"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
