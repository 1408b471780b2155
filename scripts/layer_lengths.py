"""Routed length of each signal net on each routing layer, from a routed database.

Run as: openroad -python -exit scripts/layer_lengths.py ODB CSV
Writes one row per routed signal net: its name, its length in um on Metal1 to TopMetal1,
and its number of vias. scripts/layer_rc_fit.py reads the result.
"""
import sys

import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def main(odb_path, csv_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    decoder = odb.dbWireDecoder()
    nets = 0
    with open(csv_path, "w") as out:
        out.write("net," + ",".join(LAYERS) + ",vias\n")
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            length = dict.fromkeys(LAYERS, 0.0)
            vias = 0
            layer = None
            previous = None
            decoder.begin(wire)
            while True:
                op = decoder.next()
                if op == decoder.END_DECODE:
                    break
                if op in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
                    layer = decoder.getLayer().getName()
                    previous = None
                elif op in (decoder.POINT, decoder.POINT_EXT):
                    point = decoder.getPoint()[:2]
                    if previous is not None:
                        if layer not in length:
                            raise SystemExit(f"layer_lengths: net {net.getName()} has wire on {layer}")
                        length[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                    previous = point
                elif op in (decoder.VIA, decoder.TECH_VIA):
                    vias += 1
                    via = decoder.getVia() if op == decoder.VIA else decoder.getTechVia()
                    top = via.getTopLayer().getName()
                    bottom = via.getBottomLayer().getName()
                    layer = top if layer == bottom else bottom
            out.write(net.getName() + "," + ",".join(f"{length[name]:.3f}" for name in LAYERS) + f",{vias}\n")
            nets += 1
    if nets == 0:
        raise SystemExit(f"layer_lengths: no routed signal net in {odb_path}")
    print(f"layer_lengths: {nets} nets from {odb_path} to {csv_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python -exit scripts/layer_lengths.py ODB CSV")
    main(sys.argv[1], sys.argv[2])
