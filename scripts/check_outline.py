#!/usr/bin/env python3
"""Outline and utilization of the macro"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

RESULTS = "build/flow/results/ihp-sg13g2/crimper_sfc/base"
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.03
ASPECT = 2.0
ASPECT_TOLERANCE_UM = 0.01
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_")

failures = []


def report(item, ok, detail):
    print(f"check_outline: {item:12s} {'ok  ' if ok else 'FAIL'} {detail}", flush=True)
    if not ok:
        failures.append(item)


def main():
    parser = argparse.ArgumentParser(description="Hold the layout to its outline and utilization targets")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", help="routed database")
    parser.add_argument("--inject-fault", action="store_true",
                        help="widen the die and drop half the cells in memory, which must fail")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"check_outline: FAIL cannot read {args.odb}")
        return 1
    print(f"check_outline: reading {args.odb}", flush=True)
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"check_outline: FAIL {args.odb} holds no design")
        return 1
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    insts = list(block.getInsts())

    # Plant the fault in memory
    if args.inject_fault:
        die = block.getDieArea()
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + die.dx() // 10, die.yMax()))
        cells = [i for i in insts if not i.getMaster().isBlock()]
        # The revision ties and the port cells' pin nets are dont_touch, which
        # forbids removing a cell on them; the fault lives in memory only
        for net in block.getNets():
            net.setDoNotTouch(False)
        for inst in cells:
            inst.setDoNotTouch(False)
        for inst in cells[::2]:
            odb.dbInst_destroy(inst)
        insts = list(block.getInsts())
        print("check_outline: fault planted, die 10% wider and every second cell removed", flush=True)

    # Aspect of the die
    die = block.getDieArea()
    width, height = die.dx() / micron, die.dy() / micron
    report("outline", abs(width - ASPECT * height) <= ASPECT_TOLERANCE_UM,
           f"die {width:.2f} x {height:.2f} um, {width / height:.4f} to 1 against {ASPECT:.0f} to 1")

    # Utilization over the core
    core = block.getCoreArea()
    area = lambda inst: inst.getMaster().getWidth() * inst.getMaster().getHeight()
    macros = [i for i in insts if i.getMaster().isBlock()]
    cells = [i for i in insts if not i.getMaster().isBlock() and not i.getMaster().getName().startswith(PHYSICAL_ONLY)]
    macro_area = sum(area(i) for i in macros)
    cell_area = sum(area(i) for i in cells)
    core_area = core.dx() * core.dy()
    utilization = (macro_area + cell_area) / core_area
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.1f}% against {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%"
           f" ({len(cells)} cells {cell_area / micron ** 2 / 1e6:.3f} mm2, {len(macros)} macros"
           f" {macro_area / micron ** 2 / 1e6:.3f} mm2, core {core_area / micron ** 2 / 1e6:.3f} mm2)")

    if failures:
        print(f"check_outline: FAIL, {', '.join(failures)}")
        return 1
    print("check_outline: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
