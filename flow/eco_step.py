#!/usr/bin/env python3
"""Run one step of the functional ECO when its inputs' content has changed"""

import argparse
import hashlib
import os
import pathlib
import subprocess
import sys


def digest(paths, after):
    chained = hashlib.sha256()
    for step in after:
        key = pathlib.Path(step)
        if not key.exists():
            return None
        chained.update(key.read_bytes())
    for path in sorted(paths):
        chained.update(path.encode())
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                chained.update(block)
    return chained.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--key", required=True, help="the step's key file")
    parser.add_argument("--after", action="append", default=[], help="key file of an earlier step")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        print(f"eco_step: missing inputs {' '.join(missing)}")
        return 1
    wanted = digest(args.inputs, args.after)
    key = pathlib.Path(args.key)
    if wanted is not None and key.exists() and key.read_text().strip() == wanted \
            and all(os.path.exists(path) for path in args.outputs):
        print(f"eco_step: {key.name} is up to date")
        return 0

    # Run the step, and record its key only once it has made every output
    if key.exists():
        key.unlink()
    print(f"eco_step: running {key.name}")
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"eco_step: {key.name} failed")
        return result.returncode
    absent = [path for path in args.outputs if not os.path.exists(path)]
    if absent:
        print(f"eco_step: {key.name} did not write {' '.join(absent)}")
        return 1
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(digest(args.inputs, args.after) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
