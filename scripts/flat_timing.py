#!/usr/bin/env python3
"""Runs flat timing of the engine in every mode and corner, and the SRAM margin
of each partition alone, one sta session each (scripts/flat_timing.tcl)."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

LEVELS = ("rse_top", "rse_lane", "rse_capture")
MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "fast")
SESSION_SECONDS = 1800


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", action="append", default=[], metavar="LEVEL=DIR",
                        help="sign-off run folder of a level (default build/signoff/LEVEL)")
    parser.add_argument("--estimate", action="append", default=[], metavar="LEVEL=FILE",
                        help="netlist or placed database of a level, timed without parasitics; "
                             "give all three levels")
    parser.add_argument("--reports", default="build/flat_timing", help="report folder")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time, one thread each")
    parser.add_argument("--hold-pins", metavar="FILE",
                        help="list the top-side pins for the top's last hold round in FILE, "
                             "from the engine's sessions only, in place of a verdict")
    parser.add_argument("--hold-target", type=float, default=2.0, metavar="PS",
                        help="hold slack at FF that the listed pins must reach")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    return parser.parse_args()


def pairs(items, option):
    found = {}
    for item in items:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            sys.exit(f"flat_timing: {option} {item} is not LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
        found[level] = path
    return found


def write_netlist(database, netlist, openroad, reports):
    # Physical cells have no timing view and are left out, as in a final netlist.
    script = os.path.join(reports, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write("read_db $::env(FLAT_DATABASE)\n")
        handle.write("write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLAT_NETLIST)\n")
    environment = dict(os.environ, FLAT_DATABASE=database, FLAT_NETLIST=netlist)
    log = netlist + ".log"
    with open(log, "w") as handle:
        done = subprocess.run([openroad, "-threads", "1", "-no_splash", "-exit", script],
                              env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.isfile(netlist):
        sys.exit(f"flat_timing: could not write {netlist} from {database} (see {log})")


def run_session(design, mode, corner, settings, args):
    name = f"{design}_{mode}_{corner}"
    report = os.path.join(args.reports, name + ".rpt")
    log = os.path.join(args.reports, name + ".log")
    environment = dict(os.environ, FLAT_DESIGN=design, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=report)
    environment.update(settings)
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    with open(log, "w") as handle:
        try:
            done = subprocess.run([args.sta, "-threads", "1", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
                                  env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
            returncode = done.returncode
        except subprocess.TimeoutExpired:
            returncode = None
    return name, design, mode, corner, report, log, returncode, time.time() - start


def judge(name, design, mode, corner, report, log, returncode, seconds, budgets=True):
    # Every session must end with its verdict and carry its figures.
    needed = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
    if design == "rse_top":
        needed += ["crossing_setup_wns_ps", "crossing_hold_wns_ps"]
        if budgets:
            needed += ["budget_late_margin_ps", "budget_early_margin_ps", "thru_margin_ps", "budget_misses"]
    if mode == "func" and corner == "slow":
        needed.append("sram_slack_ps")
    text = open(report).read() if os.path.isfile(report) else ""
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    verdict = re.search(rf"^flat_timing {design} {mode} {corner}: (PASS|FAIL)", text, re.M)
    reasons = re.findall(r"^FAIL (.*)$", text, re.M)
    if returncode is None:
        reasons.append(f"timed out after {SESSION_SECONDS} s")
    elif returncode != 0 and not reasons:
        reasons.append(f"sta stopped with status {returncode} (see {log})")
    if verdict is None:
        reasons.append(f"no verdict in {report}")
    missing = [figure for figure in needed if figure not in figures]
    if missing and not reasons:
        reasons.append("no figure " + ", ".join(missing))
    passed = returncode == 0 and verdict is not None and verdict.group(1) == "PASS" and not missing and not reasons
    return passed, figures, reasons


def read_rows(path, kind):
    # Every file must end with its end line, so that a session that stopped
    # early is never read as one with nothing to list
    lines = open(path).read().splitlines() if os.path.isfile(path) else []
    if not lines or lines[-1] != "# end":
        sys.exit(f"flat_timing: {path} is missing or incomplete")
    rows = []
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "untraced" and kind == "pin":
            rows.append(fields)
        elif fields[0] != kind:
            sys.exit(f"flat_timing: unread line in {path}: {line}")
        else:
            rows.append(fields)
    return rows


def hold_pins(settings, args):
    # Fast sessions list the pins, slow ones give their setup slack. A session
    # may fail on slack, which is what the list is for, and on nothing else.
    folder = os.path.dirname(os.path.abspath(args.hold_pins))
    os.makedirs(folder, exist_ok=True)

    def phase(corner, extra):
        jobs = []
        for mode in MODES:
            local = dict(settings, FLAT_HOLD_PINS=os.path.join(folder, f"hold_{mode}_{corner}.tsv"), **extra)
            jobs.append(("rse_top", mode, corner, local))
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            results = list(pool.map(lambda job: run_session(*job, args), jobs))
        for result in results:
            passed, figures, reasons = judge(*result, budgets=False)
            others = [reason for reason in reasons if " slack " not in f" {reason} "]
            if others:
                sys.exit(f"flat_timing: {result[0]}: " + "; ".join(others))
        return {mode: os.path.join(folder, f"hold_{mode}_{corner}.tsv") for mode in MODES}

    held = phase("fast", {"FLAT_HOLD_TARGET": str(args.hold_target)})
    worst = {}
    untraced = []
    for mode, path in held.items():
        for fields in read_rows(path, "pin"):
            if fields[0] == "untraced":
                untraced.append((mode, fields[1], float(fields[2])))
                continue
            name, slack, endpoint = fields[1], float(fields[2]), fields[3]
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, endpoint)
    candidates = os.path.join(folder, "candidates.tsv")
    with open(candidates, "w") as handle:
        handle.write("# generated by scripts/flat_timing.py --hold-pins\n")
        for name in sorted(worst):
            handle.write(f"{name}\n")

    timed = phase("slow", {"FLAT_HOLD_CANDIDATES": candidates})
    setup = {}
    for mode, path in timed.items():
        for fields in read_rows(path, "setup"):
            value = float("inf") if fields[2] == "INF" else float(fields[2])
            setup[fields[1]] = min(value, setup.get(fields[1], float("inf")))
    missing = sorted(set(worst) - set(setup))
    if missing:
        sys.exit(f"flat_timing: no setup slack for {len(missing)} pins, {missing[0]} first")

    with open(args.hold_pins, "w") as handle:
        handle.write(f"# generated by scripts/flat_timing.py --hold-pins, target {args.hold_target} ps at FF\n")
        handle.write("# pin\thold_ff_ps\tsetup_ss_ps\tworst_endpoint\n")
        for name in sorted(worst, key=lambda item: worst[item][0]):
            slack, endpoint = worst[name]
            handle.write(f"{name}\t{slack:.2f}\t{setup[name]:.2f}\t{endpoint}\n")
        for mode, endpoint, slack in untraced:
            handle.write(f"# untraced in {mode}: {endpoint} {slack:.2f}\n")
        handle.write("# end\n")
    print(f"flat_timing: {len(worst)} top-side pins under {args.hold_target} ps of hold at FF, "
          f"{len(untraced)} endpoints untraced, in {args.hold_pins}")
    return 0


def main():
    args = parse_args()
    os.makedirs(args.reports, exist_ok=True)
    outs = pairs(args.out, "--out")
    estimates = pairs(args.estimate, "--estimate")

    # Inputs of each level
    settings = {}
    if estimates:
        if outs:
            sys.exit("flat_timing: --estimate and --out exclude each other")
        missing = [level for level in LEVELS if level not in estimates]
        if missing:
            sys.exit("flat_timing: --estimate needs " + ", ".join(missing))
        settings["FLAT_ESTIMATE"] = "1"
        for level, path in estimates.items():
            if path.endswith(".odb"):
                netlist = os.path.join(args.reports, level + ".v")
                write_netlist(path, netlist, args.openroad, args.reports)
                path = netlist
            settings[f"FLAT_NETLIST_{level}"] = path
    else:
        for level in LEVELS:
            settings[f"FLAT_OUT_{level}"] = outs.get(level, f"build/signoff/{level}")

    if args.hold_pins:
        return hold_pins(settings, args)

    # Sessions: the flat engine everywhere, each partition alone for its SRAMs
    sessions = [("rse_top", mode, corner) for mode in MODES for corner in CORNERS]
    sessions += [("rse_lane", "func", "slow"), ("rse_capture", "func", "slow")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda session: run_session(*session, settings, args), sessions))

    # Summary
    lines = []
    if estimates:
        lines.append("ESTIMATE: netlists without parasitics and with ideal clocks, not a sign-off result")
    columns = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
               "crossing_setup_wns_ps", "crossing_hold_wns_ps", "sram_slack_ps",
               "budget_late_margin_ps", "budget_early_margin_ps", "thru_margin_ps")
    header = ("session", "setup", "TNS", "hold", "TNS", "x-setup", "x-hold", "SRAM",
              "b-late", "b-early", "thru", "s", "verdict")
    lines.append("%-26s %9s %11s %9s %11s %9s %9s %9s %8s %8s %8s %5s  %s" % header)
    failed = 0
    budget_misses = 0
    for result in results:
        name, seconds = result[0], result[-1]
        passed, figures, reasons = judge(*result)
        failed += not passed
        if "budget_misses" in figures:
            budget_misses += int(figures["budget_misses"])
        values = [figures.get(column, "-") for column in columns]
        lines.append("%-26s %9s %11s %9s %11s %9s %9s %9s %8s %8s %8s %5.0f  %s"
                     % (name, *values, seconds, "PASS" if passed else "FAIL"))
        for reason in reasons[:8]:
            lines.append(f"    {reason}")
        if len(reasons) > 8:
            lines.append(f"    and {len(reasons) - 8} more in {result[4]}")
    verdict = "FAIL" if failed else "PASS"
    if estimates:
        verdict += " (ESTIMATE)"
    lines.append(f"flat_timing: {len(results) - failed} of {len(results)} sessions pass: {verdict}")
    # Port budgets are judged apart from the slack, each miss a MISS line in
    # its session's report
    budget_verdict = "FAIL" if budget_misses else "PASS"
    lines.append(f"port budgets: {budget_misses} misses over the engine's sessions: {budget_verdict}")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.reports, "flat_timing.rpt"), "w") as handle:
        handle.write(summary)
    print(summary, end="")
    return 1 if failed or budget_misses else 0


if __name__ == "__main__":
    sys.exit(main())
