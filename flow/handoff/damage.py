#!/usr/bin/env python3
# Lumut-FH damaged copies of the hand-off views

import argparse
import re
import sys


def damage_sdc(text):
    # Name a port that the block does not have
    damaged, count = re.subn(r"\bs_axis_tlast\b", "s_axis_tlost", text, count=1)
    return damaged, count


def damage_budget(text):
    # Move the ingress input budget 10 ps later
    def later(match):
        return f"{match.group(1)}{float(match.group(2)) + 10:.3f}{match.group(3)}"
    return re.subn(r"(set_input_delay -clock core_clk -max )([\d.]+)( \$ingress_inputs)", later, text, count=1)


def damage_liberty(text):
    # Make the setup check of s_axis_tvalid 8 ps longer
    start = text.index('pin("s_axis_tvalid")')
    end = text.find('pin("', start + 1)
    groups = text[start:end].split("timing()")
    count = 0
    for number, group in enumerate(groups):
        if "setup_rising" in group:
            def shift(match):
                numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                 lambda value: f"{float(value.group()) + 8:.5f}", match.group(2))
                return match.group(1) + numbers
            groups[number], changed = re.subn(r"(values\s*\()([^)]*)", shift, group)
            count += changed
    return text[:start] + "timing()".join(groups) + text[end:], count


def damage_measured(text):
    # Lose the measurement of evt_data[191] at its largest load
    return re.subn(r"^evt_data\[191\] 1474\.56 .*\n", "", text, count=1, flags=re.M)


def damage_lef(text):
    # Put an M7 obstruction on the reserved track at x = 0.016 + 0.192 * 500 um
    x = 0.016 + 0.192 * 500
    shape = f"    LAYER M7 ;\n     RECT  {x - 0.016:.3f} 10 {x + 0.016:.3f} 20 ;\n"
    return re.subn(r"(^\s*OBS\s*\n)", lambda match: match.group(1) + shape, text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a hand-off view.")
    parser.add_argument("kind", choices=["sdc", "budget", "liberty", "measured", "lef"])
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    damaged, count = {"sdc": damage_sdc, "budget": damage_budget, "liberty": damage_liberty,
                       "measured": damage_measured, "lef": damage_lef}[args.kind](text)
    if count == 0:
        sys.exit(f"Nothing to damage in {args.source}")
    with open(args.output, "w") as file:
        file.write(damaged)
    print(f"Damaged copy: {args.output}, {count} changes to the {args.kind} view")


if __name__ == "__main__":
    main()
