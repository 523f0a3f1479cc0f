#!/usr/bin/env python3
"""Make release 1.2's patched copy of the sources under build/eco/src

Copies rtl/, tb/, model/, tests/ and design.json, applies the patches that
eco/series lists with patch -p1, and runs the patched model's case generator
when eco/series names one. The copy is made again only when the content of
its inputs has changed, so that later steps keep their results.
"""

import argparse
import hashlib
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "tests", "design.json"]


def series():
    names = []
    for line in (ROOT / "eco" / "series").read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    return names


def inputs():
    files = [ROOT / "eco" / "series", pathlib.Path(__file__).resolve()]
    files += [ROOT / "eco" / name for name in series() if not name.startswith("run:")]
    for entry in COPIED:
        path = ROOT / entry
        if path.is_dir():
            files += sorted(p for p in path.rglob("*") if p.is_file() and "__pycache__" not in p.parts)
        else:
            files.append(path)
    return files


def key(extra):
    digest = hashlib.sha256(extra.encode())
    for path in inputs():
        digest.update(str(path.relative_to(ROOT)).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/eco/src")
    parser.add_argument("--fault", default="", help="one more patch, applied last (for a planted fault)")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    fault = pathlib.Path(args.fault).resolve() if args.fault else None
    wanted = key(fault.read_text() if fault else "")
    stamp = out / ".key"
    if stamp.exists() and stamp.read_text().strip() == wanted:
        print(f"make_copy: {out} is up to date")
        return 0
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for entry in COPIED:
        source = ROOT / entry
        if source.is_dir():
            shutil.copytree(source, out / entry, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, out / entry)
    steps = series() + ([str(fault)] if fault else [])
    for name in steps:
        if name.startswith("run:"):
            command = name[4:].strip()
            print(f"make_copy: running {command}")
            subprocess.run(command, shell=True, cwd=out, check=True)
            continue
        patch = fault if fault and name == str(fault) else ROOT / "eco" / name
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-i", str(patch)],
                                cwd=out, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print(f"make_copy: {patch.name} does not apply")
            return 1
        print(f"make_copy: applied {patch.name}")
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
