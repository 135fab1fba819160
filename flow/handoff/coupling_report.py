#!/usr/bin/env python3
# Lumut-FH reserved-track coupling report

import argparse
import sys


def read_pairs(path):
    values = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}: cannot read line '{line.rstrip()}'")
            values[fields[0]] = float(fields[1])
    return values


def main():
    parser = argparse.ArgumentParser(description="Report the coupling of the reserved-track wires.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    lengths = read_pairs(f"{args.work}/m7_nets.txt")
    coupling = read_pairs(f"{args.work}/coupling_nets.txt")
    timing = {name: read_pairs(f"{args.work}/{name}.txt")
              for name in ("base_setup", "wires_setup", "base_hold", "wires_hold", "wires_setup_clock",
                           "wires_hold_clock")}
    # A block with no signal on M7 still couples to the reserved-track
    # wires from M6 and M8, so only an empty coupling table stops the check
    if not coupling:
        sys.exit("No net is coupled to a reserved-track wire")
    for name, values in timing.items():
        if "worst_slack" not in values:
            sys.exit(f"{name}: no worst slack")

    def change(net, check):
        base = timing[f"base_{check}"].get(net)
        wires = timing[f"wires_{check}"].get(net)
        return (base, wires, None if base is None or wires is None else wires - base)

    def cell(value):
        return "-" if value is None else f"{value:.1f}"

    lines = ["Reserved-track coupling", ""]
    lines.append(f"Signal nets with M7 wire beside a reserved track: {len(lengths)}, "
                 f"{sum(lengths.values()):.1f} um of M7 in all")
    lines.append(f"Nets coupled to a reserved-track wire: {len(coupling)}, "
                 f"{sum(coupling.values()):.2f} fF in all, largest {max(coupling.values()):.3f} fF")
    lines.append("")
    lines.append("Worst slack (ps)                          without wires  with wires  change")
    for check, case, label in (("setup", "wires_setup", "setup at SS, x2"),
                               ("setup", "wires_setup_clock", "setup at SS, x2, clock nets x0"),
                               ("hold", "wires_hold", "hold at FF, x0"),
                               ("hold", "wires_hold_clock", "hold at FF, x0, clock nets x2")):
        base = timing[f"base_{check}"]["worst_slack"]
        wires = timing[case]["worst_slack"]
        lines.append(f"{label:41} {base:14.2f} {wires:11.2f} {wires - base:7.2f}")
    lines.append("")
    clocks = {line.split()[0] for line in open(f"{args.work}/clock_nets.txt") if line.strip()}
    lines.append(f"Clock nets among them: {len(clocks & set(coupling))}, "
                 f"{sum(coupling[net] for net in clocks & set(coupling)):.2f} fF")
    lines.append("")

    def table(title, nets):
        lines.append(title)
        lines.append(f"{'net':48} {'M7 um':>7} {'cc fF':>7} {'setup ps':>18} {'hold ps':>18}")
        for net in nets:
            setup = change(net, "setup")
            hold = change(net, "hold")
            lines.append(f"{net[:48]:48} {lengths.get(net, 0):7.1f} {coupling.get(net, 0):7.3f} "
                         f"{cell(setup[0]):>7} {cell(setup[1]):>7} {cell(setup[2]):>4} "
                         f"{cell(hold[0]):>7} {cell(hold[1]):>7} {cell(hold[2]):>4}")
        lines.append("")

    largest = sorted(coupling, key=lambda net: -coupling[net])[:args.count]
    table(f"Largest coupling, stage delay without and with the wires, and the change", largest)
    slower = [net for net in coupling if change(net, "setup")[2] is not None]
    slower = sorted(slower, key=lambda net: -change(net, "setup")[2])[:args.count]
    table("Largest setup delay increase at SS", slower)
    faster = [net for net in coupling if change(net, "hold")[2] is not None]
    faster = sorted(faster, key=lambda net: change(net, "hold")[2])[:args.count]
    table("Largest hold delay decrease at FF", faster)

    # Review case R13 passes when no check has negative slack with the
    # neighbours counted against it
    worst = {case: timing[case]["worst_slack"] for case in
             ("wires_setup", "wires_setup_clock", "wires_hold", "wires_hold_clock")}
    failing = [case for case, slack in worst.items() if slack < 0]
    verdict = ("R13 PASS: no negative slack with the reserved-track wires" if not failing else
               "R13 FAIL: negative slack with the reserved-track wires in " +
               ", ".join(f"{case} ({worst[case]:.2f} ps)" for case in failing))
    lines.insert(2, verdict)

    with open(args.output, "w") as file:
        file.write("\n".join(lines))
    print("\n".join(lines[:10]))
    print(f"Coupling report: wrote {args.output}")


if __name__ == "__main__":
    main()
