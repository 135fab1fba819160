#!/usr/bin/env python3
# Lumut-FH exit evidence from the sign-off run, the routed block and the hand-off views
#
# E1 sustained workload on the final netlist, with the power from its activity
# E2 lookup latency to the farthest bank, in RTL and in final-netlist simulation
# E3 routed M7 shapes and the abstract's M7 shapes against the reserved tracks
# E4 the hand-off files with their sizes and commands
#
# Every item must be found and must pass; a missing log, report or line
# fails the script.

import argparse
import glob
import json
import os
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def read(path, what):
    if not os.path.isfile(path):
        fail(f"{what}: {path} is missing")
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def figure(text, name):
    found = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
    return float(found.group(1)) if found else None


def bench_run(path, what):
    """Pass state, matched events and figures of one bench log."""
    text = read(path, what)
    if text is None:
        return None
    result = {"path": path, "pass": re.search(r"^BENCH PASS$", text, re.M) is not None,
              "matched": re.search(r"^bench: (\d+) of (\d+) events matched$", text, re.M),
              "banks": {int(bank): int(latency) for bank, latency in
                        re.findall(r"^bench: bank (\d+) worst lookup latency (\d+)$", text, re.M)},
              "feed": figure(text, "feed_gbps"), "backpressure": figure(text, "backpressure_cycles"),
              "latency": figure(text, "lookup_latency_cycles")}
    if not result["pass"]:
        fail(f"{what}: {path} has no BENCH PASS")
    if not result["matched"] or result["matched"].group(1) != result["matched"].group(2):
        fail(f"{what}: {path} does not match every event to the model")
    return result


def bank_places(def_path):
    """Centre of each bank macro and of the core, in um, from the final DEF."""
    text = read(def_path, "E2 bank places")
    if text is None:
        return None, {}
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    centre = ((int(die.group(1)) + int(die.group(3))) / 2 / units, (int(die.group(2)) + int(die.group(4))) / 2 / units)
    banks = {}
    for bank, x, y in re.findall(r"^\s*- u_book\.gen_bank\\\[(\d+)\\\]\.u_bank\.u_macro fakeram7_256x256 .*?"
                                 r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        banks[int(bank)] = (int(x) / units, int(y) / units)
    return centre, banks


def main():
    parser = argparse.ArgumentParser(description="Collect the exit evidence E1 to E4.")
    parser.add_argument("--signoff", required=True, help="the signoff run's folder")
    parser.add_argument("--bench", required=True, help="the RTL bench logs of a signoff run")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--reserved-log", required=True, help="log of the routed block's reserved-track check")
    parser.add_argument("--lef-log", required=True, help="log of the abstract's check")
    parser.add_argument("--handoff-list", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    lines = []

    # E1: the workload on the final netlist, from every start state
    report_text = read(os.path.join(args.signoff, "report.json"), "E1 sign-off report")
    report = json.loads(report_text) if report_text else {"checks": {}, "figures": {}}
    runs = sorted(glob.glob(os.path.join(args.signoff, "gatesim", "final", "run.test=workload.*.log")))
    if not runs:
        fail("E1: no workload run on the final netlist")
    lines.append("E1 sustained workload on the final netlist (signoff gatesim, final)")
    for path in runs:
        run = bench_run(path, "E1")
        if run:
            lines.append(f"  {os.path.basename(path)}: {'BENCH PASS' if run['pass'] else 'BENCH FAIL'}, "
                         f"{run['matched'].group(0)[7:] if run['matched'] else 'no match line'}, "
                         f"feed {run['feed']} Gb/s, backpressure {run['backpressure']} cycles")
            if run["backpressure"] is None or run["backpressure"] != 0:
                fail(f"E1: {path} shows ingress backpressure {run['backpressure']}")
            if run["feed"] is None or run["feed"] < 100.0:
                fail(f"E1: {path} offers {run['feed']} Gb/s, under 100")
    power = report["checks"].get("power")
    if not power:
        fail("E1: the sign-off report has no power check")
    else:
        lines.append(f"  power check: {power['status']}; " +
                     "; ".join(f"{item['name']}: {item['text']}" for item in power.get("items", [])))
        if power["status"] != "pass":
            fail(f"E1: the power check is {power['status']}")
    activity = sorted(glob.glob(os.path.join(args.signoff, "activity", "*")))
    lines.append(f"  activity files: {', '.join(os.path.basename(path) for path in activity) or 'none'}")
    if not activity:
        fail("E1: the sign-off run left no activity file")

    # E2: latency per bank, the farthest bank named
    centre, banks = bank_places(args.def_path)
    rtl = bench_run(os.path.join(args.bench, "run.test=latency.log"), "E2 RTL")
    netlist_path = os.path.join(args.signoff, "gatesim", "final", "run.test=latency.seed1.log")
    netlist = bench_run(netlist_path, "E2 final netlist")
    lines.append("E2 lookup latency to the farthest bank")
    if centre and len(banks) == 20 and rtl and netlist:
        distance = {bank: abs(x - centre[0]) + abs(y - centre[1]) for bank, (x, y) in banks.items()}
        farthest = max(distance, key=distance.get)
        for name, run in (("RTL", rtl), ("final netlist", netlist)):
            if farthest not in run["banks"]:
                fail(f"E2: the {name} latency run has no figure for bank {farthest}")
                continue
            lines.append(f"  {name}: bank {farthest} (macro origin {banks[farthest][0]:.1f}, "
                         f"{banks[farthest][1]:.1f} um, {distance[farthest]:.1f} um from the die centre) "
                         f"worst {run['banks'][farthest]} cycles; all banks {min(run['banks'].values())} to "
                         f"{max(run['banks'].values())}; FIGURE lookup_latency_cycles {run['latency']:.0f}")
            if run["latency"] is None or run["latency"] > 7:
                fail(f"E2: the {name} lookup latency is {run['latency']}, over 7 cycles")
    else:
        fail(f"E2: found {len(banks)} bank macros in the DEF, or a latency log is missing")

    # E3: reserved M7 tracks in the routed block and in the abstract
    lines.append("E3 reserved M7 tracks")
    routed = read(args.reserved_log, "E3 routed block")
    found = re.search(r"^Reserved tracks: (\d+) signal shapes on M7, (\d+) on reserved tracks$", routed or "", re.M)
    if not found:
        fail(f"E3: no result line in {args.reserved_log}")
    else:
        lines.append(f"  routed block: {found.group(0)}")
        if found.group(2) != "0":
            fail("E3: the routed block has M7 shapes on reserved tracks")
    abstract = read(args.lef_log, "E3 abstract")
    found = re.search(r"^Abstract: (\d+) reserved M7 tracks, (\d+) M7 shapes, (\d+) cover a reserved track$",
                      abstract or "", re.M)
    if not found or not re.search(r"^Abstract check passed$", abstract or "", re.M):
        fail(f"E3: the abstract's check in {args.lef_log} did not pass")
    else:
        lines.append(f"  abstract: {found.group(0)}")

    # E4: the hand-off files
    lines.append("E4 hand-off files")
    listing = read(args.handoff_list, "E4")
    if listing:
        lines.extend("  " + line for line in listing.splitlines())
    if not os.path.isfile(args.gds):
        fail(f"E4: {args.gds} is missing")
    else:
        lines.append(f"  {os.path.basename(args.gds)}  {os.path.getsize(args.gds)} bytes  make final "
                     "(ORFS finish: fill, then KLayout stream-out and merge)")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"EXIT EVIDENCE FAIL: {len(failures)} items")
        return 1
    print("EXIT EVIDENCE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
