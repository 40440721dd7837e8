# Router markers by rule, region and cell

import collections
import os
import sys

import odb

database = os.environ["MARKER_DB"]
report = os.environ["MARKER_REPORT"]
tile = float(os.environ.get("MARKER_TILE", "10"))

# Read the markers
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_report import ReportError, read_markers

try:
    markers = read_markers(report)
except ReportError as error:
    sys.exit(f"markers: FAIL, {error}")
if not markers:
    sys.exit(f"markers: FAIL, no marker read from {report}")
print(f"markers: {len(markers)} markers read from {report}")

# Count by layer and rule
by_rule = collections.Counter((marker["layer"], marker["rule"]) for marker in markers)
print("markers: by layer and rule")
for (layer, rule), count in by_rule.most_common(15):
    print(f"  {layer:4} {rule:18} {count:7}")

# Load the placement
db = odb.dbDatabase.create()
db = odb.read_db(db, database)
if db is None:
    sys.exit(f"markers: FAIL, {database} not read")
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
columns = int(die.xMax() / unit / tile) + 1
rows = int(die.yMax() / unit / tile) + 1

# Sum cell area, pins and macros per tile
cell_area = collections.Counter()
pin_count = collections.Counter()
macros = []
instances = {}
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    x0, y0, x1, y1 = (value / unit for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    instances[inst.getName()] = master.getName()
    if master.isBlock():
        macros.append((master.getName(), inst.getName(), x0, y0, x1, y1))
        continue
    if master.getName().startswith(("TAPCELL", "FILLER")):
        continue
    key = (int((x0 + x1) / 2 / tile), int((y0 + y1) / 2 / tile))
    cell_area[key] += (x1 - x0) * (y1 - y0)
    pin_count[key] += sum(1 for iterm in inst.getITerms() if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"))

# Bin the markers
marker_count = collections.Counter()
near_macro = collections.Counter()
masters = collections.Counter()
margin = 5.0
for marker in markers:
    x0, y0, x1, y1 = marker["box"]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    marker_count[(int(x / tile), int(y / tile))] += 1
    for name, _, mx0, my0, mx1, my1 in macros:
        if mx0 - margin <= x <= mx1 + margin and my0 - margin <= y <= my1 + margin:
            near_macro[name] += 1
            break
    else:
        near_macro["none"] += 1
    for source in marker["sources"]:
        if source.startswith("inst:"):
            masters[instances.get(source[5:], "unknown")] += 1

# Report markers against density
print(f"markers: within {margin:.0f} um of a macro, by macro")
for name, count in near_macro.most_common():
    print(f"  {name:20} {count:7}")
print("markers: cell masters named as sources")
for name, count in masters.most_common(12):
    print(f"  {name:28} {count:7}")
tile_area = tile * tile
bands = collections.defaultdict(lambda: [0, 0, 0.0])
for key in set(cell_area) | set(marker_count):
    density = cell_area[key] / tile_area
    band = min(int(density * 10), 9)
    bands[band][0] += 1
    bands[band][1] += marker_count[key]
    bands[band][2] += pin_count[key] / tile_area
print(f"markers: per {tile:.0f} um tile, by the tile's cell density")
print("  density   tiles  markers  per tile  pins/um2")
for band in sorted(bands):
    tiles, count, pins = bands[band]
    print(f"  {band * 10:3}-{band * 10 + 10:3}%  {tiles:6} {count:8} {count / tiles:9.1f} {pins / tiles:9.2f}")
print("markers: worst tiles")
for (column, row), count in marker_count.most_common(12):
    density = cell_area[(column, row)] / tile_area
    print(f"  x {column * tile:6.0f} y {row * tile:6.0f}  {count:5} markers, cells {density:5.1%}, {pin_count[(column, row)]} pins")
