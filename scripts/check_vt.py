#!/usr/bin/env python3
# SLVT share of the logic cells of the lane, of the top and of the whole block, by count and by area
# Run with: openroad -python -exit scripts/check_vt.py  (databases through CHECK_LANE_ODB and CHECK_CMS_ODB)
import os
import re
import sys

import odb

SLVT_MAX_PCT = 35.0
physical = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
flavour_of = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def count(path):
    db = odb.dbDatabase.create()
    if not os.path.exists(path) or odb.read_db(db, path) is None:
        print(f"FAIL: SLVT share, cannot read {path}")
        sys.exit(1)
    block = db.getChip().getBlock()
    um2 = block.getDbUnitsPerMicron() ** 2
    cells = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    area = dict.fromkeys(cells, 0.0)
    lanes = 0
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            lanes += master.getName() == "lucca_lane"
            continue
        if master.isFiller() or master.isEndCap() or physical.match(master.getName()):
            continue
        match = flavour_of.search(master.getName())
        if not match:
            unknown.add(master.getName())
            continue
        cells[match.group(1)] += 1
        area[match.group(1)] += master.getWidth() * master.getHeight() / um2
    if unknown:
        print(f"FAIL: SLVT share, cells of no known threshold flavour in {path}: {sorted(unknown)[:5]}")
        sys.exit(1)
    if sum(cells.values()) == 0:
        print(f"FAIL: SLVT share, no logic cells in {path}")
        sys.exit(1)
    return cells, area, lanes


lane_path = os.environ.get("CHECK_LANE_ODB", "")
cms_path = os.environ.get("CHECK_CMS_ODB", "")
lane_cells, lane_area, _ = count(lane_path)
top_cells, top_area, lanes = count(cms_path)
if lanes != 8:
    print(f"FAIL: SLVT share, {cms_path} holds {lanes} lanes, not 8")
    sys.exit(1)

# The block is eight lanes and the top's own cells
levels = [
    ("lane", lane_cells, lane_area),
    ("top", top_cells, top_area),
    ("block", {k: lanes * lane_cells[k] + top_cells[k] for k in top_cells},
     {k: lanes * lane_area[k] + top_area[k] for k in top_area}),
]

print(f"{'level':6} {'cells':>7} {'SLVT':>6} {'share':>6} {'area um2':>9} {'SLVT um2':>9} {'share':>6}")
worst = []
for name, cells, area in levels:
    by_count = 100.0 * cells["SL"] / sum(cells.values())
    by_area = 100.0 * area["SL"] / sum(area.values())
    print(f"{name:6} {sum(cells.values()):7d} {cells['SL']:6d} {by_count:5.1f}% {sum(area.values()):9.1f} "
          f"{area['SL']:9.1f} {by_area:5.1f}%")
    worst.append((max(by_count, by_area), name, by_count, by_area))

share, name, by_count, by_area = max(worst)
figure = f"worst {name}, {by_count:.1f}% by count and {by_area:.1f}% by area; lane {lane_path}, top {cms_path}"
if share > SLVT_MAX_PCT:
    print(f"FAIL: SLVT share above {SLVT_MAX_PCT:g}% ({figure})")
    sys.exit(1)
print(f"PASS: SLVT share at most {SLVT_MAX_PCT:g}% by count and by area at every level ({figure})")
