#!/usr/bin/env python3
"""Layout revision ties of the ID register"""

import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", os.path.abspath(__file__)]
              + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_walk import drivers, input_ports, is_open  # noqa: E402

RESULTS = "build/flow/results/ihp-sg13g2/crimper_sfc/base"
REVISION = 0x1
BITS = 4
CELL_NAME = re.compile(r"u_csr[./]u_revision[./]u_bit(\d+)_(hi|lo)$")
TIES = {"hi": ("sg13g2_tiehi", "L_HI"), "lo": ("sg13g2_tielo", "L_LO")}
PAIR_DISTANCE_UM = 10.0
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dl[hl]|sdfbb)")
CONE_LIMIT = 5000

failures = []


def say(text):
    print(f"check_revision: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"  FAIL {text}")


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def reach(net):
    """Registers and output ports that a net reaches through logic."""
    registers, ports = set(), set()
    seen, front = set(), [net]
    while front and len(seen) < CONE_LIMIT:
        following = []
        for current in front:
            ports.update(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                if SEQUENTIAL.match(inst.getMaster().getName()):
                    registers.add(plain(inst.getName()))
                    continue
                following += [output.getNet() for output in inst.getITerms()
                              if output.isOutputSignal() and output.getNet() is not None]
        front = following
    return registers, ports


def check_database(path, revision):
    say(f"reading {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
        return
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # Find the revision cells
    cells = {}
    for inst in block.getInsts():
        found = CELL_NAME.search(plain(inst.getName()))
        if found:
            cells[(int(found.group(1)), found.group(2))] = inst
    if not cells:
        fail(f"no cell named u_csr.u_revision.u_bit<i>_hi or _lo in {path}")
        return
    say(f"revision cells: {', '.join(sorted(plain(inst.getName()) for inst in cells.values()))}")
    extra = sorted(bit for bit, _ in cells if bit >= BITS)
    if extra:
        fail(f"revision cells for bits {extra}, beyond the {BITS} bits of the field")

    say(f"{'bit':3s} {'drives':>6s} {'driver':32s} {'open':32s} {'apart um':>8s}  reaches")
    for bit in range(BITS):
        wanted = "hi" if revision >> bit & 1 else "lo"
        spare = "lo" if wanted == "hi" else "hi"
        pair = {side: cells.get((bit, side)) for side in ("hi", "lo")}
        missing = [side for side, inst in pair.items() if inst is None]
        if missing:
            fail(f"bit {bit}: no cell u_bit{bit}_{' or u_bit{bit}_'.join(missing)}")
            continue

        # Check masters, placement and dont_touch
        for side, inst in pair.items():
            if inst.getMaster().getName() != TIES[side][0]:
                fail(f"bit {bit}: {plain(inst.getName())} is a {inst.getMaster().getName()}, not {TIES[side][0]}")
            if not inst.isDoNotTouch():
                fail(f"bit {bit}: {plain(inst.getName())} is not dont_touch")
            if not inst.isPlaced():
                fail(f"bit {bit}: {plain(inst.getName())} is not placed")
            elif inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                fail(f"bit {bit}: {plain(inst.getName())} is {inst.getPlacementStatus()}, not FIRM")
        apart = math.dist(centre(pair["hi"]), centre(pair["lo"])) / micron
        if apart > PAIR_DISTANCE_UM:
            fail(f"bit {bit}: the two cells lie {apart:.1f} um apart, over {PAIR_DISTANCE_UM:.0f} um")

        # Check that the wanted cell alone drives the bit
        driver = pair[wanted]
        output = driver.findITerm(TIES[wanted][1])
        net = output.getNet() if output is not None else None
        reached = ""
        if net is None:
            fail(f"bit {bit}: {plain(driver.getName())} drives nothing, revision 0x{revision:x} needs its output")
        else:
            others = [iterm for iterm in drivers(net) if iterm != output]
            if others or input_ports(net):
                names = [f"{plain(iterm.getInst().getName())} ({iterm.getInst().getMaster().getName()})"
                         for iterm in others] + [bterm.getName() for bterm in input_ports(net)]
                fail(f"bit {bit}: net {plain(net.getName())} is also driven by {', '.join(names[:3])}")
            registers, ports = reach(net)
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if not loads or not (registers or ports):
                fail(f"bit {bit}: net {plain(net.getName())} of {plain(driver.getName())} reaches no register "
                     f"or port ({len(loads)} loads)")
            reached = ", ".join(sorted(registers)[:2] + sorted(ports)[:1])
            if len(registers) + len(ports) > 3:
                reached += f" and {len(registers) + len(ports) - 3} more"

        # Check that the other cell stands open
        idle = pair[spare]
        idle_output = idle.findITerm(TIES[spare][1])
        if idle_output is None or not is_open(idle_output):
            what = plain(idle_output.getNet().getName()) if idle_output is not None else "?"
            fail(f"bit {bit}: {plain(idle.getName())} drives {what}, it must stand open for revision 0x{revision:x}")
        say(f"{bit:3d} {wanted:>6s} {plain(driver.getName()):32s} {plain(idle.getName()):32s} {apart:8.2f}  "
            f"{reached or '-'}")


def check_netlist(path, revision):
    """The same ties in the netlist: the wanted cell's net is read, the other cell's is not."""
    say(f"reading {path}")
    text = open(path).read()
    # A tie cell whose output has no net is written with an empty port list
    statements = re.findall(r"(sg13g2_tie(?:hi|lo))\s+(\\\S+|\S+)\s*\(\s*(?:\.(L_HI|L_LO)\s*\(([^)]*)\))?\s*\)\s*;",
                            text)
    nets = {}
    for master, name, _, net in statements:
        found = CELL_NAME.search(plain(name.strip()))
        if found:
            nets[(int(found.group(1)), found.group(2))] = (master, net.strip())
    uses = {}
    for net in re.findall(r"\.\w+\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text):
        uses[net.strip()] = uses.get(net.strip(), 0) + 1
    tie_nets = {}
    for master, name, _, net in statements:
        tie_nets.setdefault(net.strip(), []).append(plain(name.strip()))
    for bit in range(BITS):
        wanted = "hi" if revision >> bit & 1 else "lo"
        spare = "lo" if wanted == "hi" else "hi"
        if (bit, wanted) not in nets or (bit, spare) not in nets:
            fail(f"netlist: bit {bit} lacks a revision cell")
            continue
        for side in (wanted, spare):
            if nets[(bit, side)][0] != TIES[side][0]:
                fail(f"netlist: bit {bit}: u_bit{bit}_{side} is a {nets[(bit, side)][0]}, not {TIES[side][0]}")
        net = nets[(bit, wanted)][1]
        if not net or uses.get(net, 0) < 2:
            fail(f"netlist: bit {bit}: the net of u_bit{bit}_{wanted} ({net or 'none'}) is read by nothing")
        elif len(tie_nets.get(net, [])) > 1:
            fail(f"netlist: bit {bit}: net {net} is driven by {', '.join(tie_nets[net])}")
        idle = nets[(bit, spare)][1]
        if idle and uses.get(idle, 0) > 1:
            fail(f"netlist: bit {bit}: u_bit{bit}_{spare} drives {idle}, which is read")
    say(f"netlist: {len(nets)} revision cells found")


def main():
    parser = argparse.ArgumentParser(description="Judge the tie cells that give the ID register's layout revision")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", help="placed or routed database")
    parser.add_argument("--verilog", help="netlist written from the database, judged as well")
    parser.add_argument("--revision", type=lambda value: int(value, 0), default=REVISION,
                        help="layout revision that the ties must give")
    args = parser.parse_args()

    for path in [args.odb] + ([args.verilog] if args.verilog else []):
        if not os.path.isfile(path):
            say(f"FAIL cannot read {path}")
            return 1
    say(f"layout revision 0x{args.revision:x}")
    check_database(args.odb, args.revision)
    if args.verilog:
        check_netlist(args.verilog, args.revision)

    if failures:
        say(f"FAIL {len(failures)} problems")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
