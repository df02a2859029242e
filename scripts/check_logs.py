#!/usr/bin/env python3
"""Fail on flow log lines that mean an unmatched constraint, an illegal
macro, an unconnected supply or any tool error."""
import re
import sys

# Message families that stop CI, and the few warnings that are expected
FATAL = re.compile(r"\[(ERROR [A-Z]+-\d+|WARNING (STA|PSM|PDN|DPL|MPL)-\d+)\]")
EXPECTED = {
    "ODB-0386",  # rows under macros are not cut where cells already sit
    "GRT-0281",  # clock and scan enable fanout before the tree and the chains
    "GPL-0306",  # a placement group with no movable instance
    "GUI-0076",  # no runtime folder for the picture step
}


def check(path):
    misses = []
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        return [f"{path}: cannot read ({error})"]
    if not lines:
        return [f"{path}: empty log"]
    for number, line in enumerate(lines, 1):
        match = FATAL.search(line)
        if match and not any(code in line for code in EXPECTED):
            misses.append(f"{path}:{number}: {line.strip()}")
    return misses


def main(paths):
    if not paths:
        print("check_logs: no log named")
        return 1
    misses = [miss for path in paths for miss in check(path)]
    for miss in misses:
        print(miss)
    print(f"check_logs: {len(paths)} logs, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
