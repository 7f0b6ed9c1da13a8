#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(here)
sys.path.insert(0, here)

from check_pins import CannotRun, bit_range, parse_lpf  # noqa: E402

ball_pattern = r"[A-Z]{1,2}[0-9]{1,2}"


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CannotRun("cannot read %s %s: %s" % (what, path, error))


def load_plan(path):
    try:
        with open(path) as handle:
            plan = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun("cannot read pin plan %s: %s" % (path, error))
    ports = {}
    for entry in plan["ports"]:
        width = entry.get("width")
        banks = entry["bank"] if isinstance(entry["bank"], dict) else {str(entry["bank"]): None}
        for bank, text in banks.items():
            bits = bit_range(text) if text else range(width or 1)
            for bit in bits:
                key = "%s[%d]" % (entry["name"], bit) if width else entry["name"]
                ports[key] = {"bank": int(bank), "direction": entry["direction"],
                              "function": entry.get("function")}
    return plan, ports


# rst tables
def simple_table(lines, header):
    for start, line in enumerate(lines):
        if line.split() == header:
            break
    else:
        raise CannotRun("no simple table with the header '%s'" % " ".join(header))
    border = lines[start - 1] if start > 0 else ""
    if not re.fullmatch(r"=+( +=+)+", border) or lines[start + 1] != border:
        raise CannotRun("simple table '%s' has no border at line %d" % (" ".join(header), start))
    rows = []
    for number in range(start + 2, len(lines)):
        if lines[number] == border:
            return rows
        rows.append((number + 1, lines[number]))
    raise CannotRun("simple table '%s' has no closing border" % " ".join(header))


def list_table(lines, title):
    for start, line in enumerate(lines):
        if line.strip() == ".. list-table:: " + title:
            break
    else:
        raise CannotRun("no list table '%s'" % title)
    rows = []
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if not line.strip():
            continue
        if not line.startswith("   "):
            break
        text = line.strip()
        if text.startswith(":") and not rows:
            continue
        if re.match(r"\* -( |$)", text):
            rows.append((number + 1, [text[4:]]))
        elif re.match(r"- |-$", text) and rows and rows[-1][1] is not None:
            rows[-1][1].append(text[2:])
        elif line.startswith("       ") and rows and rows[-1][1] is not None:
            rows[-1][1][-1] += " " + text
        else:
            rows.append((number + 1, None))
    if len(rows) < 2 or rows[0][1] is None:
        raise CannotRun("list table '%s' has no header or no rows" % title)
    return rows[0], rows[1:]


def literal_names(text):
    return re.findall(r"``([^`]+)``", text)


