#!/usr/bin/env python3
# Survivor 109 mutant writer

import argparse
import os
import re
import sys

from mutant_text import read_rtl, replace_once

# Module name, classified beat and the value that replaces its '!discard'
VARIANTS = (
    ("lumut_ingress_survivor109", "body_beat", "1'b1"),
    ("lumut_ingress_body_stuck0", "body_beat", "1'b0"),
    ("lumut_ingress_header_stuck1", "header_beat", "1'b1"),
)


def main():
    parser = argparse.ArgumentParser(description="Write the ingress with survivor 109 and two non-equivalent variants.")
    parser.add_argument("--out", required=True, help="folder for lumut_ingress_mutants.sv")
    arguments = parser.parse_args()

    ingress = read_rtl("lumut_ingress.sv")

    # Write one renamed copy of the ingress for each variant
    modules = []
    for name, beat, value in VARIANTS:
        text = replace_once(ingress, rf"^(\s*assign {beat} = [^;]*?)!discard\b", rf"\g<1>{value}",
                            f"'!discard' in the assignment of {beat}")
        text = replace_once(text, r"^module lumut_ingress\b", f"module {name}", "module lumut_ingress")
        found = re.search(rf"^\s*assign {beat} = [^;]*;", text, flags=re.MULTILINE)
        print(f"mutant: {name}: {found.group(0).strip()}", flush=True)
        modules.append(text)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "lumut_ingress_mutants.sv"), "w") as handle:
        handle.write("\n".join(modules))
    print(f"mutant: {len(modules)} modules in {arguments.out}/lumut_ingress_mutants.sv", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
