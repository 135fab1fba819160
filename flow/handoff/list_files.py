#!/usr/bin/env python3
# Lumut-FH hand-off file list

import argparse
import os
import re
import sys

# File name pattern, make target and the command behind it
COMMANDS = [
    (r"lumut_fh\.v", "handoff-netlist",
     "write_verilog -remove_cells <physical-only masters> (flow/handoff/netlist.tcl)"),
    (r"lumut_fh_pg\.v", "handoff-netlist", "write_verilog -include_pwr_gnd (flow/handoff/netlist.tcl)"),
    (r"lumut_fh_(slow|fast|typical)\.spef", "handoff-spef",
     "extract_parasitics -ext_model_file $RCX_RULES, write_spef (flow/handoff/spef.tcl)"),
    (r"lumut_fh_(func|shift)_(slow|fast|typical)\.sdc", "handoff-sdc",
     "python3 flow/handoff/integration_sdc.py --sdc constraints/{0}.sdc --mode {0} --corner {1}, "
     "with the reference clock arrivals from flow/handoff/clock_arrival.tcl"),
    (r"lumut_fh_(slow|fast|typical)\.lib", "handoff-liberty",
     "write_timing_model -library_name lumut_fh_{0} -cell_name lumut_fh, clock-to-output tables measured again "
     "(flow/handoff/liberty.tcl, flow/handoff/output_tables.py), with only the {0} Liberty loaded and {parasitics}"),
    (r"lumut_fh\.lef", "handoff-lef", "write_abstract_lef, with the M7 obstructions of write_abstract_lef "
     "-bloat_factor 0 (flow/handoff/abstract.tcl, flow/handoff/splice_lef.py)"),
    (r"lumut_fh\.pins", "handoff-pins", "cp pins/lumut_fh.pins"),
]


def main():
    parser = argparse.ArgumentParser(description="List the hand-off files with sizes and commands.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    parasitics = {"spef": "the corner's SPEF from handoff-spef",
                  "placement": "placement parasitics, not extracted"}[args.parasitics]
    rows = []
    found = {pattern: 0 for pattern, _, _ in COMMANDS}
    for name in sorted(os.listdir(args.views)):
        path = os.path.join(args.views, name)
        if path == os.path.abspath(args.output) or not os.path.isfile(path):
            continue
        for pattern, target, command in COMMANDS:
            match = re.fullmatch(pattern, name)
            if match:
                found[pattern] += 1
                rows.append((name, os.path.getsize(path), f"make {target}: "
                             + command.format(*match.groups(), parasitics=parasitics)))
                break
        else:
            sys.exit(f"{path}: not a hand-off file")
    # Without a routed database there is no SPEF
    missing = [pattern for pattern, count in found.items()
               if count == 0 and not (pattern.endswith("spef") and args.parasitics == "placement")]
    if missing:
        sys.exit(f"No hand-off file matches {', '.join(missing)}")

    width = max(len(row[0]) for row in rows)
    lines = ["Lumut-FH hand-off files", "",
             f"Database: {os.path.relpath(args.database)} ({os.path.getsize(args.database)} bytes)", "",
             f"{'File':{width}}  {'Bytes':>10}  Command"]
    lines += [f"{name:{width}}  {size:>10}  {command}" for name, size, command in rows]
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"Hand-off list: {len(rows)} files in {args.output}")


if __name__ == "__main__":
    main()
