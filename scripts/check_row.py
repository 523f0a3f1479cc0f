#!/usr/bin/env python3
"""Four-instance row check"""

import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import east_twin, read_abstract, west_twin

try:
    import klayout.db as db
except ImportError:
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python")
    if os.path.realpath(python) == os.path.realpath(sys.executable):
        raise
    os.execv(python, [python, os.path.abspath(__file__)] + sys.argv[1:])

INSTANCES = 4
SRAMS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_GDS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/gds"
RULE_FILES = [f"{PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
              f"{PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"]

# Spacing rule of each layer: name, GDS layer, rule, key in the kit's rule values
SPACING_RULES = [
    ("Activ", 1, "Act.b", "Act_b"),
    ("GatPoly", 5, "Gat.b", "Gat_b"),
    ("Cont", 6, "Cnt.b", "Cnt_b"),
    ("pSD", 14, "pSD.b", "pSD_b"),
    ("NWell", 31, "NW.b", "NW_b"),
    ("Metal1", 8, "M1.b", "M1_b"),
    ("Via1", 19, "V1.b", "V1_b"),
    ("Metal2", 10, "M2.b", "Mn_b"),
    ("Via2", 29, "V2.b", "Vn_b"),
    ("Metal3", 30, "M3.b", "Mn_b"),
    ("Via3", 49, "V3.b", "Vn_b"),
    ("Metal4", 50, "M4.b", "Mn_b"),
    ("Via4", 66, "V4.b", "Vn_b"),
    ("Metal5", 67, "M5.b", "Mn_b"),
    ("TopVia1", 125, "TV1.b", "TV1_b"),
    ("TopMetal1", 126, "TM1.b", "TM1_b"),
    ("TopVia2", 133, "TV2.b", "TV2_b"),
    ("TopMetal2", 134, "TM2.b", "TM2_b"),
]

# Judge drawing, pin and fill shapes as metal
PHYSICAL_DATATYPES = (0, 2, 22)
PIN_DATATYPE = 2
LABEL_DATATYPE = 25
OUTLINE_LAYER = 189

failures = []


