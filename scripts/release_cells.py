# Boxes of the spare cells, port cells and revision ties
#
# Run with openroad -python. Writes "x0 y0 x1 y1 group" in um for each cell,
# for flow/render.py's marks.

import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    block = odb.read_db(odb.dbDatabase.create(), args.odb).getChip().getBlock()
    microns = block.getDbUnitsPerMicron()

    # Find the port cells on each port's pin net
    groups = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for iterm in net.getITerms():
            groups[iterm.getInst().getName()] = "port"
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_"):
            groups[name] = "spare"
        elif "u_revision" in name:
            groups[name] = "revision"

    # Write one box a cell
    counts = {}
    with open(args.out, "w") as out:
        for name, group in sorted(groups.items()):
            box = block.findInst(name).getBBox()
            out.write(" ".join(f"{value / microns:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                      + f" {group}\n")
            counts[group] = counts.get(group, 0) + 1
    print("release_cells: " + ", ".join(f"{count} {group} cells" for group, count in sorted(counts.items()))
          + f" written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
