#!/usr/bin/env python3
"""Plain hand-off SDC against sign-off: slow-corner setup and fast-corner hold per level and mode."""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TOLERANCE_PS = 1.0
MODES = ("func", "shift")
CHECKS = (("setup", "SS", "slow"), ("hold", "FF", "fast"))


def expected_slack(report_path, mode, side, corner):
    with open(report_path) as report:
        figures = json.load(report)["figures"]
    return 1000.0 * float(figures[f"{side}_slack_{mode}_{corner}_ns"])


def measure(handoff, build, level, mode, corner, view, timeout):
    sdc = os.path.join(handoff, level, f"jcp_{level}_{mode}_{view}.sdc")
    spef = os.path.join(handoff, level, f"jcp_{level}_{view}.spef")
    database = os.path.join(build, level, "final.odb")
    for path in (sdc, spef, database):
        if not os.path.isfile(path):
            raise RuntimeError(f"missing {path}")
    environment = dict(os.environ, HANDOFF_LEVEL=level, HANDOFF_CORNER=corner, HANDOFF_DB=database,
                       HANDOFF_SDC=sdc, HANDOFF_SPEF=spef, HANDOFF_KIT=os.path.join(handoff, "kit"),
                       HANDOFF_ABSTRACT=os.path.join(build, "partition", "abstract"))
    run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                          "scripts/handoff_slack.tcl"],
                         env=environment, capture_output=True, text=True, timeout=timeout)
    slacks = dict(re.findall(r"^worst (setup|hold) (-?[0-9.]+(?:e-?[0-9]+)?)$", run.stdout, re.M))
    if run.returncode != 0 or len(slacks) != 2:
        tail = " | ".join((run.stdout + run.stderr).strip().splitlines()[-3:])
        raise RuntimeError(f"openroad exit {run.returncode}, no slack read: {tail}")
    return {side: float(value) for side, value in slacks.items()}


def check(arguments, level, mode, side, corner, view):
    label = f"{level} {mode} {corner} {side}"
    try:
        report = os.path.join(arguments.reports, level, "report.json")
        wanted = expected_slack(report, mode, side, corner)
        found = measure(arguments.handoff, arguments.build, level, mode, corner, view, arguments.timeout)[side]
    except (OSError, KeyError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        return False, f"FAIL {label}: cannot run ({type(error).__name__}: {error})"
    difference = found - wanted
    verdict = abs(difference) <= TOLERANCE_PS
    return verdict, (f"{'PASS' if verdict else 'FAIL'} {label}: {found:.3f} ps from the plain SDC, "
                     f"{wanted:.3f} ps in sign-off, difference {difference:+.3f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="hand-off folder with LEVEL/jcp_LEVEL_MODE_VIEW.sdc and .spef")
    parser.add_argument("build", help="build folder with LEVEL/final.odb and the partition's abstract")
    parser.add_argument("reports", help="sign-off output folder with LEVEL/report.json")
    parser.add_argument("--levels", nargs="+", default=["partition", "tile"])
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    cases = [(level, mode, side, corner, view) for level in arguments.levels for mode in arguments.modes
             for side, corner, view in CHECKS]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda case: check(arguments, *case), cases))
    for _, line in results:
        print(line)
    failed = sum(1 for passed, _ in results if not passed)
    print(f"own-sdc: {len(results) - failed} passed, {failed} failed, tolerance {TOLERANCE_PS} ps")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
