#!/usr/bin/env python3
"""Compare the timing exceptions of a flow stage's written SDC with a reference SDC.

OpenROAD writes the constraints again after each stage, and each stage reads the previous one's.
In run 10 a bound on nine flops came back after the clock tree as a bound from clk_core to every
endpoint, which ignored clock latency and uncertainty on all clk_core paths for the rest of the
flow. This check lists each exception by command, flags, value and what its -from, -to and
-through name (clocks and ports by name, pins and cells by count), and fails when the two files
differ, when either has no exception, or when a statement cannot be read.

Usage: sdc_exceptions.py REFERENCE.sdc STAGE.sdc [STAGE.sdc ...]
"""

import re
import sys

COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
POINTS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
          "-rise_through", "-fall_through")


def statements(path):
    """Yield each exception statement with its continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line.split(" ", 1)[0] in COMMANDS:
            yield line


def words(line):
    """Split a statement into Tcl words, keeping bracketed and braced groups whole."""
    out, depth, current = [], 0, ""
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced brackets")
        if char.isspace() and depth == 0:
            if current:
                out.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise ValueError("unbalanced brackets")
    if current:
        out.append(current)
    return out


def objects(word):
    """Describe what a -from, -to or -through argument names."""
    found = re.findall(r"get_(clocks|ports|pins|cells|nets)\s+(?:-\S+\s+)*(\{[^}]*\}|[^\]\s]+)", word)
    if not found:
        raise ValueError(f"no object query in {word!r}")
    kinds = {}
    for kind, name in found:
        kinds.setdefault(kind, []).append(name.strip("{}"))
    parts = []
    for kind in sorted(kinds):
        if kind in ("clocks", "ports"):
            parts.append(f"{kind}:{','.join(sorted(set(kinds[kind])))}")
        else:
            parts.append(f"{kind}:{len(kinds[kind])}")
    return " ".join(parts)


def signature(line):
    """One exception as a comparable string."""
    tokens = words(line)
    command, rest = tokens[0], tokens[1:]
    flags, points, value = [], {}, None
    index = 0
    while index < len(rest):
        token = rest[index]
        if token in POINTS:
            if index + 1 >= len(rest):
                raise ValueError(f"{token} without an argument")
            points.setdefault(token, []).append(objects(rest[index + 1]))
            index += 2
            continue
        if token.startswith("-"):
            flags.append(token)
        elif re.fullmatch(r"-?[0-9.]+", token):
            value = float(token)
        else:
            raise ValueError(f"unexpected word {token!r}")
        index += 1
    if command in ("set_max_delay", "set_min_delay", "set_multicycle_path") and value is None:
        raise ValueError("no value")
    where = " ".join(f"{key} {'|'.join(sorted(val))}" for key, val in sorted(points.items()))
    shown = "" if value is None else f" {value:g}"
    return f"{command} {' '.join(sorted(flags))}{shown} {where}".replace("  ", " ").strip()


def exceptions(path):
    found = set()
    for line in statements(path):
        try:
            found.add(signature(line))
        except ValueError as error:
            sys.exit(f"sdc-exceptions: FAIL: {path}: cannot read {line[:120]!r}: {error}")
    if not found:
        sys.exit(f"sdc-exceptions: FAIL: {path}: no timing exception")
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    reference = exceptions(sys.argv[1])
    failed = False
    for path in sys.argv[2:]:
        stage = exceptions(path)
        for item in sorted(stage - reference):
            print(f"sdc-exceptions: {path}: not in the reference: {item}")
            failed = True
        for item in sorted(reference - stage):
            print(f"sdc-exceptions: {path}: missing: {item}")
            failed = True
        if stage == reference:
            print(f"sdc-exceptions: {path}: the same {len(stage)} exceptions as {sys.argv[1]}")
    if failed:
        sys.exit("sdc-exceptions: FAIL")
    print("sdc-exceptions: PASS")


if __name__ == "__main__":
    main()