def check(arguments):
    errors = []
    lines = read_lines(arguments.doc, "document")
    plan, planned = load_plan(arguments.plan)

    # pin file
    lpf_errors = []
    locates, iobufs, frequencies = parse_lpf(arguments.lpf, lpf_errors)
    errors += ["pin file: %s" % error for error in lpf_errors]
    if not locates:
        raise CannotRun("pin file %s has no LOCATE" % arguments.lpf)
    site = {}
    for where, port, ball in locates:
        if port in site:
            errors.append("%s: %s is placed twice in the pin file" % (where, port))
        site.setdefault(port, ball)
    io_type = {}
    for where, port, settings in iobufs:
        for key, value in settings:
            if key == "IO_TYPE":
                io_type[port] = value
    for port in sorted(set(io_type) - set(site)):
        errors.append("pin file sets IO_TYPE of %s, which has no LOCATE" % port)
    for port in sorted(set(site) - set(io_type)):
        errors.append("pin file places %s without an IO_TYPE" % port)

    # port table
    row_pattern = re.compile(r"^(\S+)\s+(%s)\s+([0-9])\s+(LVCMOS[0-9]+)\s+(input|output|inout)$" % ball_pattern)
    listed = {}
    used = {}
    for number, line in simple_table(lines, ["port", "ball", "bank", "standard", "dir"]):
        match = row_pattern.match(line.rstrip())
        if not match:
            errors.append("%s:%d: unparsed row in the port table: %r" % (arguments.doc, number, line))
            continue
        port, ball, bank, standard, direction = match.groups()
        if port in listed:
            errors.append("%s:%d: port table lists %s again (first at line %d)"
                          % (arguments.doc, number, port, listed[port]))
            continue
        listed[port] = number
        used[int(bank)] = used.get(int(bank), 0) + 1
        where = "%s:%d" % (arguments.doc, number)
        if port not in site:
            errors.append("%s: port table lists %s, which the pin file does not place" % (where, port))
            continue
        if ball != site[port]:
            errors.append("%s: %s is on %s in the port table, on %s in the pin file" % (where, port, ball, site[port]))
        if standard != io_type.get(port):
            errors.append("%s: %s is %s in the port table, %s in the pin file"
                          % (where, port, standard, io_type.get(port)))
        if port not in planned:
            errors.append("%s: %s is not a port of the pin plan" % (where, port))
            continue
        if int(bank) != planned[port]["bank"]:
            errors.append("%s: %s is in bank %s in the port table, bank %d in the plan"
                          % (where, port, bank, planned[port]["bank"]))
        if direction != planned[port]["direction"]:
            errors.append("%s: %s is %s in the port table, %s in the plan"
                          % (where, port, direction, planned[port]["direction"]))
    for port in sorted(set(site) | set(io_type)):
        if port not in listed:
            errors.append("%s: port table has no row for %s" % (arguments.doc, port))

    # bank use
    header, rows = list_table(lines, "Bank use")
    for number, cells in rows:
        if cells is None or len(cells) != len(header[1]) or not all(
                re.fullmatch(r"[0-9]+", cells[index]) for index in (0, 5, 6, 7)):
            errors.append("%s:%d: unparsed row in the bank table" % (arguments.doc, number))
            continue
        bank, pins, in_use, spare = int(cells[0]), int(cells[5]), int(cells[6]), int(cells[7])
        if in_use != used.get(bank, 0):
            errors.append("%s:%d: bank %d has %d pins used in the bank table, %d in the port table"
                          % (arguments.doc, number, bank, in_use, used.get(bank, 0)))
        if spare != pins - in_use:
            errors.append("%s:%d: bank %d has %d pins, %d used and %d spare"
                          % (arguments.doc, number, bank, pins, in_use, spare))
        if str(bank) in plan["banks"] and pins != plan["banks"][str(bank)]["pins"]:
            errors.append("%s:%d: bank %d has %d pins in the bank table, %d in the plan"
                          % (arguments.doc, number, bank, pins, plan["banks"][str(bank)]["pins"]))

    # rgmii placement
    header, rows = list_table(lines, "RGMII port placement")
    signals = ["clock", "control", "data[0]", "data[1]", "data[2]", "data[3]"]
    for number, cells in rows:
        if cells is None or len(cells) != 5 or not all(re.fullmatch(r"[0-9]", cell) for cell in cells[:2]):
            errors.append("%s:%d: unparsed row in the RGMII placement table" % (arguments.doc, number))
            continue
        where = "%s:%d" % (arguments.doc, number)
        port_number, bank = cells[0], int(cells[1])
        for direction, text in (("rx", cells[3]), ("tx", cells[4])):
            balls = [ball.strip() for ball in text.split(",")]
            if len(balls) != len(signals) or not all(re.fullmatch(ball_pattern, ball) for ball in balls):
                errors.append("%s: unparsed ball list %r" % (where, text))
                continue
            for signal, ball in zip(signals, balls):
                port = "rgmii%s_%s_%s" % (port_number, direction, signal)
                if site.get(port) != ball:
                    errors.append("%s: RGMII placement puts %s on %s, the pin file on %s"
                                  % (where, port, ball, site.get(port)))
                if planned.get(port, {}).get("bank") != bank:
                    errors.append("%s: RGMII placement puts %s in bank %d, the plan in bank %s"
                                  % (where, port, bank, planned.get(port, {}).get("bank")))

    # clock inputs
    header, rows = list_table(lines, "Clock input pins")
    for number, cells in rows:
        names = literal_names(cells[0]) if cells else []
        if cells is None or len(cells) != 4 or len(names) != 1 or not re.fullmatch(ball_pattern, cells[1]):
            errors.append("%s:%d: unparsed row in the clock input table" % (arguments.doc, number))
            continue
        port, ball, function = names[0], cells[1], cells[2]
        where = "%s:%d" % (arguments.doc, number)
        if site.get(port) != ball:
            errors.append("%s: clock input table puts %s on %s, the pin file on %s" % (where, port, ball, site.get(port)))
        if planned.get(port, {}).get("function") != function:
            errors.append("%s: clock input table gives %s the function %s, the plan %s"
                          % (where, port, function, planned.get(port, {}).get("function")))

    # frequency constraints
    declared = {(kind, name): value for _, kind, name, value in frequencies}
    documented = set()
    header, rows = list_table(lines, "Frequency constraints")
    for number, cells in rows:
        names = literal_names(cells[0]) if cells else []
        valid = cells is not None and len(cells) == 3 and cells[1] in ("port", "net") and names
        if valid:
            range_match = re.fullmatch(r"``(\w*?)(\d+)(\w*)`` to ``\1(\d+)\3``", cells[0])
            if range_match:
                prefix, low, suffix, high = range_match.groups()
                names = ["%s%d%s" % (prefix, index, suffix) for index in range(int(low), int(high) + 1)]
            elif re.sub(r"``[^`]+``", "", cells[0]).strip(", ") != "":
                valid = False
        try:
            value = float(cells[2]) if valid else None
        except ValueError:
            valid = False
        if not valid:
            errors.append("%s:%d: unparsed row in the frequency table" % (arguments.doc, number))
            continue
        for name in names:
            key = (cells[1].upper(), name)
            documented.add(key)
            if key not in declared:
                errors.append("%s:%d: frequency table lists %s %s, the pin file has no such constraint"
                              % (arguments.doc, number, cells[1], name))
            elif abs(declared[key] - value) > 1e-6 * value:
                errors.append("%s:%d: %s is %g MHz in the frequency table, %g MHz in the pin file"
                              % (arguments.doc, number, name, value, declared[key]))
    for kind, name in sorted(set(declared) - documented):
        errors.append("%s: frequency table has no row for FREQUENCY %s %s" % (arguments.doc, kind, name))

    # spare balls
    header, rows = list_table(lines, "Spare balls")
    owner = {ball: port for port, ball in site.items()}
    for number, cells in rows:
        balls = [ball.strip() for ball in cells[1].split(",")] if cells and len(cells) == 2 else []
        if not balls or not re.fullmatch(r"[0-9]", cells[0]) or not all(re.fullmatch(ball_pattern, b) for b in balls):
            errors.append("%s:%d: unparsed row in the spare ball table" % (arguments.doc, number))
            continue
        for ball in balls:
            if ball in owner:
                errors.append("%s:%d: spare ball %s carries %s in the pin file" % (arguments.doc, number, ball, owner[ball]))

    return errors, len(listed)


def main():
    parser = argparse.ArgumentParser(description="Compare the tables of the pin and bank plan with the pin file.")
    parser.add_argument("--doc", default=os.path.join(root, "doc", "pinout.rst"))
    parser.add_argument("--lpf", default=os.path.join(root, "constraints", "embothrium.lpf"))
    parser.add_argument("--plan", default=os.path.join(here, "pin_plan.json"))
    arguments = parser.parse_args()

    try:
        errors, rows = check(arguments)
    except CannotRun as error:
        print("pinout document check cannot run: %s" % error, file=sys.stderr)
        return 2
    except (KeyError, TypeError, ValueError, IndexError) as error:
        print("pinout document check cannot run: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        return 2
    for error in errors:
        print("error: %s" % error, file=sys.stderr)
    print("pinout document check: %d port rows, %d error%s" % (rows, len(errors), "" if len(errors) == 1 else "s"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
