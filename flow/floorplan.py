# block RAM floorplan, run by nextpnr-ecp5 before placement
#
# Each cache bank's 23 EBRs take one stretch of an EBR row near its SDRAM
# pins, with the channel's two crossing FIFOs beside it, so a bank's line
# buses stay local and no two banks interleave. The crossbar payload RAMs
# sit in the middle row between the ports and the banks. Each port's
# receive and transmit FIFOs take the left end of the rows nearest its
# pins and each hold buffer a stretch below them. The statistics are left
# to the placer.

import re

columns = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42,
           44, 46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84,
           87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120]


def site(row, position):
    return f"X{columns[position]}/Y{row}/EBR{position % 4}"


# row and first position of each group, which fills positions upward
groups = [
    (r"channel\[0\]\.bank\.", 22, 0),
    (r"channel\[0\]\.io\.", 22, 23),
    (r"channel\[1\]\.io\.", 22, 25),
    (r"channel\[1\]\.bank\.", 22, 27),
    (r"crossbar\.bank_side\[0\]\.", 46, 10),
    (r"crossbar\.bank_side\[1\]\.", 46, 16),
    (r"crossbar\.bank_side\[2\]\.", 46, 21),
    (r"channel\[2\]\.bank\.", 46, 27),
    (r"channel\[2\]\.io\.", 46, 50),
    (r"crossbar\.bank_side\[3\]\.", 70, 21),
    (r"channel\[3\]\.bank\.", 70, 27),
    (r"channel\[3\]\.io\.", 70, 50),
    (r"lane\[0\]\.port\.", 46, 0),
    (r"lane\[1\]\.port\.", 46, 4),
    (r"lane\[2\]\.port\.", 70, 0),
    (r"lane\[3\]\.port\.", 70, 4),
    (r"lane\[0\]\.hold\.", 70, 8),
    (r"lane\[1\]\.hold\.", 82, 0),
    (r"lane\[2\]\.hold\.", 82, 9),
    (r"lane\[3\]\.hold\.", 82, 18),
]


def order(name):
    # lines in index order, then the rest by name
    match = re.search(r"line\[(\d+)\]", name)
    return (0, int(match.group(1)), name) if match else (1, 0, name)


# the cell map's iterator works in a plain loop only
memories = []
for item in ctx.cells:
    if item.second.type == "DP16KD":
        memories.append(item.first)
memories.sort()
taken = set()
for pattern, row, first in groups:
    members = sorted((name for name in memories if re.match(pattern, name)), key=order)
    if not members:
        raise RuntimeError(f"floorplan: no EBR matches {pattern}")
    for offset, name in enumerate(members):
        position = first + offset
        if position >= len(columns):
            raise RuntimeError(f"floorplan: {pattern} runs past the end of row {row}")
        bel = site(row, position)
        if bel in taken:
            raise RuntimeError(f"floorplan: {bel} given twice")
        taken.add(bel)
        ctx.cells[name].setAttr("BEL", bel)
    print(f"floorplan: {len(members)} EBRs of {pattern} from {site(row, first)}")
