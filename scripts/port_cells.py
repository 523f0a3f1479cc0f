#!/usr/bin/env python3
"""Port cells of the macro"""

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

RESULTS = "build/flow/results/ihp-sg13g2/crimper_sfc/base"
BUFFER = re.compile(r"sg13g2_buf_\d+$")
SETTINGS = {"input": "PORT_INPUT_BUFFER", "output": "PORT_OUTPUT_BUFFER", "clock": "PORT_CLOCK_BUFFER",
            "diode": "PORT_DIODE"}


def say(text):
    print(f"port_cells: {text}", flush=True)


def read_settings(config, sdc):
    """The port cells' masters from the flow's settings, and the clock ports from the constraints."""
    text = re.sub(r"\\\n", " ", open(config).read())
    found = dict(re.findall(r"^export\s+(PORT_\w+)\s*\??=\s*(\S+)\s*$", text, re.M))
    missing = [name for name in SETTINGS.values() if name not in found]
    if missing:
        raise ValueError(f"{config} sets no {', '.join(missing)}")
    masters = {kind: found[name] for kind, name in SETTINGS.items()}
    clocks = set(re.findall(r"^\s*create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]\s*$", open(sdc).read(), re.M))
    if not clocks:
        raise ValueError(f"{sdc} creates no clock on a port")
    return masters, clocks


