#!/usr/bin/env python3
# Testbench vector generator

import argparse
import dataclasses
import math
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

import numpy as np  # noqa: E402

from model.config import SymbolConfig  # noqa: E402
from model.receiver import Receiver  # noqa: E402
from model.transmitter import Channel, Symbol, build_stream  # noqa: E402

P2_SHORT = 8
KIND_NAMES = {0: "P2", 1: "data", 2: "FCS"}


def frame(config, kinds, start_phase=0.0, ramp=0.0, p2_length=P2_SHORT, lengths=None):
    # Symbols l = 0 .. len(kinds)-1 of one frame, kinds given as a string (p = P2, d = data, f = FCS)
    names = {"p": "p2", "d": "data", "f": "fcs"}
    symbols = []
    for l, code in enumerate(kinds):
        symbol = Symbol(l=l, kind=names[code], config=config, frame_start=(l == 0),
                        phase=start_phase + ramp * l)
        if code == "p":
            symbol.length = p2_length
        if lengths and l in lengths:
            symbol.length = lengths[l]
        symbols.append(symbol)
    return symbols


def two_frames(config, ramp=math.radians(1.0), step=None):
    # Frame of L_F = 5 closed by an FCS, then the next frame's P2 symbols and first data symbol
    first = frame(config, "ppddf", ramp=ramp)
    second = frame(config, "ppd", start_phase=5 * ramp, ramp=ramp)
    if step is not None:
        for symbol in first[step[0]:] + second:
            symbol.phase += step[1]
    return first + second


def case_workload():
    config = SymbolConfig(frame_symbols=64, dd_enable=1, constellation=3, extended=1, pattern=3)
    symbols = frame(config, "ppdddd", ramp=math.radians(0.5), p2_length=None)
    return symbols, Channel(noise=0.7), ()


def case_pattern(pattern, extended, constellation, dd_enable=1, rotated=0):
    def build():
        config = SymbolConfig(frame_symbols=5, fcs_enable=1, dd_enable=dd_enable, rotated=rotated,
                              constellation=constellation, extended=extended, pattern=pattern)
        return two_frames(config), Channel(noise=0.7), ()
    return build


def case_ramp():
    config = SymbolConfig(frame_symbols=5, fcs_enable=1, dd_enable=1, constellation=0, pattern=0)
    return two_frames(config, ramp=math.radians(12.0)), Channel(noise=0.5), ()


def case_step():
    config = SymbolConfig(frame_symbols=5, fcs_enable=1, dd_enable=1, constellation=1, pattern=2)
    # Step past 90 degrees, so that the derotation from l = 3 on starts in the left half-plane
    return two_frames(config, ramp=0.0, step=(3, math.radians(-130.0))), Channel(noise=0.5), ()


