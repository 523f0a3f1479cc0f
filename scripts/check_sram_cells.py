#!/usr/bin/env python3
"""SRAM layouts against the kit"""

import argparse
import collections
import glob
import hashlib
import os
import sys
import time

try:
    import klayout.db as db
except ImportError:
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python")
    if os.path.realpath(python) == os.path.realpath(sys.executable):
        raise
    os.execv(python, [python, os.path.abspath(__file__)] + sys.argv[1:])

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_GDS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/gds"


def say(text):
    print(f"check_sram_cells: {text}", flush=True)


def properties(item):
    if not item.has_prop_id():
        return ()
    return tuple(sorted((str(key), str(value)) for key, value in item.properties().items()))


def shape_key(shape):
    if shape.is_text():
        text = shape.text
        key = ("text", text.string, str(text.trans), text.size, text.font, text.halign, text.valign)
    elif shape.is_path():
        key = ("path", str(shape.path))
    elif shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        key = ("polygon", str(shape.polygon))
    else:
        key = ("other", str(shape))
    return key + properties(shape)


def placement(instance):
    array = instance.cell_inst
    trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        return (trans, str(array.a), str(array.b), array.na, array.nb) + properties(instance)
    return (trans,) + properties(instance)


class Tree:
    """One layout's cells, keyed by content rather than by name."""

    def __init__(self, layout):
        self.layout = layout
        self.layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                       for index in layout.layer_indexes()}
        self.digests = {}

    def shapes(self, cell):
        counts = collections.Counter()
        for index, layer in self.layers.items():
            for shape in cell.shapes(index).each():
                counts[layer + shape_key(shape)] += 1
        return counts

    def instances(self, cell):
        groups = collections.defaultdict(list)
        for instance in cell.each_inst():
            groups[placement(instance)].append(instance.cell_index)
        return groups

    def digest(self, index):
        if index not in self.digests:
            cell = self.layout.cell(index)
            hasher = hashlib.sha256()
            for item in sorted(self.shapes(cell).items()):
                hasher.update(repr(item).encode())
            for key, children in sorted(self.instances(cell).items()):
                hasher.update(repr((key, sorted(self.digest(child) for child in children))).encode())
            self.digests[index] = hasher.hexdigest()
        return self.digests[index]


def pair_children(kit, kit_children, stream, stream_children):
    """Pair the children placed alike: equal subtrees first, then by name."""
    pairs = []
    left = list(stream_children)
    unmatched = []
    for child in kit_children:
        match = next((other for other in left if stream.digest(other) == kit.digest(child)), None)
        if match is None:
            unmatched.append(child)
        else:
            left.remove(match)
            pairs.append((child, match))

    # Name hints only choose the partner, so a renamed copy still pairs with its kit cell
    for child in list(unmatched):
        name = kit.layout.cell(child).name
        match = next((other for other in left if stream.layout.cell(other).name == name), None)
        if match is None:
            match = next((other for other in left if stream.layout.cell(other).name.endswith("_" + name)), None)
        if match is not None:
            left.remove(match)
            unmatched.remove(child)
            pairs.append((child, match))
    return pairs + list(zip(unmatched, left))


