#!/usr/bin/env python3
"""DRC of the row's seams"""

import argparse
import glob
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python")
    if os.path.realpath(python) == os.path.realpath(sys.executable):
        raise
    os.execv(python, [python, os.path.abspath(__file__)] + sys.argv[1:])

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DECK = f"{PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
OUTLINE = (189, 4)


def say(text):
    print(f"seam_drc: {text}", flush=True)


def cut_windows(row_path, out, judged, halo):
    """Write one layout per seam, clipped to the strip around it."""
    layout = db.Layout()
    layout.read(row_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{row_path} has {len(tops)} top cells")
    top = tops[0]
    instances = sorted(top.each_inst(), key=lambda instance: instance.trans.disp.x)
    if len(instances) < 2:
        raise ValueError(f"{row_path} holds {len(instances)} instances, no seam")
    outline = layout.find_layer(*OUTLINE)
    if outline is None or instances[0].cell.shapes(outline).is_empty():
        raise ValueError(f"{row_path} has no outline on layer {OUTLINE[0]}/{OUTLINE[1]}")
    die = next(instances[0].cell.shapes(outline).each()).bbox()

    windows = []
    for number, instance in enumerate(instances[1:], 1):
        seam = instance.trans.disp.x + die.left
        box = db.Box(seam - judged - halo, die.bottom - halo, seam + judged + halo, die.top + halo)
        clipped = layout.cell(layout.clip(top.cell_index(), box))
        clipped.name = f"seam{number}"
        path = f"{out}/seam{number}.gds"
        options = db.SaveLayoutOptions()
        options.select_cell(clipped.cell_index())
        layout.write(path, options)
        windows.append((number, seam, path))
        say(f"seam {number} at x = {seam / 1000:.3f} µm: window {box.width() / 1000:.1f} x "
            f"{box.height() / 1000:.1f} µm written to {path}")
    return windows


def run_deck(number, path, out, threads, extra, timeout):
    """Run the kit's deck on one window and return its markers."""
    run_dir = f"{out}/seam{number}"
    shutil.rmtree(run_dir, ignore_errors=True)
    os.makedirs(run_dir)
    command = [sys.executable, DECK, f"--path={path}", f"--topcell=seam{number}", f"--run_dir={run_dir}",
               "--run_mode=deep", "--mp=1", f"--density_thr={threads}", "--no_density"]
    if not extra:
        command.append("--disable_extra_rules")
    start = time.time()
    with open(f"{run_dir}/run.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ValueError(f"seam {number}: the deck ran past {timeout} s, see {run_dir}/run.log")
    seconds = time.time() - start

    # Read the deck's results; a run that left none crashed
    reports = sorted(glob.glob(f"{run_dir}/*.lyrdb"))
    expected = "full" if extra else "main"
    if not any(report.endswith(f"_{expected}.lyrdb") for report in reports):
        raise ValueError(f"seam {number}: the deck wrote no {expected} report (exit {result.returncode}), "
                         f"see {run_dir}/run.log")
    log_text = open(f"{run_dir}/run.log").read()
    if "Traceback" in log_text or "generated an exception" in log_text:
        raise ValueError(f"seam {number}: the deck failed, see {run_dir}/run.log")
    markers = []
    for report in reports:
        database = rdb.ReportDatabase("")
        database.load(report)
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            box = db.DBox()
            for value in item.each_value():
                box += value_box(value)
            for placement in placements(database, item.cell_id()):
                markers.append((rule, box.transformed(placement)))
    verdict = "no marker" if result.returncode == 0 and not markers else f"exit {result.returncode}"
    return seconds, markers, reports, verdict


def placements(database, cell_id):
    """Every placement of a report's cell in the window's top cell."""
    # The deck reports in deep mode, so a marker stands in the cell where it was
    # found, in that cell's coordinates.
    references = list(database.cell_by_id(cell_id).each_reference())
    if not references:
        return [db.DCplxTrans()]
    return [outer * reference.trans for reference in references
            for outer in placements(database, reference.parent_cell_id)]


def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return db.DBox()


def main():
    parser = argparse.ArgumentParser(description="Run the kit's DRC deck on strips around the seams of the row")
    parser.add_argument("--row", default="build/handoff/row4.gds", help="stream of the abutted row")
    parser.add_argument("--out", default="build/handoff/seam_drc", help="folder for the windows and reports")
    parser.add_argument("--judged", type=float, default=30.0, help="µm judged on each side of a seam")
    parser.add_argument("--halo", type=float, default=25.0, help="µm cut beyond the judged strip")
    parser.add_argument("--threads", type=int, default=4, help="threads in all")
    parser.add_argument("--no-extra", action="store_true", help="run the main rules alone")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for one seam")
    args = parser.parse_args()

    for path in (args.row, DECK):
        if not os.path.isfile(path):
            say(f"FAIL cannot read {path}")
            return 1
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    start = time.time()
    judged = round(args.judged * 1000)
    halo = round(args.halo * 1000)

    try:
        say(f"cutting windows of ±{args.judged + args.halo:g} µm from {args.row}")
        windows = cut_windows(args.row, args.out, judged, halo)

        # Run the seams side by side within the thread budget
        jobs = max(1, min(len(windows), args.threads))
        threads = max(1, args.threads // jobs)
        rules = "main rules" if args.no_extra else "main and extra rules"
        say(f"running the deck's {rules}, density off, on {len(windows)} windows, {jobs} at a time, "
            f"{threads} thread each")
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = [(number, seam, pool.submit(run_deck, number, path, args.out, threads, not args.no_extra,
                                                  args.timeout)) for number, seam, path in windows]
            results = [(number, seam, future.result()) for number, seam, future in futures]
    except ValueError as error:
        say(f"FAIL {error}")
        return 1

    # Report each marker within the judged strip, and sum up the rest by rule
    counted, outside = 0, 0
    for number, seam, (seconds, markers, reports, verdict) in results:
        centre = seam / 1000
        inside, beyond = [], {}
        for rule, box in markers:
            distance = 0 if box.left <= centre <= box.right else min(abs(box.left - centre), abs(box.right - centre))
            if distance < judged / 1000:
                inside.append((rule, box))
            else:
                count, nearest = beyond.get(rule, (0, distance))
                beyond[rule] = (count + 1, min(nearest, distance))
        say(f"seam {number} at x = {centre:.3f} µm: {len(inside)} markers within {args.judged:g} µm, "
            f"{len(markers) - len(inside)} beyond it, deck {verdict}, {seconds:.0f} s")
        for rule, box in sorted(inside, key=lambda marker: (marker[0], marker[1].bottom)):
            say(f"  seam {number} {rule} at ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})")
        if beyond:
            say(f"  seam {number} not judged, by rule (count, nearest µm from the seam): "
                + ", ".join(f"{rule} {count} {nearest:.1f}" for rule, (count, nearest) in sorted(beyond.items())))
        counted += len(inside)
        outside += len(markers) - len(inside)
    say(f"{counted} markers within the judged strips, {outside} beyond them, "
        f"{time.time() - start:.0f} s in all")
    if counted:
        say(f"FAIL {counted} markers at the seams")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