def say(text):
    print(f"check_row: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"  FAIL {text}")


def um(value):
    return f"{value / 1000:.3f}"


def where(box):
    return f"({um(box.left)}, {um(box.bottom)}; {um(box.right)}, {um(box.top)})"


def load_rules():
    for path in RULE_FILES:
        if os.path.isfile(path):
            values = json.load(open(path))["drc_rules"]
            rules = {}
            for name, layer, rule, key in SPACING_RULES:
                if key not in values:
                    raise ValueError(f"{path} has no value for {key}")
                rules[name] = (layer, rule, round(float(values[key]) * 1000))
            return path, rules
    raise ValueError("none of the kit's rule value files was found")


def on_seam(edge, seam):
    return edge.p1.x == seam and edge.p2.x == seam


def judge_seam(number, seam, layer, rule, space, west_side, east_side, west_pins, east_pins):
    """Judge one layer at one seam.

    west_side and east_side are merged regions of the instances west and east of the seam.
    west_pins holds the west instance's east-edge pins and east_pins the east instance's
    west-edge pins, each as name -> box in row coordinates. A pair of twins may touch along
    the seam; any other contact, overlap or gap under the spacing rule is an offence.
    """
    offences = 0
    met = 0

    # Match every east-edge pin with its west twin
    pairs = []
    for name, box in sorted(west_pins.items()):
        twin = west_twin(name)
        other = east_pins.get(twin)
        if other is None:
            fail(f"seam {number} {layer}: {name} at {where(box)} meets no pin {twin}")
            offences += 1
            continue
        if box.right != seam or other.left != seam or (box.bottom, box.top) != (other.bottom, other.top) \
                or box.width() != other.width():
            fail(f"seam {number} {layer}: {name} at {where(box)} and {twin} at {where(other)} differ in shape")
            offences += 1
            continue
        pairs.append((box, other))
        met += 1
    for name, box in sorted(east_pins.items()):
        if east_twin(name) not in west_pins:
            fail(f"seam {number} {layer}: {name} at {where(box)} has no twin {east_twin(name)} across the seam")
            offences += 1

    # Find the polygons that each pair of twins joins
    joined = set()
    for west_box, east_box in pairs:
        for west_polygon in west_side.interacting(db.Region(west_box)).each():
            for east_polygon in east_side.interacting(db.Region(east_box)).each():
                joined.add((str(west_polygon), str(east_polygon)))

    # Judge every polygon within the spacing of the seam
    reach = max(space, 1)
    band = db.Region(db.Box(seam - reach, -10**9, seam + reach, 10**9))
    near_east = east_side.interacting(band)
    for west_polygon in west_side.interacting(band).each():
        single = db.Region(west_polygon)
        for east_polygon in near_east.interacting(single.sized(reach + 10)).each():
            other = db.Region(east_polygon)
            twins = (str(west_polygon), str(east_polygon)) in joined
            if not (single & other).is_empty():
                fail(f"seam {number} {layer}: {where(west_polygon.bbox())} overlaps {where(east_polygon.bbox())}")
                offences += 1
                continue
            if not twins and single.interacting(other).count():
                fail(f"seam {number} {layer}: {where(west_polygon.bbox())} touches {where(east_polygon.bbox())}")
                offences += 1
                continue
            if not space:
                continue

            # Twins touch along the seam, so only their gaps elsewhere count
            gaps = [pair for pair in single.separation_check(other, space).each()
                    if not (twins and on_seam(pair.first, seam) and on_seam(pair.second, seam))]
            if gaps:
                spot = min(gaps, key=lambda pair: pair.distance())
                fail(f"seam {number} {layer}: {where(west_polygon.bbox())} comes within {um(spot.distance())} µm "
                     f"of {where(east_polygon.bbox())} at {where(spot.bbox())}, under {rule} {um(space)} µm")
                offences += 1
    return met, offences


# Abstract row

def abstract_row(path, rules, out):
    say(f"reading the abstract {path}")
    abstract = read_abstract(path)
    width, height = abstract["width"], abstract["height"]
    say(f"abstract {abstract['macro']}: {um(width)} x {um(height)} µm, {len(abstract['pins'])} pins, "
        f"{len(abstract['obstructions'])} obstructions")

    # Place four abstracts in a row
    layout = db.Layout()
    layout.dbu = 0.001
    macro = layout.create_cell(abstract["macro"])
    layer_index = {}
    for name, (gds_layer, _, _) in rules.items():
        layer_index[(name, "pin")] = layout.layer(gds_layer, PIN_DATATYPE, f"{name}.pin")
        layer_index[(name, "obs")] = layout.layer(gds_layer, 4, f"{name}.obs")
    for name, pin in abstract["pins"].items():
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if (layer, "pin") not in layer_index:
                raise ValueError(f"pin {name} is on {layer}, which has no spacing rule here")
            shape = macro.shapes(layer_index[(layer, "pin")]).insert(db.Box(x0, y0, x1, y1))
            shape.set_property("name", name)
    for layer, x0, y0, x1, y1 in abstract["obstructions"]:
        macro.shapes(layer_index[(layer, "obs")]).insert(db.Box(x0, y0, x1, y1))
    top = layout.create_cell(f"{abstract['macro']}_row{INSTANCES}_abstract")
    for index in range(INSTANCES):
        top.insert(db.CellInstArray(macro.cell_index(), db.Trans(index * width, 0)))
    layout.write(out)
    say(f"wrote {out}")

    # Collect each instance's shapes in row coordinates
    instances = sorted(top.each_inst(), key=lambda instance: instance.trans.disp.x)
    seams = [instance.trans.disp.x for instance in instances[1:]]
    met_total, offences_total, obstruction_contacts = 0, 0, 0
    for seam_number, seam in enumerate(seams, 1):
        west_instance, east_instance = instances[seam_number - 1], instances[seam_number]
        for layer, (_, rule, space) in rules.items():
            sides = {}
            for side, instance, edge in (("west", west_instance, "east"), ("east", east_instance, "west")):
                pins, metal, obstruction = {}, db.Region(), db.Region()
                for shape in instance.cell.shapes(layer_index[(layer, "pin")]).each():
                    box = shape.box.transformed(instance.trans)
                    metal.insert(box)
                    name = shape.property("name")
                    on_edge = box.right == seam if edge == "east" else box.left == seam
                    twin = west_twin(name) if edge == "east" else east_twin(name)
                    if on_edge and twin:
                        pins[name] = box
                for shape in instance.cell.shapes(layer_index[(layer, "obs")]).each():
                    obstruction.insert(shape.box.transformed(instance.trans))
                sides[side] = (pins, metal.merged(), obstruction)
            west_pins, west_metal, west_obstruction = sides["west"]
            east_pins, east_metal, east_obstruction = sides["east"]
            if west_metal.is_empty() and east_metal.is_empty() and west_obstruction.is_empty():
                continue

            # Judge pins against pins
            met, offences = judge_seam(seam_number, seam, layer, rule, space, west_metal, east_metal,
                                       west_pins, east_pins)
            met_total += met
            offences_total += offences

            # Judge pins other than twins against the neighbour's obstruction
            for own, twins, obstruction, direction in (
                    (west_metal, west_pins, east_obstruction, "west"),
                    (east_metal, east_pins, west_obstruction, "east")):
                twin_region = db.Region()
                for box in twins.values():
                    twin_region.insert(box)
                others = own.not_interacting(twin_region)
                reach = obstruction.sized(max(space, 1) - 1)
                for polygon in others.interacting(reach).each():
                    fail(f"seam {seam_number} {layer}: pin shape {where(polygon.bbox())} of the {direction} instance "
                         f"lies within {rule} {um(space)} µm of the neighbour's obstruction")
                    offences_total += 1
            if west_obstruction.interacting(east_obstruction).count():
                obstruction_contacts += 1
        say(f"abstract seam {seam_number} at x = {um(seam)} µm judged")
    say(f"abstract: {met_total} twin pairs met over {len(seams)} seams, {offences_total} offending shapes")
    say(f"abstract: the obstructions of both neighbours meet along the seam on {obstruction_contacts} "
        "layer and seam pairs; they cover the whole die, so the metal behind them is judged in the stream")
    return met_total, offences_total


# Stream row

def replace_srams(layout, top):
    """Replace the stream's memories with the kit's own layouts."""
    kits = {}
    for name in SRAMS:
        cell = layout.cell(name)
        if cell is None:
            say(f"stream: {name} not used")
            continue
        kit_path = f"{SRAM_GDS}/{name}.gds"
        if not os.path.isfile(kit_path):
            raise ValueError(f"cannot read {kit_path}")
        kit = db.Layout()
        kit.read(kit_path)
        if kit.dbu != layout.dbu:
            raise ValueError(f"{kit_path} has a database unit of {kit.dbu}, the stream {layout.dbu}")
        kits[name] = kit

        # Compare the stream's copy with the kit's, cell by cell
        names = [kit.cell(index).name for index in kit.cell(name).called_cells()] + [name]
        differing = sum(1 for below in names if layout.cell(below) is None
                        or cell_signature(layout, layout.cell(below)) != cell_signature(kit, kit.cell(below)))
        extra = [layout.cell(index).name for index in cell.called_cells() if layout.cell(index).name not in names]
        if cell.is_ghost_cell() or cell.is_empty():
            say(f"stream: {name} is only referenced; taken from the kit")
        elif differing or extra:
            say(f"stream: {name} differs from the kit's layout in {differing} of {len(names)} cells and "
                f"calls {len(extra)} cells that the kit's does not; taken from the kit")
        else:
            say(f"stream: {name} is the kit's layout; taken from the kit all the same")

    # Drop the stream's copies, then graft the kit's under the same names
    # Both memories name some cells alike with different contents, so the second
    # graft gets its own copies of those cells under new names.
    design_cells = set()
    for instance in top.each_inst():
        if instance.cell.name not in SRAMS:
            design_cells.add(instance.cell_index)
            design_cells.update(instance.cell.called_cells())
    below = set()
    for name in kits:
        below.update(layout.cell(name).called_cells())
        layout.cell(name).clear()
    layout.delete_cells(sorted(below - design_cells))
    for name, kit in kits.items():
        layout.cell(name).copy_tree(kit.cell(name))
        copied = layout.cell(name)
        names = [layout.cell(index).name for index in copied.called_cells()]
        if len(copied.called_cells()) != len(kit.cell(name).called_cells()):
            raise ValueError(f"{name}: the graft holds {len(names)} cells, the kit's {len(kit.cell(name).called_cells())}")
    names = [cell.name for cell in layout.each_cell()]
    if len(names) != len(set(names)):
        raise ValueError("the row's layout names two cells alike")


def cell_signature(layout, cell):
    shapes = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, cell.shapes(index).size())
                    for index in layout.layer_indexes() if cell.shapes(index).size())
    instances = sorted((instance.cell.name, str(instance.trans), instance.na, instance.nb)
                       for instance in cell.each_inst())
    return shapes, instances


