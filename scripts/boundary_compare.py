# Boundary slack, view against flat netlist

import argparse
import re
import sys


def read_table(path):
    header = {}
    rows = {}
    try:
        with open(path) as table:
            for line in table:
                if line.startswith("# boundary_timing"):
                    header["run"] = line[2:].strip()
                elif line.startswith("#"):
                    continue
                elif line.strip():
                    port, role, slack = line.rstrip("\n").split("\t")
                    rows[port] = (role, None if slack == "none" else float(slack))
    except (OSError, ValueError) as error:
        sys.exit(f"boundary_compare: FAIL cannot read {path}: {error}")
    if "run" not in header or not rows:
        sys.exit(f"boundary_compare: FAIL {path} holds no boundary_timing table")
    return header["run"], rows


# Signal pins of a LEF macro, without its supply pins
def lef_pins(path):
    pins = {}
    name = None
    try:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["PIN"]:
                    name = words[1]
                    pins[name] = "SIGNAL"
                elif words[:1] == ["USE"] and name:
                    pins[name] = words[1]
                elif words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    except OSError as error:
        sys.exit(f"boundary_compare: FAIL cannot read {path}: {error}")
    return {pin for pin, use in pins.items() if use not in ("POWER", "GROUND")}


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def text(value):
    return "-" if value is None else f"{value:+.3f}"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


parser = argparse.ArgumentParser(description="Compare the boundary slack of a partition instance "
                                 "timed through its Liberty view and through its netlist")
parser.add_argument("--setup", nargs=2, metavar=("VIEW", "FLAT"), required=True)
parser.add_argument("--hold", nargs=2, metavar=("VIEW", "FLAT"), required=True)
parser.add_argument("--lef", help="the partition's LEF, whose signal pins are compared with the netlist's ports")
parser.add_argument("--title", default="")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Read the four runs
runs = {}
for check in ("setup", "hold"):
    for kind, path in zip(("view", "flat"), getattr(arguments, check)):
        runs[(check, kind)] = read_table(path)
        print(f"boundary_compare: {path}: {runs[(check, kind)][0]}, {len(runs[(check, kind)][1])} pins")

# Compare the pins that both kinds of run have, and list the others
pin_sets = {kind: [set(runs[(check, kind)][1]) for check in ("setup", "hold")] for kind in ("view", "flat")}
for kind, (setup_pins, hold_pins) in pin_sets.items():
    if setup_pins != hold_pins:
        sys.exit(f"boundary_compare: FAIL the {kind} runs at setup and hold list different pins")
view_pins, flat_pins = pin_sets["view"][0], pin_sets["flat"][0]
ports = sorted(view_pins & flat_pins)
if not ports:
    sys.exit("boundary_compare: FAIL the view and flat runs have no pin in common")

# Gather each port's slack in both runs, by port group and direction
groups = {}
one_sided = []
roles = {}
for port in ports:
    role = runs[("setup", "view")][1][port][0]
    roles[port] = role
    if role == "clock":
        continue
    entry = groups.setdefault((group_of(port), role), {"ports": [], "setup": [], "hold": []})
    entry["ports"].append(port)
    for check in ("setup", "hold"):
        view = runs[(check, "view")][1][port][1]
        flat = runs[(check, "flat")][1][port][1]
        entry[check].append((port, view, flat))
        if (view is None) != (flat is None):
            one_sided.append(f"{port} {check}: view {text(view)}, flat {text(flat)}")

# Write the table: worst slack of each group in both runs, their difference, and the largest
# difference of any one pin of the group
lines = []
if arguments.title:
    lines += [arguments.title, ""]
lines.append("Slack is in ns. The difference is flat minus view, and a negative difference means that the view was optimistic.")
lines.append("")
heading = (f"{'group':<16} {'dir':<6} {'pins':>4}  {'setup view':>10} {'flat':>7} {'diff':>7} {'pin max':>7}"
           f"  {'hold view':>9} {'flat':>7} {'diff':>7} {'pin max':>7}")
lines.append(heading)
lines.append("-" * len(heading))
summary = {}
largest = {"setup": (0.0, None), "hold": (0.0, None)}
for (group, role), entry in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
    cells = []
    for check in ("setup", "hold"):
        view = worst(value for _, value, _ in entry[check])
        flat = worst(value for _, _, value in entry[check])
        difference = None if view is None or flat is None else flat - view
        pin_differences = [(flat_value - view_value, port) for port, view_value, flat_value in entry[check]
                           if view_value is not None and flat_value is not None]
        pin_largest = max(pin_differences, key=lambda item: abs(item[0]), default=(None, None))
        if pin_largest[0] is not None and abs(pin_largest[0]) > abs(largest[check][0]):
            largest[check] = pin_largest
        totals = summary.setdefault((role, check), [None, None])
        totals[0] = worst([totals[0], view])
        totals[1] = worst([totals[1], flat])
        cells.append((view, flat, difference, pin_largest[0]))
    (setup_view, setup_flat, setup_diff, setup_pin), (hold_view, hold_flat, hold_diff, hold_pin) = cells
    lines.append(f"{group:<16} {role:<6} {len(entry['ports']):>4}  {text(setup_view):>10} {text(setup_flat):>7} "
                 f"{text(setup_diff):>7} {text(setup_pin):>7}  {text(hold_view):>9} {text(hold_flat):>7} "
                 f"{text(hold_diff):>7} {text(hold_pin):>7}")
lines.append("")

lines.append("Worst slack through the partition's inputs and outputs:")
lines.append("")
for role in ("input", "output"):
    for check in ("setup", "hold"):
        view, flat = summary.get((role, check), (None, None))
        difference = None if view is None or flat is None else flat - view
        lines.append(f"  {role:<6} {check:<5} view {text(view)}, flat {text(flat)}, difference {text(difference)}")
for check in ("setup", "hold"):
    value, port = largest[check]
    if port:
        lines.append(f"  largest {check} difference on one pin: {text(value)} ns at {port}")
lines.append("")

clocks = [port for port in ports if roles[port] == "clock"]
untimed = [port for port in ports if roles[port] != "clock"
           and all(runs[(check, kind)][1][port][1] is None for check in ("setup", "hold") for kind in ("view", "flat"))]
lines.append("Clock pins, not compared (the view carries their insertion delay in every arc): "
             + (", ".join(clocks) or "none"))
lines.append("Pins without a constrained path in any run: " + (", ".join(untimed) or "none"))
lines.append("Pins timed in one run only: " + ("; ".join(one_sided) or "none"))
lines.append("Pins of the view only: " + (", ".join(sorted(view_pins - flat_pins)) or "none"))
lines.append("Pins of the netlist only: " + (", ".join(sorted(flat_pins - view_pins)) or "none"))
if arguments.lef:
    pins = lef_pins(arguments.lef)
    lef_only = sorted(pins - flat_pins)
    netlist_only = sorted(flat_pins - pins)
    lines.append(f"The LEF has {len(pins)} signal pins.")
    lines.append("Pins of the LEF that the netlist lacks: " + (", ".join(lef_only) or "none"))
    lines.append("Ports of the netlist that the LEF lacks: " + (", ".join(netlist_only) or "none"))

with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"boundary_compare: wrote {arguments.output}")
