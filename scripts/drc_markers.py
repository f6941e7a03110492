"""Sort the detailed router's violation markers by what lies under them.

Usage: openroad -python -exit scripts/drc_markers.py  (with MARKER_ODB and MARKER_RPT set)

Reads a database and a violation report written by detailed_route -output_drc, and prints the
markers counted by type and layer, by the master of the cell under them, by distance to the
nearest M5 power strap, by distance to an SRAM, and on a coarse grid over the core. Every line of
the report that is not understood stops the script with an error.
"""
import bisect
import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

odb_path = os.environ["MARKER_ODB"]
rpt_path = os.environ["MARKER_RPT"]

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# MARKERS
markers = []
kind = None
head = re.compile(r"^violation type: (.+)$")
box = re.compile(r"^\s*bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
with open(rpt_path) as rpt:
    for number, line in enumerate(rpt, 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        match = head.match(line)
        if match:
            kind = match.group(1).strip()
            continue
        if re.match(r"^\s*srcs:", line):
            continue
        match = box.match(line)
        if match and kind is not None:
            x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
            markers.append((kind, match.group(5), x1, y1, x2, y2))
            continue
        sys.exit(f"{rpt_path}:{number}: line not understood: {line}")
if not markers:
    sys.exit(f"{rpt_path}: no markers read")
print(f"markers: {len(markers)}")

# CELLS, on a bucket grid of 2 um
bucket = 2.0
cells = collections.defaultdict(list)
srams = []
for inst in block.getInsts():
    master = inst.getMaster()
    bx = inst.getBBox()
    rect = (bx.xMin() / dbu, bx.yMin() / dbu, bx.xMax() / dbu, bx.yMax() / dbu)
    if master.isBlock():
        srams.append(rect)
        continue
    if master.isFiller() or master.getName().startswith("TAPCELL"):
        continue
    for i in range(int(rect[0] // bucket), int(rect[2] // bucket) + 1):
        for j in range(int(rect[1] // bucket), int(rect[3] // bucket) + 1):
            cells[(i, j)].append((rect, master.getName()))

# M5 STRAPS, x centres
straps = []
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                continue
            layer = shape.getTechLayer()
            if layer is not None and layer.getName() == "M5":
                straps.append((shape.xMin() + shape.xMax()) / 2 / dbu)
straps = sorted(set(straps))
if not straps:
    sys.exit("no M5 straps found")


def family(name):
    base = re.sub(r"_ASAP7_75t_\w+$", "", name)
    return re.sub(r"x\d+(p\d+)?f?$", "", base)


def under(x1, y1, x2, y2):
    found = set()
    for i in range(int(x1 // bucket), int(x2 // bucket) + 1):
        for j in range(int(y1 // bucket), int(y2 // bucket) + 1):
            for rect, name in cells.get((i, j), ()):
                if rect[0] <= x2 and x1 <= rect[2] and rect[1] <= y2 and y1 <= rect[3]:
                    found.add(family(name))
    return found


by_kind = collections.Counter()
by_family = collections.Counter()
by_strap = collections.Counter()
by_sram = collections.Counter()
grid = collections.Counter()
core = block.getCoreArea()
cx0, cy0 = core.xMin() / dbu, core.yMin() / dbu
cx1, cy1 = core.xMax() / dbu, core.yMax() / dbu
columns, rows = 12, 4
for kind, layer, x1, y1, x2, y2 in markers:
    by_kind[(kind, layer)] += 1
    xc, yc = (x1 + x2) / 2, (y1 + y2) / 2
    names = under(x1, y1, x2, y2)
    if not names:
        by_family["(no cell)"] += 1
    for name in names:
        by_family[name] += 1
    k = bisect.bisect_left(straps, xc)
    gap = min(abs(xc - straps[m]) for m in (k - 1, k) if 0 <= m < len(straps))
    by_strap["<0.5 um" if gap < 0.5 else "<1.5 um" if gap < 1.5 else ">=1.5 um"] += 1
    near = min((max(r[0] - xc, 0, xc - r[2]) ** 2 + max(r[1] - yc, 0, yc - r[3]) ** 2) ** 0.5
               for r in srams) if srams else float("inf")
    by_sram["over SRAM" if near == 0 else "<5 um" if near < 5 else "<20 um" if near < 20 else ">=20 um"] += 1
    gx = min(columns - 1, max(0, int((xc - cx0) / (cx1 - cx0) * columns)))
    gy = min(rows - 1, max(0, int((yc - cy0) / (cy1 - cy0) * rows)))
    grid[(gx, gy)] += 1

print("\nby type and layer")
for (kind, layer), count in by_kind.most_common(25):
    print(f"  {count:7d}  {kind} {layer}")
print("\nby cell family under the marker (a marker over two cells counts for both)")
for name, count in by_family.most_common(25):
    print(f"  {count:7d}  {name}")
print("\nby distance from the marker centre to the nearest M5 strap centre")
for name, count in sorted(by_strap.items()):
    print(f"  {count:7d}  {name}")
print("\nby distance to an SRAM")
for name, count in sorted(by_sram.items()):
    print(f"  {count:7d}  {name}")
print(f"\non a {columns} x {rows} grid over the core (top row first)")
for gy in reversed(range(rows)):
    print("  " + " ".join(f"{grid[(gx, gy)]:6d}" for gx in range(columns)))

# Cell families in the whole design, for comparison
total = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getName().startswith("TAPCELL"):
        continue
    total[family(master.getName())] += 1
print("\ncell families in the design")
for name, count in total.most_common(20):
    print(f"  {count:7d}  {name}")
