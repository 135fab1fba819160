#!/usr/bin/env python3
"""Variable-index check of the RTL"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

LIBERTY = [
    "lib/NLDM/fakeram7_256x256.lib",
    "lib/NLDM/fakeram7_2048x39.lib",
    "lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]


def run_yosys(script, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-s", script], stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def fail(message):
    print(f"INDEX CHECK FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL files named in design.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/index_check")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each proof")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Read the RTL with the macros and the clock gate as black boxes
    files = [os.path.join(args.rtl, os.path.basename(f)) for f in json.load(open(args.design))["files"]]
    print(f"index_check: {len(files)} RTL files from {args.rtl}")
    cut = os.path.join(work, "cut.il")
    cells = os.path.join(work, "cells.il")
    script = os.path.join(work, "read.ys")
    with open(script, "w") as out:
        out.write("read_liberty -lib " + " ".join(os.path.join(platform, lib) for lib in LIBERTY) + "\n")
        out.write("read_slang " + " ".join(files) + " --top lumut_fh\n")
        out.write("hierarchy -top lumut_fh\nproc\nflatten\nopt_clean\n")
        out.write(f"select -set reads t:$bmux t:$shiftx\ndump -o {cells} @reads\n")
        # Cut every register and black box, so that each read's cone ends at free inputs
        out.write("select -set cut t:$*dff* t:$*dlatch* t:fakeram* t:*_ASAP7_75t_*\n")
        out.write("select -set outputs @cut %co @cut %d\ndelete @cut\nexpose -input @outputs\n")
        out.write(f"write_rtlil {cut}\n")
    if run_yosys(script, os.path.join(work, "read.log")) != 0:
        fail(f"yosys could not read the RTL, see {work}/read.log")

    # List each variable-index read: its source line and its output
    reads = []
    current = None
    for line in open(cells):
        line = line.strip()
        match = re.match(r'attribute \\src "([^"]*)"', line)
        if match:
            source = match.group(1)
            continue
        match = re.match(r"cell (\$bmux|\$shiftx) (\S+)", line)
        if match:
            current = {"type": match.group(1), "name": match.group(2), "src": source}
            continue
        match = re.match(r"connect \\Y (.*)", line)
        if match and current:
            output = match.group(1)
            wire = re.fullmatch(r"(\\?[^\s\[{]+)( \[\d+(:\d+)?\])?", output)
            if not wire:
                fail(f"unparsed output {output} of {current['name']}")
            current["signal"] = output.replace(" [", "[")
            current["wire"] = wire.group(1).lstrip("\\")
            reads.append(current)
            current = None
    if not reads:
        fail("no variable-index read found, so the reader is wrong")
    print(f"index_check: {len(reads)} variable-index reads")

    # Prove for each read that its output is never unknown with every input known
    script = os.path.join(work, "prove.ys")
    with open(script, "w") as out:
        out.write(f"read_rtlil {cut}\n")
        for index, read in enumerate(reads):
            out.write(f"log INDEX_READ {index}\n")
            out.write(f"select -set cone w:{read['wire']} %ci*\n")
            out.write(f"sat -set-def-inputs -set-any-undef {read['signal']} -prove 1'0 1'1 -timeout {args.timeout} @cone\n")
    log_path = os.path.join(work, "prove.log")
    if run_yosys(script, log_path) != 0:
        fail(f"yosys stopped in the proofs, see {log_path}")

    # Take exactly one verdict for each read
    verdicts = {}
    index = None
    for line in open(log_path):
        match = re.match(r"INDEX_READ (\d+)$", line.strip())
        if match:
            index = int(match.group(1))
            continue
        if "SAT proof finished" in line and index is not None:
            if index in verdicts:
                fail(f"two verdicts for read {index}")
            verdicts[index] = "in range" if "no model found: SUCCESS" in line else \
                "reads X" if "model found: FAIL" in line else "undecided"
    failed = 0
    for index, read in enumerate(reads):
        verdict = verdicts.get(index, "undecided")
        print(f"index_check: {read['src']} {read['type']} {read['signal']}: {verdict}")
        if verdict != "in range":
            failed += 1
    if failed:
        fail(f"{failed} of {len(reads)} variable-index reads can read past their array")
    print(f"INDEX CHECK PASS: {len(reads)} variable-index reads stay in range")


if __name__ == "__main__":
    main()
