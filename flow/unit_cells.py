#!/usr/bin/env python3
"""Cells by unit from a Yosys statistics report"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: unit_cells.py synth_stat.txt")
        return 1
    units = {}
    module = None
    for line in open(sys.argv[1]):
        if "design hierarchy" in line:
            module = None
            continue
        found = re.match(r"=== (\S+) ===", line)
        if found:
            module = found.group(1).lstrip("\\").split("$")[0]
            units[module] = [0, 0.0, 0]
            continue
        found = re.match(r"\s+(\d+)\s+([\d.E+]+)\s+(sg13g2_\S+)", line)
        if module and found:
            count, area, cell = int(found.group(1)), float(found.group(2)), found.group(3)
            if cell.startswith("sg13g2_buf_"):
                continue
            units[module][0] += count
            units[module][1] += area
            if "df" in cell:
                units[module][2] += count
    if not units:
        print(f"unit_cells: no modules in {sys.argv[1]}")
        return 1
    print(f"| unit | cells | flops | area (um2) |")
    print(f"|---|---:|---:|---:|")
    for name, (count, area, flops) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"| {name} | {count} | {flops} | {area:.0f} |")
    total = [sum(values[i] for values in units.values()) for i in range(3)]
    print(f"| total | {total[0]} | {total[2]} | {total[1]:.0f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
