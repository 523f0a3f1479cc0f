#!/usr/bin/env python3
"""Bad copies of a database for the spare and revision checks"""

import argparse
import math
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", os.path.abspath(__file__)]
              + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_spares import FLOP, REACH_UM, SPARE_NAME  # noqa: E402
from check_revision import CELL_NAME, REVISION, TIES, plain  # noqa: E402
from netlist_walk import logic_cells  # noqa: E402

FAULTS = ["missing-cluster", "spare-flop-d", "revision-folded"]


def say(text):
    print(f"bad_database: {text}", flush=True)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def reconnect(iterm, net):
    """Move a pin onto another net, or off its net, whatever dont_touch its cell and nets carry."""
    held = [item for item in (iterm.getInst(), iterm.getNet(), net) if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    if iterm.getNet() is not None:
        iterm.disconnect()
    if net is not None:
        iterm.connect(net)
    for item in held:
        item.setDoNotTouch(True)


def spare_clusters(block):
    clusters = {}
    for inst in block.getInsts():
        found = SPARE_NAME.match(inst.getName())
        if found:
            clusters.setdefault(f"spare_{found.group(1)}_{found.group(2)}", []).append(inst)
    if not clusters:
        raise ValueError("the database holds no spare cluster")
    return clusters


def remove_cluster(block):
    """Remove the cluster nearest the most logic, closing the scan chain over its flops."""
    clusters = spare_clusters(block)
    micron = block.getDbUnitsPerMicron()
    places = {name: centre(cells[0]) for name, cells in clusters.items()}
    logic = [centre(inst) for inst in logic_cells(block) if not inst.getName().startswith("spare_")]
    counts = {name: sum(1 for point in logic if math.dist(point, place) <= REACH_UM * micron)
              for name, place in places.items()}
    name = max(sorted(counts), key=lambda key: counts[key])
    for inst in clusters[name]:
        if FLOP.match(inst.getMaster().getName()):
            data = inst.findITerm("SCD").getNet()
            output = inst.findITerm("Q").getNet()
            if data is not None and output is not None:
                for load in [iterm for iterm in output.getITerms() if iterm.getInst() != inst]:
                    reconnect(load, data)
    nets = {iterm.getNet().getName() for inst in clusters[name] for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"}
    for inst in clusters[name]:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
                reconnect(iterm, None)
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    for net_name in nets:
        net = block.findNet(net_name)
        if net is not None and not list(net.getITerms()) and not list(net.getBTerms()):
            net.setDoNotTouch(False)
            odb.dbNet_destroy(net)
    return f"removed {name}, {len(clusters[name])} cells, within {REACH_UM:.0f} um of {counts[name]} logic cells"


def move_flop_data(block):
    """Move the first spare flop's D from its tie onto the output of the nearest logic flop."""
    flops = sorted((inst for cells in spare_clusters(block).values() for inst in cells
                    if FLOP.match(inst.getMaster().getName())), key=lambda inst: inst.getName())
    if not flops:
        raise ValueError("the database holds no spare flop")
    spare = flops[0]
    logic = [inst for inst in logic_cells(block) if not inst.getName().startswith("spare_")
             and inst.findITerm("Q") is not None and inst.findITerm("Q").getNet() is not None]
    if not logic:
        raise ValueError("the database holds no logic flop")
    neighbour = min(logic, key=lambda inst: math.dist(centre(inst), centre(spare)))
    net = neighbour.findITerm("Q").getNet()
    reconnect(spare.findITerm("D"), net)
    return f"{spare.getName()}/D moved onto {plain(net.getName())}, the Q of {plain(neighbour.getName())}"


def fold_revision(block):
    """Drive a revision bit from an ordinary tie cell in place of its own."""
    cells = {}
    for inst in block.getInsts():
        found = CELL_NAME.search(plain(inst.getName()))
        if found:
            cells[(int(found.group(1)), found.group(2))] = inst
    side = "hi" if REVISION & 1 else "lo"
    own = cells.get((0, side))
    if own is None:
        raise ValueError(f"the database holds no revision cell u_bit0_{side}")
    master_name, pin = TIES[side]
    output = own.findITerm(pin)
    net = output.getNet()
    if net is None:
        raise ValueError(f"{plain(own.getName())} drives nothing")
    tie = odb.dbInst_create(block, block.getDataBase().findMaster(master_name), "tie_revision_fold")
    x, y = own.getLocation()
    tie.setLocation(x, y)
    tie.setPlacementStatus("PLACED")
    reconnect(output, None)
    reconnect(tie.findITerm(pin), net)
    return f"bit 0's net {plain(net.getName())} now driven by tie_revision_fold ({master_name})"


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of a database")
    parser.add_argument("--odb", required=True, help="good database")
    parser.add_argument("--fault", required=True, choices=FAULTS)
    parser.add_argument("--out", required=True, help="bad copy to write")
    args = parser.parse_args()

    if os.path.abspath(args.out) == os.path.abspath(args.odb):
        say("FAIL the copy would overwrite the database")
        return 1
    say(f"reading {args.odb}")
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        say(f"FAIL {args.odb} holds no design")
        return 1
    block = db.getChip().getBlock()
    try:
        change = {"missing-cluster": remove_cluster, "spare-flop-d": move_flop_data,
                  "revision-folded": fold_revision}[args.fault](block)
    except ValueError as error:
        say(f"FAIL {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    odb.write_db(db, args.out)
    say(f"fault planted: {change}")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
