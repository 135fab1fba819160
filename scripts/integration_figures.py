#!/usr/bin/env python3
"""Write the integration notes' figures of one build as an reStructuredText include.

Reads the sign-off command's report.json, the hand-off arrival files
(arrival_<mode>_<corner>.txt, one line per clock: mode, corner, clock, late
and early arrival in ps, reference register pin) and the abstract check's log,
and writes the tables that doc/integration.rst includes. Any missing file,
figure or unparsed line stops it with an error, so that the notes never show a
figure that the build did not give.
"""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
CLOCKS = ("core_clk", "ahb_hclk")
MODES = ("func", "shift")


def fail(message):
    sys.exit(f"integration_figures: {message}")


def figure(figures, key):
    if key not in figures or not isinstance(figures[key], (int, float)):
        fail(f"report.json has no figure {key}")
    return float(figures[key])


def read_arrivals(folder):
    """Reference register arrivals by (mode, corner, clock)."""
    arrivals = {}
    for mode in MODES:
        for _, corner in CORNERS:
            path = Path(folder) / f"arrival_{mode}_{corner}.txt"
            if not path.is_file():
                fail(f"missing {path}")
            for line in path.read_text().splitlines():
                if not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 6 or fields[0] != mode or fields[1] != corner or fields[2] not in CLOCKS:
                    fail(f"unparsed line in {path}: {line!r}")
                arrivals[(mode, corner, fields[2])] = (float(fields[3]), float(fields[4]), fields[5])
            for clock in CLOCKS:
                if (mode, corner, clock) not in arrivals:
                    fail(f"{path} has no line for {clock}")
    return arrivals


def read_abstract(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    text = Path(path).read_text()
    patterns = {
        "size": r"Abstract: ([\d.]+) x ([\d.]+) um, (\d+) pins, (\d+) obstruction shapes",
        "tracks": r"Abstract: (\d+) reserved M7 tracks, (\d+) M7 shapes, (\d+) cover a reserved track",
        "vdd": r"Abstract: VDD has (\d+) shapes on M9",
        "vss": r"Abstract: VSS has (\d+) shapes on M9",
        "verdict": r"Abstract check (passed)",
    }
    found = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, text)
        if not match:
            fail(f"{path} has no line matching {pattern!r}")
        found[name] = match.groups()
    return found


