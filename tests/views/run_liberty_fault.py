#!/usr/bin/env python3
"""Liberty bound check against a view with one arc moved"""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DESIGN = "crimper_sfc"
PERIODS_NS = {"core_clk": 11.428, "axil_clk": 22.856}
TIMEOUT_S = 3600


def log(text):
    print(f"liberty_fault: {text}", flush=True)


def move_arc(text, pin, check, share):
    """Move both edges of one check arc of a pin by a share of its clock's period."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"no pin {pin} in the view")
    end = text.index("\n    }", start)
    body = text[start:end]
    arc = re.search(r'timing\(\)\s*\{\s*related_pin\s*:\s*"(\w+)";\s*timing_type\s*:\s*' + check + r';(.*?)\n      \}',
                    body, re.S)
    if not arc:
        raise ValueError(f"no {check} arc on {pin}")
    clock = arc.group(1)
    amount = share * PERIODS_NS[clock]
    values = re.sub(r'values\("([-0-9.eE+]+)"\)', lambda m: f'values("{float(m.group(1)) + amount:.5f}")', arc.group(2))
    if values == arc.group(2):
        raise ValueError(f"the {check} arc on {pin} holds no scalar value")
    body = body[:arc.start(2)] + values + body[arc.end(2):]
    return text[:start] + body + text[end:], clock, amount


def run_check(views, args, work):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_liberty.py"), "--views", views, "--db", args.db,
               "--signoff", args.signoff, "--corners", args.corner, "--work", work]
    log("running " + " ".join(os.path.relpath(part, ROOT) if os.path.isabs(part) else part for part in command[1:]))
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=TIMEOUT_S)
    for line in result.stdout.splitlines():
        print(f"  {line}", flush=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views", help="folder of the hand-off views")
    parser.add_argument("--db", default="build/flow/results/ihp-sg13g2/crimper_sfc/base/6_final.odb")
    parser.add_argument("--signoff", default=f"build/signoff/{DESIGN}", help="sign-off run folder")
    parser.add_argument("--corner", default="slow", choices=["slow", "typical", "fast"])
    parser.add_argument("--pin", default="s_axil_araddr[11]")
    parser.add_argument("--check", default="setup_rising")
    parser.add_argument("--share", type=float, default=0.05, help="move as a share of the clock period")
    parser.add_argument("--work", default="build/checks/liberty_fault")
    args = parser.parse_args()
    os.chdir(ROOT)

    # Copy the view and move one arc
    source = os.path.join(args.views, f"{DESIGN}_{args.corner}.lib")
    if not os.path.isfile(source):
        log(f"FAIL no view at {source}")
        return 1
    faulty = os.path.join(args.work, "views")
    os.makedirs(faulty, exist_ok=True)
    text, clock, amount = move_arc(open(source).read(), args.pin, args.check, args.share)
    open(os.path.join(faulty, f"{DESIGN}_{args.corner}.lib"), "w").write(text)
    spef = os.path.join(args.views, f"{DESIGN}_{args.corner}.spef")
    if os.path.isfile(spef):
        shutil.copyfile(spef, os.path.join(faulty, os.path.basename(spef)))
    log(f"{args.check} arc of {args.pin} moved by {amount:+.3f} ns ({100 * args.share:.1f}% of {clock})")

    # Run the check on the view as written
    status, _ = run_check(args.views, args, os.path.join(args.work, "clean"))
    if status != 0:
        log("FAIL the check rejects the view as written, so it tells nothing about the moved arc")
        return 1
    log("the view as written passes")

    # Run it on the copy
    status, output = run_check(faulty, args, os.path.join(args.work, "moved"))
    kind = args.check.split("_")[0]
    named = re.search(re.escape(f"{args.pin} {kind} on {clock}: view"), output)
    if status == 0:
        log("FAIL the check passes a view with the moved arc")
        return 1
    if not named:
        log(f"FAIL the check fails, but does not name the arc of {args.pin}")
        return 1
    log(f"PASS the check rejects the moved arc of {args.pin} and only that view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
