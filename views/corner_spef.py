#!/usr/bin/env python3
"""One corner's SPEF from the nominal extraction"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Scale the nominal SPEF's capacitance to one corner")
    parser.add_argument("nominal")
    parser.add_argument("scale", type=float)
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.nominal).read()
    if "*D_NET" not in text or "*C_UNIT 1 PF" not in text:
        print(f"corner_spef: {args.nominal} holds no extracted net", file=sys.stderr)
        return 1
    header, body = text.split("*D_NET", 1)

    # Scale every capacitance through the unit
    header = header.replace("*C_UNIT 1 PF", f"*C_UNIT {args.scale:g} PF", 1)

    # Keep slashes in flat names
    # A name map entry with a bare slash would be read as a module path, so the divider becomes a bar there.
    if re.search(r"^\*\d+ \S*[^\\\s]/", header, re.M):
        header = header.replace("*DIVIDER /", "*DIVIDER |", 1)

    with open(args.output, "w") as output:
        output.write(header + "*D_NET" + body)
    print(f"corner_spef: wrote {args.output} with capacitance scaled by {args.scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