def gap(first, second):
    """Distance between two rectangles given as (x0, y0, x1, y1), zero where they touch or overlap."""
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def pin_box(bterm):
    boxes = [corners(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def port_cells(bterm, diode_master):
    """The one buffer at a port and the diodes on its net, or the reason there is no single buffer."""
    net = bterm.getNet()
    if net is None:
        return None, [], "no net"
    if len(list(net.getBTerms())) != 1:
        return None, [], f"net {net.getName()} reaches {len(list(net.getBTerms()))} ports"
    inward = bterm.getIoType() == "INPUT"
    buffers, diodes, others = [], [], []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master == diode_master:
            diodes.append(iterm.getInst())
        elif BUFFER.match(master) and pin == ("A" if inward else "X"):
            buffers.append(iterm.getInst())
        else:
            others.append(f"{iterm.getInst().getName()}/{pin} ({master})")
    if len(buffers) != 1:
        return None, diodes, f"{len(buffers)} buffers {'read' if inward else 'drive'} it"
    if others:
        return None, diodes, f"the net also reaches {', '.join(others[:3])}{' ...' if len(others) > 3 else ''}"
    return buffers[0], diodes, None


def hold_problems(bterm, cell, kind):
    """How a port's buffer and pin net are not held as the flow holds them.

    Every buffer is FIRM. An input buffer, its diode and the pin net are
    dont_touch too, but an output buffer stays free, since its input is a logic
    net that repair may buffer, and a clock's pin net and the cells on it stay
    free for the tree builder.
    """
    problems = []
    if cell.getPlacementStatus() not in ("FIRM", "LOCKED"):
        problems.append(f"{cell.getName()} is {cell.getPlacementStatus()}, not FIRM")
    if kind == "input" and not cell.isDoNotTouch():
        problems.append(f"{cell.getName()} is not dont_touch")
    if kind != "clock" and not bterm.getNet().isDoNotTouch():
        problems.append(f"the pin net {bterm.getNet().getName()} is not dont_touch")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Find the buffer at every signal port and its distance from the pin")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", help="placed or routed database")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings with the port cells' masters")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints that name the clock ports")
    parser.add_argument("--table", help="write every port's buffer and distance to this file")
    parser.add_argument("--inject-fault", action="store_true",
                        help="hand one input buffer's loads to its port net in memory, which must fail")
    args = parser.parse_args()

    for path in (args.odb, args.config, args.sdc):
        if not os.path.isfile(path):
            say(f"FAIL cannot read {path}")
            return 1
    try:
        masters, clocks = read_settings(args.config, args.sdc)
    except (ValueError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    say(f"masters: inputs {masters['input']} with {masters['diode']}, outputs {masters['output']}, "
        f"clocks ({', '.join(sorted(clocks))}) {masters['clock']}")
    say(f"reading {args.odb}")
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        say(f"FAIL {args.odb} holds no design")
        return 1
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    ports = sorted((bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")),
                   key=lambda bterm: bterm.getName())
    if not ports:
        say(f"FAIL {args.odb} has no signal port")
        return 1
    missing_clocks = sorted(clocks - {bterm.getName() for bterm in ports})
    if missing_clocks:
        say(f"FAIL the database has no clock port {', '.join(missing_clocks)}")
        return 1

    # Plant the fault in memory
    if args.inject_fault:
        for bterm in ports:
            cell, _, _ = port_cells(bterm, masters["diode"])
            if cell is not None and bterm.getIoType() == "INPUT" and bterm.getName() not in clocks:
                output = cell.findITerm("X")
                for load in [iterm for iterm in output.getNet().getITerms() if iterm != output]:
                    held = [item for item in (load.getInst(), load.getNet(), bterm.getNet()) if item.isDoNotTouch()]
                    for item in held:
                        item.setDoNotTouch(False)
                    load.disconnect()
                    load.connect(bterm.getNet())
                    for item in held:
                        item.setDoNotTouch(True)
                say(f"fault planted: the loads of {cell.getName()} moved onto the net of {bterm.getName()}")
                break
        else:
            say("FAIL no input port has a buffer to bypass")
            return 1

    # Find each port's buffer and diode and measure them
    rows, misses = [], []
    for bterm in ports:
        name = bterm.getName()
        direction = bterm.getIoType().lower()
        kind = "clock" if name in clocks else direction
        box = pin_box(bterm)
        cell, diodes, reason = port_cells(bterm, masters["diode"])
        if box is None:
            reason = "no pin shape"
        if reason:
            misses.append(f"{name}: {reason}")
            rows.append((name, direction, "-", "-", None, "-", None))
            continue
        problems = []
        if kind not in masters or cell.getMaster().getName() != masters[kind]:
            problems.append(f"{cell.getName()} is a {cell.getMaster().getName()}, not {masters.get(kind, 'a buffer')}")
        if not cell.isPlaced():
            problems.append(f"{cell.getName()} is not placed")
        else:
            problems += hold_problems(bterm, cell, kind)
        distance = gap(box, corners(cell.getBBox())) / micron if cell.isPlaced() else None

        # Hold an input's diode beside its buffer
        diode_name, diode_distance = "-", None
        if direction == "input":
            if len(diodes) != 1:
                problems.append(f"{len(diodes)} {masters['diode']} on its net, not one")
            else:
                diode = diodes[0]
                diode_name = diode.getName()
                if diode_name != f"{cell.getName()}_diode":
                    problems.append(f"its diode is {diode_name}, not {cell.getName()}_diode")
                if not diode.isPlaced():
                    problems.append(f"{diode_name} is not placed")
                else:
                    diode_distance = gap(box, corners(diode.getBBox())) / micron
                    if diode.getPlacementStatus() not in ("FIRM", "LOCKED"):
                        problems.append(f"{diode_name} is {diode.getPlacementStatus()}, not FIRM")
                    if kind == "input" and not diode.isDoNotTouch():
                        problems.append(f"{diode_name} is not dont_touch")
        elif diodes:
            problems.append(f"an output with {len(diodes)} diodes on its net")
        misses += [f"{name}: {problem}" for problem in problems]
        rows.append((name, direction, cell.getName(), cell.getMaster().getName(), distance, diode_name, diode_distance))

    # Report every port
    shown = lambda distance: f"{distance:7.2f} um" if distance is not None else "-"
    say(f"  {'port':22s} {'direction':9s} {'buffer':32s} {'master':14s} {'distance':>10s}  "
        f"{'diode':38s} {'distance':>10s}")
    for name, direction, cell, master, distance, diode, diode_distance in rows:
        say(f"  {name:22s} {direction:9s} {cell:32s} {master:14s} {shown(distance):>10s}  "
            f"{diode:38s} {shown(diode_distance):>10s}")
    if args.table:
        with open(args.table, "w") as table:
            table.write("port\tdirection\tbuffer\tmaster\tdistance_um\tdiode\tdiode_distance_um\n")
            for name, direction, cell, master, distance, diode, diode_distance in rows:
                table.write(f"{name}\t{direction}\t{cell}\t{master}\t{'' if distance is None else f'{distance:.3f}'}\t"
                            f"{diode}\t{'' if diode_distance is None else f'{diode_distance:.3f}'}\n")
    measured = [row for row in rows if row[4] is not None]
    for direction in ("input", "output"):
        group = [row for row in measured if row[1] == direction]
        if group:
            worst = max(group, key=lambda row: row[4])
            say(f"{len(group)} {direction} buffers placed, farthest {worst[2]} of {worst[0]} at {worst[4]:.2f} um "
                f"from its pin, mean {sum(row[4] for row in group) / len(group):.2f} um")
    for miss in misses[:20]:
        say(f"  miss: {miss}")
    if misses:
        say(f"FAIL {len(misses)} misses over {len(rows)} ports{' (first 20 listed)' if len(misses) > 20 else ''}")
        return 1
    say(f"PASS every one of {len(rows)} ports has its own buffer, and every input its diode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
