#!/usr/bin/env python3
"""Line coverage of the RTL per file, from a merged Verilator coverage file.

A line is reached when at least one line or branch point that covers it was
hit by some test in some instance. Lines without a point (declarations, end
keywords, continuous assignments) are not counted.
"""
import argparse
import os
import re
import sys

RECORD = re.compile(r"^C '(.*)' (\d+)$")
KEY = re.compile(r"\x01([^\x02]+)\x02([^\x01]*)")
RANGE = re.compile(r"^(\d+)(?:-(\d+))?$")


def parse_lines(text, where):
    lines = set()
    for part in text.split(","):
        match = RANGE.match(part)
        if not match:
            raise ValueError(f"{where}: bad line list '{text}'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        lines.update(range(first, last + 1))
    return lines


def read_points(path, root):
    """merged points of RTL files: {file: {(line, column, page, comment): [count, lines]}}"""
    points = {}
    rtl = os.path.realpath(os.path.join(root, "rtl"))
    with open(path, encoding="latin-1") as data:
        header = data.readline()
        if not header.startswith("# SystemC::Coverage-"):
            raise ValueError(f"{path}: not a Verilator coverage file")
        for number, text in enumerate(data, 2):
            text = text.rstrip("\n")
            if not text:
                continue
            where = f"{path}:{number}"
            match = RECORD.match(text)
            if not match:
                raise ValueError(f"{where}: unparsed line")
            fields = dict(KEY.findall(match.group(1)))
            count = int(match.group(2))
            for name in ("f", "l", "page"):
                if name not in fields:
                    raise ValueError(f"{where}: no '{name}' field")
            page = fields["page"].split("/")[0]
            if page not in ("v_line", "v_branch"):
                raise ValueError(f"{where}: point of type {fields['page']}, only line coverage is expected")

            # RTL files only, whatever path the bench gave them
            source = os.path.realpath(os.path.join(root, fields["f"]))
            if os.path.dirname(source) != rtl:
                continue
            name = "rtl/" + os.path.basename(source)

            line = int(fields["l"])
            covered = {line}
            if fields.get("S"):
                covered |= parse_lines(fields["S"], where)
            key = (line, fields.get("n", ""), fields["page"], fields.get("o", ""))
            entry = points.setdefault(name, {}).setdefault(key, [0, set()])
            entry[0] += count
            entry[1] |= covered
    return points


def ranges(unreached, instrumented):
    """unreached lines grouped, a range running on over lines that carry no point"""
    groups = []
    running = False
    for line in sorted(instrumented):
        if line not in unreached:
            running = False
        elif running:
            groups[-1][1] = line
            groups[-1][2] += 1
        else:
            groups.append([line, line, 1])
            running = True
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("coverage", help="merged coverage file")
    parser.add_argument("--root", default=".", help="repository the benches ran in")
    parser.add_argument("--sources", help="copy of rtl/ whose text is quoted, rtl/ itself by default")
    parser.add_argument("--threshold", type=float, default=90.0)
    parser.add_argument("--table", help="also write the table as tab-separated values here")
    arguments = parser.parse_args()

    try:
        points = read_points(arguments.coverage, arguments.root)
    except (OSError, ValueError) as problem:
        sys.exit(f"coverage report: {problem}")
    sources = arguments.sources or os.path.join(arguments.root, "rtl")
    files = sorted("rtl/" + name for name in os.listdir(sources) if name.endswith(".v"))
    for name in points:
        if name not in files:
            sys.exit(f"coverage report: {name} has coverage points but no source in {sources}")

    rows = []
    for name in files:
        entries = points.get(name, {})
        instrumented = set()
        reached = set()
        for count, covered in entries.values():
            instrumented |= covered
            if count > 0:
                reached |= covered
        hit = sum(1 for count, _ in entries.values() if count > 0)
        rows.append((name, instrumented, reached, hit, len(entries)))

    print("| unit | lines | reached | line % | points hit | point % |")
    print("|---|---:|---:|---:|---:|---:|")
    unmeasured = []
    total_lines = total_reached = 0
    for name, instrumented, reached, hit, count in rows:
        if not instrumented:
            unmeasured.append(name)
            continue
        total_lines += len(instrumented)
        total_reached += len(reached)
        print(f"| {name} | {len(instrumented)} | {len(reached)} | {100.0 * len(reached) / len(instrumented):.1f} "
              f"| {hit} / {count} | {100.0 * hit / count:.1f} |")
    if total_lines:
        print(f"| all measured | {total_lines} | {total_reached} | {100.0 * total_reached / total_lines:.1f} | | |")
    print()
    if unmeasured:
        print("Without any coverage point: " + ", ".join(unmeasured) + ".")
        print()

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("unit\tlines\treached\tpoints\tpoints_hit\n")
            for name, instrumented, reached, hit, count in rows:
                table.write(f"{name}\t{len(instrumented)}\t{len(reached)}\t{count}\t{hit}\n")

    # unreached lines of the units under the threshold
    for name, instrumented, reached, hit, count in rows:
        if not instrumented or 100.0 * len(reached) / len(instrumented) >= arguments.threshold:
            continue
        text = open(os.path.join(sources, os.path.basename(name)), encoding="latin-1").read().split("\n")
        unreached = instrumented - reached
        print(f"### {name}, {len(unreached)} {'line' if len(unreached) == 1 else 'lines'} unreached")
        print()
        for first, last, lines in ranges(unreached, instrumented):
            code = text[first - 1].strip() if first <= len(text) else "(beyond the end of the file)"
            span = f"{first}" if first == last else f"{first}-{last}, {lines} lines"
            quoted = f"`` {code} ``" if "`" in code else f"`{code}`"
            print(f"- {name}:{span}: {quoted}")
        print()


if __name__ == "__main__":
    main()
