"""Holds a level's database to the SLVT, utilization and macro targets.

Run inside OpenROAD: openroad -no_splash -exit -python scripts/check_targets.py LEVEL DATABASE
"""

import collections
import os
import sys

import odb

# Targets of the specification
MAX_SLVT_PCT = 35.0
UTILIZATION_PCT = {"rse_lane": 54.0, "rse_capture": 52.0}

# The outlines were sized for these figures with 15% of cell growth through
# the tree and repair, itself an estimate (about 4 points in the lane). We
# accept 3 points either side, the band that the floorplan check also uses,
# so a level that passes at placement is held to the same figure at the end.
UTILIZATION_TOLERANCE_PCT = 3.0

# Macros as placed in each level
MACROS = {
    "rse_lane": {"fakeram7_64x256": 2, "fakeram7_64x28": 2},
    "rse_capture": {"fakeram_256x64": 16},
    "rse_top": {"rse_lane": 4, "rse_capture": 1},
}

# Well taps: the floorplan puts one every 49.9 um (462 tap widths) in each
# row, alternate rows half a pitch apart, and one at each end of a row. No
# run of a row between taps may be longer than that pitch.
TAP_PITCH_UM = 49.9

# Physical cells that the counts leave out
TAP_TYPES = {"CORE_WELLTAP"}
FILL_TYPES = {"CORE_SPACER"}

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MACROS:
        print("usage: check_targets.py rse_lane|rse_capture|rse_top DATABASE")
        sys.exit(2)
    level, path = sys.argv[1], sys.argv[2]
    if not os.path.isfile(path):
        print(f"MISS no database {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"MISS cannot read {path}")
        sys.exit(1)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    if core.area() == 0:
        miss("the core area is zero")
        sys.exit(1)

    # Sort the instances
    cells = []
    taps = []
    fill = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif master.getType() in TAP_TYPES:
            taps.append(inst)
        elif master.getType() in FILL_TYPES:
            fill.append(inst)
        else:
            cells.append(inst)
    print(f"level {level} database {path}")
    print(f"cells {len(cells)} (without {len(taps)} taps and {len(fill)} fill and decap cells)")

    unplaced = [inst.getName() for inst in cells + taps + macros if not inst.isPlaced()]
    if unplaced:
        miss(f"{len(unplaced)} instances are not placed, {unplaced[0]} first")

    # SLVT share of the counted cells
    flavors = collections.Counter(inst.getMaster().getName().rsplit("_", 1)[-1] for inst in cells)
    slvt = flavors.get("SL", 0)
    slvt_pct = 100.0 * slvt / len(cells) if cells else 0.0
    print("flavors " + " ".join(f"{name} {count}" for name, count in sorted(flavors.items())))
    print(f"slvt_pct {slvt_pct:.2f} ({slvt} of {len(cells)} cells)")
    if not cells:
        miss("no cells to count")
    elif slvt_pct > MAX_SLVT_PCT:
        miss(f"SLVT share {slvt_pct:.2f}% is over {MAX_SLVT_PCT}%")

    # Macros
    found = collections.Counter(inst.getMaster().getName() for inst in macros)
    print("macros " + " ".join(f"{name} {count}" for name, count in sorted(found.items())))
    if dict(found) != MACROS[level]:
        miss(f"macros {dict(found)}, planned {MACROS[level]}")

    # Utilization: cells, taps and macros over the core
    def area(insts):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)

    cell_area = area(cells) / dbu**2
    tap_area = area(taps) / dbu**2
    macro_area = area(macros) / dbu**2
    core_area = core.area() / dbu**2
    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
    print(f"area_um2 cells {cell_area:.1f} taps {tap_area:.1f} macros {macro_area:.1f} core {core_area:.1f}")
    print(f"utilization_pct {utilization:.2f}")
    if level in UTILIZATION_PCT:
        target = UTILIZATION_PCT[level]
        if abs(utilization - target) > UTILIZATION_TOLERANCE_PCT:
            miss(f"utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE_PCT} points of {target}%")

    # Well taps in every row
    taps_by_row = collections.defaultdict(list)
    for inst in taps:
        box = inst.getBBox()
        taps_by_row[box.yMin()].append((box.xMin(), box.xMax()))
    worst_gap = 0
    worst_row = None
    long_rows = 0
    limit = TAP_PITCH_UM * dbu
    for row in block.getRows():
        box = row.getBBox()
        spans = sorted(span for span in taps_by_row.get(box.yMin(), []) if span[0] >= box.xMin() and span[1] <= box.xMax())
        edges = [box.xMin()] + [x for span in spans for x in span] + [box.xMax()]
        gap = max(edges[i + 1] - edges[i] for i in range(0, len(edges), 2))
        if gap > limit:
            long_rows += 1
        if gap > worst_gap:
            worst_gap, worst_row = gap, row
    if worst_row is None:
        miss("no rows")
    else:
        print(f"tap_gap_um {worst_gap / dbu:.2f} worst in row {worst_row.getName()} at y {worst_row.getBBox().yMin() / dbu:.3f}")
        if long_rows:
            miss(f"{long_rows} rows have a run without a tap longer than {TAP_PITCH_UM} um, "
                 f"up to {worst_gap / dbu:.2f} um in row {worst_row.getName()}")

    print(f"check_targets {level}: {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
