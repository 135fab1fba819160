#!/usr/bin/env python3
# Lumut-FH checks side by side within a thread budget

import argparse
import os
import re
import subprocess
import sys
import time


def parse_checks(specs, afters):
    # Checks as name:threads, in the order given
    checks = {}
    for spec in specs:
        name, _, threads = spec.partition(":")
        checks[name] = {"threads": int(threads or 1), "after": []}
    for spec in afters:
        name, _, before = spec.partition(":")
        if name in checks:
            checks[name]["after"] = [other for other in before.split(",") if other in checks]
    return checks


def read_replay(path):
    # Wall time and result of each check in an earlier run's log
    results = {}
    with open(path, errors="replace") as log:
        for line in log:
            found = re.match(r"^=== (\S+) (passed in|FAILED after) (\d+) s", line)
            if found:
                results[found.group(1)] = (int(found.group(3)), found.group(2) == "passed in")
    return results


def command(name, threads, args, replay):
    if replay is not None:
        seconds, passed = replay.get(name, (0, True))
        return ["sh", "-c", f"echo replay of {name}: {seconds} s; sleep {seconds / args.speed:.3f}; "
                f"exit {0 if passed else 1}"]
    run = [os.environ.get("MAKE", "make"), "--no-print-directory", name, f"NUM_CORES={threads}",
           f"SIGNOFF_JOBS={threads}"]
    if args.dry_run:
        run.insert(1, "-n")
    return run


def tail(path, count):
    with open(path, errors="replace") as log:
        return [line.rstrip("\n") for line in log.readlines()[-count:]]


def main():
    parser = argparse.ArgumentParser(description="Run make targets side by side within a thread budget, "
                                     "each into a log of its own, and go on after a failure.")
    parser.add_argument("checks", nargs="+", help="make target, or target:threads")
    parser.add_argument("--after", action="append", default=[],
                        help="target:other,other, a target that starts only once the others have ended")
    parser.add_argument("--threads", type=int, required=True, help="threads in use at most")
    parser.add_argument("--logs", required=True, help="folder of the checks' logs")
    parser.add_argument("--label", default="")
    parser.add_argument("--tail", type=int, default=3, help="log lines shown for a check that passed")
    parser.add_argument("--dry-run", action="store_true", help="run each target with make -n")
    parser.add_argument("--replay", help="sleep for each check's wall time in this earlier log instead")
    parser.add_argument("--speed", type=float, default=1.0, help="replay this many times faster")
    args = parser.parse_args()

    checks = parse_checks(args.checks, args.after)
    replay = read_replay(args.replay) if args.replay else None
    scale = args.speed if replay is not None else 1
    os.makedirs(args.logs, exist_ok=True)
    waiting = list(checks)
    running = {}
    results = {}
    start = time.time()

    # Start every check whose predecessors have ended, in the order given,
    # while threads are free; a check wider than the budget runs alone
    while waiting or running:
        free = args.threads - sum(checks[name]["threads"] for name in running)
        for name in list(waiting):
            check = checks[name]
            if any(other not in results for other in check["after"]):
                continue
            threads = min(check["threads"], args.threads)
            if threads > free and running:
                continue
            log_path = os.path.join(args.logs, f"{name}.log")
            log = open(log_path, "w")
            process = subprocess.Popen(command(name, threads, args, replay), stdout=log,
                                       stderr=subprocess.STDOUT)
            running[name] = (process, log, log_path, time.time())
            waiting.remove(name)
            free -= threads
            print(f"=== {name} started at {(time.time() - start) * scale:.0f} s on {threads} threads, log {log_path}",
                  flush=True)

        time.sleep(0.02 if replay is not None else 2)
        for name, (process, log, log_path, began) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            del running[name]
            seconds = (time.time() - began) * scale
            passed = process.returncode == 0
            results[name] = (passed, began - start, seconds)
            if passed:
                print(f"=== {name} passed in {seconds:.0f} s", flush=True)
            else:
                print(f"=== {name} FAILED after {seconds:.0f} s (exit {process.returncode})", flush=True)
            for line in tail(log_path, args.tail if passed else 20):
                print(f"    {line}", flush=True)

    # Wall time of each check
    print(f"{'check':24} {'threads':>7} {'start s':>8} {'wall s':>8}  result")
    for name in checks:
        passed, began, seconds = results[name]
        print(f"{name:24} {min(checks[name]['threads'], args.threads):7d} {began * scale:8.0f} {seconds:8.0f}  "
              f"{'passed' if passed else 'FAILED'}")
    print(f"Checks took {(time.time() - start) * scale:.0f} s in all, {sum(r[2] for r in results.values()):.0f} s "
          f"one after the other")
    failed = sum(not passed for passed, began, seconds in results.values())
    print(f"{args.label}{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
