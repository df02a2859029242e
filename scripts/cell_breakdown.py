"""Counts a level's cells by the stage that put them in.

Run inside OpenROAD: openroad -threads 1 -no_splash -exit -python scripts/cell_breakdown.py LEVEL DATABASE [NETLIST]
"""

import collections
import os
import re
import sys

import odb

# Physical cells by master type
PHYSICAL_KINDS = {
    "CORE_WELLTAP": "taps",
    "CORE_SPACER": "fill and decap",
    "CORE_TIELOW": "tie cells",
    "CORE_TIEHIGH": "tie cells",
}

# Names that each stage gives its cells, first match wins. The resizer
# numbers its own (hold123), the flow's scripts add an underscore (holdeco_4).
NAME_KINDS = [
    ("clock tree", r"(clkbuf_|clkload\d|delaybuf_|clkrep_|clkport_|clkdelay_).*"),
    ("hold buffers", r"hold\d+|holdeco_\d+"),
    ("wire repeaters", r"(wire|max_length)\d+"),
    ("setup and slew repair", r"(place|rebuffer|split|load_slew|max_cap|fanout)\d+|clone_.*|slewbuf_\d+"),
    ("port buffers", r"(input|output)\d+"),
    ("scan", r"scan_in_buffer_\d+|scan_lockup_\d+_\d+|scan_en_tree_\d+_\d+"),
]

# Synthesis names its cells _123_ or after their register, and the cells that
# the clock wrapper instantiates keep their RTL names (u_clock.u_div_flop)
SYNTHESIZED = r"_\d+_|.*_reg|(.*\.)?u_\w+"
SEQUENTIAL_MASTER = r"(SDF|DFF|DHL|DLL)\w*"

KINDS = ["logic as synthesized", "flops and latches as synthesized"] + \
    [kind for kind, _ in NAME_KINDS] + ["tie cells", "taps", "fill and decap", "macros", "unclassified"]
UNCOUNTED = {"taps", "fill and decap", "macros"}


def kind_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macros"
    if master.getType() in PHYSICAL_KINDS:
        return PHYSICAL_KINDS[master.getType()]
    name = inst.getName()
    for kind, pattern in NAME_KINDS:
        if re.fullmatch(pattern, name):
            return kind
    if re.fullmatch(SYNTHESIZED, name):
        if re.fullmatch(SEQUENTIAL_MASTER, master.getName()):
            return "flops and latches as synthesized"
        return "logic as synthesized"
    return "unclassified"


def read_block(path):
    if not os.path.isfile(path):
        print(f"MISS no database {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"MISS cannot read {path}")
        sys.exit(1)
    return db.getChip().getBlock()


# Kit cells and macros of a level's Yosys netlist, by instance name
def netlist_masters(path, level):
    masters = {}
    modules = []
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s+(\w+)\s+\\?(\S+)\s*\($", line)
            if found:
                masters[found.group(2)] = found.group(1)
            elif line.startswith("module "):
                modules.append(re.match(r"module\s+(\w+)", line).group(1))
    if modules != [level]:
        print(f"MISS {path} holds the modules {' '.join(modules)}, not {level} alone")
        sys.exit(1)
    return masters


def plain_name(name):
    return name.replace("\\", "")


def master_change(before, after):
    # Flops become scan flops of the same drive at placement
    before = re.sub(r"^DFFHQN", "SDFH", before)
    if before == after:
        return "kept"
    if before.rsplit("_", 1)[0] == after.rsplit("_", 1)[0]:
        return "threshold swapped"
    return "resized"


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: cell_breakdown.py LEVEL DATABASE [NETLIST]")
        sys.exit(2)
    level, path = sys.argv[1], sys.argv[2]
    block = read_block(path)
    dbu = block.getDbUnitsPerMicron()

    counts = collections.Counter()
    areas = collections.Counter()
    unclassified = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(inst)
        counts[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight() / dbu**2
        if kind == "unclassified":
            unclassified.append(f"{inst.getName()} ({master.getName()})")

    cells = sum(counts[kind] for kind in KINDS if kind not in UNCOUNTED)
    cell_area = sum(areas[kind] for kind in KINDS if kind not in UNCOUNTED)
    print(f"level {level} database {path}")
    print(f"{'kind':34} {'cells':>8} {'area_um2':>10} {'cells_pct':>9}")
    for kind in KINDS:
        if kind in UNCOUNTED:
            print(f"{kind:34} {counts[kind]:8d} {areas[kind]:10.1f} {'':>9}")
        else:
            share = 100.0 * counts[kind] / cells if cells else 0.0
            print(f"{kind:34} {counts[kind]:8d} {areas[kind]:10.1f} {share:9.1f}")
    print(f"{'cells (without taps, fill, macros)':34} {cells:8d} {cell_area:10.1f}")

    # Synthesized cells against the netlist: kept, swapped, resized or gone
    if len(sys.argv) == 4:
        if not os.path.isfile(sys.argv[3]):
            print(f"MISS no netlist {sys.argv[3]}")
            sys.exit(1)
        before = netlist_masters(sys.argv[3], level)
        changes = collections.Counter()
        for inst in block.getInsts():
            name = plain_name(inst.getName())
            if name in before:
                changes[master_change(before.pop(name), inst.getMaster().getName())] += 1
        print(f"synthesized {sum(changes.values()) + len(before)}: "
              + " ".join(f"{change} {changes[change]}" for change in ("kept", "threshold swapped", "resized"))
              + f" removed {len(before)}")
        if not changes:
            print("MISS no instance of the netlist is in the database")
            sys.exit(1)

    if unclassified:
        print(f"MISS {len(unclassified)} cells of no kind, {', '.join(unclassified[:5])} first")
        sys.exit(1)


if __name__ == "__main__":
    main()
