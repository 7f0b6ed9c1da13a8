#!/usr/bin/env python3
import argparse
import ast
import os
import re
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

units = [
    (r"lane\\\[(\d)\\\]\\\.hold\\\.", "hold buffer {}"),
    (r"lane\\\[(\d)\\\]\\\.port\\\.", "RGMII port {} FIFOs"),
    (r"channel\\\[(\d)\\\]\\\.io\\\.", "SDRAM channel {} crossing FIFOs"),
    (r"channel\\\[(\d)\\\]\\\.bank\\\.", "cache bank {}"),
    (r"channel\\\[(\d)\\\]\\\.queues\\\.", "request queues {}"),
]


class Unreadable(Exception):
    pass


# the script runs inside nextpnr, so only its data and site() are taken
def load(path):
    try:
        with open(path) as handle:
            tree = ast.parse(handle.read(), path)
    except (OSError, SyntaxError) as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    wanted = {"columns", "groups", "regions"}
    kept = []
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 \
                and isinstance(node.targets[0], ast.Name) and node.targets[0].id in wanted:
            kept.append(node)
            wanted.discard(node.targets[0].id)
        elif isinstance(node, ast.FunctionDef) and node.name == "site":
            kept.append(node)
    if wanted or not any(isinstance(node, ast.FunctionDef) for node in kept):
        raise Unreadable("%s lacks %s" % (path, ", ".join(sorted(wanted)) or "site()"))
    data = {}
    try:
        for node in kept:
            if isinstance(node, ast.Assign):
                data[node.targets[0].id] = ast.literal_eval(node.value)
        namespace = {"columns": data["columns"]}
        exec(compile(ast.Module(body=[node for node in kept if isinstance(node, ast.FunctionDef)],
                                type_ignores=[]), path, "exec"), namespace)
    except ValueError as error:
        raise Unreadable("%s: a list is not a plain literal (%s)" % (path, error))
    data["site"] = namespace["site"]
    return data


def unit_of(pattern):
    for unit_pattern, text in units:
        match = re.fullmatch(unit_pattern, pattern)
        if match:
            return text.format(match.group(1))
    raise Unreadable("no unit name for the EBR group %s" % pattern)


def table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(cell) for cell in row[1:]]
    return title, lines


def block(lines, title):
    for start, line in enumerate(lines):
        if line == ".. list-table:: " + title:
            break
    else:
        return None
    end = start + 1
    while end < len(lines) and (not lines[end].strip() or lines[end].startswith("   ")):
        end += 1
    while not lines[end - 1].strip():
        end -= 1
    return lines[start:end]


def render(data):
    columns, groups, regions, site = data["columns"], data["groups"], data["regions"], data["site"]
    tables = []

    # ebr groups
    reserved = {}
    rows = []
    for pattern, row, first, count in groups:
        if first + count > len(columns):
            raise Unreadable("group %s runs past the end of row %d" % (pattern, row))
        for position in range(first, first + count):
            if (row, position) in reserved:
                raise Unreadable("site %s is in two groups" % site(row, position))
            reserved[(row, position)] = pattern
        rows.append([unit_of(pattern), "``%s``" % pattern.replace("\\", "").rstrip("."), row,
                     "``%s``" % site(row, first), "``%s``" % site(row, first + count - 1), count])
    tables.append(table("EBR groups", ["unit", "instance", "row (Y)", "first site", "last site", "sites"], rows))

    # rows
    rows = []
    for row in sorted({row for _, row, _, _ in groups}):
        taken = sum(1 for key in reserved if key[0] == row)
        rows.append([row, len(columns), taken, len(columns) - taken])
    tables.append(table("EBR rows", ["row (Y)", "sites", "in a group", "outside every group"], rows))

    # regions
    rows = []
    for bank, x0, y0, x1, y1 in regions:
        overlaps = [str(other) for other, a0, b0, a1, b1 in regions
                    if other != bank and a0 <= x1 and x0 <= a1 and b0 <= y1 and y0 <= b1]
        ebr_rows = sorted(row for pattern, row, _, _ in groups if re.search(r"channel\\\[%d\\\]\\\.bank" % bank, pattern))
        if len(ebr_rows) != 1:
            raise Unreadable("bank %d has %d EBR groups" % (bank, len(ebr_rows)))
        rows.append([bank, "%d to %d" % (x0, x1), "%d to %d" % (y0, y1), x1 - x0 + 1, y1 - y0 + 1,
                     ebr_rows[0], ", ".join(overlaps) or "none"])
    tables.append(table("Placement regions", ["bank", "X", "Y", "width", "height", "EBR row (Y)", "overlaps bank"], rows))
    return tables


def main():
    parser = argparse.ArgumentParser(description="Print the EBR and region tables of the floorplan as rst.")
    parser.add_argument("--script", default=os.path.join(root, "flow", "floorplan.py"))
    parser.add_argument("--check", metavar="RST", help="fail unless this document holds the tables as printed")
    arguments = parser.parse_args()

    try:
        tables = render(load(arguments.script))
    except Unreadable as error:
        print("floorplan table: %s" % error, file=sys.stderr)
        return 2
    if not arguments.check:
        print("\n\n".join("\n".join(lines) for _, lines in tables))
        return 0
    try:
        with open(arguments.check) as handle:
            document = handle.read().splitlines()
    except OSError as error:
        print("floorplan table: cannot read %s: %s" % (arguments.check, error), file=sys.stderr)
        return 2
    stale = [title for title, lines in tables if block(document, title) != lines]
    for title in stale:
        print("floorplan table: table '%s' of %s is missing or differs from %s, regenerate it"
              % (title, arguments.check, arguments.script), file=sys.stderr)
    if stale:
        return 1
    print("floorplan table: %d tables of %s match %s" % (len(tables), arguments.check, arguments.script))
    return 0


if __name__ == "__main__":
    sys.exit(main())
