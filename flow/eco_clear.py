# Nets whose wires cover the new cells' pins
#
# Run with openroad -python. The new cells sit in rows that were fill, under
# Metal2 wires of the routed design, so their pins can have no free access.
# Lists every net with a Metal1 or Metal2 shape over a new cell, a site either
# side included, so that the ECO routes those nets again from their guides.

import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = odb.read_db(odb.dbDatabase.create(), args.start).getChip().getBlock()
    block = odb.read_db(odb.dbDatabase.create(), args.patched).getChip().getBlock()
    site = 480

    # Boxes of the new cells
    boxes = []
    for inst in block.getInsts():
        if start.findInst(inst.getName()) is not None or inst.getMaster().getName().startswith("sg13g2_fill"):
            continue
        box = inst.getBBox()
        boxes.append((box.xMin() - site, box.yMin(), box.xMax() + site, box.yMax()))
    bin_size = 20000
    bins = {}
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        for bx in range(x0 // bin_size, x1 // bin_size + 1):
            for by in range(y0 // bin_size, y1 // bin_size + 1):
                bins.setdefault((bx, by), []).append(index)
    print(f"eco_clear: {len(boxes)} new cells")

    # Find the standing wires over them
    layers = {"Metal1", "Metal2"}
    covering = []
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        iterator.begin(wire)
        hit = False
        while not hit and iterator.getNextPath(path):
            while iterator.getNextShape(piece):
                if hit or piece.layer is None or piece.layer.getName() not in layers:
                    continue
                shape = piece.shape
                x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                for bx in range(x0 // bin_size, x1 // bin_size + 1):
                    for by in range(y0 // bin_size, y1 // bin_size + 1):
                        for index in bins.get((bx, by), []):
                            cx0, cy0, cx1, cy1 = boxes[index]
                            if x0 < cx1 and cx0 < x1 and y0 < cy1 and cy0 < y1:
                                hit = True
        if hit:
            covering.append(net.getName())
    with open(args.out, "w") as out:
        out.write("\n".join(covering) + "\n")
    print(f"eco_clear: {len(covering)} nets have Metal1 or Metal2 over a new cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
