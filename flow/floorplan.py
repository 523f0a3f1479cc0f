#!/usr/bin/env python3
"""Crimper-SFC floorplan"""

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42
GRID = 0.005

UTILIZATION = 0.56
ASPECT = 2.0
HALO = 40.0
MARGIN_X = 24 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT

# Scan swaps a 49 um2 flop for a 64 um2 one, and the tree and repairs add
# about 18% on IHP, so the synthesized area is scaled up before sizing.
SCAN_AREA_PER_FLOP = 15.0
REPAIR_GROWTH = 1.18

# Rows for the cell port's pin buffers at the north end of the gap between the
# channel banks, where the two halos are narrowed to this width
PORT_HALO = 10.0
PORT_ROWS = 6

WEST_EAST_LAYER = "Metal3"
NORTH_SOUTH_LAYER = "Metal2"
WEST_EAST_PIN_SIZE = (1.0, 0.3)
NORTH_SOUTH_PIN_SIZE = (0.3, 1.0)

# Power grid
RAIL_PAIR_PITCH = 2 * ROW_HEIGHT
TOP_STRIPE_WIDTH = 4.0
TOP_STRIPE_PITCH = 10 * RAIL_PAIR_PITCH
MACRO_STRAP_WIDTH = 3.0
MACRO_STRAP_PITCH = 30.0


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 3)


def lef_macro(path):
    text = open(path).read()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    signal_y = []
    supply_pins = {}
    for pin, body in re.findall(r"PIN (\S+)\n(.*?)END \1", text, re.S):
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)]
        if "USE POWER" in body or "USE GROUND" in body:
            supply_pins[pin] = rects
        else:
            signal_y += [r[1] for r in rects] + [r[3] for r in rects]
    return {"name": name, "width": width, "height": height,
            "pin_edge": "south" if max(signal_y) < height / 2 else "north",
            "pin_band": max(signal_y), "supply": supply_pins}


def read_synth_area(report):
    text = open(report).read()
    area = float(re.findall(r"Chip area for (?:top )?module '\\?crimper_sfc':\s*([\d.]+)", text)[-1])
    return area


