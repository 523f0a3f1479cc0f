#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

HALO_UM = 40.0
PORT_HALO_UM = 10.0
PORT_ROW_PREFIX = "port_row_"
UTILIZATION_RANGE = (0.45, 0.60)
BAND_DENSITY_MAX = 0.85
COMBINER_IN_BAND_MIN = 0.5
CLOCK_WINDOW_UM = 100.0
CHAINS = 8
CHAIN_SPREAD = 0.25
TOP_LAYER = "TopMetal1"
WEST_EAST_LAYER = "Metal3"
MACROS = {
    "u_channel_bank0": ("R0", "north", "south"),
    "u_channel_bank1": ("R0", "north", "south"),
    "u_symbol_bank0": ("MX", "south", "north"),
    "u_symbol_bank1": ("MX", "south", "north"),
    "u_pilot_history": ("MX", "south", "north"),
}
EDGES = [
    (r"s_carrier_.*|inst_id.*|core_clk|axil_clk", "south"),
    (r"m_cell_.*", "north"),
    (r"s_axil_.*|w_.*", "west"),
    (r"m_axil_.*|e_.*", "east"),
]

failures = []


def report(item, ok, detail):
    print(f"check_floorplan: {item:28s} {'ok  ' if ok else 'FAIL'} {detail}", flush=True)
    if not ok:
        failures.append(item)


