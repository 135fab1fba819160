#!/usr/bin/env python3
# Lumut-FH flow stage times from the step logs

import argparse
import os
import re
import sys

# Stages of flow/flow.mk and flow/route.mk by the stem of their step logs
STAGES = [
    ("synth", ("1_",)),
    ("floorplan", ("2_",)),
    ("global_place", ("3_1_", "3_2_", "3_3_")),
    ("place", ("3_4_", "3_5_")),
    ("cts", ("4_",)),
    ("global_route", ("5_1_",)),
    ("detail_route", ("5_2_", "5_3_")),
    ("eco", ("5_4_", "5_5_")),
    ("final", ("6_",)),
]
ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")


def elapsed(path):
    # The last time line of the log, as ORFS writes it
    found = None
    with open(path, errors="replace") as log:
        for line in log:
            match = ELAPSED.search(line)
            if match:
                found = match
    if not found:
        return None
    hours, minutes, seconds = found.groups()
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)


def main():
    parser = argparse.ArgumentParser(description="List each flow stage's elapsed time from its step logs.")
    parser.add_argument("logs", help="folder of the flow's step logs")
    args = parser.parse_args()

    if not os.path.isdir(args.logs):
        print(f"Flow stage times: {args.logs} is missing")
        sys.exit(1)
    logs = sorted(name for name in os.listdir(args.logs) if re.match(r"\d_\d?.*\.log$", name))
    print(f"Flow stage times from {args.logs}")
    print(f"{'stage':14} {'seconds':>8}  steps")
    total = 0.0
    previous_end = None
    for stage, stems in STAGES:
        seconds = 0.0
        steps = []
        for name in logs:
            if not name.startswith(stems):
                continue
            path = os.path.join(args.logs, name)
            step = elapsed(path)

            # A step that runs a script of its own (ORFS run) has no time
            # line, so the time since the previous log was written counts
            if step is None and previous_end is not None:
                step = os.path.getmtime(path) - previous_end
                steps.append(f"{name[:-4]} {step:.0f} (file times)")
            elif step is not None:
                steps.append(f"{name[:-4]} {step:.0f}")
            else:
                steps.append(f"{name[:-4]} unknown")
                continue
            seconds += step
            previous_end = os.path.getmtime(path)
        total += seconds
        print(f"{stage:14} {seconds:8.0f}  {', '.join(steps) if steps else 'no log'}")
    print(f"{'flow':14} {total:8.0f}")

    # A step log that no stage claims would leave its time out of the total
    claimed = tuple(stem for _, stems in STAGES for stem in stems)
    unclaimed = [name for name in logs if not name.startswith(claimed)]
    if unclaimed:
        print(f"Flow stage times: no stage claims {', '.join(unclaimed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
