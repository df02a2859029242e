"""Holds a placed level to its floorplan and scan targets.

Run inside OpenROAD: openroad -no_splash -exit -python scripts/check_floorplan.py LEVEL DATABASE
"""

import math
import re
import sys

import odb

# Targets of the specification
UTILIZATION_PCT = {"rse_lane": 54.0, "rse_capture": 52.0}
UTILIZATION_TOLERANCE_PCT = 3.0
TOP_LAYER = {"rse_lane": "M6", "rse_capture": "M6", "rse_top": "M7"}
SUPPLY_LAYER = {"rse_lane": "M6", "rse_capture": "M6", "rse_top": "M9"}
MAX_CHAIN_FLOPS = 640
MAX_CHANNEL_UM = 12.0
STRIP_ASPECT = (4.7, 5.3)
ROW_UM = 0.27
SITE_UM = 0.054

# Keep-outs that the floorplan gives every macro, in um
KEEP_OUT_UM = {"rse_lane": (3.0, 1.0), "rse_capture": (3.0, 1.0), "rse_top": (1.0, 1.0)}

# Pin sides in each level's own coordinates, first match wins
PIN_SIDES = {
    "rse_lane": [
        (r"(bc_word|tw_word|bc_thru_in|tw_thru_in)\b", "west"),
        (r"(bc_thru_out|tw_thru_out)\b", "east"),
        (r"(clk|lr_\w+|rr_\w+)\b", "north"),
        (r"(rst_n|test_mode|scan_\w+|mbist_\w+|cfg_weight_\w+)\b", "south"),
    ],
    "rse_capture": [
        (r"bcw_word\b", "west"),
        (r"bce_word\b", "east"),
        (r"(clk|sched_start|cap_\w+|link_hold)\b", "north"),
        (r"(fail_\w+|rst_n|test_mode|scan_\w+|mbist_\w+)\b", "south"),
    ],
    "rse_top": [
        (r"fail_\w+", "south"),
        (r"(cand_\w+|res_\w+)", "north"),
        (r"(clk|rst_n|s_axi_\w+)\b", "west"),
        (r"(scan_clk|test_mode|scan_en|scan_in|scan_out)\b", "east"),
    ],
}

# Partition order and orientation at the top, west to east
TOP_ROW = [("lane0", "MY"), ("lane1", "MY"), ("capture", "R0"), ("lane2", "R0"), ("lane3", "R0")]

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


