#!/usr/bin/env python3
"""Margin between the two clock pins"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/flow/results/ihp-sg13g2/crimper_sfc/base"
DESIGN = "crimper_sfc"
CLOCKS = ("core_clk", "axil_clk")
CORNERS = ["slow", "fast"]
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Arrival difference allowed between the core_clk and axil_clk pins, in ns
PIN_DIFFERENCE_NS = 0.3
# A planted fault that every layout must fail: the difference raised to 3 ns
FAULT_DIFFERENCE_NS = 3.0

failures = []


def say(text):
    print(f"clock_crossing: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    failures.append(text)


def uncertainties(text):
    """The SDC's clock uncertainties by side: plain ones by clock (* for all), and lists for each ordered pair."""
    plain, pairs = {}, {}
    for number, line in enumerate(text.splitlines(), 1):
        if not re.match(r"\s*set_clock_uncertainty\s", line):
            continue
        side = re.search(r"-(setup|hold)\b", line)
        value = re.search(r"\s(\d+(?:\.\d*)?)(?=\s|$)", line)
        if not side or not value:
            raise ValueError(f"line {number}: cannot read {line.strip()}")
        clock = r"\[get_clocks\s+\{?(\w+)\}?\]"
        pair = re.search(rf"-(?:rise_|fall_)?from\s+{clock}\s+-(?:rise_|fall_)?to\s+{clock}", line)
        single = re.search(r"\s(\w+)\s*$", line)
        if pair:
            pairs.setdefault((side.group(1), pair.group(1), pair.group(2)), []).append(float(value.group(1)))
        elif "[all_clocks]" in line:
            plain[(side.group(1), "*")] = float(value.group(1))
        elif single and single.group(1) in CLOCKS:
            plain[(side.group(1), single.group(1))] = float(value.group(1))
        else:
            raise ValueError(f"line {number}: uncertainty on neither a clock nor a pair: {line.strip()}")
    return plain, pairs


def carried_difference(path, expected):
    """Check that both directions carry the expected difference on top of the plain uncertainty."""
    plain, pairs = uncertainties(open(path).read())
    misses = []
    for side in ("setup", "hold"):
        for start, finish in (CLOCKS, CLOCKS[::-1]):
            base = plain.get((side, finish), plain.get((side, "*")))
            values = pairs.get((side, start, finish))
            if base is None:
                misses.append(f"no {side} uncertainty on {finish}")
            elif not values:
                misses.append(f"no {side} uncertainty from {start} to {finish}")
            else:
                for value in sorted(set(values)):
                    if abs(value - base - expected) > 0.0005:
                        misses.append(f"{side} from {start} to {finish} is {value:.3f} ns, not {base:.3f} + {expected:.3f}")
    return misses


