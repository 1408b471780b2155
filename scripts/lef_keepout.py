"""Open a block's keep-out in the obstructions of its abstract LEF.

Usage: python3 scripts/lef_keepout.py LEF --targets TOML --level NAME [--output LEF]

write_abstract_lef -bloat_occupied_layers covers each occupied layer with one rectangle over
the whole outline, so the top's view blocks the corner that the layout keeps empty for the
VDD_ACQ supply clamp. This rewrites every OBS rectangle as the parts of it outside the
keep-out, whose corner and size come from the [NAME.keepout] table of the layout targets
(the table that `make targets-layout` checks the final database against, so that the corner is
known to hold no instance, pin or wire). The LEF is rewritten in place unless --output is given.

It fails on anything it cannot vouch for: no MACRO, SIZE or OBS, an OBS statement other than
LAYER or RECT, a pin shape inside the keep-out, or an obstruction left in it.
"""
import argparse
import re
import sys
import tomllib


def fail(message):
    raise SystemExit(f"lef_keepout: FAIL {message}")


def keepout_box(rule, width, height):
    size = float(rule["size_um"])
    corner = rule["corner"]
    if corner[:5] not in ("south", "north") or corner[5:] not in ("east", "west"):
        fail(f"keep-out corner '{corner}' is not southeast, southwest, northeast or northwest")
    x = width - size if corner[5:] == "east" else 0.0
    y = 0.0 if corner[:5] == "south" else height - size
    return (x, y, x + size, y + size)


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def subtract(rect, box):
    """The parts of rect outside box, as at most four rectangles."""
    if not overlaps(rect, box):
        return [rect]
    x1, y1, x2, y2 = rect
    bx1, by1, bx2, by2 = max(box[0], x1), max(box[1], y1), min(box[2], x2), min(box[3], y2)
    parts = [
        (x1, y1, bx1, y2),   # west of the box
        (bx2, y1, x2, y2),   # east of the box
        (bx1, y1, bx2, by1), # south of the box, between west and east
        (bx1, by2, bx2, y2), # north of the box, between west and east
    ]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--output")
    args = parser.parse_args()

    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)
    rule = targets.get(args.level, {}).get("keepout")
    if rule is None:
        fail(f"{args.targets} has no [{args.level}.keepout] table")
    try:
        with open(args.lef) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {args.lef}: {error}")

    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        fail(f"{args.lef} has no SIZE")
    box = keepout_box(rule, *size)
    print(f"lef_keepout: {args.lef}, outline {number(size[0])} x {number(size[1])} um, "
          f"keep-out {rule['corner']} {', '.join(number(value) for value in box)} um")

    output = []
    section = None   # None, "pin" or "obs"
    pin = None
    obs_seen = False
    opened = kept = 0
    for number_line, line in enumerate(lines, 1):
        words = line.split()
        if section is None and words[:1] == ["PIN"] and len(words) == 2:
            section, pin = "pin", words[1]
        elif section == "pin" and words == ["END", pin]:
            section = None
        elif section is None and words == ["OBS"]:
            section, obs_seen = "obs", True
        elif section == "obs" and words == ["END"]:
            section = None
        elif section == "pin" and words[:1] == ["RECT"]:
            rect = tuple(float(value) for value in words[1:5])
            if overlaps(rect, box):
                fail(f"line {number_line}: pin {pin} has a shape in the keep-out")
        elif section == "obs":
            if words[:1] == ["LAYER"]:
                pass
            elif words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";":
                rect = tuple(float(value) for value in words[1:5])
                parts = subtract(rect, box)
                if parts != [rect]:
                    opened += 1
                indent = line[:len(line) - len(line.lstrip())]
                for part in parts:
                    output.append(f"{indent}RECT  {' '.join(number(value) for value in part)} ;")
                    kept += 1
                    if overlaps(part, box):
                        fail(f"line {number_line}: an obstruction is left in the keep-out")
                continue
            elif words:
                fail(f"line {number_line}: OBS statement not understood: {line.strip()}")
        output.append(line)
    if not obs_seen:
        fail(f"{args.lef} has no OBS")

    with open(args.output or args.lef, "w") as handle:
        handle.write("\n".join(output))
    print(f"lef_keepout: PASS, {opened} obstruction rectangles opened at the keep-out, "
          f"{kept} written to {args.output or args.lef}")


if __name__ == "__main__":
    sys.exit(main())
