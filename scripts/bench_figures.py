#!/usr/bin/env python3
# Bench figures against the specification

import argparse
import glob
import os
import re
import sys
import tomllib

FIGURE = re.compile(r"^FIGURE (\w+) (-?[0-9.]+)\s*$")


def read_goals(limits_file):
    # Take every bench goal of the locked limits, as bench_NAME with min, max or both
    limits = tomllib.load(open(limits_file, "rb"))
    goals = {}
    for goal in limits.get("goal", []):
        name = goal["figure"]
        if name.startswith("bench_"):
            goals[name.removeprefix("bench_")] = goal
    return goals


def read_logs(paths):
    # Collect each FIGURE line with the log it came from and whether that run passed
    logs = []
    for path in paths:
        if os.path.isdir(path):
            logs += sorted(glob.glob(os.path.join(path, "run.*.log")))
        else:
            logs.append(path)
    figures = {}
    for log in logs:
        lines = open(log, errors="replace").read().splitlines()
        passed = "BENCH PASS" in (line.strip() for line in lines)
        for line in lines:
            match = FIGURE.match(line)
            if match:
                figures.setdefault(match.group(1), []).append((float(match.group(2)), log, passed))
    return logs, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    goals = read_goals(args.limits)
    logs, figures = read_logs(args.logs)
    print(f"bench_figures: {len(goals)} goals from {args.limits}, {len(logs)} bench {'log' if len(logs) == 1 else 'logs'}")
    if not goals:
        print("bench_figures: FAIL, the limits hold no bench goal")
        return 1

    # Judge the worst value of each figure over the runs that print it
    misses = 0
    for name, goal in sorted(goals.items()):
        low, high = goal.get("min"), goal.get("max")
        bound = " and ".join(text for text in (f"at least {low}" if low is not None else "",
                                               f"at most {high}" if high is not None else "") if text)
        seen = figures.get(name, [])
        if not seen:
            print(f"FAIL {name}: no FIGURE line in the logs (target {bound})")
            misses += 1
            continue
        failed_runs = [os.path.basename(log) for _, log, passed in seen if not passed]
        values = [value for value, _, _ in seen]
        worst = min(values) if low is not None else max(values)
        ok = (low is None or min(values) >= low) and (high is None or max(values) <= high)
        sources = ", ".join(sorted({os.path.basename(log) for _, log, _ in seen}))
        print(f"{'PASS' if ok and not failed_runs else 'FAIL'} {name}: {worst:g} (target {bound}) from {sources}")
        if failed_runs:
            print(f"FAIL {name}: {', '.join(failed_runs)} did not end in BENCH PASS")
        if not ok or failed_runs:
            misses += 1

    if misses:
        print(f"bench_figures: FAIL, {misses} of {len(goals)} figures missed")
    else:
        print(f"bench_figures: PASS, {len(goals)} figures")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