def stream_pins(layout, cell, layer):
    """Pin boxes on one GDS layer, named by the labels inside them."""
    pin_index = layout.find_layer(layer, PIN_DATATYPE)
    label_index = layout.find_layer(layer, LABEL_DATATYPE)
    if pin_index is None:
        return {}
    labels = []
    if label_index is not None:
        labels = [(shape.text.string, shape.text.trans.disp) for shape in cell.shapes(label_index).each()
                  if shape.is_text()]
    pins = {}
    for shape in cell.shapes(pin_index).each():
        box = shape.bbox()
        names = [name for name, point in labels if box.contains(point)]
        if len(names) == 1:
            pins[names[0]] = box
    return pins


def stream_row(path, rules, out, strip):
    say(f"reading the stream {path}")
    start = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    macro = tops[0]
    outline = layout.find_layer(OUTLINE_LAYER, 4)
    if outline is None or macro.shapes(outline).is_empty():
        raise ValueError(f"{path} has no outline on layer {OUTLINE_LAYER}/4")
    die = macro.shapes(outline).each().__next__().bbox()
    say(f"stream {macro.name}: outline {where(die)}, {layout.cells()} cells, read in {time.time() - start:.0f} s")

    replace_srams(layout, macro)

    # Place four instances in a row
    top = layout.create_cell(f"{macro.name}_row{INSTANCES}")
    for index in range(INSTANCES):
        top.insert(db.CellInstArray(macro.cell_index(), db.Trans(die.left + index * die.width(), 0)))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out, options)
    say(f"wrote {out} in {time.time() - start:.0f} s")

    # Sort the layers to judge
    by_number = {gds_layer: (name, rule, space) for name, (gds_layer, rule, space) in rules.items()}
    layers, skipped = {}, set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == OUTLINE_LAYER or info.datatype not in PHYSICAL_DATATYPES:
            skipped.add(f"{info.layer}/{info.datatype}")
            continue
        name, rule, space = by_number.get(info.layer, (f"{info.layer}/{info.datatype}", "no rule", 0))
        layers.setdefault((name, rule, space), []).append(index)
    say(f"stream: {len(layers)} layers judged, not judged: {', '.join(sorted(skipped))} "
        "(outline, labels and markers)")

    # Check that every shape lies inside its own outline
    offences_total = 0
    outside = db.Region(macro.bbox()) - db.Region(die)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == OUTLINE_LAYER:
            continue
        for piece in outside.each():
            region = db.Region(db.RecursiveShapeIterator(layout, macro, index, piece.bbox()))
            for polygon in region.each():
                if not (db.Region(polygon) - db.Region(die)).is_empty():
                    fail(f"stream {info.layer}/{info.datatype}: shape {where(polygon.bbox())} "
                         "lies outside the outline")
                    offences_total += 1

    # Judge each seam, layer by layer
    instances = sorted(top.each_inst(), key=lambda instance: instance.trans.disp.x)
    met_total, near_total = 0, 0
    for seam_number in range(1, INSTANCES):
        west_instance, east_instance = instances[seam_number - 1], instances[seam_number]
        seam = east_instance.trans.disp.x + die.left
        window = db.Box(seam - strip, die.bottom - strip, seam + strip, die.top + strip)
        seam_met, seam_offences, seam_shapes = 0, 0, 0
        for (name, rule, space), indexes in sorted(layers.items()):
            sides = {}
            for side, instance, edge in (("west", west_instance, "east"), ("east", east_instance, "west")):
                local = window.transformed(instance.trans.inverted())
                region = db.Region()
                for index in indexes:
                    region.insert(db.Region(db.RecursiveShapeIterator(layout, instance.cell, index, local)))
                region.transform(instance.trans)
                pins = {}
                gds_layer = layout.get_info(indexes[0]).layer
                for pin, box in stream_pins(layout, instance.cell, gds_layer).items():
                    box = box.transformed(instance.trans)
                    on_edge = box.right == seam if edge == "east" else box.left == seam
                    twin = west_twin(pin) if edge == "east" else east_twin(pin)
                    if on_edge and twin:
                        pins[pin] = box
                sides[side] = (region.merged(), pins)
                seam_shapes += region.count()
            (west_region, west_pins), (east_region, east_pins) = sides["west"], sides["east"]
            if west_region.is_empty() or east_region.is_empty():
                continue
            met, offences = judge_seam(seam_number, seam, name, rule, space, west_region, east_region, west_pins,
                                       east_pins)
            seam_met += met
            seam_offences += offences
        say(f"stream seam {seam_number} at x = {um(seam)} µm: {seam_shapes} shapes within {um(strip)} µm, "
            f"{seam_met} twin pairs met, {seam_offences} offending shapes")
        met_total += seam_met
        near_total += seam_shapes
        offences_total += seam_offences
    say(f"stream: {met_total} twin pairs met over {INSTANCES - 1} seams, {offences_total} offending shapes")
    return met_total, offences_total


