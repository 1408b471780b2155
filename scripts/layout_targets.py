# Layout targets of a final database

import os
import sys
import tomllib

import odb
from openroad import Design, Tech

failures = []


def report(ok, rule, detail):
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
    if not ok:
        failures.append(rule)


def microns(value):
    return value / block.getDbUnitsPerMicron()


def dbu(value):
    return int(round(value * block.getDbUnitsPerMicron()))


def corners(shape):
    return shape if isinstance(shape, tuple) else (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(shape, other):
    x0, y0, x1, y1 = corners(shape)
    u0, v0, u1, v1 = corners(other)
    return x0 < u1 and u0 < x1 and y0 < v1 and v0 < y1


def centre_inside(shape, box):
    x0, y0, x1, y1 = corners(shape)
    u0, v0, u1, v1 = box
    return u0 <= (x0 + x1) // 2 < u1 and v0 <= (y0 + y1) // 2 < v1


def cell_area(instances):
    # Count standard cells and macros, less fill
    return sum(inst.getMaster().getArea() for inst in instances
               if inst.getMaster().getType() != "CORE_SPACER")


def partition_rows(rule):
    # Split the partitions into a south and a north row, each ordered west to east
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == rule["master"]]
    report(len(found) == rule["count"], "partitions", f"{len(found)} of {rule['master']} (target {rule['count']})")
    if len(found) != rule["count"] or len(found) % 2:
        return []
    found.sort(key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    half = len(found) // 2
    return [sorted(found[:half], key=lambda inst: inst.getBBox().xMin()),
            sorted(found[half:], key=lambda inst: inst.getBBox().xMin())]


def channel_rules(rows, rule):
    limit = rule["channel_max_um"]
    for row, name in zip(rows, ("south", "north")):
        for west, east in zip(row, row[1:]):
            gap = microns(east.getBBox().xMin() - west.getBBox().xMax())
            report(0 <= gap <= limit, f"channel {west.getName()} to {east.getName()}",
                   f"{gap:.2f} um in the {name} row (target 0 to {limit})")


def keepout_box(rule):
    die = block.getDieArea()
    size = dbu(rule["size_um"])
    x = {"east": die.xMax() - size, "west": die.xMin()}[rule["corner"][5:]]
    y = {"south": die.yMin(), "north": die.yMax() - size}[rule["corner"][:5]]
    return (x, y, x + size, y + size)


def regions(rows, keepout):
    # Spine between the partition rows, own regions as the die less partitions, channels and keep-out
    die = block.getDieArea()
    found = {}
    if rows:
        south, north = rows
        west = min(inst.getBBox().xMin() for inst in south + north)
        east = max(inst.getBBox().xMax() for inst in south + north)
        spine = (west, max(inst.getBBox().yMax() for inst in south), east,
                 min(inst.getBBox().yMin() for inst in north))
        found["spine"] = (spine, (spine[2] - spine[0]) * (spine[3] - spine[1]))
        taken = sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in south + north)
        for row in rows:
            for left, right in zip(row, row[1:]):
                taken += (right.getBBox().xMin() - left.getBBox().xMax()) * left.getBBox().getDY()
        if keepout is not None:
            taken += (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
        found["own"] = (corners(die), die.area() - taken)
        print(f"Regions: spine {microns(spine[2] - spine[0]):.2f} x {microns(spine[3] - spine[1]):.2f} um, "
              f"own regions {microns(microns(die.area() - taken)):,.0f} um2")
    return found


def utilization_rules(found, first, rule, partition_master):
    # Count the cells of the first floorplan where the final database places them
    region, area = found.get(rule["region"], (None, 0))
    if region is None or area <= 0:
        report(False, f"utilization {rule['region']}", "the region is not found in this database")
        return
    counted = []
    gone = 0
    for inst in first.getInsts():
        master = inst.getMaster()
        if master.getName() == partition_master or not (master.isBlock() or master.getType().startswith("CORE")):
            continue
        final = block.findInst(inst.getName())
        if final is None:
            gone += 1
            continue
        if rule["region"] == "own" or centre_inside(final.getBBox(), region):
            counted.append(inst)
    used = cell_area(counted)
    value = 100.0 * used / area
    target, tolerance = rule["target_pct"], rule["tolerance_pct"]
    report(abs(value - target) <= tolerance, f"utilization {rule['region']}",
           f"{value:.1f}% at the first floorplan, {microns(microns(used)):,.0f} of "
           f"{microns(microns(area)):,.0f} um2 (target {target} +- {tolerance})")
    if gone and rule is targets["utilization"][0]:
        print(f"Note: {gone} cells of the first floorplan are not in {os.path.basename(source)}")

    # Give the final database's own figure beside it
    placed = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == partition_master or not (master.isBlock() or master.getType().startswith("CORE")):
            continue
        if rule["region"] == "own" or centre_inside(inst.getBBox(), region):
            placed.append(inst)
    print(f"Utilization {rule['region']}: {100.0 * cell_area(placed) / area:.1f}% in {os.path.basename(source)}, "
          f"fill left out")


def pin_side(box):
    die = block.getDieArea()
    sides = [side for side, touches in (("north", box.yMax() == die.yMax()), ("south", box.yMin() == die.yMin()),
                                        ("east", box.xMax() == die.xMax()), ("west", box.xMin() == die.xMin()))
             if touches]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def tap_rules(rule):
    net = block.findNet(rule["net"])
    sides = {}
    if net is not None:
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    side = pin_side(box)
                    along = box.xMin() + box.xMax() if side in ("north", "south") else box.yMin() + box.yMax()
                    sides.setdefault(side, []).append(microns(along / 2))
    on_side = len(sides.get(rule["side"], []))
    elsewhere = {side: len(where) for side, where in sides.items() if side != rule["side"]}
    detail = f"{on_side} on the {rule['side']} edge"
    if on_side:
        detail += f" at {', '.join(f'{centre:.1f}' for centre in sorted(sides[rule['side']]))} um"
    if elsewhere:
        detail += ", " + ", ".join(f"{count} {side}" for side, count in elsewhere.items())
    report(on_side == rule["count"] and not elsewhere, f"taps {rule['net']}",
           f"{detail} (target {rule['count']} on the {rule['side']} edge, none elsewhere)")


def keepout_rules(box, rule):
    name = f"keep-out {rule['corner']}"
    print(f"Keep-out: {', '.join(f'{microns(value):.2f}' for value in box)} um")

    # Look for anything drawn in the corner: instances, pins, routed and supply wires
    intruders = []
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), box):
            intruders.append(f"instance {inst.getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            if any(overlaps(shape, box) for shape in bpin.getBoxes()):
                intruders.append(f"pin {bterm.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            if any(overlaps(shape, box) for shape in swire.getWires()):
                intruders.append(f"supply wire of {net.getName()}")
                break
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        hit = False
        while not hit and paths.getNextPath(path):
            while paths.getNextShape(shape):
                if overlaps(shape.shape, box):
                    intruders.append(f"wire of {net.getName()}")
                    hit = True
                    break
    shown = ", ".join(intruders[:5]) + (", ..." if len(intruders) > 5 else "")
    report(not intruders, name, f"{rule['size_um']} um square, " +
           (f"{len(intruders)} {'object' if len(intruders) == 1 else 'objects'} in it, {shown}" if intruders else "empty"))


# Read the targets and the layout
targets_file = os.environ["LAYOUT_TARGETS"]
tech = Tech()
design = Design(tech)
if os.environ.get("LAYOUT_DEF"):
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split():
        tech.readLef(lef)
    design.readDef(os.environ["LAYOUT_DEF"])
    source = os.environ["LAYOUT_DEF"]
else:
    design.readDb(os.environ["LAYOUT_ODB"])
    source = os.environ["LAYOUT_ODB"]
block = design.getBlock()
first = block
first_source = source
if os.environ.get("LAYOUT_FIRST_ODB"):
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["LAYOUT_FIRST_ODB"])
    first = database.getChip().getBlock()
    first_source = os.environ["LAYOUT_FIRST_ODB"]
print(f"Checking {block.getName()} in {source}, first floorplan {first_source}, against {targets_file}")
all_targets = tomllib.load(open(targets_file, "rb"))
if block.getName() not in all_targets:
    print(f"LAYOUT FAIL: {targets_file} has no targets for {block.getName()}")
    sys.exit(1)
targets = all_targets[block.getName()]

# Apply each rule table
known = {"partitions", "keepout", "utilization", "taps"}
for key in targets:
    if key not in known:
        report(False, "targets", f"unknown table [{key}]")
rows = partition_rows(targets["partitions"]) if "partitions" in targets else []
if "partitions" in targets:
    channel_rules(rows, targets["partitions"])
keepout = keepout_box(targets["keepout"]) if "keepout" in targets else None
found = regions(rows, keepout)
for rule in targets.get("utilization", []):
    utilization_rules(found, first, rule, targets.get("partitions", {}).get("master"))
for rule in targets.get("taps", []):
    tap_rules(rule)
if keepout is not None:
    keepout_rules(keepout, targets["keepout"])

if failures:
    print(f"LAYOUT FAIL: {len(failures)} targets missed")
    sys.exit(1)
print("LAYOUT PASS")
