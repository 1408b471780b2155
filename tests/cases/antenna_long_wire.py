# Long wires on inverter gates, for the antenna check that must fail

import argparse
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

WIRE_LENGTH = 400.0
WIRE_WIDTH = 0.3
ROW_PITCH = 10.0
CUT = 0.19
PAD = 0.4

# Pin centres on Metal1 from the kit's LEF (inv_1 pin A, antennanp pin A)
INV_PIN = (0.4675, 1.685)
DIODE_PIN = (0.505, 1.685)
DIODE_OFFSET = 1.44


def box(x, y, half_width, half_height):
    return db.DBox(x - half_width, y - half_height, x + half_width, y + half_height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="antenna_bad")
    args = parser.parse_args()

    # Load the two kit cells that are needed
    kit = db.Layout()
    kit.read(args.kit_gds)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell(args.top)
    masters = {}
    for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
        source = kit.cell(name)
        if source is None:
            sys.exit(f"antenna_long_wire: {name} is not in {args.kit_gds}")
        target = layout.create_cell(name)
        target.copy_tree(source)
        masters[name] = target
    layers = {spec: layout.layer(*spec) for spec in (METAL1, VIA1, METAL2, VIA2, METAL3)}

    def place(name, x, y):
        top.insert(db.DCellInstArray(masters[name].cell_index(), db.DTrans(x, y)))

    def draw(spec, shape):
        top.shapes(layers[spec]).insert(shape)

    def via_stack(x, y, upper):
        draw(VIA1, box(x, y, CUT / 2, CUT / 2))
        draw(METAL2, box(x, y, PAD / 2, PAD / 2))
        if upper:
            draw(VIA2, box(x, y, CUT / 2, CUT / 2))
            draw(METAL3, box(x, y, PAD / 2, PAD / 2))

    def gate_with_wire(y):
        place("sg13g2_inv_1", 0, y)
        x, pin_y = INV_PIN[0], y + INV_PIN[1]
        via_stack(x, pin_y, upper=False)
        draw(METAL2, db.DBox(x - WIRE_LENGTH, pin_y - WIRE_WIDTH / 2, x, pin_y + WIRE_WIDTH / 2))
        return x, pin_y

    # Row 0 has no diode and must be flagged
    gate_with_wire(0)

    # Row 1 has its diode joined on Metal2 and must pass
    y = ROW_PITCH
    inv_x, pin_y = gate_with_wire(y)
    place("sg13g2_antennanp", DIODE_OFFSET, y)
    diode_x = DIODE_OFFSET + DIODE_PIN[0]
    via_stack(diode_x, pin_y, upper=False)
    draw(METAL2, db.DBox(inv_x, pin_y - PAD / 2, diode_x, pin_y + PAD / 2))

    # Row 2 has its diode joined only through Metal3. The kit's deck passes it, the stricter one must not.
    y = 2 * ROW_PITCH
    inv_x, pin_y = gate_with_wire(y)
    draw(VIA2, box(inv_x, pin_y, CUT / 2, CUT / 2))
    draw(METAL3, box(inv_x, pin_y, PAD / 2, PAD / 2))
    place("sg13g2_antennanp", DIODE_OFFSET, y)
    diode_x = DIODE_OFFSET + DIODE_PIN[0]
    via_stack(diode_x, pin_y, upper=True)
    draw(METAL3, db.DBox(inv_x, pin_y - PAD / 2, diode_x, pin_y + PAD / 2))

    layout.write(args.out)
    print(f"antenna_long_wire: wrote {args.out} (top {args.top}, 3 gates with a {WIRE_LENGTH:g} um wire)")


if __name__ == "__main__":
    main()
