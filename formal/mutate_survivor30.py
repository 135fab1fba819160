#!/usr/bin/env python3
# Survivor 30 mutant writer

import argparse
import os
import re
import sys

from mutant_text import read_rtl, replace_once


def main():
    parser = argparse.ArgumentParser(description="Write the parser and ingress with survivor 30 in them.")
    parser.add_argument("--out", required=True, help="folder for lumut_ingress_mutant.sv and lumut_parser_mutant.sv")
    arguments = parser.parse_args()

    ingress = read_rtl("lumut_ingress.sv")
    parser_text = read_rtl("lumut_parser.sv")

    # Take header_truncated out of its reset block, keeping its functional input
    found = re.search(r"^\s*header_truncated <= (?!1'b0;)(.+);\n", ingress, flags=re.MULTILINE)
    if not found:
        sys.exit("FAIL the functional assignment of header_truncated is missing")
    function = found.group(1)
    ingress = replace_once(ingress, r"^\s*header_truncated <= 1'b0;\n", "", "the reset of header_truncated")
    ingress = replace_once(ingress, r"^\s*header_truncated <= (?!1'b0;).+;\n", "", "the load of header_truncated")

    # Write the flop back with u_reset_sync.spread_n[1] stuck at 1 in its reset term, so rst reads as !1'b1
    mutant_flop = (
        "  always_ff @(posedge clk) begin\n"
        "    if (!1'b1) begin\n"
        "      header_truncated <= 1'b0;\n"
        "    end else begin\n"
        f"      header_truncated <= {function};\n"
        "    end\n"
        "  end\n\n"
    )
    ingress = replace_once(ingress, r"^endmodule", mutant_flop + "endmodule", "the end of lumut_ingress")
    ingress = replace_once(ingress, r"^module lumut_ingress\b", "module lumut_ingress_mutant", "module lumut_ingress")

    parser_text = replace_once(parser_text, r"^module lumut_parser\b", "module lumut_parser_mutant", "module lumut_parser")
    parser_text = replace_once(parser_text, r"^(\s*)lumut_ingress u_ingress", r"\1lumut_ingress_mutant u_ingress",
                               "instance u_ingress")

    os.makedirs(arguments.out, exist_ok=True)
    for name, text in (("lumut_ingress_mutant.sv", ingress), ("lumut_parser_mutant.sv", parser_text)):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(text)
    print(f"mutant: header_truncated <= {function}, with no reset, in {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
