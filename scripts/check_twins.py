#!/usr/bin/env python3
"""West and east pin twins"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

RESULTS = "build/flow/results/ihp-sg13g2/crimper_sfc/base"
TWINS = [(r"s_axil_(.*)", r"m_axil_\1"), (r"w_scan_in(.*)", r"e_scan_out\1"), (r"w_(.*)", r"e_\1")]

failures = []


def say(text):
    print(f"check_twins: {text}", flush=True)


def twin_of(name):
    for west, east in TWINS:
        if re.fullmatch(west, name):
            return re.sub(west, east, name)
    return None


def west_of(name):
    for west, east in TWINS:
        pattern = east.replace("\\1", "(.*)")
        if re.fullmatch(pattern, name):
            return re.sub(pattern, west.replace("(.*)", "\\1"), name)
    return None


def lef_pins(path):
    """Die size and each pin's direction and shapes (layer, x0, y0, x1, y1) in nanometres."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    nm = lambda value: round(float(value) * 1000)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        shapes, layer = [], None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *map(nm, found.groups())))
        pins[name] = (direction, sorted(shapes))
    return (nm(size.group(1)), nm(size.group(2))), pins


def odb_pins(path, fault):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        raise ValueError(f"{path} holds no design")
    block = db.getChip().getBlock()
    scale = 1000 / block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), round((box.xMin() - die.xMin()) * scale),
                               round((box.yMin() - die.yMin()) * scale), round((box.xMax() - die.xMin()) * scale),
                               round((box.yMax() - die.yMin()) * scale)))
        pins[bterm.getName()] = (bterm.getIoType(), sorted(shapes))
    if fault:
        pins = plant_fault(pins, "database")
    return (round(die.dx() * scale), round(die.dy() * scale)), pins


def plant_fault(pins, source):
    """Move the first east twin up by one Metal3 track."""
    name = sorted(n for n in pins if west_of(n))[0]
    direction, shapes = pins[name]
    pins[name] = (direction, [(layer, x0, y0 + 420, x1, y1 + 420) for layer, x0, y0, x1, y1 in shapes])
    say(f"fault planted in the {source}: {name} moved up by 0.42 um")
    return pins


def compare(source, size, pins):
    width, _ = size
    west = sorted(n for n in pins if twin_of(n))
    east = sorted(n for n in pins if west_of(n))
    say(f"{source}: {len(west)} west pins, {len(east)} east pins, die {width / 1000:.2f} um wide")
    problems = []
    if not west:
        problems.append("no west pin found")
    for name in east:
        if west_of(name) not in pins:
            problems.append(f"{name} has no west twin")
    for name in west:
        twin = twin_of(name)
        if twin not in pins:
            problems.append(f"{name} has no east twin {twin}")
            continue
        west_direction, west_shapes = pins[name]
        east_direction, east_shapes = pins[twin]
        if {west_direction, east_direction} != {"INPUT", "OUTPUT"}:
            problems.append(f"{name} {west_direction} faces {twin} {east_direction}")
        if not west_shapes or not east_shapes:
            problems.append(f"{name} or {twin} has no shape")
            continue
        if any(x0 != 0 for _, x0, _, _, _ in west_shapes):
            problems.append(f"{name} does not touch the west edge")
        if any(x1 != width for _, _, _, x1, _ in east_shapes):
            problems.append(f"{twin} does not touch the east edge")
        mirrored = sorted((layer, width - x1, y0, width - x0, y1) for layer, x0, y0, x1, y1 in east_shapes)
        if mirrored != west_shapes:
            first, second = west_shapes[0], mirrored[0]
            problems.append(f"{name} {first[0]} y {first[2] / 1000:.3f}-{first[4] / 1000:.3f} depth {first[3] / 1000:.3f},"
                            f" {twin} {second[0]} y {second[2] / 1000:.3f}-{second[4] / 1000:.3f} depth {second[3] / 1000:.3f}")
    for problem in problems[:12]:
        say(f"{source}:   {problem}")
    if problems:
        say(f"FAIL {source}: {len(problems)} twin problems")
        failures.append(source)
    else:
        say(f"{source}: ok, {len(west)} pairs at the same offset, layer and shape")


def main():
    parser = argparse.ArgumentParser(description="Check that every west pin and its east twin match")
    parser.add_argument("--lef", default="build/views/crimper_sfc.lef", help="abstract of the macro")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", help="routed database")
    parser.add_argument("--inject-fault", action="store_true", help="move one east pin in both inputs, which must fail")
    args = parser.parse_args()

    for path in (args.lef, args.odb):
        if not os.path.isfile(path):
            say(f"FAIL cannot read {path}")
            return 1

    say(f"reading {args.lef}")
    size, pins = lef_pins(args.lef)
    if args.inject_fault:
        pins = plant_fault(pins, "abstract")
    compare("abstract", size, pins)

    say(f"reading {args.odb}")
    size, pins = odb_pins(args.odb, args.inject_fault)
    compare("database", size, pins)

    if failures:
        say(f"FAIL in {', '.join(failures)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
