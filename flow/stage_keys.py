#!/usr/bin/env python3
"""Content keys for the flow stages"""

import argparse
import glob
import hashlib
import os
import sys

STAGES = ["synth", "floorplan", "place", "cts", "route", "final"]
PATTERNS = {"synth": ["clock_period.txt", "mem*.json", "1_*"], "floorplan": ["floorplan.tcl", "2_*"],
            "place": ["3_*"], "cts": ["4_*"], "route": ["5_1_*", "5_2_*", "5_3_*", "5_route*"], "final": ["6_*"]}
INPUTS = {
    "synth": ["rtl/*.sv", "flow/config.mk", "flow/flow.sdc", "constraints/func.sdc"],
    "floorplan": ["flow/floorplan.py", "flow/pre_floorplan.tcl", "flow/outline.tcl", "flow/post_floorplan.tcl", "flow/scan_replace.tcl",
                  "flow/pins.tcl", "flow/regions.tcl", "flow/macros.tcl", "flow/read_registers.tcl", "flow/rows.tcl", "flow/pdn.tcl", "flow/tracks.tcl",
                  "flow/fastroute.tcl"],
    "place": ["flow/port_cells.tcl", "flow/free_sites.tcl", "flow/spares.tcl", "flow/post_global_place.tcl", "flow/scan_stitch.tcl", "flow/post_place.tcl", "flow/place_ties.tcl"],
    "cts": ["flow/cts.mk", "flow/cts*.tcl", "flow/post_cts.tcl", "flow/pre_cts.tcl"],
    "route": ["flow/route.mk", "flow/*global_route.tcl", "flow/*detail_route.tcl", "flow/fixed_cells.tcl"],
    "final": ["flow/sram_gds.py"],
}


def keys(root, extra):
    chained = hashlib.sha256(extra.encode())
    result = {}
    for stage in STAGES:
        for pattern in INPUTS[stage]:
            for path in sorted(glob.glob(os.path.join(root, pattern))):
                chained.update(os.path.relpath(path, root).encode())
                chained.update(open(path, "rb").read())
        result[stage] = chained.hexdigest()
    return result


def main():
    parser = argparse.ArgumentParser(description="Rerun flow stages whose inputs changed in content")
    parser.add_argument("action", choices=["prepare", "commit"])
    parser.add_argument("--root", default=".")
    parser.add_argument("--work", required=True, help="the run's WORK_HOME")
    parser.add_argument("--variant", required=True)
    parser.add_argument("--extra", default="", help="command-line settings that are part of the key")
    args = parser.parse_args()

    current = keys(args.root, args.extra)
    key_dir = os.path.join(args.work, "keys", args.variant)
    os.makedirs(key_dir, exist_ok=True)

    if args.action == "commit":
        for stage, key in current.items():
            results = glob.glob(os.path.join(args.work, "results", "*", "*", args.variant, PATTERNS[stage][-1]))
            if results:
                with open(os.path.join(key_dir, stage), "w") as out:
                    out.write(key + "\n")
        print(f"stage_keys: recorded keys for {args.variant}")
        return 0

    # Keep the stages whose key is unchanged, and remove the first changed one and all after it
    changed = False
    for stage in STAGES:
        stored_path = os.path.join(key_dir, stage)
        stored = open(stored_path).read().strip() if os.path.exists(stored_path) else ""
        files = []
        for pattern in PATTERNS[stage]:
            for folder in ("results", "logs", "reports"):
                files += sorted(glob.glob(os.path.join(args.work, folder, "*", "*", args.variant, pattern)))
        if not changed and stored != current[stage]:
            changed = True
            print(f"stage_keys: {stage} inputs changed, rerunning from {stage}")
        if changed:
            for path in files:
                os.remove(path)
            if os.path.exists(stored_path):
                os.remove(stored_path)
        else:
            # Mark kept results newer than any input, so make takes them as they are
            for path in files:
                os.utime(path)
            if files:
                print(f"stage_keys: {stage} unchanged, keeping {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