def spread(low, high, count, step):
    """Centres of count pins spread evenly over [low, high], on a track grid."""
    if count == 0:
        return []
    pitch = snap((high - low) / count, step)
    if pitch < step:
        raise SystemExit(f"floorplan: {count} pins do not fit in {high - low:.1f} um")
    start = snap(low + (high - low - pitch * (count - 1)) / 2, step, up=True)
    return [round(start + i * pitch, 3) for i in range(count)]


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    parser = argparse.ArgumentParser(description="Derive the Crimper-SFC outline, macro sites, pin offsets and grid")
    parser.add_argument("--cell-area", type=float, help="standard-cell area after scan and repair, um2")
    parser.add_argument("--synth-area", type=float, help="synthesized standard-cell area without macros, um2")
    parser.add_argument("--flops", type=int, default=0, help="flop count of the synthesized netlist")
    parser.add_argument("--bank-lef", default=os.path.join(kit, "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"))
    parser.add_argument("--history-lef", default=os.path.join(kit, "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"))
    parser.add_argument("--west-east-pins", type=int, required=True, help="twin pairs on the west and east edges")
    parser.add_argument("--north-pins", type=int, required=True)
    parser.add_argument("--carrier-pins", type=int, required=True)
    parser.add_argument("--tcl", help="write the floorplan as Tcl here")
    args = parser.parse_args()

    bank = lef_macro(args.bank_lef)
    history = lef_macro(args.history_lef)
    for macro in (bank, history):
        if macro["pin_edge"] != "south":
            raise SystemExit(f"floorplan: {macro['name']} has its pins on the {macro['pin_edge']} edge")

    # Size the standard cells
    if args.cell_area:
        cell_area = args.cell_area
        area_source = "given"
    elif args.synth_area:
        cell_area = (args.synth_area + SCAN_AREA_PER_FLOP * args.flops) * REPAIR_GROWTH
        area_source = f"synthesized {args.synth_area:.0f} um2 and {args.flops} flops"
    else:
        raise SystemExit("floorplan: give --cell-area or --synth-area")
    macro_area = 4 * bank["width"] * bank["height"] + history["width"] * history["height"]

    # Derive the outline
    core_area = (cell_area + macro_area) / UTILIZATION
    core_height = snap(math.sqrt(core_area / ASPECT), ROW_HEIGHT, up=True)
    die_height = round(core_height + 2 * MARGIN_Y, 3)
    die_width = round(ASPECT * die_height, 3)
    core_width = snap(die_width - 2 * MARGIN_X, SITE_WIDTH)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    band = (core[1] + bank["height"] + HALO, core[3] - bank["height"] - HALO)
    band_height = band[1] - band[0]
    if band_height < 100:
        raise SystemExit(f"floorplan: central band only {band_height:.1f} um high")

    # Place the macros
    x_west = core[0]
    x_column1 = snap(core[0] + bank["width"] + 2 * HALO, SITE_WIDTH, up=True)
    y_north = round(core[3] - bank["height"], 3)
    y_south = core[1]
    x_history = round(core[2] - history["width"], 3)
    macros = {
        "u_channel_bank0": (x_west, y_north, "R0"),
        "u_channel_bank1": (x_column1, y_north, "R0"),
        "u_symbol_bank0": (x_west, y_south, "MX"),
        "u_symbol_bank1": (x_column1, y_south, "MX"),
        "u_pilot_history": (x_history, y_south, "MX"),
    }
    west_part_end = x_column1 + bank["width"] + HALO
    history_halo_start = x_history - HALO
    if history_halo_start - west_part_end < 300:
        raise SystemExit("floorplan: no room for carrier_in between the banks and the pilot history")

    # Open the north end of the gap for the cell port's buffers
    # The rows stop one row below the core's top edge. A rail on that edge
    # would take a via from the TopMetal1 strap above the gap and lengthen the
    # strap's pin by 0.41 um against release 1.2's pin table.
    gap = (x_west + bank["width"], x_column1)
    port_left = core[0] + snap(gap[0] + PORT_HALO - core[0], SITE_WIDTH, up=True)
    port_right = core[0] + snap(gap[1] - PORT_HALO - core[0], SITE_WIDTH)
    port_top = core[3] - ROW_HEIGHT
    port_region = (round(port_left, 3), round(port_top - PORT_ROWS * ROW_HEIGHT, 3), round(port_right, 3), round(port_top, 3))

    # Place the pins
    west_east_y = spread(band[0] + 10, band[1] - 10, args.west_east_pins, TRACK_Y)
    north_x = spread(x_west + bank["width"], x_column1, args.north_pins, TRACK_X)
    clock_x = [snap(west_part_end + 20, TRACK_X), snap(west_part_end + 40, TRACK_X)]
    carrier_x = spread(west_part_end + 80, history_halo_start - 20, args.carrier_pins, TRACK_X)

    # Report
    print(f"standard cells     {cell_area / 1e6:8.3f} mm2 ({area_source})")
    print(f"macros             {macro_area / 1e6:8.3f} mm2")
    print(f"core               {core_width:8.2f} x {core_height:.2f} um, {core_width * core_height / 1e6:.3f} mm2")
    print(f"die                {die_width:8.2f} x {die_height:.2f} um")
    print(f"utilization        {100 * (cell_area + macro_area) / (core_width * core_height):8.1f} %")
    print(f"central band       {band_height:8.2f} um (core height less {core_height - band_height:.1f} um),"
          f" y {band[0]:.2f} to {band[1]:.2f}")
    for name, (x, y, orient) in macros.items():
        print(f"{name:18s} {x:8.2f} {y:8.2f} {orient}")
    pitch = west_east_y[1] - west_east_y[0] if len(west_east_y) > 1 else 0
    print(f"west and east      {len(west_east_y)} twins on {WEST_EAST_LAYER}, pitch {pitch:.2f} um,"
          f" y {west_east_y[0]:.2f} to {west_east_y[-1]:.2f}")
    print(f"north              {len(north_x)} pins, x {north_x[0]:.2f} to {north_x[-1]:.2f}")
    print(f"south carrier      {len(carrier_x)} pins, x {carrier_x[0]:.2f} to {carrier_x[-1]:.2f}")
    print(f"clocks             x {clock_x[0]:.2f} and {clock_x[1]:.2f}")
    print(f"cell port rows     x {port_region[0]:.2f} to {port_region[2]:.2f}, y {port_region[1]:.2f} to {port_region[3]:.2f}")
    print(f"TopMetal1 stripes  {TOP_STRIPE_WIDTH} um at {TOP_STRIPE_PITCH:.2f} um per net,"
          f" {int(core_width // TOP_STRIPE_PITCH)} pairs")

    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# Crimper-SFC floorplan, written by flow/floorplan.py\n")
            out.write(f"set ::floorplan(die) {{0 0 {die_width} {die_height}}}\n")
            out.write(f"set ::floorplan(core) {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
            out.write(f"set ::floorplan(band) {{{band[0]:.3f} {band[1]:.3f}}}\n")
            out.write(f"set ::floorplan(halo) {HALO}\n")
            out.write(f"set ::floorplan(bank_width) {bank['width']}\n")
            out.write(f"set ::floorplan(macros) {{\n")
            for name, (x, y, orient) in macros.items():
                out.write(f"  {name} {{{x:.3f} {y:.3f} {orient}}}\n")
            out.write("}\n")
            out.write(f"set ::floorplan(west_east_layer) {WEST_EAST_LAYER}\n")
            out.write(f"set ::floorplan(north_south_layer) {NORTH_SOUTH_LAYER}\n")
            out.write(f"set ::floorplan(west_east_pin_size) {{{WEST_EAST_PIN_SIZE[0]} {WEST_EAST_PIN_SIZE[1]}}}\n")
            out.write(f"set ::floorplan(north_south_pin_size) {{{NORTH_SOUTH_PIN_SIZE[0]} {NORTH_SOUTH_PIN_SIZE[1]}}}\n")
            out.write(f"set ::floorplan(west_east_y) {{{' '.join(map(str, west_east_y))}}}\n")
            out.write(f"set ::floorplan(north_x) {{{' '.join(map(str, north_x))}}}\n")
            out.write(f"set ::floorplan(carrier_x) {{{' '.join(map(str, carrier_x))}}}\n")
            out.write(f"set ::floorplan(clock_x) {{{' '.join(map(str, clock_x))}}}\n")
            out.write(f"set ::floorplan(port_region) {{{' '.join(f'{v:.3f}' for v in port_region)}}}\n")
            out.write(f"set ::floorplan(top_stripe) {{{TOP_STRIPE_WIDTH} {TOP_STRIPE_PITCH:.2f}}}\n")
            out.write(f"set ::floorplan(macro_strap) {{{MACRO_STRAP_WIDTH} {MACRO_STRAP_PITCH:.2f}}}\n")
        print(f"wrote {args.tcl}")


if __name__ == "__main__":
    sys.exit(main())
