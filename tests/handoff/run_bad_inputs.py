#!/usr/bin/env python3
"""Hand-off checks on bad inputs"""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from pin_order import read_abstract, west_twin

try:
    import klayout.db as db
except ImportError:
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python")
    if os.path.realpath(python) == os.path.realpath(sys.executable):
        raise
    os.execv(python, [python, os.path.abspath(__file__)] + sys.argv[1:])

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
TECH_LEF = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

# Pull the wire 2 µm into the neighbour, within 0.2 µm of its metal (under M3.b)
GAP = 200
REACH = 2000

results = []


def say(text):
    print(f"bad_inputs: {text}", flush=True)


def track_pitch(layer):
    text = open(TECH_LEF).read()
    block = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}", text, re.M | re.S)
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)", block.group(1), re.M) if block else None
    if not pitch:
        raise ValueError(f"{TECH_LEF} gives no pitch for {layer}")
    return float(pitch.group(1))


def move_east_twin(lef, out):
    """Copy the abstract with the first east twin moved up by one track."""
    abstract = read_abstract(lef)
    name = sorted(pin for pin in abstract["pins"] if west_twin(pin))[0]
    layer = abstract["pins"][name]["shapes"][0][0]
    pitch = track_pitch(layer)
    text = open(lef).read()
    block = re.search(rf"^\s*PIN\s+{re.escape(name)}\s*$.*?^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0:g} {y0 + pitch:.3f} {x1:g} {y1 + pitch:.3f} ;"

    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", shift, block.group(0))
    with open(out, "w") as output:
        output.write(text[:block.start()] + moved + text[block.end():])
    say(f"wrote {out}: {name} moved up by one {layer} track ({pitch} µm)")
    return name


def pull_across_seam(gds, out):
    """Copy the stream with one Metal3 wire pulled across the east edge, beside the neighbour's metal."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    width = next(top.shapes(layout.find_layer(189, 4)).each()).bbox().width()
    metal = layout.find_layer(30, 0)
    west_strip = db.Region(db.RecursiveShapeIterator(layout, top, metal, db.Box(0, 0, 30000, 10**7))).merged()

    # Pick a wire near the east edge that would run beside the neighbour's metal, not into it
    candidates = [shape for shape in top.shapes(metal).each()
                  if (shape.is_box() or shape.is_path()) and width - 5000 < shape.bbox().right < width
                  and shape.bbox().height() < shape.bbox().width()]
    for shape in sorted(candidates, key=lambda shape: width - shape.bbox().right):
        box = shape.bbox()
        ahead = west_strip.interacting(db.Region(db.Box(0, box.bottom, REACH + GAP, box.top)))
        beside = west_strip.interacting(db.Region(db.Box(0, box.bottom - GAP, REACH, box.top + GAP)))
        if not ahead.is_empty() or beside.is_empty():
            continue
        stretch = width + REACH - box.right
        if shape.is_box():
            shape.box = db.Box(box.left, box.bottom, box.right + stretch, box.top)
        else:
            path = shape.path
            points = list(path.each_point())
            east = max(range(len(points)), key=lambda index: points[index].x)
            points[east] = db.Point(points[east].x + stretch, points[east].y)
            path.points = points
            shape.path = path
        layout.write(out)
        say(f"wrote {out}: Metal3 wire {box} pulled east to x = {shape.bbox().right / 1000:.3f} µm, "
            f"{REACH / 1000:.3f} µm into the neighbour and within {GAP / 1000:.3f} µm of its metal")
        return shape.bbox()
    raise ValueError("no Metal3 wire near the east edge faces the neighbour's metal")


def expect_failure(title, command, reasons, timeout):
    say(f"running {title}")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        say(f"  {title}: timed out after {timeout} s")
        results.append((title, False))
        return
    output = result.stdout + result.stderr
    missing = [reason for reason in reasons if not re.search(reason, output)]
    for line in output.splitlines():
        if "FAIL" in line or any(re.search(reason, line) for reason in reasons):
            say(f"  | {line}")
    if result.returncode == 0:
        say(f"  {title}: passed on the bad input ({time.time() - start:.0f} s), which it must not")
        results.append((title, False))
    elif "Traceback" in output or missing:
        say(f"  {title}: failed, but not on the planted fault (missing: {', '.join(missing) or 'a clean run'})")
        results.append((title, False))
    else:
        say(f"  {title}: failed as it must ({time.time() - start:.0f} s)")
        results.append((title, True))


def main():
    parser = argparse.ArgumentParser(description="Run the hand-off checks on a bad abstract and a bad stream")
    parser.add_argument("--lef", default="build/views/crimper_sfc.lef", help="abstract of the macro")
    parser.add_argument("--gds", default="build/views/crimper_sfc.gds", help="stream of the macro")
    parser.add_argument("--doc", default="doc/pin_order.rst", help="committed pin-order document")
    parser.add_argument("--shapes", default="doc/pin_shapes.tsv", help="committed table of release 1.2's pin shapes")
    parser.add_argument("--out", default="build/handoff/bad", help="folder for the bad inputs")
    args = parser.parse_args()

    for path in (args.lef, args.gds, args.doc, args.shapes, TECH_LEF):
        if not os.path.isfile(os.path.join(ROOT, path)):
            say(f"FAIL cannot read {path}")
            return 1
    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    python = sys.executable

    # Make the bad inputs
    try:
        bad_lef = f"{out}/crimper_sfc.lef"
        moved = move_east_twin(os.path.join(ROOT, args.lef), bad_lef)
        bad_gds = f"{out}/crimper_sfc.gds"
        pull_across_seam(os.path.join(ROOT, args.gds), bad_gds)
    except (ValueError, OSError) as error:
        say(f"FAIL {error}")
        return 1

    # Run every check on them
    expect_failure("pin_order --check on the moved twin",
                   [python, "scripts/pin_order.py", "--check", "--lef", bad_lef, "--out", args.doc],
                   [re.escape(moved), "FAIL"], 120)
    expect_failure("pin_shapes on the moved twin",
                   [python, "scripts/pin_shapes.py", "--lef", bad_lef, "--table", args.shapes],
                   [re.escape(moved) + r": .* in the abstract", "FAIL"], 120)
    expect_failure("check_row on the moved twin",
                   [python, "scripts/check_row.py", "--lef", bad_lef, "--gds", args.gds, "--out", f"{out}/row_lef"],
                   [re.escape(moved) + r".*differ in shape", "FAIL"], 900)
    expect_failure("check_row on the pulled wire",
                   [python, "scripts/check_row.py", "--lef", args.lef, "--gds", bad_gds, "--out", f"{out}/row_gds"],
                   ["lies outside the outline", r"seam \d+ Metal3: .*(touches|under M3\.b)", "FAIL"], 900)
    expect_failure("seam_drc on the pulled wire",
                   [python, "scripts/seam_drc.py", "--row", f"{out}/row_gds/row4.gds", "--out", f"{out}/seam_drc",
                    "--threads", "3", "--no-extra"],
                   [r"seam \d+ M3\.b at", "FAIL"], 3600)

    failed = [title for title, good in results if not good]
    say(f"{len(results) - len(failed)} of {len(results)} checks failed on their bad input")
    if failed:
        say(f"FAIL {', '.join(failed)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