def compare(kit, kit_top, stream, stream_top):
    """Walk both trees together and list the kit cells whose own content differs."""
    differing = []
    queue = [(kit_top, stream_top)]
    seen = set()
    while queue:
        kit_index, stream_index = queue.pop()
        if (kit_index, stream_index) in seen:
            continue
        seen.add((kit_index, stream_index))
        kit_cell = kit.layout.cell(kit_index)
        stream_cell = stream.layout.cell(stream_index)

        # Compare the shapes on each layer
        kit_shapes = kit.shapes(kit_cell)
        stream_shapes = stream.shapes(stream_cell)
        missing_shapes = sum((kit_shapes - stream_shapes).values())
        extra_shapes = sum((stream_shapes - kit_shapes).values())

        # Compare the instances at each placement
        kit_groups = kit.instances(kit_cell)
        stream_groups = stream.instances(stream_cell)
        missing_instances = 0
        extra_instances = 0
        for key in set(kit_groups) | set(stream_groups):
            kit_children = kit_groups.get(key, [])
            stream_children = stream_groups.get(key, [])
            missing_instances += max(0, len(kit_children) - len(stream_children))
            extra_instances += max(0, len(stream_children) - len(kit_children))
            for kit_child, stream_child in pair_children(kit, kit_children, stream, stream_children):
                if kit.digest(kit_child) != stream.digest(stream_child):
                    queue.append((kit_child, stream_child))

        if missing_shapes or extra_shapes or missing_instances or extra_instances:
            differing.append((kit_cell.name, stream_cell.name, missing_shapes, extra_shapes,
                              missing_instances, extra_instances))
    return sorted(differing)


def check_macro(stream, name, kit_dir):
    path = f"{kit_dir}/{name}.gds"
    kit_layout = db.Layout()
    kit_layout.read(path)
    if kit_layout.dbu != stream.layout.dbu:
        raise ValueError(f"{path} has a database unit of {kit_layout.dbu} um, the stream {stream.layout.dbu} um")
    kit = Tree(kit_layout)
    kit_top = kit_layout.cell(name)
    if kit_top is None:
        raise ValueError(f"{path} has no cell {name}")
    stream_top = stream.layout.cell(name)
    kit_count = len(kit_top.called_cells()) + 1
    stream_count = len(stream_top.called_cells()) + 1
    say(f"{name}: kit {kit_count} cells, stream {stream_count} cells")

    # Skip the walk when both trees hash alike
    if kit.digest(kit_top.cell_index()) == stream.digest(stream_top.cell_index()):
        say(f"{name}: ok, every cell matches the kit")
        return []

    differing = compare(kit, kit_top.cell_index(), stream, stream_top.cell_index())
    for kit_name, stream_name, missing_shapes, extra_shapes, missing_instances, extra_instances in differing:
        shown = kit_name if kit_name == stream_name else f"{kit_name} (stream {stream_name})"
        say(f"{name}: differs in {shown}: {missing_shapes} shapes missing, {extra_shapes} extra, "
            f"{missing_instances} instances missing, {extra_instances} extra")
    say(f"FAIL {name}: {len(differing)} of {kit_count} kit cells differ")
    return differing


def main():
    parser = argparse.ArgumentParser(description="Compare each kit SRAM in a stream with the kit's own GDS")
    parser.add_argument("--gds", required=True, help="stream to check")
    parser.add_argument("--kit", default=SRAM_GDS, help="folder of the kit's SRAM GDS files")
    args = parser.parse_args()

    for path in (args.gds, args.kit):
        if not os.path.exists(path):
            say(f"FAIL cannot read {path}")
            return 2
    names = sorted(os.path.basename(path)[:-4] for path in glob.glob(f"{args.kit}/*.gds"))
    if not names:
        say(f"FAIL no SRAM GDS in {args.kit}")
        return 2

    # Read the stream
    start = time.time()
    say(f"reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    stream = Tree(layout)
    present = [name for name in names if layout.cell(name) is not None]
    say(f"read {layout.cells()} cells in {time.time() - start:.1f} s; SRAM masters: {', '.join(present) or 'none'}")
    if not present:
        say("FAIL the stream contains no kit SRAM")
        return 2

    # Compare each master with the kit
    failed = []
    for name in present:
        say(f"{name}: comparing with {args.kit}/{name}.gds")
        if check_macro(stream, name, args.kit):
            failed.append(name)

    if failed:
        say(f"FAIL {len(failed)} of {len(present)} SRAMs differ from the kit ({time.time() - start:.1f} s)")
        return 1
    say(f"PASS {len(present)} SRAMs match the kit cell by cell ({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
