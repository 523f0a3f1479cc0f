#!/usr/bin/env python3
# Model run on vector files

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model.receiver import Receiver  # noqa: E402


def read_items(path, width):
    # Read hex items up to the all-ones end marker
    end = (1 << width) - 1
    items = []
    for line in pathlib.Path(path).read_text().split():
        value = int(line, 16)
        if value == end:
            break
        items.append(value)
    return items


def read_stimulus(path):
    return [(item & 0xFFFFFF, (item >> 24) & 3) for item in read_items(path, 36)]


def read_writes(path):
    return [(item >> 44, (item >> 32) & 0xFFF, item & 0xFFFFFFFF) for item in read_items(path, 76)]


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on stimulus.hex and csr.hex.")
    parser.add_argument("folder", help="folder with stimulus.hex and csr.hex")
    parser.add_argument("--out", help="expected.hex to write (default: print the cell count only)")
    parser.add_argument("--multipliers", type=int, default=12, choices=(6, 12))
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    beats = read_stimulus(folder / "stimulus.hex")
    writes = read_writes(folder / "csr.hex")
    receiver = Receiver(multipliers=args.multipliers)
    cells = receiver.run(beats, writes)
    print(f"run_model: {len(beats)} beats, {len(writes)} writes, {len(receiver.symbols)} combined symbols, "
          f"{len(cells)} cells")

    # Write the expected cells
    if args.out:
        with open(args.out, "w") as stream:
            for data, first, last in cells:
                stream.write(f"{first << 41 | last << 40 | data:011x}\n")
            stream.write("f" * 11 + "\n")
        print(f"run_model: wrote {args.out}")


if __name__ == "__main__":
    main()
