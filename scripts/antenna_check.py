# Antenna ratios from the strict deck's report

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SHORT = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SHORT = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
SHAPE_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]

VALUE = re.compile(r"\[#(\w+)\] float: (\S+)$")
POINT = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")


# Value that holds each cumulative rule's ratio
def ratio_rules():
    rules = {}
    for index, metal in enumerate(METALS):
        name = "m1_ratio" if index == 0 else f"sum_m1_{METAL_SHORT[index]}"
        rules[f"Ant.b_{metal}"] = (name, "metal")
        rules[f"Ant.e_{metal}"] = (name, "metal")
    for index, via in enumerate(VIAS):
        name = "sum_v1" if index == 0 else f"sum_v1_{VIA_SHORT[index]}"
        rules[f"Ant.d_{via}"] = (name, "via")
        rules[f"Ant.f_{via}"] = (name, "via")
    return rules


def fail(message):
    print(f"antenna_check: FAIL, {message}")
    sys.exit(1)


def location(text):
    points = [(float(x), float(y)) for x, y in POINT.findall(text or "")]
    if not points:
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--max-ratio", type=float, required=True)
    parser.add_argument("--max-via-ratio", type=float, required=True)
    args = parser.parse_args()
    limits = {"metal": args.max_ratio, "via": args.max_via_ratio}
    rules = ratio_rules()

    # Read the report
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {args.report}: {error}")
    categories = {entry.findtext("name") for entry in root.iter("category") if entry.findtext("name")}
    missing = [rule for rule in list(rules) + SHAPE_RULES if rule not in categories]
    if missing:
        fail(f"the report has no category for {', '.join(missing)}, so the deck did not run to its end")
    items = root.find("items")
    if items is None:
        fail("the report has no item list")

    # Judge every item, one entry per gate
    gates = {}
    shape_errors = []
    for number, item in enumerate(items.findall("item"), 1):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if not value.startswith("[#")), "")
        where = location(shape)
        if where is None:
            fail(f"item {number} ({rule}) has no shape to locate")
        if rule in SHAPE_RULES:
            shape_errors.append((rule, cell, where))
            continue
        if rule not in rules:
            fail(f"item {number} has the unknown rule '{rule}'")
        name, kind = rules[rule]
        ratios = dict(match.groups() for match in map(VALUE.match, values) if match)
        if name not in ratios:
            fail(f"item {number} ({rule} in {cell} at {where}) carries no value {name}")
        try:
            ratio = float(ratios[name])
        except ValueError:
            fail(f"item {number} ({rule}) has the ratio '{ratios[name]}'")
        entry = gates.setdefault((cell, where, kind), [])
        entry.append((rule, ratio))

    # Report each gate at its first rule over the limit
    over = 0
    standing = 0
    for (cell, (x, y), kind), found in sorted(gates.items()):
        limit = limits[kind]
        worst = max(ratio for _, ratio in found)
        first = next(((rule, ratio) for rule, ratio in found if ratio > limit), None)
        if first:
            over += 1
            print(f"antenna_check: {first[0]} ratio {first[1]:.1f} over {limit:g} at gate ({x:.3f}, {y:.3f}) "
                  f"in {cell}, {len(found)} rules flag it, highest {worst:.1f}")
        else:
            standing += 1
            print(f"antenna_check: {found[0][0]} ratio {worst:.1f} stands (up to {limit:g}) at gate "
                  f"({x:.3f}, {y:.3f}) in {cell}")
    for rule, cell, (x, y) in shape_errors:
        print(f"antenna_check: {rule} at ({x:.3f}, {y:.3f}) in {cell}")

    # Give the verdict
    items_read = len(items.findall("item"))
    if over or shape_errors:
        fail(f"{over} gates over the ratio limit and {len(shape_errors)} other antenna errors "
             f"({items_read} items, {standing} gates within the tolerance)")
    print(f"antenna_check: PASS, {items_read} items, {standing} gates between the deck's limit and the tolerance")


if __name__ == "__main__":
    main()
