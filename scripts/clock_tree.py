#!/usr/bin/env python3
"""Clock insertion delay, skew and slew"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/flow/results/ihp-sg13g2/crimper_sfc/base"
DESIGN = "crimper_sfc"
INSERTION_MAX_NS = 2.7
SKEW_MAX_NS = 0.6
MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

failures = []


def say(text):
    print(f"clock_tree: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    failures.append(text)


def measure(args, corner, mode):
    """Run one session and return its limits, sinks and tree pins."""
    spef = ""
    if not args.trial:
        for candidate in (f"{args.signoff}/parasitics/{SIGNOFF_CORNERS[corner]}.spef",
                          f"{args.views}/{DESIGN}_{corner}.spef"):
            if os.path.isfile(candidate):
                spef = candidate
                break
        if not spef:
            raise RuntimeError(f"no parasitics for {corner} in {args.signoff}/parasitics or {args.views}")
    out = f"{args.work}/{mode}_{corner}.tsv"
    log = f"{args.work}/{mode}_{corner}.log"
    environment = dict(os.environ, CLOCK_DB=args.odb, CLOCK_CORNER=corner, CLOCK_MODE=mode, CLOCK_SPEF=spef,
                       CLOCK_OUT=out, CLOCK_FAULT="1" if args.inject_fault else "")
    say(f"{mode} at {corner}: {args.odb} with {spef or 'estimated parasitics'}")
    with open(log, "w") as output:
        finished = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", "scripts/clock_tree.tcl"],
                                  env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    text = open(log).read()
    if finished.returncode != 0 or re.search(r"^Error", text, re.M) or not os.path.isfile(out):
        raise RuntimeError(f"the session stopped, see {log}")
    missing = re.findall(r"STA-16(?:48|50)\].*(?:net|instance) (\S+) not found", text)
    if missing or re.search(r"STA-16(?:48|50)\] message limit", text):
        raise RuntimeError(f"{spef} names nets that the database lacks ({len(missing)} or more, first {missing[:1]})")
    planted = re.search(r"^clock_tree: fault planted.*$", text, re.M)
    if planted:
        say(planted.group(0)[len("clock_tree: "):])
    limits, sinks, pins = {}, [], []
    for line in open(out):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "LIMIT":
            limits[fields[1]] = min(float(fields[2]), limits.get(fields[1], float("inf")))
        elif fields[0] == "SINK":
            sinks.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
        elif fields[0] == "PIN":
            pins.append((fields[1], fields[2], fields[3], float(fields[4])))
    return limits, sinks, pins


def judge_tree(sinks):
    clocks = sorted({sink[0] for sink in sinks})
    if not clocks:
        fail("no clock sink found")
    for clock in clocks:
        mine = [sink for sink in sinks if sink[0] == clock]
        counts = {kind: sum(1 for sink in mine if sink[2] == kind) for kind in ("register", "gate", "macro")}
        say(f"{clock}: {len(mine)} sinks ({counts['register']} registers, {counts['gate']} clock gates,"
            f" {counts['macro']} SRAM pins)")

        # Insertion over every sink
        latest = max(mine, key=lambda sink: sink[3])
        earliest = min(mine, key=lambda sink: sink[3])
        say(f"{clock}: insertion {earliest[3]:.3f} to {latest[3]:.3f} ns, latest at {latest[1]}")
        if latest[3] > INSERTION_MAX_NS:
            fail(f"{clock}: insertion {latest[3]:.3f} ns over {INSERTION_MAX_NS} ns at {latest[1]}")

        # Skew over the sequential sinks, with the gates reported beside it
        sequential = [sink for sink in mine if sink[2] in ("register", "macro")]
        if not sequential:
            fail(f"{clock}: no register or SRAM clock pin found")
            continue
        late = max(sequential, key=lambda sink: sink[3])
        early = min(sequential, key=lambda sink: sink[3])
        skew = late[3] - early[3]
        macros = [sink for sink in mine if sink[2] == "macro"]
        if macros:
            say(f"{clock}: SRAM clock pins {min(s[3] for s in macros):.3f} to {max(s[3] for s in macros):.3f} ns")
        gates = [sink for sink in mine if sink[2] == "gate"]
        if gates:
            say(f"{clock}: clock-gate inputs {min(s[3] for s in gates):.3f} to {max(s[3] for s in gates):.3f} ns"
                f" (tree nodes, not counted in the skew)")
        say(f"{clock}: skew {skew:.3f} ns over registers and SRAM pins, {early[1]} at {early[3]:.3f}"
            f" to {late[1]} at {late[3]:.3f}")
        if skew > SKEW_MAX_NS:
            fail(f"{clock}: skew {skew:.3f} ns over {SKEW_MAX_NS} ns, {early[1]} to {late[1]}")
        if latest[3] <= INSERTION_MAX_NS and skew <= SKEW_MAX_NS:
            say(f"{clock}: ok, insertion within {INSERTION_MAX_NS} ns and skew {skew:.3f} within {SKEW_MAX_NS} ns")


def report_corner(corner, sinks):
    for clock in sorted({sink[0] for sink in sinks}):
        mine = [sink for sink in sinks if sink[0] == clock]
        sequential = [sink[3] for sink in mine if sink[2] in ("register", "macro")]
        if not sequential:
            fail(f"{corner} {clock}: no register or SRAM clock pin found")
            continue
        say(f"{corner} {clock}: insertion {min(sink[3] for sink in mine):.3f} to {max(sink[3] for sink in mine):.3f} ns,"
            f" skew {max(sequential) - min(sequential):.3f} ns over registers and SRAM pins")


def judge_slew(mode, corner, limits, pins):
    for clock, limit in sorted(limits.items()):
        mine = [pin for pin in pins if pin[0] == clock]
        over = [pin for pin in mine if pin[3] > limit]
        worst = max(mine, key=lambda pin: pin[3]) if mine else None
        if not mine:
            fail(f"{mode} {corner} {clock}: no clock-tree pin found")
        elif over:
            for pin in sorted(over, key=lambda pin: -pin[3])[:5]:
                say(f"  {mode} {corner} {clock}: {pin[1]} ({pin[2]}) {pin[3]:.3f} ns")
            fail(f"{mode} {corner} {clock}: {len(over)} of {len(mine)} tree pins over the {limit} ns clock-path limit")
        else:
            say(f"{mode} {corner} {clock}: ok, {len(mine)} tree pins, worst slew {worst[3]:.3f} ns at {worst[1]}"
                f" against {limit} ns")


def main():
    parser = argparse.ArgumentParser(description="Measure the clock trees over every sink")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", help="final database")
    parser.add_argument("--views", default="build/views", help="folder of the SPEF views")
    parser.add_argument("--signoff", default=f"build/signoff/{DESIGN}", help="sign-off run folder")
    parser.add_argument("--work", default="build/checks/clock_tree")
    parser.add_argument("--trial", action="store_true", help="no SPEF: estimate parasitics from the placement")
    parser.add_argument("--inject-fault", action="store_true",
                        help="slow one SRAM clock buffer by 3 ns and set a 1 ps slew limit, which must fail")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.work, exist_ok=True)
    if not os.path.isfile(args.odb):
        fail(f"cannot read {args.odb}")
        return 1
    if args.trial:
        say("trial: estimated parasitics from the placement, not extracted")

    # Insertion and skew at the slow corner, and the limits that each mode sets
    measured = {}
    try:
        for mode in MODES:
            measured[(mode, "slow")] = measure(args, "slow", mode)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        fail(str(error))
        return 1
    judge_tree(measured[("func", "slow")][1])

    # Insertion and skew at the other corners, for the integration notes
    for corner in CORNERS[1:]:
        try:
            measured[("func", corner)] = measure(args, corner, "func")
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            fail(str(error))
            continue
        report_corner(corner, measured[("func", corner)][1])

    # Clock-path slew in every mode and corner where the SDC limits it
    for mode in MODES:
        if not measured[(mode, "slow")][0]:
            say(f"{mode}: the SDC sets no clock-path transition limit, so slews are not judged")
            continue
        for corner in CORNERS:
            if (mode, corner) not in measured:
                try:
                    measured[(mode, corner)] = measure(args, corner, mode)
                except (RuntimeError, subprocess.TimeoutExpired) as error:
                    fail(str(error))
                    continue
            limits, _, pins = measured[(mode, corner)]
            judge_slew(mode, corner, limits, pins)

    if failures:
        say(f"FAIL, {len(failures)} problems")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
