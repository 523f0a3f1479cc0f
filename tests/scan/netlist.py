"""Gate netlist access"""

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "ihp-sg13g2", "crimper_sfc", "base")
DEFAULT_DATABASE = os.path.join(RESULTS, "6_final.odb")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
SRAM = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SRAM_MODELS = [
    os.path.join(SRAM, "RM_IHPSG13_1P_2048x64_c2_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]
CHAINS = 8
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")

WRITE_TCL = """\
read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[regexp {{fill|decap|antenna|tap}} [$master getName]]}} {{ lappend physical [$master getName] }}
  }}
}}
write_verilog -remove_cells $physical {output}
"""


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} is not installed")
    return path


def require_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


def netlist_from(source, build):
    """Return a Verilog netlist for a database or netlist path, writing it from the database if needed."""
    require_file(source, "netlist or database")
    if not source.endswith(".odb"):
        return source
    os.makedirs(build, exist_ok=True)
    stage = os.path.splitext(os.path.basename(source))[0]
    output = os.path.join(build, f"{stage}.v")
    stamp = f"{source} {os.path.getmtime(source)}\n"
    stamp_path = output + ".source"
    if os.path.isfile(output) and os.path.isfile(stamp_path) and open(stamp_path).read() == stamp:
        log(f"netlist: reusing {output}, written from {source}")
        return output
    openroad = require_tool("openroad")
    script = os.path.join(build, f"write_{stage}.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_TCL.format(database=source, output=output))
    log(f"netlist: writing {output} from {source}")
    result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(output):
        sys.stdout.write(result.stdout[-3000:])
        raise CheckError(f"openroad could not write the netlist from {source}")
    with open(stamp_path, "w") as handle:
        handle.write(stamp)
    return output


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            raise CheckError(f"no cell instances in {path}")

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


def is_scan_flop(netlist, name):
    return "SCD" in netlist.instances[name][1] and not netlist.master(name).startswith("sg13g2_slgcp")


def is_chain_end(name):
    return name.startswith("u_scan_end")


def follow(netlist, net, index):
    """Find the scan loads reached from a net through buffers and inverters."""
    found = []
    queue = [(net, False)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"e_scan_out[{index}]":
            found.append(("port", current, inverted))
        for name, pin in netlist.loads.get(current, []):
            master = netlist.master(name)
            if pin == "SCD" and is_scan_flop(netlist, name):
                found.append(("flop", name, inverted))
            elif pin == "D" and is_chain_end(name):
                found.append(("end", name, inverted))
            elif pin == "A" and BUFFER.match(master):
                queue.append((netlist.pin(name, "X"), inverted))
            elif pin == "A" and master.startswith("sg13g2_inv_"):
                queue.append((netlist.pin(name, "Y"), not inverted))
            elif pin in ("A", "B") and master.startswith("sg13g2_and2_"):
                other = netlist.pin(name, "B" if pin == "A" else "A")
                if other in test_mode_nets(netlist):
                    queue.append((netlist.pin(name, "X"), inverted))
    return found


def test_mode_nets(netlist):
    """Nets that carry the registered test mode, which may gate a chain end."""
    if not hasattr(netlist, "test_mode"):
        stages = [name for name in netlist.instances if name.startswith("u_test_mode_stage")]
        nets = {netlist.pin(name, "Q") for name in stages}
        pending = list(nets)
        while pending:
            for name, pin in netlist.loads.get(pending.pop(), []):
                if pin == "A" and BUFFER.match(netlist.master(name)) and netlist.pin(name, "X") not in nets:
                    nets.add(netlist.pin(name, "X"))
                    pending.append(netlist.pin(name, "X"))
        netlist.test_mode = nets
    return netlist.test_mode


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.end = None
        self.problems = []

    def __len__(self):
        return len(self.flops)


def trace_chains(netlist):
    chains = []
    for index in range(CHAINS):
        chain = Chain(index)
        net = f"w_scan_in[{index}]"
        while True:
            loads = follow(netlist, net, index)
            kinds = [kind for kind, _, _ in loads]
            if any(inverted for _, _, inverted in loads):
                chain.problems.append(f"inverting link after {net}")
            if chain.end is None and kinds.count("flop") + kinds.count("end") != 1:
                chain.problems.append(f"net {net} reaches {len(loads)} scan loads: {loads[:4]}")
                break
            if chain.end is not None:
                if kinds != ["port"]:
                    chain.problems.append(f"chain end {chain.end} does not drive e_scan_out[{index}] alone")
                break
            kind, name, _ = next(load for load in loads if load[0] in ("flop", "end"))
            if kind == "end":
                chain.end = name
            else:
                if name in chain.flops:
                    chain.problems.append(f"loop at {name}")
                    break
                chain.flops.append(name)
            net = netlist.pin(name, "Q")
        chains.append(chain)
    return chains


def instance_statement(netlist, name):
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name) + r"\s"
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(.*?\);\s*$", netlist.text, re.M | re.S)
    if match is None:
        raise CheckError(f"instance {name} not found in the netlist text")
    return match


def verilog_name(name):
    return "\\" + name + " "