def read_chains(path):
    """Flops per chain, core chains and fabric chain apart."""
    if not Path(path).is_file():
        fail(f"missing {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "clock"]:
        fail(f"{path} has no header line")
    counts = {}
    clocks = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or fields[3] not in CLOCKS:
            fail(f"unparsed line in {path}: {line!r}")
        chain = int(fields[0])
        counts[chain] = counts.get(chain, 0) + 1
        clocks.setdefault(chain, set()).add(fields[3])
    if sorted(counts) != list(range(16)):
        fail(f"{path} does not hold chains 0 to 15")
    for chain, names in clocks.items():
        expected = "ahb_hclk" if chain == 15 else "core_clk"
        if names != {expected}:
            fail(f"{path}: chain {chain} holds flops of {sorted(names)}, expected {expected} alone")
    return counts


def port_skew(report, mode, corner, clock):
    """Skew, limit and registers over of one clocks-check item, in ns."""
    checks = report.get("checks")
    if not isinstance(checks, dict) or "clocks" not in checks:
        fail("report.json has no clocks check")
    name = f"port_skew/{mode}/{corner}/{clock}"
    for item in checks["clocks"].get("items", []):
        if item.get("name") == name:
            match = re.match(r"([\d.]+) ns \(at most ([\d.]+)\).*; (\d+) of (\d+) port registers over$",
                             item.get("text", ""))
            if not match:
                fail(f"unparsed clocks item {name}: {item.get('text')!r}")
            return float(match[1]), float(match[2]), int(match[3]), int(match[4])
    fail(f"report.json has no clocks item {name}")


def cell(name):
    """A register pin as a literal, with the flow's escapes kept."""
    return "``" + name + "``"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the sign-off command's report.json")
    parser.add_argument("--arrivals", required=True, help="folder with the hand-off arrival files")
    parser.add_argument("--lef-log", required=True, help="log of make handoff-check-lef")
    parser.add_argument("--scan-chains", required=True, help="the flow's scan_chains.tsv")
    parser.add_argument("--run", required=True, help="the run that gave the figures, as the notes name it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not Path(args.report).is_file():
        fail(f"missing {args.report}")
    report = json.loads(Path(args.report).read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{args.report} has no figures")
    arrivals = read_arrivals(args.arrivals)
    abstract = read_abstract(args.lef_log)
    chains = read_chains(args.scan_chains)

    out = [
        ".. Generated by scripts/integration_figures.py from the sign-off report, the hand-off arrival files",
        "   and the abstract check's log of one build; do not edit by hand.",
        "",
        f"Figures of {args.run}.",
        "",
    ]

    rows = []
    for clock in CLOCKS:
        for short, corner in CORNERS:
            late, early, pin = arrivals[("func", corner, clock)]
            mean = figure(figures, f"clock_arrival_{clock}_func_{short}_ns") * 1000.0
            rows.append([f"``{clock}``", short, f"{mean:.1f}", f"{late:.1f}", f"{early:.1f}", cell(pin)])
    out += ["Clock insertion delay from the clock port in functional mode, and the register that each port budget of",
            "the hand-off SDC is counted from:", ""]
    out += table(["Clock", "Corner", "Mean arrival at the registers (ps)",
                  "Reference register, late (ps)", "Reference register, early (ps)", "Reference register"], rows)

    shift_rows = []
    for clock in CLOCKS:
        for short, corner in CORNERS:
            late, early, pin = arrivals[("shift", corner, clock)]
            shift_rows.append([f"``{clock}``", short, f"{late:.1f}", f"{early:.1f}", cell(pin)])
    out += ["In shift mode the hand-off SDC counts the budgets from these registers:", ""]
    out += table(["Clock", "Corner", "Late (ps)", "Early (ps)", "Reference register"], shift_rows)

    skew_rows = []
    for mode in MODES:
        for short, _ in CORNERS:
            for clock in CLOCKS:
                skew, limit, over, registers = port_skew(report, mode, short, clock)
                skew_rows.append([mode, short, f"``{clock}``", f"{skew * 1000.0:.1f}", f"{limit * 1000.0:.1f}",
                                  f"{over} of {registers}"])
    out += ["Port-register skew, from the sign-off command's clocks check:", ""]
    out += table(["Mode", "Corner", "Clock", "Skew (ps)", "Limit (ps)", "Port registers over"], skew_rows)

    width, height, pins, shapes = abstract["size"]
    tracks, m7_shapes, covering = abstract["tracks"]
    other = [
        ["Clock skew (sign-off figure clock_skew_ns)", f"{figure(figures, 'clock_skew_ns') * 1000.0:.1f} ps"],
        ["Port skew, worst of both modes (sign-off figure port_skew_ns)",
         f"{figure(figures, 'port_skew_ns') * 1000.0:.1f} ps"],
        ["Clock slew (sign-off figure clock_slew_ps)", f"{figure(figures, 'clock_slew_ps'):.1f} ps"],
        ["Static IR drop (sign-off figures ir_drop_pct, ir_drop_mv)",
         f"{figure(figures, 'ir_drop_pct'):.2f}% ({figure(figures, 'ir_drop_mv'):.1f} mV)"],
        ["Power on the workload run (sign-off figure power_mw)", f"{figure(figures, 'power_mw'):.1f} mW"],
        ["Abstract", f"{width} x {height} um, {pins} pins, {shapes} obstruction shapes"],
        ["Reserved M7 tracks in the abstract", f"{tracks}, {m7_shapes} M7 shapes, {covering} on a reserved track"],
        ["Supply pins in the abstract",
         f"VDD {abstract['vdd'][0]} and VSS {abstract['vss'][0]} shapes, all on M9"],
        ["Scan chains",
         f"core chains 0 to 14 of {min(chains[c] for c in range(15))} to {max(chains[c] for c in range(15))} flops, "
         f"fabric chain 15 of {chains[15]}"],
        ["Signal wire on M7 (sign-off figure wire_length_M7_um)", f"{figure(figures, 'wire_length_M7_um'):.0f} um"],
    ]
    out += table(["Figure", "Value"], other)
    Path(args.output).write_text("\n".join(out).rstrip() + "\n")
    print(f"integration_figures: wrote {args.output}")


if __name__ == "__main__":
    main()
