# Write a small GDS of TopMetal2 line pairs for the recommended-rule check.
#
# The kit's rule TM2.bR asks 5 um between TopMetal2 lines where one of them is
# wider than 5 um and they run side by side for more than 50 um. Of the three
# pairs of 10 um lines, only the first breaks it: 4 um apart over 100 um. The
# second stands 5 um apart over 100 um, and the third 4 um apart over 40 um.
# Run with a Python that has the klayout module:
#   python tm2_wide_spacing.py --out FILE.gds --top NAME

import argparse

import klayout.db as db

TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    layer = layout.layer(*TOPMETAL2)

    def box(x0, y0, x1, y1):
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    # pairs of 10 um lines: (x of the first line, space, parallel run)
    for x0, space, run in [(0.0, 4.0, 100.0), (100.0, 5.0, 100.0), (200.0, 4.0, 40.0)]:
        box(x0, 0.0, x0 + 10.0, run)
        box(x0 + 10.0 + space, 0.0, x0 + 20.0 + space, run)

    layout.write(args.out)


if __name__ == "__main__":
    main()
