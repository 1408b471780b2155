#!/usr/bin/env python3
"""Hold the isolation clamps of a netlist open"""

import re
import sys
from pathlib import Path

# the AND gates of every iso_clamp instance: partition outputs, held inputs and scan outputs
CLAMP = re.compile(r"(\\g_part\[\d+\]\.u_(?:clamp|hold|scan_clamp)\.g_bit\[\d+\]\.u_and\s*\()(.*?)(\)\s*;)", re.S)
PIN_B = re.compile(r"\.B\s*\([^()]*\)")


def main():
    if len(sys.argv) != 2:
        print("usage: fault_clamp_open.py NETLIST")
        return 2
    path = Path(sys.argv[1])
    text = path.read_text()
    tied = 0

    def tie(match):
        nonlocal tied
        body, found = PIN_B.subn(".B(1'b1)", match.group(2), count=1)
        tied += found
        return match.group(1) + body + match.group(3)

    # tie each clamp enable high
    text = CLAMP.sub(tie, text)
    if tied == 0:
        print(f"fault_clamp_open: FAIL no clamp gate in {path}")
        return 1
    path.write_text(text)
    print(f"fault_clamp_open: {tied} clamp gates held open in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
