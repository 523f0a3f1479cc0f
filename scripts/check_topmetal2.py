#!/usr/bin/env python3
"""Nothing on TopMetal2"""

import argparse
import os
import re
import subprocess
import sys

RESULTS = "build/flow/results/ihp-sg13g2/crimper_sfc/base"
LAYER_MAP = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
# A TopVia2 cut lands on TopMetal2, so it is counted with it.
LAYERS = ("TopMetal2", "TopVia2")

failures = []


def say(text):
    print(f"check_topmetal2: {text}", flush=True)


def result(source, count, detail):
    if count:
        say(f"FAIL {source}: {count} items on {' or '.join(LAYERS)} ({detail})")
        failures.append(source)
    else:
        say(f"{source}: ok, no shape on {' or '.join(LAYERS)} ({detail})")


def database_part(path, fault):
    """Runs inside openroad: count the database's shapes on the chip's layers."""
    import odb

    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        print(f"DATABASE none")
        return 1
    block = db.getChip().getBlock()
    tech = db.getTech()
    layers = [tech.findLayer(name) for name in LAYERS if tech.findLayer(name)]
    names = {layer.getName() for layer in layers}

    # Plant a TopMetal2 strap and a signal wire in memory
    if fault:
        top_metal2 = tech.findLayer("TopMetal2")
        swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
        odb.dbSBox_create(swire, top_metal2, 0, 0, 10000, 2000, "STRIPE")
        net = next(n for n in block.getNets() if n.getSigType() == "SIGNAL" and n.getWire() is None)
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        encoder.newPath(top_metal2, "ROUTED")
        encoder.addPoint(20000, 20000)
        encoder.addPoint(40000, 20000)
        encoder.end()
        print(f"FAULT a VDD strap and a wire of {net.getName()} on TopMetal2")

    found = {"pins": 0, "special": 0, "signal": 0, "obstructions": 0}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            found["pins"] += sum(1 for box in bpin.getBoxes() if box.getTechLayer().getName() in names)
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers_of_via = {b.getTechLayer().getName() for b in via.getBoxes()} if via else set()
                    found["special"] += bool(layers_of_via & names)
                elif box.getTechLayer().getName() in names:
                    found["special"] += 1
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in names:
                found["signal"] += 1
    for obstruction in block.getObstructions():
        found["obstructions"] += obstruction.getBBox().getTechLayer().getName() in names
    print("DATABASE " + " ".join(f"{key}={value}" for key, value in found.items()))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check that the macro draws nothing on TopMetal2")
    parser.add_argument("--gds", default=f"{RESULTS}/6_final.gds", help="stream of the routed macro")
    parser.add_argument("--lef", default="build/views/crimper_sfc.lef", help="abstract of the macro")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", help="routed database")
    parser.add_argument("--work", default="build/checks/topmetal2")
    parser.add_argument("--inject-fault", action="store_true",
                        help="add a TopMetal2 strap to copies of each input, which must fail")
    parser.add_argument("--database-part", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.database_part:
        return database_part(args.odb, args.inject_fault)

    try:
        import klayout.db as kdb
    except ImportError:
        python = os.environ.get("PYTHON_EXE", "")
        if python and os.path.realpath(python) != os.path.realpath(sys.executable):
            os.execv(python, [python, os.path.abspath(__file__)] + sys.argv[1:])
        say("FAIL klayout.db is not importable, set PYTHON_EXE to klayout's Python")
        return 1

    map_path = os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_MAP)
    for path in (args.gds, args.lef, args.odb, map_path):
        if not os.path.isfile(path):
            say(f"FAIL cannot read {path}")
            return 1
    os.makedirs(args.work, exist_ok=True)

    # Read the chip's layers from the kit's map
    numbers = set()
    for line in open(map_path):
        fields = line.split()
        if len(fields) == 4 and (fields[0] in LAYERS or fields[0] == "NAME" and fields[1].split("/")[0] in LAYERS):
            numbers.add((int(fields[2]), int(fields[3])))
    if not numbers:
        say(f"FAIL {map_path} names none of {', '.join(LAYERS)}")
        return 1
    say(f"layers {', '.join(f'{layer}/{datatype}' for layer, datatype in sorted(numbers))} from {map_path}")

    # Count shapes in the stream, through every cell
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if args.inject_fault:
        index = layout.layer(134, 0)
        top.shapes(index).insert(kdb.Box(0, 0, 10000, 2000))
        args.gds = os.path.join(args.work, "fault.gds")
        layout.write(args.gds)
        say(f"fault planted: a TopMetal2 box in {args.gds}")
        layout = kdb.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
    count = 0
    for info in layout.layer_infos():
        if (info.layer, info.datatype) in numbers:
            shapes = top.begin_shapes_rec(layout.layer(info))
            while not shapes.at_end():
                count += 1
                shapes.next()
    result("stream", count, f"top cell {top.name}, {layout.cells()} cells")

    # Look for the layers in the abstract
    text = open(args.lef).read()
    if args.inject_fault:
        text = text.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 2 ;\n", 1)
        say("fault planted: a TopMetal2 obstruction in the abstract")
    count = len(re.findall(rf"^\s*LAYER\s+({'|'.join(LAYERS)})\s*;", text, re.M))
    result("abstract", count, os.path.basename(args.lef))

    # Count the database's shapes in openroad
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), "--database-part",
               "--odb", args.odb] + (["--inject-fault"] if args.inject_fault else [])
    output = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800).stdout
    found = re.search(r"^DATABASE (.*)$", output, re.M)
    if not found or "=" not in found.group(1):
        say(f"FAIL the database pass gave no count:\n{output[-800:]}")
        return 1
    planted = re.search(r"^FAULT (.*)$", output, re.M)
    if planted:
        say(f"fault planted: {planted.group(1)} in the database")
    counts = dict(item.split("=") for item in found.group(1).split())
    result("database", sum(int(value) for value in counts.values()), ", ".join(f"{k} {v}" for k, v in counts.items()))

    if failures:
        say(f"FAIL in {', '.join(failures)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
