#!/usr/bin/env python3
# Lumut-FH integration margins from a sign-off run and the routed block
#
# Worst setup and hold slack per clock, mode and corner, read from the
# first path of each path group in the sign-off run's timing reports; the
# hold-buffer count, SLVT share and utilization from flow/check_final.tcl's
# output; the routed wire length by layer from a detailed-route log.
# Every input must be found; a missing report or line fails the script.

import argparse
import glob
import os
import re
import sys


def worst_by_group(path):
    """First slack of each path group in an OpenSTA report, which is its worst."""
    worst = {}
    group = None
    with open(path) as report:
        for line in report:
            found = re.match(r"^Path Group: (.+?)\s*$", line)
            if found:
                group = found.group(1)
                continue
            found = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if found and group is not None and group not in worst:
                worst[group] = float(found.group(1)) * 1000.0
    return worst


def main():
    parser = argparse.ArgumentParser(description="Write the integration margins of the routed block.")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--final-check", required=True, help="output of flow/check_final.tcl")
    parser.add_argument("--route-log", required=True, nargs="+",
                        help="logs of the detailed routes in their order; the last with a wire summary counts")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    problems = []
    lines = [f"Lumut-FH integration margins, written by scripts/margins.py from {args.signoff}", ""]

    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'path group':14} {'worst slack (ps)':>17}")
    reports = sorted(glob.glob(os.path.join(args.signoff, "timing", "*", "*", "setup.rpt")) +
                     glob.glob(os.path.join(args.signoff, "timing", "*", "*", "hold.rpt")))
    if not reports:
        problems.append("no timing report in the sign-off folder")
    for path in reports:
        mode, corner = path.split(os.sep)[-3:-1]
        check = os.path.basename(path)[:-4]
        groups = worst_by_group(path)
        if not groups:
            problems.append(f"{path} has no path group with a slack")
        for group, slack in sorted(groups.items()):
            lines.append(f"{mode:6} {corner:6} {check:6} {group:14} {slack:17.1f}")
    lines.append("")

    with open(args.final_check) as handle:
        final = handle.read()
    for pattern in (r"^(PASS|FAIL)\s+SLVT share: .*$", r"^INFO\s+utilization after repair: .*$",
                    r"^INFO\s+hold buffers: .*$"):
        found = re.search(pattern, final, re.M)
        if not found:
            problems.append(f"no line like {pattern!r} in {args.final_check}")
        else:
            lines.append(found.group(0))
    lines.append("")

    route = ""
    for path in args.route_log:
        with open(path) as handle:
            text = handle.read()
        if re.search(r"^Total wire length = \d+ um\.$", text, re.M):
            route = text
    lengths = re.findall(r"^Total wire length on LAYER (M\d) = (\d+) um\.$", route, re.M)
    total = re.findall(r"^Total wire length = (\d+) um\.$", route, re.M)
    vias = re.findall(r"^Total number of vias = (\d+)\.$", route, re.M)
    if not lengths or not total or not vias:
        problems.append(f"no wire length summary in {' or '.join(args.route_log)}")
    else:
        # The last summary of the log is the finished route's
        lines.append(f"Routed wire length {int(total[-1]):,} um, {int(vias[-1]):,} vias; by layer:")
        last = dict(lengths[-len(set(layer for layer, _ in lengths)):])
        lines.append("  " + ", ".join(f"{layer} {int(length):,} um" for layer, length in last.items()
                                      if int(length) > 0))

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
