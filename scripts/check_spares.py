#!/usr/bin/env python3
"""Spare-cell clusters of the macro"""

import argparse
import math
import os
import re
import statistics
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", os.path.abspath(__file__)]
              + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_walk import (ChainError, chain_indexes, clock_root, is_open, logic_cells, single_driver,  # noqa: E402
                          source_of, walk_chain)

RESULTS = "build/flow/results/ihp-sg13g2/crimper_sfc/base"
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(.+)_(\d+)$")
REACH_UM = 150.0
AREA_SHARE = (0.01, 0.03)
CLOCKS = ("core_clk", "axil_clk")

# Functions that every cluster must hold, by master
MIX = [
    ("inverter", r"sg13g2_inv_\d+$"),
    ("buffer", r"sg13g2_buf_\d+$"),
    ("NAND2", r"sg13g2_nand2_\d+$"),
    ("NOR2", r"sg13g2_nor2_\d+$"),
    ("AOI21", r"sg13g2_a21oi_\d+$"),
    ("OAI21", r"sg13g2_o21ai_\d+$"),
    ("XOR2", r"sg13g2_xor2_\d+$"),
    ("MUX2", r"sg13g2_mux2_\d+$"),
    ("delay cell", r"sg13g2_dlygate\w+$"),
    ("clock gate", r"sg13g2_(slgcp|lgcp)_\d+$"),
    ("scan flop with reset", r"sg13g2_sdfrbpq?_\d+$"),
]
FLOP = re.compile(MIX[-1][1])
TIES = {"tielo": ("sg13g2_tielo", "L_LO"), "tiehi": ("sg13g2_tiehi", "L_HI")}

# The measured pitch may differ a little from the set one, because each
# cluster's cells go on the free sites around its grid point.
PITCH_TOLERANCE = 0.05

failures = []


