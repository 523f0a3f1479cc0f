#!/usr/bin/env python3
"""SRAM streams with their own cell names"""

import argparse
import hashlib
import os
import sys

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
    print(f"sram_gds: {text}", flush=True)


def content_key(macros, kit):
    hasher = hashlib.sha256()
    hasher.update(open(os.path.abspath(__file__), "rb").read())
    for macro in macros:
        hasher.update(macro.encode())
        hasher.update(open(f"{kit}/{macro}.gds", "rb").read())
    return hasher.hexdigest()


def rename(macro, kit, out):
    layout = db.Layout()
    layout.read(f"{kit}/{macro}.gds")
    top = layout.cell(macro)
    if top is None or len(layout.top_cells()) != 1:
        raise ValueError(f"{kit}/{macro}.gds must have the single top cell {macro}")

    # Prefix every cell below the top with the macro's name
    # Empty cells keep their kit names, because the platform's GDS_ALLOW_EMPTY
    # pattern names them and the merge fails on any other empty cell. Having no
    # shapes, they cannot carry one memory's layout into the other.
    renamed = 0
    kept = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            kept += 1
            continue
        name = f"{macro}_{cell.name}"
        if layout.cell(name) is not None:
            raise ValueError(f"{macro}: {name} exists already")
        cell.name = name
        renamed += 1

    # Write without time stamps, so equal inputs give equal files
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    partial = f"{out}/{macro}.gds.partial"
    layout.write(partial, options)
    os.replace(partial, f"{out}/{macro}.gds")
    say(f"{macro}: {renamed} cells renamed, {kept} empty cells kept, written to {out}/{macro}.gds")


def main():
    parser = argparse.ArgumentParser(description="Write copies of the kit's SRAM streams whose inner cells "
                                                 "carry their macro's name")
    parser.add_argument("macros", nargs="+", help="SRAM macro names")
    parser.add_argument("--out", required=True, help="folder for the copies, under build/")
    parser.add_argument("--kit", default=SRAM_GDS, help="folder of the kit's SRAM GDS files")
    args = parser.parse_args()

    for macro in args.macros:
        if not os.path.isfile(f"{args.kit}/{macro}.gds"):
            say(f"cannot read {args.kit}/{macro}.gds")
            return 2

    # Keep the copies while the generator and the kit files are unchanged in content
    key = content_key(args.macros, args.kit)
    key_path = f"{args.out}/key"
    stored = open(key_path).read().strip() if os.path.isfile(key_path) else ""
    copies = [f"{args.out}/{macro}.gds" for macro in args.macros]
    if stored == key and all(os.path.isfile(path) for path in copies):
        say(f"{len(copies)} copies in {args.out} are up to date")
        return 0

    # Write the copies, then the key
    os.makedirs(args.out, exist_ok=True)
    if os.path.exists(key_path):
        os.remove(key_path)
    for macro in args.macros:
        rename(macro, args.kit, args.out)
    with open(key_path, "w") as out:
        out.write(key + "\n")
    say(f"{len(copies)} copies written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
