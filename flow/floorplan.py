# block RAM floorplan, run by nextpnr-ecp5 before placement
#
# A cache bank's 30 EBRs take 30 of the 52 sites of an EBR row, so every row
# holds one bank in one stretch and no two banks interleave. Bank 1 takes
# the right part of the row at Y = 22, under its pins. Bank 0 takes the
# middle of the row at Y = 46, and its crossing FIFOs stay in the top row
# near its pins. Banks 2 and 3 take the rows at Y = 70 and 82 toward the
# right side, and the crossing FIFOs of channel 2 sit at the right end of
# the row at Y = 46, beside its command pins. Each bank's request payload
# RAM sits in its bank's row or the next one. The port FIFOs take the left ends of
# the rows at Y = 46 and 70, level with the RGMII pins, and the hold buffers
# the left ends of the top and bottom rows. The statistics store is left to
# the placer, which has six free sites.

import re

columns = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42,
           44, 46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84,
           87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120]


def site(row, position):
    return f"X{columns[position]}/Y{row}/EBR{position % 4}"


# a bank's memories in the order they fill its stretch
bank_parts = [
    ("head tags", r"head_tags\."),
    ("head store", r"head_store\."),
    ("lines", r"line\[\d+\]\."),
    ("line tags", r"line_tags\."),
    ("waiters", r"waiter_memory\."),
]

# pattern, row, first position and number of sites of each group
groups = [
    (r"lane\[0\]\.hold\.", 22, 0, 9),
    (r"lane\[1\]\.hold\.", 22, 9, 9),
    (r"channel\[0\]\.io\.", 22, 18, 2),
    (r"channel\[1\]\.io\.", 22, 20, 2),
    (r"channel\[1\]\.bank\.", 22, 22, 30),
    (r"lane\[0\]\.port\.", 46, 0, 4),
    (r"lane\[1\]\.port\.", 46, 4, 4),
    (r"channel\[0\]\.bank\.", 46, 8, 30),
    (r"channel\[0\]\.queues\.", 46, 38, 5),
    (r"channel\[1\]\.queues\.", 46, 43, 5),
    (r"channel\[2\]\.io\.", 46, 48, 2),
    (r"lane\[2\]\.port\.", 70, 0, 4),
    (r"lane\[3\]\.port\.", 70, 4, 4),
    (r"channel\[2\]\.queues\.", 70, 8, 5),
    (r"channel\[3\]\.queues\.", 70, 13, 5),
    (r"channel\[2\]\.bank\.", 70, 18, 30),
    (r"channel\[3\]\.io\.", 70, 48, 2),
    (r"lane\[2\]\.hold\.", 82, 0, 9),
    (r"lane\[3\]\.hold\.", 82, 9, 9),
    (r"channel\[3\]\.bank\.", 82, 22, 30),
]


def index_order(name):
    match = re.search(r"line\[(\d+)\]", name)
    return (int(match.group(1)) if match else 0, name)


def bank_order(group, members):
    # every memory of a bank must belong to exactly one part, and every part
    # must be present, or the bank's layout has changed under the plan
    ordered = []
    for part, pattern in bank_parts:
        found = sorted((name for name in members if re.search(pattern, name)), key=index_order)
        if not found:
            raise RuntimeError(f"floorplan: no EBR of {group} matches the {part} pattern {pattern}")
        ordered += found
    stray = sorted(set(members) - set(ordered))
    if stray:
        raise RuntimeError(f"floorplan: EBRs of {group} outside every bank part: {', '.join(stray)}")
    if len(ordered) != len(set(ordered)):
        raise RuntimeError(f"floorplan: an EBR of {group} matches two bank parts")

    # The stage 7 way choice joins the head store's key match with the line
    # tags' hits, so the tags, head store and waiters sit together in the
    # middle of the stretch and the line memories, which only carry data,
    # take both ends.
    lines = [name for name in ordered if re.search(bank_parts[2][1], name)]
    lookup = [name for name in ordered if name not in lines]
    half = len(lines) // 2
    return lines[:half] + lookup + lines[half:]


# the cell map's iterator works in a plain loop only
memories = []
for item in ctx.cells:
    if item.second.type == "DP16KD":
        memories.append(item.first)
memories.sort()

taken = set()
placed = set()
for pattern, row, first, size in groups:
    members = sorted(name for name in memories if re.match(pattern, name))
    if not members:
        raise RuntimeError(f"floorplan: no EBR matches {pattern}")
    if pattern.endswith(r"\.bank\."):
        members = bank_order(pattern, members)
    if len(members) > size:
        raise RuntimeError(f"floorplan: {len(members)} EBRs of {pattern} for {size} sites")
    for offset, name in enumerate(members):
        position = first + offset
        if position >= len(columns):
            raise RuntimeError(f"floorplan: {pattern} runs past the end of row {row}")
        bel = site(row, position)
        if bel in taken:
            raise RuntimeError(f"floorplan: {bel} given twice")
        if name in placed:
            raise RuntimeError(f"floorplan: {name} matches two groups")
        taken.add(bel)
        placed.add(name)
        ctx.cells[name].setAttr("BEL", bel)
    print(f"floorplan: {len(members)} EBRs of {pattern} from {site(row, first)}")

left = [name for name in memories if name not in placed]
print(f"floorplan: {len(placed)} EBRs placed, {len(left)} left to the placer: {', '.join(left)}")

# With FLOORPLAN_REGIONS=1 each bank's logic, with its request queues and
# its side of the links, is held in a rectangle over its EBR stretch. The
# static placer keeps every constrained cell inside, and fails to spread a
# bank into a rectangle much below twice its own area, so the rectangles of
# banks 2 and 3 overlap. The flow leaves the logic to the placer, because
# the regions lengthened the wiring and its detailed placement, and cells
# are chosen by name, which synthesis sometimes takes from the far side of
# a port.
import os

regions = [
    # bank, x0, y0, x1, y1
    (0, 14, 34, 97, 58),
    (1, 50, 8, 125, 34),
    (2, 36, 56, 119, 82),
    (3, 50, 68, 125, 93),
]
bank_cells = [r"channel\[{}\]\.bank\.", r"channel\[{}\]\.queues\.", r"channel\[{}\]\.verdict_link\.",
              r"channel\[{}\]\.command_sender\.", r"channel\[{}\]\.write_sender\.",
              r"channel\[{}\]\.read_receiver\."]
logic_types = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "LUT4", "CCU2C", "TRELLIS_DPR16X4"}

if os.environ.get("FLOORPLAN_REGIONS", "0") != "0":
    names = []
    for item in ctx.cells:
        if item.second.type in logic_types:
            names.append(item.first)
    for bank, x0, y0, x1, y1 in regions:
        region = f"bank{bank}"
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        patterns = [re.compile(pattern.format(bank)) for pattern in bank_cells]
        members = [name for name in names if any(pattern.match(name) for pattern in patterns)]
        if len(members) < 1000:
            raise RuntimeError(f"floorplan: only {len(members)} logic cells of bank {bank} found for its region")
        for name in members:
            ctx.constrainCellToRegion(name, region)
        print(f"floorplan: {len(members)} logic cells of bank {bank} held in X {x0}-{x1}, Y {y0}-{y1}")
