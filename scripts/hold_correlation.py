#!/usr/bin/env python3
"""Estimated against extracted hold slack of the SRAM inputs

Takes a file of extracted slacks and one or more files of estimated slacks,
all from scripts/sram_hold.tcl, and prints by how much the estimate reads
more slack than the extraction, over all pins and by pin kind. Exits
non-zero when a file is empty, a line cannot be read or no pin is shared.
"""

import argparse
import collections
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"hold_correlation: unread line in {path}: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"hold_correlation: no pins in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--extracted", required=True)
    parser.add_argument("estimates", nargs="+")
    args = parser.parse_args()
    extracted = read(args.extracted)
    for path in args.estimates:
        estimate = read(path)
        shared = sorted(set(estimate) & set(extracted))
        if not shared:
            sys.exit(f"hold_correlation: no pin of {path} is in {args.extracted}")
        excess = sorted(estimate[p] - extracted[p] for p in shared)
        print(f"{path}: {len(shared)} pins, estimate minus extraction median "
              f"{statistics.median(excess):.3f} ns, 99th percentile "
              f"{excess[int(0.99 * len(excess))]:.3f} ns, max {excess[-1]:.3f} ns, min {excess[0]:.3f} ns")
        kinds = collections.defaultdict(list)
        for pin in shared:
            kinds[pin.split("/")[-1].split("[")[0]].append(estimate[pin] - extracted[pin])
        for kind, values in sorted(kinds.items()):
            print(f"  {kind:12s} {len(values):4d} pins, median {statistics.median(values):.3f}, max {max(values):.3f}")
        worst = min(shared, key=lambda p: extracted[p])
        print(f"  worst extracted: {worst} {extracted[worst]:.3f} ns, estimated {estimate[worst]:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