def say(text):
    print(f"check_spares: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"  FAIL {text}")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def nearest_spare(buckets, size, point):
    """Distance from a point to the nearest spare cell centre and that cell's cluster."""
    column, row = int(point[0] // size), int(point[1] // size)
    best = (math.inf, None)
    ring = 0
    while True:
        for dx in range(-ring, ring + 1):
            for dy in range(-ring, ring + 1):
                if max(abs(dx), abs(dy)) != ring:
                    continue
                for x, y, cluster in buckets.get((column + dx, row + dy), ()):
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if distance < best[0]:
                        best = (distance, cluster)
        if best[0] <= ring * size or ring > 10000:
            return best
        ring += 1


def read_config(path):
    """The spare grid's pitch and the cluster's cells from the flow's settings."""
    text = re.sub(r"\\\n", " ", open(path).read())
    settings = dict(re.findall(r"^export\s+(SPARE_\w+)\s*\??=\s*(.*?)\s*$", text, re.M))
    try:
        pitch = tuple(float(value) for value in settings["SPARE_PITCH"].split())
        words = settings["SPARE_CELLS"].split()
        cells = {master: int(count) for master, count in zip(words[0::2], words[1::2])}
    except (KeyError, ValueError) as error:
        raise ValueError(f"{path}: SPARE_PITCH or SPARE_CELLS not read ({error})")
    if len(pitch) != 2 or len(words) % 2 or not cells:
        raise ValueError(f"{path}: SPARE_PITCH or SPARE_CELLS not read")
    return pitch, cells


def main():
    parser = argparse.ArgumentParser(description="Judge the spare-cell clusters of a placed or routed database")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb", help="placed or routed database")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings with the spare grid and mix")
    parser.add_argument("--before-cts", action="store_true",
                        help="judge a placed database, whose spare flops still hang on the clock pin buffers")
    args = parser.parse_args()

    for path in (args.odb, args.config):
        if not os.path.isfile(path):
            say(f"FAIL cannot read {path}")
            return 1
    try:
        pitch_set, cells_set = read_config(args.config)
    except ValueError as error:
        say(f"FAIL {error}")
        return 1
    say(f"reading {args.odb}")
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        say(f"FAIL {args.odb} holds no design")
        return 1
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # Sort the spare cells into clusters
    clusters, roles, labels = {}, {}, {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if not found:
            fail(f"{name} does not read as spare_<column>_<row>_<role>_<index>")
            continue
        key = (int(found.group(1)), int(found.group(2)))
        clusters.setdefault(key, []).append(inst)
        roles[name] = (key, found.group(3))
        labels[key] = name[:found.end(2)]
    spares = [inst for cells in clusters.values() for inst in cells]
    if not spares:
        say(f"FAIL {args.odb} holds no cell named spare_*")
        return 1
    say(f"{len(spares)} spare cells in {len(clusters)} clusters")
    label = lambda key: labels.get(key, f"spare_{key[0]}_{key[1]}")

    # Check each cluster's mix and each cell's role
    for key, cells in sorted(clusters.items()):
        masters = [inst.getMaster().getName() for inst in cells]
        for function, pattern in MIX:
            found = sorted({master for master in masters if re.match(pattern, master)})
            if function == "buffer" and len(found) < 2:
                fail(f"{label(key)} holds buffers of {len(found)} strengths ({', '.join(found) or 'none'}), not two")
            elif not found:
                fail(f"{label(key)} holds no {function}")
        counts = {master: masters.count(master) for master in set(masters) if not master.startswith("sg13g2_tie")}
        if counts != cells_set:
            short = [f"{master} {counts.get(master, 0)} of {count}" for master, count in sorted(cells_set.items())
                     if counts.get(master, 0) != count]
            extra = [f"{master} not in the mix" for master in sorted(counts) if master not in cells_set]
            fail(f"{label(key)} differs from SPARE_CELLS: {', '.join(short + extra)}")
        for inst in cells:
            role = roles[inst.getName()][1]
            master = inst.getMaster().getName()
            tie_role = next((tie for tie, (tie_master, _) in TIES.items() if master == tie_master), None)
            if role in TIES and master != TIES[role][0]:
                fail(f"{inst.getName()} is a {master}, not the {TIES[role][0]} its name gives")
            elif tie_role and role != tie_role:
                fail(f"{inst.getName()} is a {master}, but its name does not give it as {tie_role}")

    # Check that every spare cell is fixed and kept
    # The flow leaves the spare flops free of dont_touch until global routing,
    # because their scan pins sit on nets that repair may still buffer.
    loose = [inst.getName() for inst in spares if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    unkept = [inst.getName() for inst in spares if not inst.isDoNotTouch()
              and not (args.before_cts and FLOP.match(inst.getMaster().getName()))]
    if loose:
        fail(f"{len(loose)} spare cells are not FIRM, {', '.join(sorted(loose)[:4])}")
    if unkept:
        fail(f"{len(unkept)} spare cells are not dont_touch, {', '.join(sorted(unkept)[:4])}")
    if not loose and not unkept:
        say("every spare cell is FIRM and " + ("every one but the flops " if args.before_cts else "") + "dont_touch")

    # Find the placed logic
    spare_names = {inst.getName() for inst in spares}
    logic = [inst for inst in logic_cells(block) if inst.getName() not in spare_names]
    unplaced = [inst.getName() for inst in logic if not inst.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} logic cells are not placed, {', '.join(unplaced[:4])}")
    logic_buckets = {}
    for inst in logic:
        if inst.isPlaced():
            x, y = centre(inst)
            logic_buckets.setdefault((int(x // (REACH_UM * micron)), int(y // (REACH_UM * micron))), []).append((x, y))

    # Fit the clusters to the staggered grid
    # Columns count half pitches and alternate rows are offset by one, so every
    # grid point has the same parity of column plus row.
    places = {key: (sum(centre(inst)[0] for inst in cells) / len(cells),
                    sum(centre(inst)[1] for inst in cells) / len(cells)) for key, cells in clusters.items()}
    parities = {(key[0] + key[1]) % 2 for key in places}
    if len(parities) != 1:
        odd = sorted(label(key) for key in places if (key[0] + key[1]) % 2 != min(parities))
        fail(f"the clusters are not staggered, column plus row is odd for some and even for others "
             f"({', '.join(odd[:4])})")
    pairs_x = [places[(column + 2, row)][0] - place[0] for (column, row), place in places.items()
               if (column + 2, row) in places]
    pairs_y = [(places[(column, row + 2)][1] - place[1]) / 2 for (column, row), place in places.items()
               if (column, row + 2) in places]
    if not pairs_x or not pairs_y:
        fail(f"the clusters span {len({key[0] for key in places})} columns and {len({key[1] for key in places})} "
             "rows, with no two neighbours in a row or a column, so they form no grid")
    else:
        # Measure the pitch between neighbours, and lay the set grid through the clusters
        # Medians keep a few clusters far from their points from moving the grid.
        pitch = (statistics.median(pairs_x) / micron, statistics.median(pairs_y) / micron)
        step_x, step_y = pitch_set[0] / 2 * micron, pitch_set[1] * micron
        origin_x = statistics.median(place[0] - step_x * key[0] for key, place in places.items())
        origin_y = statistics.median(place[1] - step_y * key[1] for key, place in places.items())
        point = lambda key: (origin_x + step_x * key[0], origin_y + step_y * key[1])
        offsets = {key: math.dist(place, point(key)) for key, place in places.items()}
        worst = max(offsets, key=offsets.get)
        say(f"grid: pitch {pitch[0]:.1f} um by {pitch[1]:.1f} um between neighbours, set to {pitch_set[0]:.0f} um "
            f"by {pitch_set[1]:.0f} um in {args.config}, columns {min(key[0] for key in places)} to "
            f"{max(key[0] for key in places)}, rows {min(key[1] for key in places)} to "
            f"{max(key[1] for key in places)}, worst {label(worst)} {offsets[worst] / micron:.1f} um off its point")
        for axis, measured, wanted in zip("xy", pitch, pitch_set):
            if abs(measured - wanted) > PITCH_TOLERANCE * wanted:
                fail(f"the clusters' {axis} pitch is {measured:.1f} um, not the {wanted:.0f} um set in {args.config}")

        # Hold each cluster nearer its own grid point than any neighbouring one
        neighbours = [(2, 0), (-2, 0), (1, 1), (1, -1), (-1, 1), (-1, -1)]
        astray = []
        for key in sorted(places, key=lambda key: -offsets[key]):
            nearest = min(math.dist(places[key], point((key[0] + dx, key[1] + dy))) for dx, dy in neighbours)
            if offsets[key] >= nearest:
                astray.append(f"{label(key)} at ({places[key][0] / micron:.1f}, {places[key][1] / micron:.1f}) um, "
                              f"{offsets[key] / micron:.1f} um from its point")
        if astray:
            fail(f"{len(astray)} clusters lie nearer another grid point than their own, {'; '.join(astray[:6])}"
                 + (f" and {len(astray) - 6} more" if len(astray) > 6 else ""))

        # Note grid points with logic in reach but no cluster
        # spares.tcl leaves out a point where no free site lies near it, so a hole
        # alone is no miss. The reach below judges whether its logic is covered.
        rows = [row.getBBox() for row in block.getRows()]
        reach = REACH_UM * micron
        holes = []
        for column in range(min(key[0] for key in places), max(key[0] for key in places) + 1):
            for row in range(min(key[1] for key in places), max(key[1] for key in places) + 1):
                if (column, row) in places or (column + row) % 2 not in parities:
                    continue
                x, y = point((column, row))
                if not any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in rows):
                    continue
                near = [cell for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                        for cell in logic_buckets.get((int(x // reach) + dx, int(y // reach) + dy), ())
                        if math.dist(cell, (x, y)) <= reach]
                if near:
                    holes.append(f"spare_{column:02d}_{row:02d} at ({x / micron:.1f}, {y / micron:.1f}) um "
                                 f"with {len(near)} logic cells in reach")
        say(f"grid: {len(holes)} points in the placement rows with logic within {REACH_UM:.0f} um but no cluster"
            + (f", {'; '.join(holes[:12])}" if holes else "")
            + (f" and {len(holes) - 12} more" if len(holes) > 12 else ""))

    # Measure each logic cell's distance to the nearest spare
    size = REACH_UM * micron
    buckets = {}
    for inst in spares:
        x, y = centre(inst)
        buckets.setdefault((int(x // size), int(y // size)), []).append((x, y, roles[inst.getName()][0]))
    worst_of = {key: (0.0, None) for key in clusters}
    far = []
    for inst in logic:
        if not inst.isPlaced():
            continue
        distance, key = nearest_spare(buckets, size, centre(inst))
        distance /= micron
        if distance > worst_of[key][0]:
            worst_of[key] = (distance, inst.getName())
        if distance > REACH_UM:
            far.append((distance, inst.getName()))
    worst = max(worst_of.values(), key=lambda item: item[0])
    say(f"reach: {len(logic)} logic cells, the farthest {worst[1]} at {worst[0]:.1f} um from a spare cell")
    if far:
        far.sort(reverse=True)
        fail(f"{len(far)} logic cells lie farther than {REACH_UM:.0f} um from every spare cell, worst "
             f"{far[0][1]} at {far[0][0]:.1f} um")

    # Weigh the spare area against the logic
    spare_area = sum(area(inst) for inst in spares) / micron ** 2
    logic_area = sum(area(inst) for inst in logic) / micron ** 2
    share = spare_area / logic_area if logic_area else math.inf
    say(f"area: spares {spare_area:.1f} um2, logic {logic_area:.1f} um2, {100 * share:.2f}%")
    if not AREA_SHARE[0] <= share <= AREA_SHARE[1]:
        fail(f"spare area is {100 * share:.2f}% of the logic, outside {100 * AREA_SHARE[0]:.0f}% to "
             f"{100 * AREA_SHARE[1]:.0f}%")

    # Find the scan chains and each scan flop's clock and scan enable
    on_chain = {}
    chain_pins = set()
    if not chain_indexes(block):
        fail("the block has no e_scan_out port, so no scan chain is walked")
    for index in chain_indexes(block):
        try:
            flops, pins = walk_chain(block, index)
        except ChainError as error:
            fail(f"scan chain not walked: {error}")
            continue
        say(f"scan chain {index}: {len(flops)} scan flops from w_scan_in[{index}] to e_scan_out[{index}]")
        for inst in flops:
            on_chain[inst.getName()] = index
        chain_pins |= pins
    scan_enables = {clock: set() for clock in CLOCKS}
    depths = {clock: [] for clock in CLOCKS}
    for inst in block.getInsts():
        if inst.getName() in spare_names or inst.findITerm("SCD") is None or inst.findITerm("SCE") is None:
            continue
        root, _, cells = clock_root(inst.findITerm("CLK"))
        source = source_of(inst.findITerm("SCE"))
        if root in scan_enables and source is not None:
            scan_enables[root].add(source)
        if root in depths:
            depths[root].append(len(cells))
    for clock, sources in scan_enables.items():
        say(f"scan enable of {clock}: {', '.join(sorted(sources)) or 'none found'}")
    for clock, found in depths.items():
        if found:
            say(f"{clock}: {len(found)} logic scan flops, {min(found)} to {max(found)} cells from the port")

    # Check the ties of every cluster
    tie_nets = {}
    for inst in spares:
        key, role = roles[inst.getName()]
        if role not in TIES or inst.getMaster().getName() != TIES[role][0]:
            continue
        output = inst.findITerm(TIES[role][1])
        net = output.getNet()
        if net is None:
            continue
        tie_nets[net.getName()] = (key, role)
        outside = [iterm.getInst().getName() for iterm in net.getITerms()
                   if iterm != output and roles.get(iterm.getInst().getName(), (None,))[0] != key]
        if outside or list(net.getBTerms()):
            fail(f"{inst.getName()} also drives {', '.join(outside[:3]) or 'a port'} outside {label(key)}")

    def tied(iterm, key, wanted=None):
        """Whether a pin sits on a tie net of its own cluster, and of the wanted kind."""
        net = iterm.getNet()
        if net is None:
            return "open"
        found = tie_nets.get(net.getName())
        driver = single_driver(net)
        if found is None or found[0] != key or driver is None:
            what = f"{driver.getInst().getName()} ({driver.getInst().getMaster().getName()})" if driver else "no cell"
            return f"on {net.getName()}, driven by {what}"
        if wanted and found[1] != wanted:
            return f"on a {found[1]} net"
        return None

    # Check the inputs and outputs of every spare cell
    flops = []
    for inst in spares:
        key, role = roles[inst.getName()]
        master = inst.getMaster().getName()
        if role in TIES and master == TIES[role][0]:
            continue
        if FLOP.match(master):
            flops.append(inst)
            continue
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if iterm.isInputSignal():
                reason = tied(iterm, key, "tielo")
                if reason:
                    fail(f"{inst.getName()}/{pin} is not tied low in {label(key)}: {reason}")
            elif iterm.isOutputSignal() and not is_open(iterm):
                fail(f"{inst.getName()}/{pin} drives {iterm.getNet().getName()}, it must be open")

    # Check every spare flop
    domains, depth_of, astray = {}, {}, []
    for inst in flops:
        key, _ = roles[inst.getName()]
        name = inst.getName()
        for pin, wanted in (("D", "tielo"), ("RESET_B", "tiehi")):
            reason = tied(inst.findITerm(pin), key, wanted)
            if reason:
                fail(f"{name}/{pin} is not on a {wanted} net of {label(key)}: {reason}")
        root, path, cells = clock_root(inst.findITerm("CLK"))
        if root not in CLOCKS:
            fail(f"{name}/CLK is not reached from core_clk or axil_clk through buffers, inverters and clock "
                 f"gates: {path}")
        else:
            domains[name] = root
            source = source_of(inst.findITerm("SCE"))
            if source is None or source not in scan_enables[root]:
                fail(f"{name}/SCE comes from {source or 'no single driver'}, not from the scan enable of the "
                     f"other {root} scan flops")

            # Before the tree the flop hangs on the pin buffer, after it on a leaf at the depth of the logic
            on_pin_buffer = len(cells) == 1 and cells[0].getName().startswith(f"{root}_pin_buffer")
            if args.before_cts and not on_pin_buffer:
                astray.append(f"{name} ({path})")
            elif not args.before_cts and (on_pin_buffer or not depths[root]
                                          or not min(depths[root]) <= len(cells) <= max(depths[root])):
                astray.append(f"{name} at depth {len(cells)} ({path})")
            else:
                depth_of[name] = len(cells)
        if name not in on_chain:
            fail(f"{name} is on no scan chain")
        for pin in ("Q", "Q_N"):
            iterm = inst.findITerm(pin)
            if iterm is None or iterm.getNet() is None:
                continue
            # An antenna diode on the scan net is no load of logic
            loads = [other for other in iterm.getNet().getITerms()
                     if other != iterm and not other.getInst().getMaster().getName().startswith("sg13g2_antennanp")]
            stray = [f"{other.getInst().getName()}/{other.getMTerm().getName()}" for other in loads
                     if pin == "Q_N" or (other.getInst().getName(), other.getMTerm().getName()) not in chain_pins]
            ports = [bterm.getName() for bterm in iterm.getNet().getBTerms()
                     if pin == "Q_N" or not bterm.getName().startswith("e_scan_out")]
            if stray or ports:
                fail(f"{name}/{pin} feeds {', '.join((stray + ports)[:3])}, not only scan data")

    # Report the spare flops' clocks
    if args.before_cts and astray:
        fail(f"{len(astray)} spare flops are not on the net of their clock's pin buffer, {'; '.join(astray[:3])}")
    elif astray:
        spans = ", ".join(f"{clock} {min(found)} to {max(found)}" for clock, found in depths.items() if found)
        fail(f"{len(astray)} spare flops are no sink of their clock tree, since the logic scan flops lie "
             f"{spans or 'nowhere'} cells from the port, {'; '.join(astray[:3])}")
    elif flops:
        counts = ", ".join(f"{sum(1 for clock in domains.values() if clock == name)} on {name}" for name in CLOCKS)
        where = "the pin buffers' nets" if args.before_cts else \
            f"tree leaves {min(depth_of.values())} to {max(depth_of.values())} cells from the port"
        say(f"spare flops: {len(flops)}, {counts}, all on {where}")

    # Print the table of clusters
    say(f"{'cluster':12s} {'x um':>8s} {'y um':>8s} {'cells':>5s} {'area um2':>9s} {'clock':9s} "
        f"{'worst um':>8s}  mix")
    for key in sorted(clusters, key=lambda key: (key[1], key[0])):
        cells = clusters[key]
        counts = {}
        for inst in cells:
            short = inst.getMaster().getName().replace("sg13g2_", "")
            counts[short] = counts.get(short, 0) + 1
        mix = [name + (f"x{count}" if count > 1 else "") for name, count in sorted(counts.items())]
        clocks = sorted({domains.get(inst.getName(), "-") for inst in cells if FLOP.match(inst.getMaster().getName())})
        say(f"{label(key):12s} {places[key][0] / micron:8.1f} {places[key][1] / micron:8.1f} {len(cells):5d} "
            f"{sum(area(inst) for inst in cells) / micron ** 2:9.1f} {','.join(clocks) or '-':9s} "
            f"{worst_of[key][0]:8.1f}  {' '.join(mix)}")

    if args.before_cts:
        say("clock tree: not judged before CTS, so no spare flop is yet shown to be a sink of its clock tree")
    if failures:
        say(f"FAIL {len(failures)} problems")
        return 1
    if args.before_cts:
        say("no problem found in the placed database, clock tree not judged")
        return 0
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
