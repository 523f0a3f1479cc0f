#!/usr/bin/env python3
"""Row contract and output limits on bad views"""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DESIGN = "crimper_sfc"
CORNERS = ["slow", "typical", "fast"]
TIMEOUT_S = 1800

# Each bad view: name, check, corner, pin, attribute, new value, reason that the check must give
# A value of None drops the attribute's line, GARBLE puts a line that is not
# Liberty in the pin, and a pin of None removes the corner's view.
GARBLE = "GARBLE"
CASES = [
    ("input over its bound", "abutment", "typical", "s_axil_wvalid", "capacitance", "0.0150",
     r"typical: input s_axil_wvalid holds 15\.0 fF, bound 10 fF"),
    ("output over its signed-off load", "abutment", "fast", "m_axil_bvalid", "capacitance", "0.0150",
     r"fast: output s_axil_bvalid drives m_axil_bvalid of the neighbour, 15\.0 fF against the 10 fF"),
    ("output without max_capacitance", "check_liberty", "slow", "m_cell_tvalid", "max_capacitance", None,
     r"slow:\s+m_cell_tvalid: no max_capacitance"),
    ("output with another max_capacitance", "check_liberty", "typical", "e_bist_en", "max_capacitance", "0.0200",
     r"typical:\s+e_bist_en: max_capacitance 0\.0200 pF, signed off with 0\.0100 pF"),
    ("line not read", "abutment", "slow", "s_axil_wvalid", "capacitance", GARBLE,
     r"row contract not judged: line \d+ is not Liberty that this script reads"),
    ("line not read", "check_liberty", "fast", "m_cell_tvalid", "capacitance", GARBLE,
     r"fast: max_capacitance not judged: line \d+ is not Liberty that this script reads"),
    ("view missing", "abutment", "fast", None, None, None, r"FAIL no Liberty view \S+crimper_sfc_fast\.lib"),
    ("view missing", "check_liberty", "typical", None, None, None,
     r"typical: no Liberty view at \S+crimper_sfc_typical\.lib"),
]

results = []


def say(text):
    print(f"row_faults: {text}", flush=True)


def change_pin(text, pin, attribute, value):
    """Set or drop one simple attribute of a pin group."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"no pin {pin} in the view")
    end = text.find("timing()", start)
    following = text.find('pin("', start + 1)
    end = min(position for position in (end, following, len(text)) if position >= 0)
    line = re.compile(rf"^(\s*){attribute}\s*:\s*[^;\n]*;\n", re.M)
    found = line.search(text, start, end)
    if not found:
        raise ValueError(f"pin {pin} carries no {attribute}")
    if value == GARBLE:
        replacement = found.group(0) + f"{found.group(1)}{attribute} is not set here\n"
    else:
        replacement = "" if value is None else f"{found.group(1)}{attribute} : {value};\n"
    return text[:found.start()] + replacement + text[found.end():]


def command_for(check, views, args, work):
    if check == "abutment":
        return [sys.executable, "scripts/abutment.py", "--views", views, "--sdc", args.sdc, "--odb", args.odb,
                "--work", work, "--contract-only"]
    return [sys.executable, "scripts/check_liberty.py", "--views", views, "--sdc", args.sdc, "--work", work,
            "--limits-only"]


def run(command, log):
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, open(log).read()


def main():
    parser = argparse.ArgumentParser(description="Run the row contract and the output limits on bad views")
    parser.add_argument("--views", default="build/views", help="folder of the hand-off views")
    parser.add_argument("--odb", default="build/flow/results/ihp-sg13g2/crimper_sfc/base/6_final.odb")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", default="build/checks/faults/row")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.work, exist_ok=True)
    for corner in CORNERS:
        if not os.path.isfile(f"{args.views}/{DESIGN}_{corner}.lib"):
            say(f"FAIL no view {args.views}/{DESIGN}_{corner}.lib")
            return 1

    # Run both checks on the views as written
    clean = True
    for check in ("abutment", "check_liberty"):
        status, _ = run(command_for(check, args.views, args, f"{args.work}/clean_{check}"),
                        f"{args.work}/clean_{check}.log")
        if status != 0:
            say(f"{check} rejects the views as written ({args.work}/clean_{check}.log), "
                "so a failure on a changed view shows nothing")
            clean = False
        else:
            say(f"{check} passes the views as written")

    # Plant each fault in a copy of the views and run its check
    for number, (title, check, corner, pin, attribute, value, reason) in enumerate(CASES, 1):
        views = f"{args.work}/case{number}"
        os.makedirs(views, exist_ok=True)
        for other in CORNERS:
            shutil.copyfile(f"{args.views}/{DESIGN}_{other}.lib", f"{views}/{DESIGN}_{other}.lib")
        view = f"{views}/{DESIGN}_{corner}.lib"
        if pin is None:
            os.remove(view)
            say(f"{title}: the {corner} view removed, for {check}")
        else:
            try:
                text = change_pin(open(view).read(), pin, attribute, value)
            except ValueError as error:
                say(f"{title}: no bad view, {error}")
                results.append((title, False))
                continue
            open(view, "w").write(text)
            change = {None: f"{attribute} dropped", GARBLE: f"a line that is not Liberty after its {attribute}"}.get(
                value, f"{attribute} {value}")
            say(f"{title}: {pin} in the {corner} view with {change}, for {check}")
        status, output = run(command_for(check, views, args, f"{views}/work"), f"{views}/{check}.log")
        if status == 0:
            say(f"{title}: {check} passed the bad view, which it must not")
            results.append((title, False))
        elif status is None or "Traceback" in output or not re.search(reason, output):
            say(f"{title}: {check} failed, but not on the planted fault, see {views}/{check}.log")
            results.append((title, False))
        else:
            say(f"{title}: {check} failed on it, as it must")
            say(f"  | {re.search(r'^.*' + reason + r'.*$', output, re.M).group(0)}")
            results.append((title, True))

    caught = sum(1 for _, good in results if good)
    say(f"{caught} of {len(CASES)} bad views failed their check on the planted fault")
    if caught != len(CASES) or not clean:
        say("FAIL" + ("" if clean else ", the views as written do not pass both checks"))
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
