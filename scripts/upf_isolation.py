#!/usr/bin/env python3
"""UPF isolation list from the RTL"""

import argparse
import ast
import operator
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BEGIN = "# begin isolation list, written by scripts/upf_isolation.py"
END = "# end isolation list"

# Clamp value and enable sense that each kit gate gives
GATES = {"sg13g2_and2": ("0", "low")}

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
             ast.Div: operator.floordiv, ast.FloorDiv: operator.floordiv}


class RtlError(Exception):
    pass


def evaluate(text, values):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in values:
                raise RtlError(f"{node.id} is not a known integer parameter")
            return values[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise RtlError(f"cannot evaluate {text!r}")

    # SystemVerilog integer division truncates
    return walk(ast.parse(text.replace("/", "//"), mode="eval"))


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def integer_parameters(text, values):
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = evaluate(expression.strip(), values)
    return values


def connections(body):
    return {port: expression.strip() for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}


def identifiers(expression):
    return set(re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", expression)))


def block_body(text, start):
    depth = 0
    for match in re.compile(r"\b(begin|end)\b").finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return text[start:match.start()]
    raise RtlError("generate block has no end")


def clamp_cell(rtl):
    text = strip_comments((rtl / "iso_clamp.sv").read_text())
    block = re.search(r"begin\s*:\s*(\w+)", text)
    cell = re.search(r"\b(sg13g2_\w+)\s+(\w+)\s*\(([^;]*)\);", text)
    if not block or not cell:
        raise RtlError("iso_clamp.sv has no generate block with a kit cell")
    master, name, body = cell.groups()
    family = re.sub(r"_\d+$", "", master)
    if family not in GATES:
        raise RtlError(f"iso_clamp uses {master}, which is not a known clamp gate")
    pins = connections(body)
    outputs = [pin for pin, expression in pins.items() if expression.startswith("q")]
    if len(outputs) != 1:
        raise RtlError(f"{master} in iso_clamp has no single output on q")
    clamp, sense = GATES[family]
    return f"{block.group(1)}[{{bit}}]/{name}", outputs[0], clamp, sense


def partition_outputs(rtl, top):
    text = strip_comments((rtl / "fold_part.sv").read_text())
    header = text[text.index("("):text.index(");")]
    ports = {name for name in re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", header)}
    nets = set()
    for body in re.findall(r"\bfold_part\s+\w+\s*\(([^;]*)\);", top):
        for port, expression in connections(body).items():
            if port in ports:
                nets |= identifiers(expression)
    if not nets:
        raise RtlError("no fold_part instance with connected outputs in hawfinch.sv")
    return nets


def isolation_list(rtl):
    values = integer_parameters(strip_comments((rtl / "hawfinch_pkg.sv").read_text()), {})
    top = strip_comments((rtl / "hawfinch.sv").read_text())
    integer_parameters(top, values)
    outputs = partition_outputs(rtl, top)
    cell, pin, clamp, sense = clamp_cell(rtl)

    # Find the generate loop that holds the clamps
    loop = None
    for match in re.finditer(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*(\w+)\s*;\s*\1\s*<\s*(\w+)\s*;[^)]*\)\s*(begin)\s*:\s*(\w+)", top):
        body = block_body(top, match.start(4))
        if "iso_clamp" in body:
            loop = match
            break
    if loop is None:
        raise RtlError("hawfinch.sv has no generate loop with iso_clamp instances")
    first = evaluate(loop.group(2), values)
    count = evaluate(loop.group(3), values)

    # Keep the clamps whose data comes from partition outputs
    assigned = {name: identifiers(expression)
                for name, expression in re.findall(r"assign\s+(\w+)\s*=\s*([^;]+);", body)}
    entries, signals, kept = [], set(), []
    for width, name, ports in re.findall(r"\biso_clamp\s*#\s*\(\s*\.WIDTH\s*\(([^()]*)\)\s*\)\s*(\w+)\s*\(([^;]*)\);", body):
        pins = connections(ports)
        sources = set()
        for identifier in identifiers(pins["d"]):
            sources |= assigned.get(identifier, {identifier})
        if not sources & outputs:
            continue
        kept.append((name, evaluate(width, values)))
        signals.add(pins["clamp_n"])
    if len(signals) != 1:
        raise RtlError(f"the output clamps use {len(signals)} enable signals, expected one")
    for part in range(first, count):
        for name, width in kept:
            for bit in range(width):
                entries.append(f"{loop.group(5)}[{part}]/{name}/{cell.format(bit=bit)} {pin}")
    return entries, signals.pop(), clamp, sense, kept


def block(args, entries, signal, clamp, sense):
    lines = [BEGIN,
             f"set_isolation {args.name} -domain {args.domain} -applies_to outputs -clamp_value {clamp} \\",
             f"    -isolation_signal {signal} -isolation_sense {sense} -location parent \\",
             f"    -isolation_supply_set {args.supply_set} -instance {{"]
    lines += [f"      {{{entry}}}" for entry in entries]
    lines += ["    }", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the isolation list of a UPF file from the RTL")
    parser.add_argument("upf", nargs="?", default=str(ROOT / "upf/hawfinch.upf"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--name", default="iso_acq_out")
    parser.add_argument("--domain", default="PD_ACQ")
    parser.add_argument("--supply-set", default="SS_TOP")
    parser.add_argument("--check", action="store_true", help="fail if the file differs from the RTL")
    args = parser.parse_args()

    # Build the list
    try:
        entries, signal, clamp, sense, kept = isolation_list(Path(args.rtl))
    except (RtlError, OSError, KeyError, ValueError) as error:
        print(f"upf_isolation: FAIL, {error}")
        return 1
    widths = ", ".join(f"{name} {width}" for name, width in kept)
    print(f"upf_isolation: {len(entries)} clamp cells ({widths} bits a partition), "
          f"clamp value {clamp}, {signal} active {sense}")

    # Find the markers
    path = Path(args.upf)
    text = path.read_text()
    start, end = text.find(BEGIN), text.find(END)
    if start < 0 or end < start:
        print(f"upf_isolation: FAIL, {path.name} has no isolation list markers")
        return 1
    end = text.index("\n", end) + 1
    new_text = text[:start] + block(args, entries, signal, clamp, sense) + text[end:]

    # Compare or write
    if args.check:
        if new_text != text:
            print(f"upf_isolation: FAIL, the isolation list in {path.name} differs from the RTL")
            return 1
        print(f"upf_isolation: PASS, the isolation list in {path.name} matches the RTL")
        return 0
    path.write_text(new_text)
    print(f"upf_isolation: isolation list written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
