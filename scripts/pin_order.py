#!/usr/bin/env python3
"""Pin order of the macro"""

import argparse
import difflib
import os
import re
import sys

DOCUMENT = "doc/pin_order.rst"
SCRIPT = "scripts/pin_order.py"
EDGE_ORDER = ["west", "south", "east", "north"]

# West name patterns and their east twins, as the RTL names the feedthrough ports
TWIN_PATTERNS = [(r"s_axil_(.*)", r"m_axil_\1"), (r"w_scan_in(.*)", r"e_scan_out\1"), (r"w_(.*)", r"e_\1")]


def say(text):
    print(f"pin_order: {text}", flush=True)


def east_twin(name):
    for west, east in TWIN_PATTERNS:
        if re.fullmatch(west, name):
            return re.sub(west, east, name)
    return None


def west_twin(name):
    for west, east in TWIN_PATTERNS:
        pattern = east.replace("\\1", "(.*)")
        if re.fullmatch(pattern, name):
            return re.sub(pattern, west.replace("(.*)", "\\1"), name)
    return None


def read_abstract(path):
    """Macro name, die size and pins of a LEF abstract, in nanometres."""
    text = open(path).read()
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        raise ValueError(f"{path} has no MACRO or SIZE statement")
    nm = lambda value: round(float(value) * 1000)

    # Read each pin block line by line
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        shapes, layer = [], None
        for line in body.splitlines():
            line = line.strip()
            if not line or re.fullmatch(r"(DIRECTION|USE|SHAPE)\s+\w+\s*;|PORT|END", line):
                continue
            found = re.fullmatch(r"LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.fullmatch(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found and layer:
                shapes.append((layer, *map(nm, found.groups())))
                continue
            raise ValueError(f"{path}: pin {name} has a line this script does not read: {line}")
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else "INOUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }

    # Read the obstructions
    obstructions = []
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                obstructions.append((layer, *map(nm, found.groups())))
    return {"macro": macro.group(1), "width": nm(size.group(1)), "height": nm(size.group(2)),
            "pins": pins, "obstructions": obstructions}


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    edges = [edge for edge, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                        ("north", y1 == height)) if touches]
    return edges[0] if len(edges) == 1 else None


def um(value):
    text = f"{value / 1000:.4f}"
    while text.endswith("0") and len(text.split(".")[1]) > 2:
        text = text[:-1]
    return text


def signal_rows(abstract):
    """One row per signal pin: edge, offset of its centre along the edge, width along the edge."""
    width, height = abstract["width"], abstract["height"]
    rows = []
    for name, pin in abstract["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"pin {name} has {len(pin['shapes'])} shapes, the document expects one")
        shape = pin["shapes"][0]
        layer, x0, y0, x1, y1 = shape
        edge = edge_of(shape, width, height)
        if edge is None:
            raise ValueError(f"pin {name} does not lie on exactly one edge")
        if edge in ("west", "east"):
            offset, extent = (y0 + y1) / 2, y1 - y0
        else:
            offset, extent = (x0 + x1) / 2, x1 - x0
        twin = east_twin(name) if edge == "west" else west_twin(name) if edge == "east" else None
        if twin is not None and twin not in abstract["pins"]:
            twin = f"{twin} (missing)"
        rows.append((EDGE_ORDER.index(edge), offset, name, pin["direction"].lower(), edge, layer, extent, twin))
    return sorted(rows)


def supply_rows(abstract):
    rows = []
    for name, pin in abstract["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            rows.append((x0, name, layer, (x0 + x1) / 2, x1 - x0, y0, y1))
    return sorted(rows)


def twin_sentence(west, matched):
    if west and matched == west:
        return (f"Every west pin has its east twin at the same offset, on the same layer and with the same width, "
                f"so the {west} pairs connect when instances are abutted in a row.")
    return f"Only {matched} of the {west} west pins have their east twin at the same offset, layer and width."


def list_table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def render(abstract, lef_name):
    rows = signal_rows(abstract)
    supplies = supply_rows(abstract)
    counts = {edge: sum(1 for row in rows if row[4] == edge) for edge in EDGE_ORDER}
    places = {row[2]: (row[5], row[1], row[6]) for row in rows}
    west = [row for row in rows if row[4] == "west"]
    matched = sum(1 for row in west if row[7] in places and places[row[7]] == places[row[2]])
    title = f"{abstract['macro']} pin order"

    lines = [title, "=" * len(title), "",
             f"This file is generated by ``{SCRIPT}`` from the LEF abstract ({lef_name}), "
             "so regenerate it with ``make pin-order`` instead of editing it.", ""]
    lines += [f"The macro is {um(abstract['width'])} µm wide and {um(abstract['height'])} µm tall and "
              f"has {len(rows)} signal pins: {counts['west']} on the west edge, {counts['south']} on the south "
              f"edge, {counts['east']} on the east edge and {counts['north']} on the north edge. "
              "The offset is measured from the south-west corner of the die to the centre of the pin, "
              "along its edge, and the width is the pin's extent along that edge. "
              + twin_sentence(len(west), matched), ""]

    lines += ["Signal pins", "-----------", ""]
    table = [[f"``{name}``", direction, edge, layer, um(offset), um(extent), f"``{twin}``" if twin else ""]
             for _, offset, name, direction, edge, layer, extent, twin in rows]
    lines += list_table(["Pin", "Direction", "Edge", "Layer", "Offset (µm)", "Width (µm)", "Twin"], table,
                        [24, 10, 8, 10, 12, 10, 24])
    lines.append("")

    lines += ["Supply pins", "-----------", "",
              "The supply pins are vertical straps over the core. The chip connects them from above, "
              "so their x position is what matters.", ""]
    table = [[f"``{name}``", layer, um(centre), um(width), um(y0), um(y1)]
             for _, name, layer, centre, width, y0, y1 in supplies]
    lines += list_table(["Pin", "Layer", "Centre x (µm)", "Width (µm)", "From y (µm)", "To y (µm)"], table,
                        [10, 12, 14, 12, 12, 12])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or check the pin-order document from the LEF abstract")
    parser.add_argument("--lef", default="build/views/crimper_sfc.lef", help="abstract of the macro")
    parser.add_argument("--out", default=DOCUMENT, help="document to write or check")
    parser.add_argument("--check", action="store_true", help="fail if the document differs from the abstract")
    args = parser.parse_args()

    for path in [args.lef] + ([args.out] if args.check else []):
        if not os.path.isfile(path):
            say(f"FAIL cannot read {path}")
            return 1

    say(f"reading {args.lef}")
    try:
        abstract = read_abstract(args.lef)
        text = render(abstract, os.path.basename(args.lef))
    except ValueError as error:
        say(f"FAIL {error}")
        return 1
    pins = sum(1 for pin in abstract["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    say(f"{pins} signal pins, {len(abstract['pins']) - pins} supply pins")

    # Compare with the committed document
    if args.check:
        committed = open(args.out).read()
        if committed == text:
            say(f"PASS {args.out} matches {args.lef}")
            return 0
        difference = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), args.out,
                                               f"from {args.lef}", lineterm="", n=4))
        for line in difference[:60]:
            say(f"  {line}")
        changed = sum(1 for line in difference if line[:1] in "+-" and line[:3] not in ("+++", "---"))
        say(f"FAIL {args.out} differs from {args.lef} in {changed} lines; run make pin-order")
        return 1

    with open(args.out, "w") as output:
        output.write(text)
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