def main():
    parser = argparse.ArgumentParser(description="Abut four instances and judge the seams")
    parser.add_argument("--lef", default="build/views/crimper_sfc.lef", help="abstract of the macro")
    parser.add_argument("--gds", default="build/views/crimper_sfc.gds", help="stream of the macro")
    parser.add_argument("--out", default="build/handoff", help="folder for the row's layouts")
    parser.add_argument("--strip", type=float, default=5.0, help="depth in µm judged on each side of a seam")
    args = parser.parse_args()

    for path in (args.lef, args.gds):
        if not os.path.isfile(path):
            say(f"FAIL cannot read {path}")
            return 1
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    try:
        rule_file, rules = load_rules()
        say(f"spacing rules from {rule_file}: "
            + ", ".join(f"{rule} {um(space)}" for _, rule, space in rules.values()))
        strip = round(args.strip * 1000)
        largest = max(space for _, _, space in rules.values())
        if strip < largest:
            raise ValueError(f"a strip of {um(strip)} µm is narrower than the largest spacing {um(largest)} µm")
        abstract_met, abstract_offences = abstract_row(args.lef, rules, f"{args.out}/row{INSTANCES}_abstract.gds")
        stream_met, stream_offences = stream_row(args.gds, rules, f"{args.out}/row{INSTANCES}.gds", strip)
    except (ValueError, RuntimeError, OSError) as error:
        say(f"FAIL {error}")
        return 1

    say(f"abstract: {abstract_met} twins met, {abstract_offences} offending shapes; "
        f"stream: {stream_met} twins met, {stream_offences} offending shapes; {time.time() - start:.0f} s")
    if failures:
        say(f"FAIL {len(failures)} problems")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
