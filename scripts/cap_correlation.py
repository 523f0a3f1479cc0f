#!/usr/bin/env python3
"""Extracted against estimated wire capacitance, per layer and per net

Reads sign-off's typical-corner SPEF (the nominal extraction), the routed DEF
that sign-off exports, and one or more files from scripts/grt_estimate.tcl.
Prints a least-squares fit of extracted capacitance per um of routed length
per layer, and, for each estimate file, the ratio of extracted to estimated
wire capacitance by size class. Exits non-zero when an input is missing or a
line cannot be read.
"""

import argparse
import collections
import re
import statistics
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total extracted capacitance (fF) of each net"""
    names, caps = {}, {}
    scale = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"cap_correlation: unread line in {path}: {line.strip()}")
                caps[plain(names.get(fields[1], fields[1]))] = float(fields[2])
    if scale is None or not caps:
        sys.exit(f"cap_correlation: no C_UNIT or no nets in {path}")
    return {name: value * scale for name, value in caps.items()}


def read_def(path):
    """Routed length (um) per layer and via count of each net"""
    lengths = {}
    dbu = None
    in_nets = False
    name = None
    with open(path) as deffile:
        for line in deffile:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                break
            elif in_nets and text.startswith("- "):
                name = plain(text.split()[1])
                lengths[name] = collections.Counter()
            elif in_nets and name:
                match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)(.*)", text)
                if not match or "RECT" in match.group(2):
                    continue
                layer, rest = match.groups()
                points, last = [], (None, None)
                for x, y in POINT.findall(rest):
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    points.append(point)
                    last = point
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    lengths[name][layer] += abs(x1 - x2) + abs(y1 - y2)
                if len(points) and POINT.sub("", rest).split()[:1] not in ([], [";"]):
                    lengths[name]["via"] += 1
    if dbu is None or not lengths:
        sys.exit(f"cap_correlation: no units or no nets in {path}")
    return {n: {k: (v / dbu if k != "via" else v) for k, v in c.items()} for n, c in lengths.items()}


def read_estimate(path):
    rows = {}
    with open(path) as estimate:
        for line in estimate:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"cap_correlation: unread line in {path}: {line.strip()}")
            rows[plain(fields[0])] = (float(fields[1]), float(fields[2]) * 1e15, float(fields[3]) * 1e15)
    if not rows:
        sys.exit(f"cap_correlation: no nets in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True, help="sign-off's typical-corner SPEF")
    parser.add_argument("--def", dest="def_file", required=True, help="sign-off's routed DEF")
    parser.add_argument("--min-length", type=float, default=100.0, help="shortest net in the fit, um")
    parser.add_argument("estimates", nargs="*", help="files from scripts/grt_estimate.tcl")
    args = parser.parse_args()

    extracted = read_spef(args.spef)
    routed = read_def(args.def_file)
    rows, caps = [], []
    for name, per_layer in routed.items():
        if name not in extracted or sum(per_layer.get(k, 0) for k in LAYERS) < args.min_length:
            continue
        rows.append([per_layer.get(k, 0.0) for k in LAYERS] + [per_layer.get("via", 0)])
        caps.append(extracted[name])
    if len(rows) < 100:
        sys.exit(f"cap_correlation: only {len(rows)} nets to fit")
    fit = np.linalg.lstsq(np.array(rows), np.array(caps), rcond=None)[0]
    print(f"fit over {len(rows)} nets of at least {args.min_length:g} um")
    for layer, value in zip(LAYERS, fit[:-1]):
        print(f"  {layer:10s} {value:.3f} fF/um")
    print(f"  {'via':10s} {fit[-1]:.3f} fF")

    for path in args.estimates:
        estimate = read_estimate(path)
        print(path)
        for low, high in ((100, 150), (150, 200), (200, 250), (250, 1000)):
            ratios = sorted(extracted[n] / e[1] for n, e in estimate.items()
                            if n in extracted and low <= extracted[n] < high and e[1] > 0)
            if ratios:
                print(f"  extracted {low}-{high} fF: {len(ratios)} nets, extracted/estimate "
                      f"median {statistics.median(ratios):.3f}, 99th percentile "
                      f"{ratios[int(0.99 * len(ratios))]:.3f}, max {ratios[-1]:.3f}")
        for margin in (20, 30):
            limit = 300 * (1 - margin / 100)
            missed = [n for n, e in estimate.items() if n in extracted
                      and e[1] + e[2] < limit and extracted[n] * 1.12 + e[2] > 300]
            print(f"  margin {margin}%: {len(missed)} nets under {limit:.0f} fF estimated "
                  f"and over 300 fF extracted at the slow corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