def case_bursts():
    config = SymbolConfig(frame_symbols=5, fcs_enable=1, dd_enable=1, constellation=3, extended=1, pattern=1)
    symbols = two_frames(config)
    rng = np.random.default_rng(7)
    for symbol in symbols:
        length = 6913 if symbol.length is None else symbol.length
        gaps = rng.integers(0, length, size=max(1, length // 150))
        symbol.idle = {int(k): int(rng.integers(1, 256)) for k in gaps}
        symbol.idle[0] = int(rng.integers(0, 256))

    # Stray beats and a symbol before the first frame start are ignored
    stray = Symbol(l=0, kind="p2", config=config, length=20)
    lead_in = [(0x123456, 0, 3), (0x654321, 0, 0), (0x0FF0FF, 0, 17)]
    return [stray] + symbols, Channel(noise=0.7), lead_in


def case_config_change():
    # Constellation alone for l = 3, then constellation and carrier mode for l = 4
    base = SymbolConfig(frame_symbols=64, dd_enable=1, constellation=1, extended=0, pattern=0)
    richer = SymbolConfig(frame_symbols=64, dd_enable=1, constellation=2, extended=0, pattern=0)
    extended = SymbolConfig(frame_symbols=64, dd_enable=1, constellation=3, extended=1, pattern=0)
    symbols = frame(base, "ppddd", ramp=math.radians(1.0))
    symbols[3].config = richer
    symbols[3].write_lead = 2500
    symbols[4].config = extended
    symbols[4].write_lead = 4100
    return symbols, Channel(noise=0.5), ()


def case_pattern_change():
    before = SymbolConfig(frame_symbols=64, dd_enable=1, constellation=2, pattern=1)
    after = SymbolConfig(frame_symbols=64, dd_enable=1, constellation=2, pattern=3)
    symbols = frame(before, "ppddd", ramp=math.radians(2.0))
    for symbol in symbols[3:]:
        symbol.config = after
    symbols[3].write_lead = 1200
    return symbols, Channel(noise=0.5), ()


def case_weak_signal():
    # Scale the channel down 128 times, so that the continual-pilot sums stay far below 2^15 and the
    # CORDIC input is shifted up before vectoring
    config = SymbolConfig(frame_symbols=64, dd_enable=1, constellation=2, pattern=1)
    symbols = frame(config, "ppddd", ramp=math.radians(3.0))
    usual = Channel()
    weak = Channel(gains_tx1=tuple(gain / 128 for gain in usual.gains_tx1),
                   gains_tx2=tuple(gain / 128 for gain in usual.gains_tx2))
    return symbols, weak, ()


def case_small_grid():
    # Scale the channel down 10 times, so that the 256-QAM grid step is one to a few LSB and the outer
    # decisions are taken on cells of a few tens of LSB
    config = SymbolConfig(frame_symbols=64, dd_enable=1, constellation=3, pattern=0)
    symbols = frame(config, "ppddddd", ramp=math.radians(3.0))
    usual = Channel()
    small = Channel(gains_tx1=tuple(gain / 10 for gain in usual.gains_tx1),
                    gains_tx2=tuple(gain / 10 for gain in usual.gains_tx2), noise=0.5)
    return symbols, small, ()


def case_short_long():
    # The second short symbol ends with bit 11 of its last k clear, over positions that l = 3 filled
    config = SymbolConfig(frame_symbols=64, dd_enable=1, constellation=0, pattern=2)
    symbols = frame(config, "ppddddd", ramp=math.radians(1.0), lengths={2: 2301, 3: 6817 + 40, 5: 4501})
    return symbols, Channel(noise=0.5), ()


def faded_channel():
    # Notches across the band, so that the weights spread over two decades
    return Channel(delays=(0.0, 9.0, 31.0), gains_tx1=(0.09, 0.085 - 0.02j, 0.03j),
                   gains_tx2=(-0.05 + 0.07j, 0.08, -0.04), noise=1.5)


def case_dd_threshold():
    # L_F = 5 without an FCS, so l = 4 and the symbols counted past it are data symbols
    config = SymbolConfig(dd_min_weight=0x1800, frame_symbols=5, dd_enable=1, constellation=2, pattern=2)
    symbols = frame(config, "ppddddd", ramp=math.radians(3.0))
    return symbols, faded_channel(), ()


def case_dd_threshold_max():
    # A third of the weights saturate at 0xFFFF, and only those cells are sliced
    config = SymbolConfig(dd_min_weight=0xFFFF, frame_symbols=64, dd_enable=1, constellation=0, pattern=0)
    strong = Channel(delays=(0.0, 11.0), gains_tx1=(0.30, 0.22 - 0.05j), gains_tx2=(-0.15 + 0.2j, 0.18), noise=1.0)
    symbols = frame(config, "ppdddd", ramp=math.radians(3.0))
    return symbols, strong, ()


def case_dd_threshold_write():
    # DDWEIGHT written during the pass of l = 2, for l = 4, and again with the start beat of l = 6
    first = SymbolConfig(dd_min_weight=0x1000, frame_symbols=64, dd_enable=1, constellation=2, pattern=2)
    symbols = frame(first, "ppddddddd", ramp=math.radians(3.0))
    for symbol in symbols[4:]:
        symbol.config = dataclasses.replace(first, dd_min_weight=0x1800)
    symbols[4].write_lead = 3800
    for symbol in symbols[6:]:
        symbol.config = dataclasses.replace(first, dd_min_weight=0x2400)
    return symbols, faded_channel(), ()


def case_short_clear():
    # l = 2 cut after carrier 1218, and l = 3 changes the pattern, so its held start beat starts a clear
    before = SymbolConfig(frame_symbols=8, dd_enable=1, constellation=1, pattern=1)
    after = dataclasses.replace(before, pattern=0)
    symbols = frame(before, "ppddd", ramp=math.radians(3.0), lengths={2: 1219})
    for symbol in symbols[3:]:
        symbol.config = after
    return symbols, Channel(noise=0.5), ()


def case_double_clear():
    # l = 4 is carriers 0 to 2, l = 5 is carrier 0 alone in PP4, and l = 6 returns to PP2, so the start
    # beats of l = 5 and l = 6 each start a clear while the one before them is still held
    config = SymbolConfig(frame_symbols=30, dd_enable=1, constellation=1, pattern=0)
    symbols = frame(config, "ppddddddd", ramp=math.radians(3.0), lengths={4: 3, 5: 1})
    symbols[5].config = dataclasses.replace(config, pattern=2)
    return symbols, Channel(noise=0.5), ()


def case_chained_clear():
    # l = 2 is short and l = 3 is carrier 0 alone, so the start beat of l = 4 is taken in the cycle in which
    # the held start beat of l = 3 is taken in, and l = 4 changes the pattern
    config = SymbolConfig(dd_enable=1, constellation=1, pattern=0)
    symbols = frame(config, "ppdddd", ramp=math.radians(3.0), lengths={2: 1219, 3: 1})
    for symbol in symbols[4:]:
        symbol.config = dataclasses.replace(config, pattern=2)
    return symbols, Channel(noise=0.5), ()


TWO_FRAMES = "a frame of L_F = 5 closed by an FCS, then the next frame up to its first data symbol"

CASES = {
    "workload": (case_workload, "PP5 extended, 256-QAM, DD on, two full P2 symbols and four data symbols "
                 "at full rate"),
    "pp2_normal_ramp": (case_ramp, f"PP2 normal, QPSK, {TWO_FRAMES}, constant phase ramp of 12 degrees a symbol"),
    "pp2_extended": (case_pattern(0, 1, 1), f"PP2 extended, 16-QAM, {TWO_FRAMES}"),
    "pp3_normal": (case_pattern(1, 0, 2), f"PP3 normal, 64-QAM, {TWO_FRAMES}"),
    "pp3_extended_bursts": (case_bursts, f"PP3 extended, 256-QAM, {TWO_FRAMES}, input in bursts with idle "
                            "cycles, stray beats and a symbol ahead of the first frame start"),
    "pp4_normal_step": (case_step, f"PP4 normal, 16-QAM, {TWO_FRAMES}, phase step of -130 degrees at l = 3"),
    "pp4_extended": (case_pattern(2, 1, 0, rotated=1), f"PP4 extended, rotated QPSK, {TWO_FRAMES}"),
    "pp5_normal": (case_pattern(3, 0, 2, dd_enable=0), f"PP5 normal, 64-QAM, DD off, {TWO_FRAMES}"),
    "pp5_extended": (case_pattern(3, 1, 3), f"PP5 extended, 256-QAM, {TWO_FRAMES}"),
    "config_change": (case_config_change, "PP2, CONFIG written during l = 2 (16- to 64-QAM) and during l = 3 "
                      "(256-QAM, extended carriers)"),
    "pattern_change": (case_pattern_change, "PP3 changed to PP5 by a CONFIG write during l = 2"),
    "weak_signal": (case_weak_signal, "PP3 normal, 64-QAM, channel gains at 1/128 of the other cases, so the "
                    "continual-pilot correlation sums stay below 2^15"),
    "small_grid": (case_small_grid, "PP2 normal, 256-QAM, channel gains at 1/10 of the other cases, so the "
                   "slicer's grid step is one to a few LSB"),
    "short_long": (case_short_long, "PP4 normal, QPSK, a short symbol of 2,301 carriers at l = 2, a long "
                   "symbol with 40 extra carriers at l = 3 and a short symbol of 4,501 carriers at l = 5"),
    "dd_threshold": (case_dd_threshold, "PP4 normal, 64-QAM, faded channel, DDWEIGHT 0x1800, which skips 44% of "
                     "the cells, over five data symbols of a frame of L_F = 5 without an FCS"),
    "dd_threshold_max": (case_dd_threshold_max, "PP2 normal, QPSK, strong channel, DDWEIGHT 0xFFFF, which slices "
                         "only the cells whose weight saturates"),
    "dd_threshold_write": (case_dd_threshold_write, "PP4 normal, 64-QAM, faded channel, DDWEIGHT 0x1000, written "
                           "to 0x1800 during the pass of l = 2 and to 0x2400 with the start beat of l = 6, with "
                           "expected_old.hex and symbols_old.txt for the run in which l = 6 keeps 0x1800"),
    "short_clear": (case_short_clear, "PP3, 16-QAM, l = 2 cut after carrier 1218, then PP2 from l = 3, whose "
                    "held start beat starts a history clear"),
    "double_clear": (case_double_clear, "PP2, 16-QAM, l = 4 of carriers 0 to 2, l = 5 of carrier 0 alone in PP4, "
                     "then PP2 again from l = 6, so two history clears follow each other"),
    "chained_clear": (case_chained_clear, "PP2, 16-QAM, l = 2 of 1,219 carriers, l = 3 of carrier 0 alone, then "
                      "PP4 from l = 4, whose start beat is taken while that of l = 3 is taken in"),
}

# Cases whose writes at a start beat (other than the first) race that beat in the testbench
RACED = {"dd_threshold_write"}


def write_expected(path, cells):
    with open(path, "w") as stream:
        for data, first, last in cells:
            stream.write(f"{first << 41 | last << 40 | data:011x}\n")
        stream.write("f" * 11 + "\n")


def write_symbols(path, receiver):
    with open(path, "w") as stream:
        stream.write("l type pattern extended pairs last_k cleared phi theta_cp theta_dd\n")
        for symbol in receiver.symbols:
            stream.write(f"{symbol.index} {KIND_NAMES[symbol.kind]} {symbol.config.pattern} "
                         f"{symbol.config.extended} {symbol.pairs} {symbol.last_k} {int(symbol.cleared)} "
                         f"{symbol.phi:04x} {symbol.theta_cp:04x} {symbol.theta_dd:04x}\n")


def write_case(directory, beats, writes, cells, receiver, old=None):
    directory.mkdir(parents=True, exist_ok=True)

    # Write stimulus, expected cells, register writes and counts
    with open(directory / "stimulus.hex", "w") as stream:
        for data, user, idle in beats:
            assert 0 <= idle < 256
            stream.write(f"{idle << 28 | user << 24 | data:09x}\n")
        stream.write("f" * 9 + "\n")
    write_expected(directory / "expected.hex", cells)
    with open(directory / "csr.hex", "w") as stream:
        for index, address, data in writes:
            stream.write(f"{index << 44 | address << 32 | data:019x}\n")
        stream.write("f" * 19 + "\n")
    with open(directory / "counts.hex", "w") as stream:
        for count in (len(beats), len(cells), len(writes)):
            stream.write(f"{count:08x}\n")

    # Write the per-symbol phase record
    write_symbols(directory / "symbols.txt", receiver)

    # Write the run in which a raced start beat took the old register value
    if old is not None:
        write_expected(directory / "expected_old.hex", old[0])
        write_symbols(directory / "symbols_old.txt", old[1])


def pack12(*values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * position)
    return word


def write_dump(directory, receiver):
    directory.mkdir(parents=True, exist_ok=True)

    # Write each combined symbol's bank words and history image
    for number, symbol in enumerate(receiver.symbols):
        with open(directory / f"symbol_{number}.hex", "w") as stream:
            for r0_i, r0_q, r1_i, r1_q, k_a in symbol.symbol_words:
                stream.write(f"{pack12(r0_i, r0_q, r1_i, r1_q) | k_a << 48:016x}\n")
        with open(directory / f"channel_{number}.hex", "w") as stream:
            for h1_i, h1_q, h2_i, h2_q, power in symbol.channel_words:
                stream.write(f"{pack12(h1_i, h1_q, h2_i, h2_q) | power << 48:016x}\n")
        with open(directory / f"history_{number}.hex", "w") as stream:
            for word in symbol.history:
                stream.write(f"{word:016x}\n")


def generate(name, multipliers=12, keep_history=False):
    build, _ = CASES[name]
    symbols, channel, lead_in = build()
    seed = sum(name.encode())
    beats, writes = build_stream(symbols, channel, seed, lead_in)
    receiver = Receiver(multipliers=multipliers, keep_history=keep_history)
    cells = receiver.run([(data, user) for data, user, _ in beats], writes)
    return symbols, beats, writes, cells, receiver


def late_writes(beats, writes):
    # Move each write listed at a start beat, other than the first beat, to the beat after it
    starts = {n for n, (_, user, _) in enumerate(beats) if user & 1 and n > 0}
    return [(index + 1 if index in starts else index, address, data) for index, address, data in writes]


def generate_old(name, multipliers=12):
    # Run the case again with each raced write one beat late, as if its start beat took the old value
    _, beats, writes, _, _ = generate(name, multipliers)
    receiver = Receiver(multipliers=multipliers)
    cells = receiver.run([(data, user) for data, user, _ in beats], late_writes(beats, writes))
    return cells, receiver


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors into tests/cases.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--multipliers", type=int, default=12, choices=(6, 12))
    parser.add_argument("--dump", help="also write bank words and history images per symbol under this folder")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    names = args.cases or list(CASES)

    total_beats = 0
    total_cells = 0
    for name in names:
        _, beats, writes, cells, receiver = generate(name, args.multipliers, keep_history=bool(args.dump))
        old = generate_old(name, args.multipliers) if name in RACED else None
        write_case(out / name, beats, writes, cells, receiver, old)
        if args.dump:
            write_dump(pathlib.Path(args.dump) / name, receiver)
        total_beats += len(beats)
        total_cells += len(cells)
        print(f"gen_cases: {name}: {len(beats)} beats, {len(cells)} cells, {len(writes)} writes, "
              f"{len(receiver.symbols)} combined symbols")
    print(f"gen_cases: total {total_beats} beats, {total_cells} cells")

    # Write the folder note, which lists every case however few were written
    if not args.dump:
        with open(out / "README.txt", "w") as stream:
            stream.write("Testbench vectors, generated by model/gen_cases.py from the reference model.\n"
                         "Do not edit them by hand. Run python3 model/gen_cases.py to write them again.\n"
                         "Apart from the workload, P2 symbols are cut to 8 carriers, which the block ignores\n"
                         "but counts as short symbols.\n\n")
            for name in CASES:
                stream.write(f"{name}: {CASES[name][1]}.\n")


if __name__ == "__main__":
    main()
