# Physical-only pins in a SPEF

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9}


def plain(name):
    return name.replace("\\", "").strip()


# Read the instance names of one module of a Verilog netlist
def netlist_instances(path, module):
    names = set()
    inside = False
    found = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                inside = re.split(r"[\s(;]", words[1])[0] == module
                found = found or inside
                continue
            if words[:1] == ["endmodule"]:
                inside = False
                continue
            if inside:
                match = CELL.match(line)
                if match and match.group(1) not in KEYWORDS:
                    names.add(plain(match.group(2)))
    if not found:
        sys.exit(f"spef_physical_cells: FAIL module {module} is not in {path}")
    return names


# Read each cell's input pin capacitance from Liberty, in farads, and the cells with outputs
def pin_capacitances(paths):
    values = {}
    driving = set()
    for path in paths:
        scale = 1e-12
        cell = pin = None
        with open(path) as library:
            for line in library:
                match = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", line)
                if match:
                    scale = float(match.group(1)) * UNITS[match.group(2).upper()]
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
                if match and cell and pin and (cell, pin) not in values:
                    values[(cell, pin)] = float(match.group(1)) * scale
                if cell and pin and re.match(r"\s*direction\s*:\s*(output|inout)\s*;", line):
                    driving.add(cell)
    return values, driving


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Turn the pins of cells that the netlist leaves out, such as antenna diodes, "
        "into inner nodes of their nets, with the pin's capacitance")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--report", help="list of the pins that were turned into nodes")
    parser.add_argument("spef")
    parser.add_argument("output")
    return parser.parse_args()


arguments = parse_arguments()

# Read the header, the name map and each net's pins and largest node number
names = {}
design = None
capacitance_unit = None
nets = []
net = None
section = None
with open(arguments.spef) as spef:
    for line in spef:
        words = line.split()
        if not words:
            continue
        if words[0] == "*DESIGN":
            design = words[1].strip('"')
        elif words[0] == "*C_UNIT":
            capacitance_unit = float(words[1]) * UNITS[words[2].upper()]
        elif words[0] == "*D_NET":
            net = {"name": words[1], "pins": [], "top": 0}
            nets.append(net)
            section = None
        elif words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif words[0] == "*END":
            net = None
        elif net is None and re.match(r"\*\d+$", words[0]) and len(words) == 2:
            names[words[0]] = words[1]
        elif net is not None and section == "*CONN" and words[0] == "*I":
            cell = words[words.index("*D") + 1] if "*D" in words else None
            net["pins"].append((words[1], words[2], cell))
        elif net is not None and section in ("*CAP", "*RES"):
            for node in words[1:-1]:
                owner, _, number = node.rpartition(":")
                if owner == net["name"] and number.isdigit():
                    net["top"] = max(net["top"], int(number))
if design is None or capacitance_unit is None:
    sys.exit(f"spef_physical_cells: FAIL {arguments.spef} has no *DESIGN or *C_UNIT line")
print(f"spef_physical_cells: {arguments.spef}, design {design}, {len(nets)} nets")

# Find the pins whose instance the netlist does not have
instances = netlist_instances(arguments.netlist, design)
capacitances, driving = pin_capacitances(arguments.liberty)
renamed = {}
added = {}
listing = []
counts = {}
for net in nets:
    number = net["top"]
    for node, direction, cell in net["pins"]:
        instance, _, pin = node.rpartition(":")
        instance_name = plain(names.get(instance, instance))
        if instance_name in instances:
            continue
        if direction != "I":
            sys.exit(f"spef_physical_cells: FAIL {instance_name}:{pin} drives net "
                     f"{plain(names.get(net['name'], net['name']))} and is not in the netlist")
        if cell in driving:
            sys.exit(f"spef_physical_cells: FAIL {instance_name} ({cell}) is not in the netlist, "
                     f"and its cell has outputs")
        if (cell, pin) not in capacitances:
            sys.exit(f"spef_physical_cells: FAIL no Liberty capacitance for pin {pin} of {cell} "
                     f"({instance_name})")
        number += 1
        renamed[node] = f"{net['name']}:{number}"
        added[renamed[node]] = capacitances[(cell, pin)] / capacitance_unit
        counts[cell] = counts.get(cell, 0) + 1
        listing.append(f"{instance_name}:{pin} {cell} {plain(names.get(net['name'], net['name']))} "
                       f"{renamed[node]} {added[renamed[node]]:.6g}")
print(f"spef_physical_cells: {len(instances)} instances in the netlist; pins of cells that it leaves out: "
      f"{len(renamed)}" + "".join(f", {count} of {cell}" for cell, count in sorted(counts.items())))

# Write the SPEF again with those pins as inner nodes that carry the pin capacitance
extra = {}
for node, value in added.items():
    owner = node.rpartition(":")[0]
    extra[owner] = extra.get(owner, 0.0) + value


def flush(output, pending, cap_number, cap_seen):
    if pending and not cap_seen:
        output.write("*CAP\n")
    for node in pending:
        cap_number += 1
        output.write(f"{cap_number} {node} {added[node]:.6g}\n")


with open(arguments.spef) as spef, open(arguments.output, "w") as output:
    section = None
    pending = []
    cap_number = 0
    cap_seen = False
    for line in spef:
        words = line.split()
        if words and words[0] == "*D_NET":
            section = None
            pending = []
            cap_number = 0
            cap_seen = False
            if words[1] in extra:
                line = f"*D_NET {words[1]} {float(words[2]) + extra[words[1]]:.6g}\n"
        elif words and words[0] in ("*RES", "*END") and section in ("*CONN", "*CAP"):
            flush(output, pending, cap_number, cap_seen)
            pending = []
        if words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = None if words[0] == "*END" else words[0]
            cap_seen = cap_seen or words[0] == "*CAP"
        elif section == "*CONN" and words[:1] == ["*I"] and words[1] in renamed:
            pending.append(renamed[words[1]])
            continue
        elif section in ("*CAP", "*RES") and words and words[0].isdigit():
            if section == "*CAP":
                cap_number = int(words[0])
            if any(node in renamed for node in words[1:-1]):
                nodes = [renamed.get(node, node) for node in words[1:-1]]
                line = " ".join([words[0]] + nodes + words[-1:]) + "\n"
        output.write(line)

if arguments.report:
    with open(arguments.report, "w") as report:
        report.write("# pin cell net node capacitance\n")
        report.write("".join(entry + "\n" for entry in listing))
print(f"spef_physical_cells: wrote {arguments.output}")