def bounds(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    # Shared area, not a shared edge
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def package_sizes(path):
    sizes = {}
    with open(path) as package:
        for name, value in re.findall(r"localparam int (\w+) = (\d+);", package.read()):
            sizes[name] = int(value)
    return sizes


def flow_layers(path, level):
    # The flow's routing layers for this level, as set_routing_layers gives them
    text = open(path).read()
    branches = re.findall(r"set_routing_layers -signal M2-(M\d)", text)
    return branches[0] if level == "rse_top" else branches[1]


def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def expected_side(level, name):
    plain = name.replace("\\", "")
    for pattern, side in PIN_SIDES[level]:
        if re.match(pattern, plain):
            return side
    return None


def pin_side_of_macro(inst):
    # The side of the placed macro that carries its signal pins
    box = bounds(inst)
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL":
            pin_box = iterm.getBBox()
            xs.append((pin_box.xMin() + pin_box.xMax()) / 2)
    middle_x = sum(xs) / len(xs)
    if abs(middle_x - box.xMin()) < abs(middle_x - box.xMax()):
        return "west"
    return "east"


def main():
    level, path = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # Outline on whole rows and sites
    for size, grid, label in ((die.dx(), SITE_UM, "width"), (die.dy(), ROW_UM, "height")):
        steps = size / dbu / grid
        if abs(steps - round(steps)) > 1e-3:
            miss(f"outline {label} {size / dbu:.3f} um is not a whole number of {grid} um")

    # Utilization with taps and macros
    area = 0
    for inst in insts:
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = 100.0 * area / core.area()
    print(f"utilization_pct {utilization:.2f}")
    if level in UTILIZATION_PCT and abs(utilization - UTILIZATION_PCT[level]) > UTILIZATION_TOLERANCE_PCT:
        miss(f"utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE_PCT} of {UTILIZATION_PCT[level]}%")

    # Macros: inside the core, on the grid, apart, with their keep-outs clear
    keep_x, keep_y = (int(round(value * dbu)) for value in KEEP_OUT_UM[level])
    for inst in macros:
        box = bounds(inst)
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            miss(f"{name} is not fixed")
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            miss(f"{name} lies outside the die")
        if level != "rse_top" and (box.yMin() % int(0.048 * dbu) or box.xMin() % int(SITE_UM * dbu)):
            miss(f"{name} is off the site and M4 track grid")
        for other in macros:
            if other is not inst and overlap(box, bounds(other)):
                miss(f"{name} overlaps {other.getName()}")
        guard = odb.Rect(box.xMin() - keep_x + 1, box.yMin() - keep_y + 1, box.xMax() + keep_x - 1, box.yMax() + keep_y - 1)
        for row in block.getRows():
            if overlap(row.getBBox(), guard):
                miss(f"row {row.getName()} enters the keep-out of {name}")
                break
        for cell in insts:
            if cell.getMaster().isBlock() or not cell.isPlaced():
                continue
            cell_box = bounds(cell)
            if overlap(cell_box, guard):
                miss(f"{cell.getName()} lies in the keep-out of {name}")
                break

    # SRAM pins face the logic: the side beside the pin edge is free of other
    # macros and inside the core.
    if level != "rse_top":
        probe = int(2 * keep_x)
        for inst in macros:
            box = bounds(inst)
            side = pin_side_of_macro(inst)
            if side == "west":
                beside = odb.Rect(box.xMin() - probe, box.yMin(), box.xMin() - 1, box.yMax())
            else:
                beside = odb.Rect(box.xMax() + 1, box.yMin(), box.xMax() + probe, box.yMax())
            if beside.xMin() < core.xMin() or beside.xMax() > core.xMax():
                miss(f"{inst.getName()} has its pins towards the edge ({side})")
            for other in macros:
                if other is not inst and overlap(bounds(other), beside):
                    miss(f"{inst.getName()} has its pins towards {other.getName()} ({side})")

    # Pins: side, layer, and the M5 symmetry that a mirrored lane needs
    layer_number = lambda name: int(name[1:])
    top_layer = flow_layers("flow/setup.tcl", level)
    if top_layer != TOP_LAYER[level]:
        miss(f"the flow routes {level} to {top_layer}, not {TOP_LAYER[level]}")
    for bterm in block.getBTerms():
        name = bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    if layer != SUPPLY_LAYER[level]:
                        miss(f"supply pin {name} on {layer}, not {SUPPLY_LAYER[level]}")
                    continue
                if layer_number(layer) > layer_number(TOP_LAYER[level]):
                    miss(f"pin {name} on {layer}, above {TOP_LAYER[level]}")
                side = expected_side(level, name)
                found = edge_of(box, die)
                if side is None:
                    miss(f"pin {name} has no planned side")
                elif found != side:
                    miss(f"pin {name} is on the {found} edge, not the {side}")
                if level == "rse_lane" and found in ("north", "south") and layer != "M5":
                    miss(f"pin {name} on {layer}; the mirrored lanes need M5 there")
    supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        miss("no supply pins")
    if level == "rse_lane" and (die.dx() - int(0.024 * dbu)) % int(0.048 * dbu):
        miss("lane width does not keep the M5 tracks symmetric under mirroring")

    # Top: partition order, orientation, channels and the strip's aspect
    if level == "rse_top":
        row = {}
        for inst in macros:
            found = re.search(r"lane\D*(\d)", inst.getName())
            row[f"lane{found.group(1)}" if found else "capture"] = inst
        x_end = die.xMin()
        for key, orient in TOP_ROW:
            inst = row.get(key)
            if inst is None:
                miss(f"no partition {key}")
                continue
            box = bounds(inst)
            if inst.getOrient() != orient:
                miss(f"{key} is {inst.getOrient()}, not {orient}")
            if (box.xMin() - x_end) / dbu > MAX_CHANNEL_UM:
                miss(f"channel west of {key} is {(box.xMin() - x_end) / dbu:.2f} um")
            for gap in (box.yMin() - die.yMin(), die.yMax() - box.yMax()):
                if gap / dbu > MAX_CHANNEL_UM:
                    miss(f"channel beside {key} is {gap / dbu:.2f} um")
            x_end = box.xMax()
        if (die.xMax() - x_end) / dbu > MAX_CHANNEL_UM:
            miss(f"east channel is {(die.xMax() - x_end) / dbu:.2f} um")
        aspect = die.dx() / die.dy()
        print(f"aspect {aspect:.2f}")
        if not STRIP_ASPECT[0] <= aspect <= STRIP_ASPECT[1]:
            miss(f"strip aspect {aspect:.2f} is outside {STRIP_ASPECT}")

    # Scan: every flop is a scan flop, and the planned chains stay short
    sizes = package_sizes("rtl/common/rse_pkg.sv")
    chains = {"rse_lane": sizes["LANE_CHAINS"], "rse_capture": sizes["CAPTURE_CHAINS"], "rse_top": sizes["TOP_CHAINS"]}[level]
    scan_flops = 0
    for inst in insts:
        master_name = inst.getMaster().getName()
        if master_name.startswith("SDFH"):
            scan_flops += 1
        elif master_name.startswith("DFF") and not inst.getName().startswith("u_clock"):
            miss(f"{inst.getName()} is not a scan flop")
            break
    scan_in = [bterm for bterm in block.getBTerms() if re.match(r"scan_in\b", bterm.getName())]
    longest = math.ceil(scan_flops / chains)
    print(f"scan_flops {scan_flops} chains {chains} longest {longest}")
    if len(scan_in) < chains:
        miss(f"{len(scan_in)} scan inputs for {chains} chains")
    if longest > MAX_CHAIN_FLOPS:
        miss(f"chains of {longest} flops, over {MAX_CHAIN_FLOPS}")
    if level == "rse_top" and sizes["CHAINS"] > 48:
        miss(f"{sizes['CHAINS']} chains at the top, over 48")

    print(f"{level}: {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
