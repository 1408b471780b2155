"""Fit each routing layer's capacitance per um to a routed block's extraction.

Usage: python3 scripts/layer_rc_fit.py LENGTHS.csv SPEF [--min-length UM]
LENGTHS.csv comes from scripts/layer_lengths.py on the database that SPEF was extracted from.
Each signal net of at least --min-length um on Metal2 to Metal5 gives one equation: its total
capacitance in the SPEF's *D_NET line equals the sum over layers of its length there times the
layer's capacitance per um. The least-squares solution is printed beside the platform's table.
"""
import argparse
import csv
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
# The platform's values (setRC.tcl of ihp-sg13g2), pF/um, for comparison only
PLATFORM = {"Metal2": 1.69121e-04, "Metal3": 1.82832e-04, "Metal4": 1.66454e-04, "Metal5": 8.57431e-05}


def read_spef(path):
    names = {}
    caps = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"layer_rc_fit: unparsed line in {path}: {line.strip()}")
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if not caps:
        raise SystemExit(f"layer_rc_fit: no *D_NET in {path}")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lengths")
    parser.add_argument("spef")
    parser.add_argument("--min-length", type=float, default=50.0)
    args = parser.parse_args()
    caps = read_spef(args.spef)
    rows = []
    values = []
    missing = 0
    with open(args.lengths) as lengths:
        for row in csv.DictReader(lengths):
            name = row["net"].replace("\\", "")
            vector = [float(row[layer]) for layer in LAYERS]
            if sum(vector) < args.min_length:
                continue
            if name not in caps:
                missing += 1
                continue
            rows.append(vector)
            values.append(caps[name])
    if len(rows) < 100:
        raise SystemExit(f"layer_rc_fit: only {len(rows)} nets to fit")
    x = np.array(rows)
    y = np.array(values)
    fit, _, rank, _ = np.linalg.lstsq(x, y, rcond=None)
    if rank != len(LAYERS) or (fit <= 0).any():
        raise SystemExit(f"layer_rc_fit: the fit is not usable (rank {rank}, values {fit})")
    platform = np.array([PLATFORM[layer] for layer in LAYERS])
    print(f"layer_rc_fit: {len(rows)} nets of at least {args.min_length:g} um ({missing} not in the SPEF)")
    for layer, value, base, length in zip(LAYERS, fit, platform, x.sum(axis=0)):
        print(f"{layer}: fit {value:.3e} pF/um, platform {base:.3e}, ratio {value / base:.2f}, "
              f"routed {length / 1000:.1f} mm")
    estimate = x @ platform
    print(f"total: extracted {y.sum():.1f} pF, platform estimate {estimate.sum():.1f} pF "
          f"(ratio {y.sum() / estimate.sum():.2f}); fitted estimate {(x @ fit).sum():.1f} pF")
    weighted = (fit * x.sum(axis=0)).sum() / x.sum()
    print(f"length-weighted mean: {weighted:.3e} pF/um")


if __name__ == "__main__":
    sys.exit(main())
