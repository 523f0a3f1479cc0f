# Functional patch from the resynthesized netlist
#
# Run with openroad -python. Simulates the routed database and the patched
# RTL's synthesized netlist on the same random register and port values, takes
# every net of the new netlist whose values no net of the database has as new
# logic, and writes the cells and connections that build it as a Tcl script of
# plain odb commands. Registers and ports are matched by name.

import argparse
import hashlib
import re
import sys

import numpy as np
import odb

WORDS = 512
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
PATH_SEPARATOR = "/"


# Liberty functions and sequential cells
def read_liberty(path):
    cells = {}
    name = None
    pin = None
    text = open(path).read()
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            name = match.group(1)
            cells[name] = {"functions": {}, "sequential": False, "outputs": [], "inputs": []}
            continue
        if name is None:
            continue
        if re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", line) or line.startswith("ff (") \
                or line.startswith("latch (") or line.startswith("ff(") or line.startswith("latch("):
            cells[name]["sequential"] = True
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin is not None:
            key = "outputs" if match.group(1) == "output" else "inputs"
            cells[name][key].append(pin)
            continue
        match = re.match(r'function\s*:\s*"([^"]*)"', line)
        if match and pin is not None:
            cells[name]["functions"][pin] = match.group(1)
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    for pin in sorted(inputs, key=len, reverse=True):
        text = re.sub(rf"\b{re.escape(pin)}\b", f"v[{pin!r}]", text)
    text = text.replace("1'b1", "ONES").replace("1'b0", "ZEROS")
    return compile(text.strip(), expression, "eval")


def stable_random(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2) \
        + np.random.default_rng(seed + 1).integers(0, 2, size=WORDS, dtype=np.uint64)


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


class Netlist:
    """Values of every net of one block under the shared random stimulus"""

    def __init__(self, block, liberty, aliases=None):
        self.block = block
        self.liberty = liberty
        self.aliases = aliases or {}
        self.values = {}
        self.driver = {}
        self.sequential = {}
        self.evaluate()

    def evaluate(self):
        ones = np.full(WORDS, np.uint64(2**64 - 1), dtype=np.uint64)
        zeros = np.zeros(WORDS, dtype=np.uint64)
        for bterm in self.block.getBTerms():
            net = bterm.getNet()
            if net is not None and bterm.getIoType() in ("INPUT", "INOUT"):
                self.values[net.getName()] = stable_random("port:" + bterm.getName())
        pending = []
        for inst in self.block.getInsts():
            master = inst.getMaster().getName()
            cell = self.liberty.get(master)
            iterms = signal_iterms(inst)
            if not iterms:
                continue
            for iterm in iterms:
                net = iterm.getNet()
                if net is not None and iterm.isOutputSignal():
                    self.driver[net.getName()] = (inst, iterm.getMTerm().getName())
            if cell is None or cell["sequential"] or inst.getMaster().isBlock():
                self.sequential[inst.getName()] = inst
                for iterm in iterms:
                    net = iterm.getNet()
                    if net is not None and iterm.isOutputSignal():
                        name = self.aliases.get(inst.getName(), inst.getName())
                        self.values[net.getName()] = stable_random(f"reg:{name}:{iterm.getMTerm().getName()}")
                continue
            pending.append(inst)
        # Evaluate combinational cells in order of their inputs
        compiled = {}
        waiting = {}
        ready = []
        counts = {}
        for inst in pending:
            missing = 0
            for iterm in signal_iterms(inst):
                if iterm.isInputSignal():
                    net = iterm.getNet()
                    if net is not None and net.getName() not in self.values:
                        missing += 1
                        waiting.setdefault(net.getName(), []).append(inst)
            if missing == 0:
                ready.append(inst)
            counts[id(inst)] = missing
        done = 0
        while ready:
            inst = ready.pop()
            done += 1
            master = inst.getMaster().getName()
            cell = self.liberty[master]
            variables = {"ONES": ones, "ZEROS": zeros}
            inputs = {}
            for iterm in signal_iterms(inst):
                if iterm.isInputSignal():
                    net = iterm.getNet()
                    inputs[iterm.getMTerm().getName()] = self.values[net.getName()] if net is not None else zeros
            for iterm in signal_iterms(inst):
                if not iterm.isOutputSignal():
                    continue
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if net is None:
                    continue
                function = cell["functions"].get(pin)
                if function is None:
                    value = stable_random(f"reg:{inst.getName()}:{pin}")
                else:
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile_function(function, cell["inputs"])
                    value = eval(compiled[key], {"ONES": ones, "ZEROS": zeros}, {"v": inputs})
                    if isinstance(value, (int, np.integer)):
                        value = ones if value else zeros
                self.values[net.getName()] = value
                for waiter in waiting.pop(net.getName(), []):
                    counts[id(waiter)] -= 1
                    if counts[id(waiter)] == 0:
                        ready.append(waiter)
        if done != len(pending):
            print(f"eco_patch: {len(pending) - done} cells of {self.block.getName()} were not evaluated (a loop or an undriven input)")
            for name in list(waiting)[:10]:
                print(f"eco_patch:   waiting on {name}")
            sys.exit(1)


def signature(value):
    return value.tobytes()


def clock_source(block, inst):
    """The clock gate or port that clocks a register, through the tree's buffers"""
    clock = inst.findITerm("CLK")
    net = clock.getNet() if clock is not None else None
    while net is not None:
        if net.getBTerms():
            return "port " + net.getBTerms()[0].getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return None
        if driver.findITerm("GCLK") is not None:
            return "gate " + driver.getName()
        source = driver.findITerm("A")
        net = source.getNet() if source is not None else None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the routed database")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    base_db = odb.read_db(odb.dbDatabase.create(), args.base)
    new_db = odb.read_db(odb.dbDatabase.create(), args.new)
    base_block = base_db.getChip().getBlock()
    new_block = new_db.getChip().getBlock()

    print("eco_patch: simulating the routed database")
    base = Netlist(base_block, liberty)
    print("eco_patch: simulating the patched netlist")
    new = Netlist(new_block, liberty)

    # Take a register that the database lacks as one that it has when both
    # load the same value on the same clock, since synthesis merges equal
    # registers differently
    base_inputs = {}
    for name, inst in base.sequential.items():
        data = inst.findITerm("D")
        if data is not None and data.getNet() is not None and not inst.getMaster().isBlock():
            key = (signature(base.values[data.getNet().getName()]), clock_source(base_block, inst))
            base_inputs.setdefault(key, []).append(name)
    aliases = {}
    for round in range(4):
        found = {}
        for name, inst in new.sequential.items():
            if base_block.findInst(name) is not None or inst.getMaster().isBlock():
                continue
            data = inst.findITerm("D")
            if data is None or data.getNet() is None:
                continue
            match = base_inputs.get((signature(new.values[data.getNet().getName()]), clock_source(new_block, inst)))
            if match:
                found[name] = sorted(match)[0]
        if found == aliases:
            break
        aliases = found
        print(f"eco_patch: {len(aliases)} registers taken as merged ones of the database, simulating again")
        new = Netlist(new_block, liberty, aliases)
    for name, target in sorted(aliases.items()):
        print(f"eco_patch: {name} is {target} of the database")

    ones = np.full(WORDS, np.uint64(2**64 - 1), dtype=np.uint64)
    constant = {signature(ones), signature(np.zeros(WORDS, dtype=np.uint64))}

    # Index the database's nets by value, preferring nets that no port touches
    def rank(net_name):
        net = base_block.findNet(net_name)
        score = 0
        if net.getBTerms():
            score += 4
        driver = base.driver.get(net_name)
        if driver is not None:
            master = driver[0].getMaster().getName()
            if re.match(r"sg13g2_(buf|dlygate|dlyb|clkbuf)", master):
                score += 2
        return (score, len(net.getITerms()))

    by_value = {}
    for name, value in base.values.items():
        key = signature(value)
        if key in constant:
            continue
        by_value.setdefault(key, []).append(name)
    for key in by_value:
        by_value[key].sort(key=rank)

    lines = ["# Generated by flow/eco_patch.py from the patched RTL's synthesis; do not edit", ""]
    report = []
    created = {}
    new_insts = []
    counter = [0]

    def tcl_name(name):
        return "{" + name + "}"

    def fresh(prefix):
        counter[0] += 1
        return f"eco_{prefix}{counter[0]}"

    ties = [0]

    def tie(value, cell, pin):
        """A tie cell of its own for one input, as the flow gives every tied pin"""
        ties[0] += 1
        master = "sg13g2_tiehi" if value else "sg13g2_tielo"
        output = "L_HI" if value else "L_LO"
        name = f"eco_tie{ties[0]}"
        lines.append(f"set tie [odb::dbInst_create $block [$db findMaster {master}] {name}]")
        lines.append(f"set net [odb::dbNet_create $block {name}_net]")
        lines.append(f"[$tie findITerm {output}] connect $net")
        lines.append(f"[[$block findInst {tcl_name(cell)}] findITerm {pin}] connect $net")
        lines.append(f"lappend ::eco_cells {name}")
        new_insts.append((name, master, f"{cell}/{pin}"))

    def connect(cell, pin, net):
        key = signature(new.values[net.getName()])
        if key in constant:
            tie(key == signature(ones), cell, pin)
            return
        kind, net_name = source(net)
        lines.append(f"[[$block findInst {tcl_name(cell)}] findITerm {pin}] connect "
                     f"[$block findNet {tcl_name(net_name)}]")

    def source(net):
        """The database net, or the net of new cells, that carries a net of the new netlist"""
        name = net.getName()
        if name in created:
            return created[name]
        key = signature(new.values[name])
        if key in by_value:
            created[name] = ("base", by_value[key][0])
            return created[name]
        driver = new.driver.get(name)
        if driver is None:
            print(f"eco_patch: net {name} of the patched netlist has no driver and no match")
            sys.exit(1)
        inst, pin = driver
        if inst.getName() in new.sequential:
            # A new register's output
            created[name] = ("new", f"eco_net_{inst.getName()}_{pin}")
            return created[name]
        target = fresh("net")
        created[name] = ("new", target)
        cell = fresh("cell")
        master = inst.getMaster().getName()
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {cell}]")
        lines.append(f"set net [odb::dbNet_create $block {target}]")
        lines.append(f"[$inst findITerm {pin}] connect $net")
        lines.append(f"lappend ::eco_cells {cell}")
        new_insts.append((cell, master, inst.getName()))
        for iterm in signal_iterms(inst):
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            connect(cell, iterm.getMTerm().getName(), iterm.getNet())
        return created[name]

    # Find the live cells of the patched netlist, as the flow's floorplan
    # removes logic that reaches no output, macro or live register
    live = set()
    stack = [bterm.getNet() for bterm in new_block.getBTerms()
             if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None]
    for inst in new_block.getInsts():
        if inst.getMaster().isBlock():
            stack += [iterm.getNet() for iterm in signal_iterms(inst) if iterm.isInputSignal() and iterm.getNet() is not None]
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net.getName() in seen_nets:
            continue
        seen_nets.add(net.getName())
        driver = new.driver.get(net.getName())
        if driver is None or driver[0].getName() in live:
            continue
        live.add(driver[0].getName())
        stack += [iterm.getNet() for iterm in signal_iterms(driver[0]) if iterm.isInputSignal() and iterm.getNet() is not None]
    dead = [name for name in new.sequential if name not in live]
    print(f"eco_patch: {len(dead)} registers of the patched netlist drive nothing live and are left out")

    # Compare every live register and macro input, and every output port
    new_registers = []
    changed_pins = []
    for name, inst in sorted(new.sequential.items()):
        if name not in live or name.startswith("u_scan_end"):
            continue
        base_inst = base_block.findInst(name)
        if base_inst is None and name in aliases:
            continue
        if base_inst is None:
            new_registers.append(inst)
            continue
        for iterm in signal_iterms(inst):
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            pin = iterm.getMTerm().getName()
            if pin in ("CLK", "A_CLK", "A_BIST_CLK", "GATE", "SCE", "SCD"):
                continue
            base_iterm = base_inst.findITerm(pin)
            base_net = base_iterm.getNet() if base_iterm is not None else None
            new_value = new.values[iterm.getNet().getName()]
            base_value = base.values.get(base_net.getName()) if base_net is not None else None
            if base_value is None or signature(base_value) != signature(new_value):
                changed_pins.append((name, pin, iterm.getNet()))
    for bterm in new_block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or bterm.getNet() is None:
            continue
        base_bterm = base_block.findBTerm(bterm.getName())
        if signature(new.values[bterm.getNet().getName()]) != signature(base.values[base_bterm.getNet().getName()]):
            print(f"eco_patch: output port {bterm.getName()} changes, which the patch does not handle")
            sys.exit(1)

    lines += ["set db [ord::get_db]", "set block [ord::get_db_block]", ""]
    header = len(lines)

    # Create the new registers first, so that logic can read their outputs
    register_lines = ["# New registers"]
    for inst in new_registers:
        name = inst.getName()
        master = SCAN_TWINS.get(inst.getMaster().getName())
        if master is None:
            print(f"eco_patch: {name} is a {inst.getMaster().getName()}, which has no scan twin")
            sys.exit(1)
        register_lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_name(name)}]")
        register_lines.append(f"lappend ::eco_registers {tcl_name(name)}")
        for iterm in signal_iterms(inst):
            if iterm.isOutputSignal():
                pin = iterm.getMTerm().getName()
                net_name = f"eco_net_{name}_{pin}"
                if iterm.getNet() is not None and signature(new.values[iterm.getNet().getName()]) in by_value:
                    pass
                register_lines.append(f"[$inst findITerm {pin}] connect [odb::dbNet_create $block {tcl_name(net_name)}]")
                created.setdefault(iterm.getNet().getName(), ("new", net_name))
        report.append(f"new register {name} ({master})")

    lines += register_lines + ["", "# New logic and the register inputs"]
    for inst in new_registers:
        for iterm in signal_iterms(inst):
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            pin = iterm.getMTerm().getName()
            if pin == "CLK":
                continue
            connect(inst.getName(), pin, iterm.getNet())
    for name, pin, net in changed_pins:
        kind, net_name = source(net)
        lines.append(f"set iterm [[$block findInst {tcl_name(name)}] findITerm {pin}]")
        lines.append("lappend ::eco_old_nets [[$iterm getNet] getName]")
        lines.append(f"$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_name(net_name)}]")
        report.append(f"changed input {name}/{pin}")

    # Clock of each new register: the gate or the port that clocks it
    lines += ["", "# Clock source of each new register"]
    for inst in new_registers:
        clock = inst.findITerm("CLK").getNet()
        driver = new.driver.get(clock.getName())
        if driver is not None:
            source_text = f"gate {tcl_name(driver[0].getName())}"
        elif clock.getBTerms():
            source_text = f"port {clock.getBTerms()[0].getName()}"
        else:
            print(f"eco_patch: the clock of {inst.getName()} has neither a gate nor a port")
            sys.exit(1)
        lines.append(f"dict set ::eco_clock_source {tcl_name(inst.getName())} [list {source_text}]")

    lines.insert(0, "")
    open(args.out, "w").write("\n".join(lines) + "\n")
    report.append(f"{len(new_registers)} new registers, {len(changed_pins)} changed inputs, {len(new_insts)} new logic cells")
    for cell, master, origin in new_insts:
        report.append(f"new cell {cell} {master} for {origin}")
    open(args.report, "w").write("\n".join(report) + "\n")
    print(f"eco_patch: {len(new_registers)} new registers, {len(changed_pins)} changed inputs, "
          f"{len(new_insts)} new logic cells")
    for name, pin, net in changed_pins:
        print(f"eco_patch: changed {name}/{pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
