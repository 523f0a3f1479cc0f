#!/usr/bin/env python3
"""Spare and revision checks on bad databases"""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TIMEOUT_S = 1800

# Each bad input: fault, check, reasons that its output must give
CASES = [
    ("missing-cluster", "check_spares", [r"FAIL \d+ logic cells lie farther than 150 um",
                                         r"no cluster, .*{removed} at \("]),
    ("spare-flop-d", "check_spares", [r"spare_\w+/D is not on a tielo net"]),
    ("revision-folded", "check_revision", [r"bit 0: \S+u_bit0_hi drives nothing"]),
]

results = []


def say(text):
    print(f"spares_bad_inputs: {text}", flush=True)


def run(command, log):
    start = time.time()
    try:
        with open(log, "w") as output:
            finished = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        status = finished.returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, open(log).read(), time.time() - start


def check_command(check, database, before_cts):
    command = [sys.executable, f"scripts/{check}.py", "--odb", database]
    return command + (["--before-cts"] if check == "check_spares" and before_cts else [])


def main():
    parser = argparse.ArgumentParser(description="Run the spare and revision checks on bad copies of a database")
    parser.add_argument("--odb", required=True, help="good placed or routed database")
    parser.add_argument("--work", default="build/checks/faults/spares", help="folder for the copies and logs")
    parser.add_argument("--before-cts", action="store_true", help="the database is placed, without a clock tree")
    args = parser.parse_args()

    os.chdir(ROOT)
    if not os.path.isfile(args.odb):
        say(f"FAIL cannot read {args.odb}")
        return 1
    os.makedirs(args.work, exist_ok=True)

    # Run both checks on the database as written
    clean = True
    for check in ("check_spares", "check_revision"):
        status, _, seconds = run(check_command(check, args.odb, args.before_cts), f"{args.work}/{check}_clean.log")
        if status != 0:
            say(f"{check} rejects the database as written ({seconds:.0f} s, {args.work}/{check}_clean.log), "
                "so a failure on its bad input shows nothing")
            clean = False
        else:
            say(f"{check} passes the database as written ({seconds:.0f} s)")

    # Make each bad copy and run its check
    for fault, check, reasons in CASES:
        copy = f"{args.work}/{fault}.odb"
        status, output, _ = run([sys.executable, "tests/spares/make_bad_database.py", "--odb", args.odb,
                                 "--fault", fault, "--out", copy], f"{args.work}/{fault}_make.log")
        planted = re.search(r"^bad_database: fault planted: (.*)$", output, re.M)
        if status != 0 or not planted:
            say(f"{fault}: no bad copy written, see {args.work}/{fault}_make.log")
            results.append((fault, False))
            continue
        say(f"{fault}: {planted.group(1)}")
        removed = re.search(r"removed (spare_\d+_\d+)", planted.group(1))
        reasons = [reason.replace("{removed}", removed.group(1) if removed else "{removed}") for reason in reasons]
        status, output, seconds = run(check_command(check, copy, args.before_cts), f"{args.work}/{fault}_{check}.log")
        missing = [reason for reason in reasons if not re.search(reason, output)]
        for line in output.splitlines():
            if "FAIL" in line:
                say(f"  | {line}")
        if status == 0:
            say(f"{fault}: {check} passed the bad copy, which it must not")
            results.append((fault, False))
        elif status is None or "Traceback" in output or missing:
            say(f"{fault}: {check} failed, but not on the planted fault "
                f"(missing: {', '.join(missing) or 'a clean run'})")
            results.append((fault, False))
        else:
            say(f"{fault}: {check} failed on it, as it must ({seconds:.0f} s)")
            results.append((fault, True))
        os.remove(copy)

    caught = sum(1 for _, good in results if good)
    say(f"{caught} of {len(CASES)} bad copies failed their check on the planted fault")
    if caught != len(CASES) or not clean:
        say("FAIL" + ("" if clean else ", the database as written does not pass both checks"))
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