def measure(args, corner, sdc):
    spef = ""
    if not args.trial:
        for candidate in (f"{args.signoff}/parasitics/{SIGNOFF_CORNERS[corner]}.spef",
                          f"{args.views}/{DESIGN}_{corner}.spef"):
            if os.path.isfile(candidate):
                spef = candidate
                break
        if not spef:
            raise RuntimeError(f"no parasitics for {corner} in {args.signoff}/parasitics or {args.views}")
    out = f"{args.work}/{corner}.tsv"
    log = f"{args.work}/{corner}.log"
    environment = dict(os.environ, CROSSING_DB=args.odb, CROSSING_CORNER=corner, CROSSING_SPEF=spef,
                       CROSSING_SDC=sdc, CROSSING_OUT=out)
    say(f"{corner}: {args.odb} with {spef or 'estimated parasitics'} and {sdc}")
    with open(log, "w") as output:
        finished = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", "scripts/clock_crossing_margin.tcl"],
                                  env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    text = open(log).read()
    if finished.returncode != 0 or re.search(r"^Error", text, re.M) or not os.path.isfile(out):
        raise RuntimeError(f"the session stopped, see {log}")
    if re.search(r"STA-16(?:48|50)\]", text):
        raise RuntimeError(f"{spef} names nets that the database lacks, see {log}")
    rows = []
    for line in open(out):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "NONE":
            rows.append((fields[1], fields[2], fields[3], 0, None, "", ""))
        elif fields[0] == "WORST":
            rows.append((fields[1], fields[2], fields[3], int(fields[4]), float(fields[5]), fields[6], fields[7]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Time the paths between core_clk and axil_clk with the pins' margin")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", help="final database")
    parser.add_argument("--views", default="build/views", help="folder of the SPEF views")
    parser.add_argument("--signoff", default=f"build/signoff/{DESIGN}", help="sign-off run folder")
    parser.add_argument("--sdc", nargs="+", default=["constraints/func.sdc", "constraints/shift.sdc"],
                        help="each must carry the margin; the first is timed")
    parser.add_argument("--handoff", nargs="*", default=None,
                        help="hand-off SDCs that must carry the margin too (default: each mode's SDC in --views)")
    parser.add_argument("--work", default="build/checks/clock_crossing")
    parser.add_argument("--trial", action="store_true", help="no SPEF: estimate parasitics from the placement")
    parser.add_argument("--inject-fault", choices=["large", "missing"], nargs="?", const="large",
                        help=f"time a copy of the first SDC with a {FAULT_DIFFERENCE_NS} ns margin (large),"
                             " or without the margin (missing); either must fail")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.work, exist_ok=True)
    handoff = args.handoff if args.handoff is not None else [f"{args.views}/{DESIGN}_{mode}.sdc" for mode in ("func", "shift")]
    for path in [args.odb] + args.sdc + handoff:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
            return 1
    if args.trial:
        say("trial: estimated parasitics from the placement, not extracted")

    # Plant the fault in a copy of the timed SDC
    sdc_files = list(args.sdc)
    expected = {path: PIN_DIFFERENCE_NS for path in sdc_files}
    if args.inject_fault:
        text = open(sdc_files[0]).read()
        pair = re.compile(r"^(\s*set_clock_uncertainty\s+-(setup|hold)\s+)(\d+(?:\.\d*)?)(\s+-from\s.*)$", re.M)
        if not pair.search(text):
            fail(f"{sdc_files[0]} has no uncertainty between the clocks to plant the fault in")
            return 1
        if args.inject_fault == "missing":
            text = pair.sub("", text)
            change = "without the uncertainty between the clocks"
        else:
            plain = {side: value for (side, clock), value in uncertainties(text)[0].items() if clock == "*"}
            text = pair.sub(lambda m: f"{m.group(1)}{plain[m.group(2)] + FAULT_DIFFERENCE_NS:.3f}{m.group(4)}", text)
            change = f"with a margin of {FAULT_DIFFERENCE_NS} ns between the clocks"
        sdc_files[0] = f"{args.work}/fault_{os.path.basename(sdc_files[0])}"
        expected[sdc_files[0]] = FAULT_DIFFERENCE_NS if args.inject_fault == "large" else PIN_DIFFERENCE_NS
        open(sdc_files[0], "w").write(text)
        say(f"fault planted: {sdc_files[0]} is {args.sdc[0]} {change}")

    # Check that every mode and its hand-off SDC carry the margin in both directions
    expected.update({path: PIN_DIFFERENCE_NS for path in handoff})
    for path in sdc_files + handoff:
        try:
            misses = carried_difference(path, expected[path])
        except ValueError as error:
            fail(f"{path}: {error}")
            continue
        for miss in misses:
            say(f"  {path}: {miss}")
        if misses:
            fail(f"{path} does not carry the {expected[path]:.3f} ns margin between the clock pins")
        else:
            say(f"{path}: ok, {expected[path]:.3f} ns between the clocks on top of the plain uncertainty,"
                " both directions")
    if failures:
        say(f"FAIL, {len(failures)} problems")
        return 1

    # Time the crossings at each corner
    table = open(f"{args.work}/crossings.tsv", "w")
    table.write("corner\tfrom\tto\tcheck\tendpoints\tslack_ns\tstartpoint\tendpoint\n")
    for corner in CORNERS:
        try:
            rows = measure(args, corner, sdc_files[0])
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            fail(f"{corner}: {error}")
            continue
        for start, finish, side, count, slack, first, last in rows:
            check = "setup" if side == "max" else "hold"
            if slack is None:
                fail(f"{corner} {check} from {start} to {finish}: no timed path")
                continue
            table.write(f"{corner}\t{start}\t{finish}\t{check}\t{count}\t{slack:.4f}\t{first}\t{last}\n")
            say(f"{corner} {check:5s} {start} to {finish}: {count} endpoints, worst slack {slack:.3f} ns"
                f" with the margin, {first} to {last}")
            if slack < 0:
                fail(f"{corner} {check} from {start} to {finish}: slack {slack:.3f} ns with"
                     f" {expected[sdc_files[0]]:.3f} ns between the clock pins")
    table.close()

    if failures:
        say(f"FAIL, {len(failures)} problems")
        return 1
    say(f"PASS, every path between the clocks met with {expected[sdc_files[0]]:.3f} ns between the clock pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
