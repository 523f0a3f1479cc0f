"""Netlist walks on an OpenDB block"""

import re

BUFFER = re.compile(r"sg13g2_buf_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
DELAY = re.compile(r"sg13g2_dlygate\w+$")
CLOCK_GATE = re.compile(r"sg13g2_(slgcp|lgcp)_\d+$")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP")
PHYSICAL_NAMES = re.compile(r"sg13g2_(fill|decap|antenna|tap|sighold)")
STEPS = 200000


class ChainError(Exception):
    pass


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


def single_driver(net):
    found = drivers(net)
    return found[0] if len(found) == 1 and not input_ports(net) else None


def input_ports(net):
    return [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]


def is_open(iterm):
    """Whether an output pin reaches nothing."""
    net = iterm.getNet()
    if net is None:
        return True
    return not list(net.getBTerms()) and all(other == iterm for other in net.getITerms())


def logic_cells(block):
    """Every standard cell that carries logic: no macro, filler, decap, tap or antenna diode."""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isCore() or master.getType() in PHYSICAL_TYPES:
            continue
        if PHYSICAL_NAMES.match(master.getName()):
            continue
        cells.append(inst)
    return cells


def clock_root(iterm):
    """The port that a clock pin is reached from through buffers, inverters and clock gates.

    Returns the port's name (None where the walk stops elsewhere), the path as
    text, and the cells passed on the way, nearest the pin first.
    """
    net = iterm.getNet() if iterm is not None else None
    path, cells = [], []
    for _ in range(64):
        if net is None:
            return None, " <- ".join(path + ["open"]), cells
        ports = input_ports(net)
        if ports:
            return ports[0].getName(), " <- ".join(path + [ports[0].getName()]), cells
        found = drivers(net)
        if len(found) != 1:
            return None, " <- ".join(path + [f"net {net.getName()} with {len(found)} drivers"]), cells
        inst = found[0].getInst()
        master = inst.getMaster().getName()
        path.append(f"{inst.getName()} ({master})")
        cells.append(inst)
        if CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master) or INVERTER.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return None, " <- ".join(path), cells
    return None, " <- ".join(path + ["..."]), cells


def source_of(iterm):
    """The port or cell output that drives a pin through buffers and delay cells, by name."""
    net = iterm.getNet() if iterm is not None else None
    for _ in range(64):
        if net is None:
            return None
        ports = input_ports(net)
        if ports:
            return ports[0].getName()
        found = drivers(net)
        if len(found) != 1:
            return None
        inst = found[0].getInst()
        master = inst.getMaster().getName()
        if not (BUFFER.match(master) or DELAY.match(master)):
            return f"{inst.getName()}/{found[0].getMTerm().getName()}"
        net = inst.findITerm("A").getNet()
    return None


def walk_chain(block, index):
    """Scan flops of one chain from its output port back to its input port, with every pin passed."""
    end = block.findBTerm(f"e_scan_out[{index}]")
    net = end.getNet()
    flops, pins, seen = [], set(), set()
    for _ in range(STEPS):
        if net is None:
            raise ChainError(f"chain {index} is open after {len(flops)} flops")
        ports = input_ports(net)
        found = drivers(net)
        if ports and not found:
            if ports[0].getName() != f"w_scan_in[{index}]":
                raise ChainError(f"chain {index} starts at {ports[0].getName()}")
            return list(reversed(flops)), pins
        if len(found) != 1:
            raise ChainError(f"chain {index}: net {net.getName()} has {len(found)} drivers")
        inst = found[0].getInst()
        if inst.getName() in seen:
            raise ChainError(f"chain {index} loops at {inst.getName()}")
        seen.add(inst.getName())
        master = inst.getMaster().getName()
        if inst.findITerm("SCD") is not None:
            flops.append(inst)
            following = inst.findITerm("SCD")
        elif inst.findITerm("D") is not None and inst.findITerm("CLK") is not None:
            following = inst.findITerm("D")
        elif BUFFER.match(master) or INVERTER.match(master) or DELAY.match(master):
            following = inst.findITerm("A")
        else:
            raise ChainError(f"chain {index} passes {inst.getName()} ({master})")
        pins.add((inst.getName(), following.getMTerm().getName()))
        net = following.getNet()
    raise ChainError(f"chain {index} is longer than {STEPS} steps")


def chain_indexes(block):
    """Index of every chain, from the e_scan_out ports."""
    found = (re.fullmatch(r"e_scan_out\[(\d+)\]", bterm.getName()) for bterm in block.getBTerms())
    return sorted(int(match.group(1)) for match in found if match)
