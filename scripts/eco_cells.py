# Boxes of the cells that an ECO added
#
# Run with openroad -python. Writes one line "x0 y0 x1 y1" in um for every
# cell of the final database that the start database lacks, fill left out,
# for flow/render.py's marks.

import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = odb.read_db(odb.dbDatabase.create(), args.start).getChip().getBlock()
    final = odb.read_db(odb.dbDatabase.create(), args.final).getChip().getBlock()
    microns = final.getDbUnitsPerMicron()
    count = 0
    with open(args.out, "w") as out:
        for inst in final.getInsts():
            if inst.getMaster().getName().startswith("sg13g2_fill") or start.findInst(inst.getName()) is not None:
                continue
            box = inst.getBBox()
            out.write(" ".join(f"{value / microns:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())) + "\n")
            count += 1
    print(f"eco_cells: {count} added cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
