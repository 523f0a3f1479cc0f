#!/usr/bin/env python3
"""Whether two GDS streams hold the same layout, apart from their dates

Walks the records of each stream and hashes every record except the
modification and access dates of BGNLIB and BGNSTR, which a writer stamps
with the time of the run. Prints both digests and exits 0 only when they are
equal; a stream that cannot be read to its ENDLIB record fails.
"""

import argparse
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if len(header) < 4:
                sys.exit(f"gds_same: {path} ends before ENDLIB after {records} records")
            length, kind = struct.unpack(">HB", header[:3])
            if length < 4:
                sys.exit(f"gds_same: {path} has a record of length {length} after {records} records")
            payload = stream.read(length - 4)
            if len(payload) != length - 4:
                sys.exit(f"gds_same: {path} is cut inside record {records}")
            records += 1
            sha.update(header)
            if kind not in (BGNLIB, BGNSTR):
                sha.update(payload)
            if kind == ENDLIB:
                return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, first_records = digest(args.first)
    second, second_records = digest(args.second)
    print(f"gds_same: {args.first}: {first_records} records, {first}")
    print(f"gds_same: {args.second}: {second_records} records, {second}")
    if first != second:
        print("gds_same: FAIL, the layouts differ")
        return 1
    print("gds_same: PASS, the same layout apart from the dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