def config_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def pin_shape(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def edge_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    distances = {"west": x0 - die.xMin(), "east": die.xMax() - x1, "south": y0 - die.yMin(), "north": die.yMax() - y1}
    return min(distances, key=distances.get)


def twin_of(name):
    for west, east in ((r"^s_axil_(.*)", r"m_axil_\1"), (r"^w_scan_in(.*)", r"e_scan_out\1"), (r"^w_(.*)", r"e_\1")):
        if re.match(west, name):
            return re.sub(west, east, name)
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def chain_loads(net, seen):
    """SCD pins and chain-end D pins reached from net through buffers."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or iterm in seen:
            continue
        seen.add(iterm)
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SCD" or (pin == "D" and inst.getName().startswith("u_scan_end")):
            found.append(iterm)
        elif inst.getMaster().getName().startswith("sg13g2_buf_") and pin == "A":
            output = inst.findITerm("X")
            if output.getNet() is not None:
                found += chain_loads(output.getNet(), seen)
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--tech-lef", help="unused; the database carries its technology")
    args = parser.parse_args()

    for path in (args.odb, args.config):
        if not os.path.isfile(path):
            print(f"check_floorplan: cannot read {path}")
            return 1
    print(f"check_floorplan: reading {args.odb}", flush=True)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"check_floorplan: {args.odb} holds no design")
        return 1
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    settings = config_settings(args.config)
    insts = list(block.getInsts())

    # Flow settings
    report("routing layers", settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
           f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, MIN {settings.get('MIN_ROUTING_LAYER')}")
    halo_setting = settings.get("MACRO_PLACE_HALO", "").split()
    report("halo setting", halo_setting == ["40", "40"], f"MACRO_PLACE_HALO {' '.join(halo_setting)}")
    report("corners", settings.get("CORNERS", "").split() == ["slow", "fast"], f"CORNERS {settings.get('CORNERS')}")

    # Outline
    width = die.dx() / micron
    height = die.dy() / micron
    report("outline", abs(width - 2 * height) < 0.01, f"die {width:.2f} x {height:.2f} um")
    placed = [i for i in insts if i.isPlaced()]
    report("placement", len(placed) == len(insts), f"{len(placed)} of {len(insts)} instances placed")

    # Utilization
    macros = [i for i in insts if i.getMaster().isBlock()]
    cells = [i for i in insts if not i.getMaster().isBlock() and not i.getMaster().getName().startswith("sg13g2_fill")]
    area = lambda inst: inst.getMaster().getWidth() * inst.getMaster().getHeight()
    macro_area = sum(area(i) for i in macros)
    cell_area = sum(area(i) for i in cells)
    utilization = (macro_area + cell_area) / (core.dx() * core.dy())
    report("utilization", UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
           f"{100 * utilization:.1f}% ({cell_area / micron ** 2 / 1e6:.3f} mm2 cells,"
           f" {macro_area / micron ** 2 / 1e6:.3f} mm2 macros)")

    # Macros
    boxes = {}
    for wrapper, (orientation, row, pin_edge) in MACROS.items():
        found = [m for m in macros if m.getName().startswith(wrapper + ".") or m.getName().startswith(wrapper + "/")]
        if len(found) != 1:
            report(f"macro {wrapper}", False, f"{len(found)} macros match")
            continue
        macro = found[0]
        box = macro.getBBox()
        boxes[wrapper] = box
        flush = box.yMax() == core.yMax() if row == "north" else box.yMin() == core.yMin()
        pins = [t.getBBox() for t in macro.getITerms() if t.getMTerm().getSigType() == "SIGNAL"]
        middle = sum((p.yMin() + p.yMax()) / 2 for p in pins) / len(pins)
        faces = "south" if middle < (box.yMin() + box.yMax()) / 2 else "north"
        fixed = macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        inside = box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
        report(f"macro {wrapper}",
               macro.getOrient() == orientation and flush and faces == pin_edge and fixed and inside,
               f"{macro.getOrient()} at ({box.xMin() / micron:.2f}, {box.yMin() / micron:.2f}),"
               f" pins face {faces}, {row} edge {'flush' if flush else 'not flush'}, {macro.getPlacementStatus()}")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first].getBBox(), macros[second].getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                report("macro overlap", False, f"{macros[first].getName()} and {macros[second].getName()}")

    # Keep-outs
    # The cell port's rows stand in the bank gap's halos, 10 um from the banks
    halo = int(HALO_UM * micron)
    port_halo = int(PORT_HALO_UM * micron)

    def near(box, macro_box, margin):
        return (box.xMax() > macro_box.xMin() - margin and box.xMin() < macro_box.xMax() + margin
                and box.yMax() > macro_box.yMin() - margin and box.yMin() < macro_box.yMax() + margin)

    port_rows = [row.getBBox() for row in block.getRows() if row.getName().startswith(PORT_ROW_PREFIX)]
    in_port_rows = lambda box: any(box.xMin() >= r.xMin() and box.xMax() <= r.xMax()
                                   and box.yMin() >= r.yMin() and box.yMax() <= r.yMax() for r in port_rows)
    intruders = []
    for inst in cells:
        cell = inst.getBBox()
        margin = port_halo if in_port_rows(cell) else halo
        if any(near(cell, macro.getBBox(), margin) for macro in macros):
            intruders.append(inst.getName())
    rows_in_halo = 0
    for row in block.getRows():
        margin = port_halo if row.getName().startswith(PORT_ROW_PREFIX) else halo
        if any(near(row.getBBox(), macro.getBBox(), margin) for macro in macros):
            rows_in_halo += 1
    report("keep-outs", not intruders and rows_in_halo == 0,
           f"{len(intruders)} cells and {rows_in_halo} rows within {HALO_UM:.0f} um of a macro"
           f" ({PORT_HALO_UM:.0f} um on {len(port_rows)} cell port rows)"
           + (f", first {intruders[0]}" if intruders else ""))

    # Pin sides
    shapes = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes[bterm.getName()] = pin_shape(bterm)
    wrong = []
    for name, pins in shapes.items():
        wanted = next((edge for pattern, edge in EDGES if re.fullmatch(pattern, name)), None)
        if not pins or wanted is None or any(edge_of(p, die) != wanted for p in pins):
            wrong.append(name)
    report("pin sides", not wrong, f"{len(shapes) - len(wrong)} of {len(shapes)} pins on their edge"
           + (f", first {wrong[0]}" if wrong else ""))

    # Twins
    band = None
    if "u_channel_bank0" in boxes and "u_symbol_bank0" in boxes:
        band = (boxes["u_symbol_bank0"].yMax() + halo, boxes["u_channel_bank0"].yMin() - halo)
    bad_twins = []
    twins = 0
    for name, pins in shapes.items():
        twin = twin_of(name)
        if twin is None:
            continue
        twins += 1
        other = shapes.get(twin)
        if other is None or len(pins) != 1 or len(other) != 1:
            bad_twins.append(name)
            continue
        (layer, x0, y0, x1, y1), (layer2, u0, v0, u1, v1) = pins[0], other[0]
        same = layer == layer2 == WEST_EAST_LAYER and (y0, y1) == (v0, v1) and (x1 - x0) == (u1 - u0)
        in_band = band is not None and band[0] <= y0 and y1 <= band[1]
        if not (same and in_band):
            bad_twins.append(name)
    east = [n for n in shapes if re.fullmatch(r"m_axil_.*|e_.*", n)]
    report("west and east twins", not bad_twins and twins == len(east) and twins > 0,
           f"{twins - len(bad_twins)} of {twins} twins at one offset, layer and shape in the band, {len(east)} east pins"
           + (f", first {bad_twins[0]}" if bad_twins else ""))

    # Clock pins
    if "u_symbol_bank1" in boxes:
        halo_edge = boxes["u_symbol_bank1"].xMax() + halo
        for clock in ("core_clk", "axil_clk"):
            pins = shapes.get(clock, [])
            x = (pins[0][1] + pins[0][3]) / 2 if pins else None
            ok = x is not None and halo_edge < x < halo_edge + CLOCK_WINDOW_UM * micron
            report(f"clock pin {clock}", ok, f"x {x / micron:.2f} um, symbol bank1 halo ends at {halo_edge / micron:.2f} um"
                   if x is not None else "missing")

    # Combiner in the central band
    if band is not None and "u_channel_bank1" in boxes:
        west_end = boxes["u_channel_bank1"].xMax() + halo
        inside = lambda b: b.yMin() >= band[0] and b.yMax() <= band[1] and b.xMax() <= west_end
        combiner = [i for i in cells if re.match(r"u_combiner[./]", i.getName())]
        share = sum(area(i) for i in combiner if inside(i.getBBox())) / max(1, sum(area(i) for i in combiner))
        row_area = 0
        for row in block.getRows():
            rbox = row.getBBox()
            overlap_x = min(rbox.xMax(), west_end) - max(rbox.xMin(), core.xMin())
            overlap_y = min(rbox.yMax(), band[1]) - max(rbox.yMin(), band[0])
            if overlap_x > 0 and overlap_y > 0:
                row_area += overlap_x * overlap_y
        density = sum(area(i) for i in cells if inside(i.getBBox())) / max(1, row_area)
        report("combiner in band", len(combiner) > 0 and share >= COMBINER_IN_BAND_MIN,
               f"{100 * share:.0f}% of {len(combiner)} combiner cells in the band"
               f" ({(band[1] - band[0]) / micron:.1f} um high)")
        report("band density", density <= BAND_DENSITY_MAX, f"{100 * density:.1f}% of the band's rows")

    # Routing and supply layers
    top_index = block.getTech().findLayer(TOP_LAYER).getRoutingLevel()
    high_pins = [n for n, pins in shapes.items() if any(block.getTech().findLayer(p[0]).getRoutingLevel() > top_index
                                                            for p in pins)]
    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for shape in pin_shape(bterm):
                supply_layers.add(shape[0])
    top_special = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getRoutingLevel() > top_index:
                        top_special.add(box.getTechLayer().getName())
    report("signal layers", not high_pins, f"no signal pin above {TOP_LAYER}" if not high_pins else high_pins[0])
    report("supply pins", supply_layers == {TOP_LAYER} and not top_special,
           f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'},"
           f" grid above {TOP_LAYER}: {', '.join(sorted(top_special)) or 'none'}")
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        loose = [i.getName() for i in insts if net is not None and any(
            t.getSigType() in ("POWER", "GROUND") and t.getNet() is None for t in i.getITerms())]
        report(f"supply {net_name}", net is not None and not loose,
               f"{len(loose)} instances with a loose supply pin" if net is not None else "missing")

    # Scan chains
    scan_flops = {i.getName(): i for i in insts if i.findITerm("SCD") is not None}
    enable = None
    for inst in insts:
        if inst.getName().startswith("u_scan_enable_stage") and inst.getMaster().isSequential():
            enable = inst.findITerm("Q").getNet()
    loose_enable = [n for n, i in scan_flops.items() if enable is None or i.findITerm("SCE").getNet() is None]
    report("scan enable", enable is not None and not loose_enable,
           f"{len(scan_flops) - len(loose_enable)} of {len(scan_flops)} scan flops on the registered scan enable")
    excluded = [i.getName() for i in insts if i.getMaster().isSequential()
                and re.match(r"u_[^/.]*_stage", i.getName()) and i.getName() in scan_flops]
    report("scan exclusions", not excluded, f"{len(excluded)} stage or chain-end flops are scan flops")
    lengths = []
    by_domain = {}
    chained = set()
    for index in range(CHAINS):
        bterm = block.findBTerm(f"w_scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            report(f"scan chain {index}", False, "no w_scan_in pin")
            continue
        net = bterm.getNet()
        length = 0
        domains = set()
        end = None
        problem = ""
        for _ in range(len(scan_flops) + 2):
            loads = chain_loads(net, set())
            if len(loads) != 1:
                problem = f"{len(loads)} scan loads after {length} flops"
                break
            load = loads[0]
            inst = load.getInst()
            if load.getMTerm().getName() == "D":
                end = inst
                break
            if inst.getName() in chained:
                problem = f"{inst.getName()} already chained"
                break
            chained.add(inst.getName())
            length += 1
            domains.add(clock_root(inst.findITerm("CLK")))
            net = inst.findITerm("Q").getNet()
        drives_out = False
        if end is not None:
            output = end.findITerm("Q").getNet()
            seen = set()
            queue = [output]
            while queue and not drives_out:
                current = queue.pop()
                if current is None or current.getId() in seen:
                    continue
                seen.add(current.getId())
                drives_out = any(b.getName() == f"e_scan_out[{index}]" for b in current.getBTerms())
                for iterm in current.getITerms():
                    if iterm.getMTerm().getName() == "A" and iterm.getInst().getMaster().getName().startswith("sg13g2_buf_"):
                        queue.append(iterm.getInst().findITerm("X").getNet())
        ok = end is not None and drives_out and len(domains) == 1 and None not in domains and length > 0
        lengths.append(length)
        if len(domains) == 1:
            by_domain.setdefault(next(iter(domains)), []).append(length)
        report(f"scan chain {index}", ok, problem or f"{length} flops on {', '.join(sorted(str(d) for d in domains))},"
               f" ends at {end.getName() if end else 'nothing'}")
    report("scan coverage", len(chained) == len(scan_flops), f"{len(chained)} of {len(scan_flops)} scan flops chained")
    if lengths:
        mean = len(scan_flops) / CHAINS
        uneven = [d for d, members in by_domain.items() if max(members) - min(members) > max(2, 0.02 * max(members))]
        report("scan balance", max(lengths) <= (1 + CHAIN_SPREAD) * mean and not uneven,
               f"{min(lengths)} to {max(lengths)} flops against a mean of {mean:.0f},"
               f" even within {', '.join(sorted(str(d) for d in by_domain if d not in uneven))}")

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} of the targets unmet: {', '.join(failures)}")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
