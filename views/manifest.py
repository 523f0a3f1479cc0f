#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import hashlib
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="List each view with its size, checksum and the commit that built it")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--repo", default=".", help="checkout that built the views")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Name the commit, and say when the checkout had changes
    commit = subprocess.run(["git", "-C", args.repo, "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "-C", args.repo, "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    if commit.returncode != 0 or status.returncode != 0:
        print("manifest: cannot read the commit of the checkout", file=sys.stderr)
        return 1
    state = " with local changes" if status.stdout.strip() else ""

    lines = [f"commit {commit.stdout.strip()}{state}", "file\tbytes\tsha256"]
    for name in args.files:
        path = os.path.join(args.views, os.path.basename(name))
        if not os.path.isfile(path):
            print(f"manifest: {path} is missing", file=sys.stderr)
            return 1
        digest = hashlib.sha256()
        with open(path, "rb") as view:
            for block in iter(lambda: view.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{os.path.basename(path)}\t{os.path.getsize(path)}\t{digest.hexdigest()}")
    with open(os.path.join(args.views, "MANIFEST"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"manifest: {len(args.files)} views listed for commit {commit.stdout.strip()[:12]}{state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
