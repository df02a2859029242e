"""Holds a placed level to its floorplan and scan targets.

Run inside OpenROAD: openroad -no_splash -exit -python scripts/check_floorplan.py LEVEL DATABASE
"""

import json
import math
import os
import re
import sys

import odb

# Targets of the specification
UTILIZATION_PCT = {"rse_lane": 54.0, "rse_capture": 52.0}
UTILIZATION_TOLERANCE_PCT = 1.0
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

# Cells that a chain or a clock passes straight through, input A, output Y
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")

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


def plain_name(name):
    # An instance name as the netlist and the chain map write it
    return re.sub(r"\\(.)", r"\1", name)


def clock_root(net):
    # The port or clock wrapper cell behind a clock net
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0]
        master = inst.getMaster().getName()
        if inst.getName().startswith("u_clock"):
            return inst.getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return inst.getName()
    return None


def chain_stages(net):
    # Scan inputs, lockup latches and scan outputs that a net reaches through
    # buffers and inverters, with the inversions on the way
    stages = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                stages.append(("port", bterm, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if BUFFER.match(master):
                pending.append((inst.findITerm("Y").getNet(), inversions + master.startswith(("INV", "CKINV"))))
            elif master.startswith("SDFH") and pin == "SI":
                stages.append(("flop", inst, inversions))
            elif master.startswith("DLL") and pin == "D":
                stages.append(("lockup", inst, inversions))
    return stages


def trace_chains(block, level, count, flops, folder):
    on_chain = {}
    traced = []
    for k in range(count):
        port = block.findBTerm(f"scan_in[{k}]")
        net = port.getNet() if port else None
        names, lockups = [], []
        inversions = 0
        previous_root, lockup_roots = None, []
        reached = False
        while net is not None:
            stages = chain_stages(net)
            if len(stages) != 1:
                where = names[-1] if names else f"scan_in[{k}]"
                miss(f"chain {k} has {len(stages)} next stages after {where}")
                break
            kind, stage, hops = stages[0]
            inversions += hops
            if kind == "port":
                reached = stage.getName() == f"scan_out[{k}]"
                if not reached:
                    miss(f"chain {k} ends at {stage.getName()}")
                break
            name = stage.getName()
            if name in on_chain:
                miss(f"chain {k} meets {name} of chain {on_chain[name]}")
                break
            on_chain[name] = k
            clock = clock_root(stage.findITerm("CLK").getNet())
            if kind == "lockup":
                lockups.append((name, len(names) - 1))
                lockup_roots.append(clock)
                net = stage.findITerm("Q").getNet()
                continue
            if previous_root is not None and clock != previous_root and previous_root not in lockup_roots:
                miss(f"chain {k} passes from {previous_root} to {clock} at {name} without a lockup latch")
            previous_root, lockup_roots = clock, []
            names.append(name)
            inversions += 1
            net = stage.findITerm("QN").getNet()
        if not reached and net is None:
            miss(f"chain {k} is open after {names[-1] if names else f'scan_in[{k}]'}")
        print(f"chain {k} length {len(names)} inversions {inversions} lockups {len(lockups)}")
        if len(names) > MAX_CHAIN_FLOPS:
            miss(f"chain {k} has {len(names)} flops, over {MAX_CHAIN_FLOPS}")
        if names and "stage1_q" in names[-1]:
            miss(f"chain {k} ends on the synchronizer stage {names[-1]}")
        traced.append((k, names, lockups, inversions))
    left_out = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    if left_out:
        miss(f"{len(left_out)} scan flops on no chain, such as {left_out[0]}")

    # The chain map that the shift simulation reads must match the database.
    # Repair may add inverter pairs on a chain, so only the polarity is compared.
    map_path = os.path.join(folder, "5_scan_chains.json")
    if not os.path.exists(map_path):
        miss(f"no chain map {map_path}")
        return
    with open(map_path) as map_file:
        chain_map = json.load(map_file)
    entries = {entry["index"]: entry for entry in chain_map["chains"]}
    if chain_map["level"] != level or sorted(entries) != list(range(count)):
        miss(f"chain map {map_path} is not for the {count} chains of {level}")
    for k, names, lockups, inversions in traced:
        entry = entries.get(k, {})
        if (entry.get("flops") != [plain_name(name) for name in names] or entry.get("length") != len(names)
                or entry.get("inversions", -1) % 2 != inversions % 2
                or [(item["instance"], item["after"]) for item in entry.get("lockups", [])]
                != [(plain_name(name), after) for name, after in lockups]):
            miss(f"chain {k} differs from the chain map")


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

    # The target is a placement figure, so it holds before the clock tree
    # only. Later databases report theirs as information.
    tree_built = any(inst.getName().startswith("clkbuf_") for inst in insts)
    if tree_built:
        print(f"utilization_pct {utilization:.2f} (after the clock tree, not held to the target)")
    else:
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
        # A macro mirrored in y stands half a track off the grid so that its pins are on it
        track_offset = int(0.024 * dbu) if inst.getOrient() in ("MX", "R180") else 0
        if level != "rse_top" and ((box.yMin() - track_offset) % int(0.048 * dbu) or box.xMin() % int(SITE_UM * dbu)):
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
    # Signal pins keep the layer's spacing from every supply strap of the
    # same layer, at its sides and its ends (the sign-off deck's M5.S.2 once
    # found a pin 7 nm beyond a strap's end)
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    straps.append((shape.getTechLayer().getName(), odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    crowded = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                spacing = layer.getSpacing()
                for strap_layer, strap in straps:
                    if strap_layer != layer.getName():
                        continue
                    gap_x = max(strap.xMin() - box.xMax(), box.xMin() - strap.xMax(), 0)
                    gap_y = max(strap.yMin() - box.yMax(), box.yMin() - strap.yMax(), 0)
                    if math.hypot(gap_x, gap_y) < spacing:
                        crowded += 1
                        if crowded <= 10:
                            miss(f"pin {bterm.getName()} on {layer.getName()} lies "
                                 f"{math.hypot(gap_x, gap_y) / dbu:.3f} um from a supply strap "
                                 f"(spacing {spacing / dbu:.3f})")
    print(f"pins_near_straps {crowded}")
    if crowded > 10:
        miss(f"{crowded} pins in all lie closer to a supply strap than the layer's spacing")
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
    all_chains = sizes["TOP_CHAINS"] + sizes["CAPTURE_CHAINS"] + sizes["NUM_LANES"] * sizes["LANE_CHAINS"]
    if level == "rse_top" and all_chains > 48:
        miss(f"{all_chains} chains at the top, over 48")

    # Stitched chains, traced from scan_in through SI and QN to scan_out. The
    # clock wrapper's flops stay out of the chains.
    flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("u_clock")]
    stitched = sum(1 for inst in flops if inst.findITerm("SI").getNet() is not None)
    print(f"scan_inputs_connected {stitched} of {len(flops)}")
    if 0 < stitched < len(flops):
        miss(f"only {stitched} of {len(flops)} SI pins are connected")
    if stitched:
        trace_chains(block, level, chains, flops, os.path.dirname(os.path.abspath(path)))

    print(f"{level}: {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
