#!/usr/bin/env python3
"""Draws planted faults for CI and appends them to the committed table.

Each row names a file, a line, an operator from the fixed list below, the
original text and the faulty text. Rows are only ever added: a later draw
appends new rows and never rewrites old ones.
"""
import argparse
import random
import re
import sys

TABLE = "tests/mutations/table.tsv"

# operator name, pattern, replacement; applied to the first match on the line
OPERATORS = [
    ("equal_to_unequal", r"==", "!="),
    ("unequal_to_equal", r"!=", "=="),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("less_to_less_equal", r"(?<![<=])<(?![<=])", "<="),
    ("drop_negation", r"!(?!=)", ""),
    ("constant_plus_one", r"\b(\d+)'d(\d+)\b", None),
    ("frequency_down", r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([0-9.]+)", None),
    ("io_type_swap", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
]

SKIP = re.compile(r"^\s*(//|#|`|\*)|\bmodule\b|\bparameter\b|\blocalparam\b|\binput\b|\boutput\b")


def mutate(operator, text):
    name, pattern, replacement = operator
    match = re.search(pattern, text)
    if not match:
        return None
    if name == "constant_plus_one":
        width, value = match.group(1), int(match.group(2))
        new = f"{width}'d{value + 1}"
        return text[:match.start()] + new + text[match.end():]
    if name == "frequency_down":
        value = float(match.group(2))
        new = match.group(1) + f"{value * 0.8:.3f}"
        return text[:match.start()] + new + text[match.end():]
    return text[:match.start()] + replacement + text[match.end():]


def candidates(path, operator_names):
    lines = open(path).read().split("\n")
    found = []
    for number, text in enumerate(lines, 1):
        if SKIP.search(text):
            continue
        for operator in OPERATORS:
            if operator[0] not in operator_names:
                continue
            faulty = mutate(operator, text)
            if faulty is not None and faulty != text:
                found.append((number, operator[0], text, faulty))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--file", required=True)
    parser.add_argument("--suite", required=True, help="make suite whose checks must catch the fault")
    parser.add_argument("--operators", default=",".join(o[0] for o in OPERATORS))
    args = parser.parse_args()

    pool = candidates(args.file, set(args.operators.split(",")))
    if not pool:
        sys.exit(f"no candidate line in {args.file}")
    number, operator, text, faulty = random.Random(args.seed).choice(pool)

    rows = open(TABLE).read().strip().split("\n")
    identifier = len(rows)
    with open(TABLE, "a") as table:
        table.write("\t".join([str(identifier), args.file, str(number), operator, args.suite,
                               text.strip(), faulty.strip()]) + "\n")
    print(f"drew {identifier}: {args.file}:{number} {operator}")


if __name__ == "__main__":
    main()
