#!/usr/bin/env python3
# Clock insertion and skew across both levels

import argparse
import os
import re
import sys

NUMBER = r"([-+]?[0-9.]+)"
CORNER = re.compile(r"^(\w+) corner, (\S+)$")
PART_REGISTERS = re.compile(rf"^\s+registers\s+(\d+)\s+insertion\s+{NUMBER} to\s+{NUMBER} ns, mean\s+{NUMBER} ns")
PART_PORTS = re.compile(rf"^\s+port registers\s+(\d+)\s+insertion\s+{NUMBER} to\s+{NUMBER} ns")
TOP_REGISTERS = re.compile(rf"^\s+clk_core\s+registers\s+(\d+)\s+insertion\s+{NUMBER} to\s+{NUMBER} ns, mean\s+{NUMBER} ns")
TOP_PARTITION = re.compile(rf"^\s+(\S+)\s+{NUMBER} ns, registers at\s+{NUMBER} ns with\s+{NUMBER} ns inside,\s+"
                           rf"{NUMBER} ns from the clk_core mean")


def read_report(path, patterns):
    # Split a clock report by corner and keep the lines that match each pattern
    corners = {}
    corner = None
    for line in open(path).read().splitlines():
        match = CORNER.match(line)
        if match:
            corner = corners.setdefault(match.group(1), {})
            continue
        for key, pattern in patterns.items():
            match = pattern.match(line)
            if match and corner is not None:
                corner.setdefault(key, []).append([float(value) if index else value
                                                   for index, value in enumerate(match.groups())])
    return corners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--offset-ns", type=float, required=True)
    args = parser.parse_args()

    failures = []

    def report(ok, rule, detail):
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
        if not ok:
            failures.append(rule)

    for path in (args.top_report, args.partition_report):
        if not os.path.exists(path):
            print(f"clock_targets: FAIL, no report {path}")
            return 1
    print(f"clock_targets: {args.top_report} with {args.partition_report}")
    top = read_report(args.top_report, {"registers": TOP_REGISTERS, "partitions": TOP_PARTITION})
    part = read_report(args.partition_report, {"registers": PART_REGISTERS, "ports": PART_PORTS})

    corners = [name for name in ("slow", "typ", "fast") if name in top or name in part]
    report(corners == ["slow", "typ", "fast"] and set(top) == set(part), "corners",
           f"top {', '.join(top) or 'none'}, partition {', '.join(part) or 'none'} (target slow, typ and fast in both)")
    for corner in corners:
        top_lines, part_lines = top.get(corner, {}), part.get(corner, {})
        missing = [name for name, lines in (("top clk_core registers", top_lines.get("registers")),
                                            ("partition clock pins", top_lines.get("partitions")),
                                            ("partition registers", part_lines.get("registers")),
                                            ("partition port registers", part_lines.get("ports"))) if not lines]
        if missing:
            report(False, f"{corner} report", f"no line for {', '.join(missing)}")
            continue
        _, top_first, top_last, top_mean = top_lines["registers"][0]
        _, part_first, part_last, _ = part_lines["registers"][0]
        _, port_first, port_last = part_lines["ports"][0]

        # Place the partition's port registers by their own offsets from the middle of its tree, since
        # its report counts the driving cell of its clock port and the view does not
        middle = (part_first + part_last) / 2
        first, last = top_first, top_last
        for pin, latency, registers, inside, offset in top_lines["partitions"]:
            early = offset + port_first - middle
            late = offset + port_last - middle
            report(max(abs(early), abs(late)) <= args.offset_ns, f"{corner} {pin} port registers",
                   f"{early:+.3f} to {late:+.3f} ns from the top's clk_core mean of {top_mean:.3f} ns "
                   f"(target within {args.offset_ns} ns)")
            first = min(first, registers - (part_last - part_first) / 2)
            last = max(last, registers + (part_last - part_first) / 2)
        print(f"FIGURE {corner} clk_core insertion {first:.3f} to {last:.3f} ns, skew {last - first:.3f} ns "
              f"over the registers of both levels")

    if failures:
        print(f"clock_targets: FAIL, {len(failures)} targets missed")
        return 1
    print("clock_targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
