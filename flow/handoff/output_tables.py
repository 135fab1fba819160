#!/usr/bin/env python3
# Lumut-FH clock-to-output tables of the timing model from measured arrivals

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TABLE = re.compile(r'^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{')
INDEX = re.compile(r'index_1\("([^"]+)"\)')
VALUES = re.compile(r'^(\s*values\(")([^"]+)("\);.*)$')
CAPACITANCE = re.compile(r'^(\s*capacitance\s*:\s*)([0-9.eE+-]+)\s*;')


# Load as a key, to six significant digits
# The Liberty writer prints single-precision loads (1474.56006 for
# 1474.56 fF), so an index value and its measurement differ in the last
# digits.
def load_key(load):
    return f"{float(load):.6g}"


def output_arcs(lines):
    # Output pins with their related clock and load index
    arcs = {}
    pin = None
    direction = None
    for line in lines:
        found = PIN.match(line)
        if found:
            pin, direction = found.group(1), None
            continue
        if pin and "direction : output" in line:
            direction = "output"
        related = re.search(r'related_pin : "([^"]+)"', line)
        if pin and direction == "output" and related:
            arcs.setdefault(pin, {"clock": related.group(1), "index": None})
        index = INDEX.search(line)
        if pin in arcs and index and arcs[pin]["index"] is None:
            arcs[pin]["index"] = [float(value) for value in index.group(1).split(",")]
    return arcs


def plan(library):
    arcs = output_arcs(open(library).read().split("\n"))
    if not arcs:
        sys.exit(f"{library}: no clock-to-output arc")
    loads = sorted({load for arc in arcs.values() for load in arc["index"]})
    print("loads " + " ".join(sorted({load_key(load) for load in loads}, key=float)))
    for pin, arc in sorted(arcs.items()):
        print(f"port {pin} {arc['clock']}")


def patch(library, measured_path, output):
    measured = {}
    with open(measured_path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{measured_path}: cannot read line '{line.rstrip()}'")
            port, load = fields[0], fields[1]
            measured[(port, load_key(load))] = dict(zip(("cell_rise", "cell_fall", "rise_transition",
                                                         "fall_transition"), fields[2:]))
    lines = open(library).read().split("\n")
    arcs = output_arcs(lines)
    patched_pins = set()
    unmeasured = set()

    # Outputs without a late path in this mode (scan_out under the
    # functional SDC) keep the written pin whole
    untimed = {port for (port, load), values in measured.items()
               if port in arcs and "none" in (values["cell_rise"], values["cell_fall"])}
    pin = None
    table = None
    index = None
    for number, line in enumerate(lines):
        found = PIN.match(line)
        if found:
            pin = found.group(1)
            continue
        found = TABLE.match(line)
        if found:
            table = found.group(2)
            index = None
            continue
        found = INDEX.search(line)
        if found and table:
            index = [float(value) for value in found.group(1).split(",")]
            continue
        found = VALUES.match(line)
        if found and table and pin in arcs and pin not in untimed:
            values = [measured.get((pin, load_key(load)), {}).get(table) for load in index or []]
            if not values or None in values or "none" in values:
                unmeasured.add(pin)
            else:
                lines[number] = found.group(1) + ",".join(f"{float(value):.5f}" for value in values) + found.group(3)
                patched_pins.add(pin)
            table = None

    # The measured tables hold the port's own net: they were timed with
    # its wire and the load set on the port. A reader adds an output pin's
    # capacitance to the load, so a rewritten output keeps none; with the
    # 9.7 fF of evt_valid's net the model read 37.6 ps slower than the
    # netlist at SS.
    cleared = []
    pin = None
    for number, line in enumerate(lines):
        found = PIN.match(line)
        if found:
            pin = found.group(1)
            continue
        found = CAPACITANCE.match(line)
        if found and pin in patched_pins:
            cleared.append((float(found.group(2)), pin))
            lines[number] = found.group(1) + "0.0000;"
            pin = None
    print(f"Output tables: {len(patched_pins)} of {len(arcs)} outputs rewritten from the netlist")
    if untimed:
        print(f"Output tables: {len(untimed)} outputs without a late path in this mode kept as written "
              f"({', '.join(sorted(untimed)[:4])}{' ...' if len(untimed) > 4 else ''})")
    if cleared:
        largest, largest_pin = max(cleared)
        print(f"Output tables: pin capacitance cleared on {len(cleared)} outputs, largest {largest:.4f} fF "
              f"({largest_pin})")

    # Write no model with a timed output that keeps a table of
    # write_timing_model, which leaves out the port wire and reads several
    # picoseconds early
    if unmeasured or not arcs:
        sys.exit(f"Output tables: {len(unmeasured)} outputs without a measurement at every load of their tables "
                 f"({', '.join(sorted(unmeasured)[:4])}{' ...' if len(unmeasured) > 4 else ''})")
    if len(cleared) != len(patched_pins):
        sys.exit(f"Output tables: {len(patched_pins)} outputs rewritten but {len(cleared)} pin capacitances found")
    with open(output, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Plan or apply measured clock-to-output tables.")
    parser.add_argument("action", choices=["plan", "patch"])
    parser.add_argument("library")
    parser.add_argument("--measured")
    parser.add_argument("--output")
    args = parser.parse_args()
    if args.action == "plan":
        plan(args.library)
    else:
        patch(args.library, args.measured, args.output)


if __name__ == "__main__":
    main()
