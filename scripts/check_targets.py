"""Holds a level's placed and final databases to the SLVT, utilization and macro targets.

Run inside OpenROAD: openroad -threads 1 -no_splash -exit -python scripts/check_targets.py LEVEL PLACED FINAL
"""

import collections
import sys

from cell_breakdown import kind_of, read_block

# Targets of the specification
MAX_SLVT_PCT = 35.0
UTILIZATION_PCT = {"rse_lane": 54.0, "rse_capture": 52.0}

# Utilization is a placement figure, held on the placement stage's database,
# where the cells are counted as placed. The scan stitch, tree, hold and
# repair buffers after it only add to the final figure, which is printed
# beside it and held to nothing.
UTILIZATION_TOLERANCE_PCT = 1.0

# Cells that only the tree stage and later ones put in
AFTER_PLACEMENT = {"clock tree", "hold buffers", "fill and decap"}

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


def sort_instances(block):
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
    return cells, taps, fill, macros


# Cells, taps and macros over the core
def utilization(block, cells, taps, macros, label):
    dbu = block.getDbUnitsPerMicron()

    def area(insts):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu**2

    core_area = block.getCoreArea().area() / dbu**2
    used = area(cells) + area(taps) + area(macros)
    print(f"area_{label}_um2 cells {area(cells):.1f} taps {area(taps):.1f} macros {area(macros):.1f} core {core_area:.1f}")
    return 100.0 * used / core_area


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MACROS:
        print("usage: check_targets.py rse_lane|rse_capture|rse_top PLACED FINAL")
        sys.exit(2)
    level, placed_path, path = sys.argv[1:]
    placed = read_block(placed_path)
    block = read_block(path)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    if core.area() == 0:
        miss("the core area is zero")
        sys.exit(1)
    print(f"level {level} placed {placed_path} final {path}")

    # Placed database, before the clock tree
    def corners(box):
        return box.xMin(), box.yMin(), box.xMax(), box.yMax()

    if corners(placed.getCoreArea()) != corners(core):
        miss("the placed and final databases have different cores")
    late = collections.Counter(kind_of(inst) for inst in placed.getInsts())
    late = {kind: count for kind, count in late.items() if kind in AFTER_PLACEMENT}
    if late:
        miss("the placed database holds cells of the clock tree stage or later ("
             + ", ".join(f"{count} {kind}" for kind, count in sorted(late.items())) + ")")
    placed_cells, placed_taps, _, placed_macros = sort_instances(placed)
    print(f"cells_placed {len(placed_cells)}")
    placed_utilization = utilization(placed, placed_cells, placed_taps, placed_macros, "placed")
    print(f"utilization_placed_pct {placed_utilization:.2f}")
    if level in UTILIZATION_PCT:
        target = UTILIZATION_PCT[level]
        if abs(placed_utilization - target) > UTILIZATION_TOLERANCE_PCT:
            miss(f"placed utilization {placed_utilization:.2f}% is not within "
                 f"{UTILIZATION_TOLERANCE_PCT} point of {target}%")

    # Final database
    cells, taps, fill, macros = sort_instances(block)
    print(f"cells {len(cells)} (without {len(taps)} taps and {len(fill)} fill and decap cells)")

    for label, insts in (("placed", placed_cells + placed_taps + placed_macros), ("final", cells + taps + macros)):
        unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
        if unplaced:
            miss(f"{len(unplaced)} instances of the {label} database are not placed, {unplaced[0]} first")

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

    print(f"utilization_final_pct {utilization(block, cells, taps, macros, 'final'):.2f} (not held to the target)")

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
