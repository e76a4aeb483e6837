#!/usr/bin/env python3
"""Compares the partition inputs' fast-corner hold slack on the partition view, plain and
derated, with flat timing (build/hold_gap/view.tsv and flat.tsv from scripts/hold_gap.tcl)."""

import os
import sys


def table(path, numbers):
    """Rows of pin, then `numbers` slacks in ps, then any text; 'untimed' stands for all"""
    rows = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 2 and fields[1] == "untimed":
                rows[fields[0]] = None
                continue
            if len(fields) != 3:
                sys.exit(f"HOLD GAP FAIL: {path}:{number} is not a row: {line.strip()}")
            try:
                rows[fields[0]] = [float(value) for value in fields[1:1 + numbers]] + fields[1 + numbers:]
            except ValueError:
                sys.exit(f"HOLD GAP FAIL: {path}:{number} has no slack: {line.strip()}")
    if not rows:
        sys.exit(f"HOLD GAP FAIL: {path} is empty")
    return rows


def main():
    flat = table("build/hold_gap/flat.tsv", 1)
    view = table("build/hold_gap/view.tsv", 2)
    if set(flat) != set(view):
        sys.exit("HOLD GAP FAIL: the two tables list different pins")
    timed = {name: row for name, row in flat.items() if row is not None}
    untimed = sorted(set(flat) - set(timed))
    gaps = []
    for name, (flat_slack, endpoint) in timed.items():
        plain, derated = view[name][:2]
        gaps.append((derated - flat_slack, plain - flat_slack, flat_slack, name, endpoint))
    gaps.sort(reverse=True)
    short = [gap for gap in gaps if gap[0] > 0]
    print(f"{len(timed)} timed partition inputs, {len(untimed)} untimed in flat timing")
    print(f"view minus flat: {min(g[1] for g in gaps):.2f} to {max(g[1] for g in gaps):.2f} ps plain")
    print(f"derated view above flat on {len(short)} inputs, by at most "
          f"{short[0][0] if short else 0:.2f} ps")
    for excess, plain, flat_slack, name, endpoint in short:
        print(f"  {name}: flat {flat_slack:.2f} ps, view {flat_slack + plain:.2f} ps, "
              f"derated {flat_slack + excess:.2f} ps ({endpoint})")

    # The derate that would bring the view to flat timing or below on every input: the
    # derate's effect gives each input's hold time on the view, and the plain gap the part
    # of it that the derate must cover
    try:
        derate = float(os.environ["HOLD_CHECK_DERATE"])
    except (KeyError, ValueError):
        sys.exit("HOLD GAP FAIL: HOLD_CHECK_DERATE is not set to a number")
    if derate <= 1:
        sys.exit(f"HOLD GAP FAIL: derate {derate} does not lengthen the hold checks")
    needed = []
    uncovered = []
    for excess, plain, flat_slack, name, endpoint in gaps:
        if plain <= 0:
            continue
        hold_time = (plain - excess) / (derate - 1)
        if hold_time <= 0:
            uncovered.append(name)
            continue
        needed.append((1 + plain / hold_time, name))
    needed.sort(reverse=True)
    print(f"derate {derate}; the view reads above flat without it on {len(needed) + len(uncovered)} inputs")
    if needed:
        print(f"derate needed to meet flat on all of them: {needed[0][0]:.4f} ({needed[0][1]})")
    if uncovered:
        print(f"HOLD GAP: {len(uncovered)} inputs above flat with no hold check that a derate "
              f"reaches, such as {uncovered[0]}")


if __name__ == "__main__":
    main()
