# Reference model checks

import filecmp
import math
import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import gen_cases, gen_roms, run_model  # noqa: E402
from model.config import ADDR_DDWEIGHT, SymbolConfig  # noqa: E402
from model.fixed import ATAN, normalise, rnd, rotate, sat, satu, signed, vector_angle  # noqa: E402
from model.receiver import LEVELS, SLICER_GAIN, SYM_FCS, Receiver, decision, interpolation_weight  # noqa: E402
from model.tables import (DATA_CELLS, DX, DY, FCS_CELLS, K_EXT, K_MAX, PN, PRBS,  # noqa: E402
                          continual_pilots, prbs_bit)
from model.transmitter import Channel, build_stream  # noqa: E402

MODES = [(pattern, extended) for pattern in range(4) for extended in (0, 1)]
FLAT = Channel(delays=(0.0,), gains_tx1=(0.15 + 0.05j,), gains_tx2=(-0.08 + 0.12j,), noise=0.0)


def run(symbols, channel=FLAT, seed=3, multipliers=12):
    beats, writes = build_stream(symbols, channel, seed)
    receiver = Receiver(multipliers=multipliers)
    cells = receiver.run([(data, user) for data, user, _ in beats], writes)
    return receiver, cells, beats, writes


def split(cells, receiver):
    # Cut the output into symbols, as complex cells and weights
    position = 0
    result = []
    for symbol in receiver.symbols:
        part = cells[position:position + symbol.cells]
        position += symbol.cells
        values = np.array([signed(c[0], 12) + 1j * signed(c[0] >> 12, 12) for c in part])
        weights = np.array([c[0] >> 24 for c in part])
        result.append((symbol, values, weights))
    assert position == len(cells)
    return result


def residual_degrees(values, weights, sent):
    reference = weights / 32 * sent[:len(values)]
    return math.degrees(np.angle(np.sum(values * np.conj(reference))))


# Arithmetic helpers
def test_rounding_ties_away_from_zero():
    assert [rnd(v, 1) for v in (3, 1, -1, -3, 2, -2)] == [2, 1, -1, -2, 1, -1]
    assert rnd(6, 2) == 2 and rnd(-6, 2) == -2 and rnd(5, 2) == 1 and rnd(-5, 2) == -1
    assert sat(40000, 16) == 32767 and sat(-40000, 16) == -32768 and sat(5, 16) == 5
    assert satu(-3, 16) == 0 and satu(70000, 16) == 65535
    assert signed(0xFFF, 12) == -1 and signed(0x7FF, 12) == 2047


def test_cordic_accuracy():
    assert ATAN[:4] == [8192, 4836, 2555, 1297]
    for angle in range(0, 65536, 997):
        cos, sin = rotate(angle)
        assert abs(math.hypot(cos, sin) - 16384) < 12
        error = (vector_angle(cos, sin) - angle + 0x8000) % 0x10000 - 0x8000
        assert abs(error) <= 8
    assert vector_angle(0, 0) == 0
    assert abs(vector_angle(-100000, 0) - 0x8000) <= 8


def test_slicer_decisions():
    assert [decision(v, 10, 16) for v in (0, 9, 10, -1, -10, -11, 500, -500)] == [1, 1, 3, -1, -1, -3, 15, -15]
    assert [decision(v, 7, 2) for v in (-100, -1, 0, 100)] == [-1, -1, 1, 1]


def test_interpolation_weights_exact():
    for dx in (6, 12):
        for d in range(2 * dx + 1):
            assert interpolation_weight(d, dx) == math.floor(d * 1024 / (2 * dx) + 0.5)


# Standard's tables
def test_prbs_and_pn():
    assert PRBS[:14] == [1] * 11 + [0, 0, 0]
    assert all(PRBS[n] == PRBS[n - 11] ^ PRBS[n - 9] for n in range(11, 200))
    assert prbs_bit(0, False) == PRBS[48] and prbs_bit(0, True) == PRBS[0]
    assert len(PN) == 512 and PN[:8] == [0, 1, 0, 0, 1, 1, 0, 1]


@pytest.mark.parametrize("pattern,extended", MODES)
def test_cell_counts_match_standard(pattern, extended):
    print(f"cell counts: pattern {pattern} extended {extended}")
    config = SymbolConfig(frame_symbols=4 + DY[pattern], fcs_enable=1, constellation=1,
                          extended=extended, pattern=pattern)
    receiver, cells, _, _ = run(gen_cases.frame(config, "pp" + "d" * DY[pattern] + "f"))
    for symbol in receiver.symbols:
        expected = FCS_CELLS if symbol.kind == SYM_FCS else DATA_CELLS
        assert symbol.cells == expected[(pattern, bool(extended))]
    assert len(cells) == sum(symbol.cells for symbol in receiver.symbols)


def test_continual_pilots_clear_of_edges():
    for pattern, extended in MODES:
        carriers = continual_pilots(pattern, bool(extended))
        assert carriers == sorted(set(carriers))
        assert 0 < carriers[0] and carriers[-1] < K_MAX[bool(extended)]
        assert len(carriers) <= 64


def test_pilot_queue_never_fills():
    # Carrier k leaves the input queue in cycle k at the latest rate, its pilot is taken in k + 1 and
    # reaches the head of the four-entry queue three cycles later. Every pilot is given three port cycles.
    worst = 0
    for pattern, extended in MODES:
        kmax = K_MAX[bool(extended)]
        grid = set(continual_pilots(pattern, bool(extended))) | {0, kmax}
        for l in range(DY[pattern]):
            for closing in (False, True):
                spacing = DX[pattern] if closing else DX[pattern] * DY[pattern]
                offset = 0 if closing or not extended else K_EXT
                first = 0 if closing else DX[pattern] * l
                pilots = sorted(grid | {k for k in range(kmax + 1) if (k - offset) % spacing == first})
                taken = [k + 1 for k in pilots]
                popped = []
                free = 0
                for accept in taken:
                    start = max(accept + 3, free)
                    free = start + 3
                    popped.append(start + 2)
                held = max(sum(1 for a, p in zip(taken, popped) if a <= cycle <= p) for cycle in taken)
                worst = max(worst, held)
    print(f"pilot queue: at most {worst} of 4 entries")
    assert worst < 4


def test_generated_roms_are_current():
    assert (ROOT / "rtl" / "continual_pilot_rom.sv").read_text() == gen_roms.continual_pilot_rom()
    assert (ROOT / "rtl" / "pn_rom.sv").read_text() == gen_roms.pn_rom()


# Combining
@pytest.mark.parametrize("pattern,extended", MODES)
def test_noiseless_cells_equal_weighted_symbols(pattern, extended):
    print(f"noiseless: pattern {pattern} extended {extended}")
    config = SymbolConfig(dd_enable=1, constellation=3, extended=extended, pattern=pattern)
    symbols = gen_cases.frame(config, "pp" + "d" * (DY[pattern] + 1))
    receiver, cells, _, _ = run(symbols)
    filled = split(cells, receiver)[DY[pattern]:]
    assert filled
    for symbol, values, weights in filled:
        sent = symbols[symbol.index].cells
        error = np.abs(values - weights / 32 * sent[:len(values)])
        print(f"  l {symbol.index}: worst error {error.max():.2f} LSB")
        assert error.max() <= 3.0


@pytest.mark.parametrize("pattern", range(4))
def test_phase_ramp_leaves_no_residual_rotation(pattern):
    config = SymbolConfig(frame_symbols=5, fcs_enable=1, dd_enable=1, constellation=2, pattern=pattern)
    symbols = gen_cases.two_frames(config, ramp=math.radians(12.0))
    combined = [s for s in symbols if s.kind != "p2"]
    receiver, cells, _, _ = run(symbols)
    for count, (symbol, values, weights) in enumerate(split(cells, receiver)):
        residual = residual_degrees(values, weights, combined[count].cells)
        print(f"ramp: pattern {pattern} l {symbol.index} theta_cp {symbol.theta_cp:#06x} residual {residual:.3f}")
        if count >= DY[pattern]:
            assert abs(residual) < 0.5
        if count:
            expected = 0x199A if symbol.index == 2 else 0x0889
            assert abs(symbol.theta_cp - expected) <= 16


def test_phase_step_leaves_no_residual_rotation():
    config = SymbolConfig(frame_symbols=5, fcs_enable=1, dd_enable=1, constellation=1, pattern=2)
    symbols = gen_cases.two_frames(config, ramp=0.0, step=(3, math.radians(40.0)))
    combined = [s for s in symbols if s.kind != "p2"]
    receiver, cells, _, _ = run(symbols)
    for count, (symbol, values, weights) in enumerate(split(cells, receiver)):
        residual = residual_degrees(values, weights, combined[count].cells)
        print(f"step: l {symbol.index} theta_cp {symbol.theta_cp:#06x} residual {residual:.3f}")
        if count >= 1:
            assert abs(residual) < 0.5
    assert abs(receiver.symbols[1].theta_cp - 0x1C72) <= 16


def test_step_case_rotates_in_the_left_half_plane():
    _, _, _, _, receiver = gen_cases.generate("pp4_normal_step")
    phases = [symbol.phi for symbol in receiver.symbols]
    print("pp4_normal_step: phi " + " ".join(f"{phi:#06x}" for phi in phases))
    assert phases[0] == 0
    assert all(0x8000 <= phi < 0xC000 for phi in phases[1:])


def test_small_grid_reaches_the_outer_decisions():
    _, _, _, cells, receiver = gen_cases.generate("small_grid")
    gain = SLICER_GAIN[3]
    steps = []
    outer = 0
    for symbol, values, weights in split(cells, receiver):
        for value, w in zip(values, weights):
            step = (int(w) * gain + (1 << 15)) >> 16
            if step == 0:
                continue
            steps.append(step)
            if abs(decision(int(value.imag), step, LEVELS[3])) >= 9:
                outer += 1
    print(f"small_grid: median grid step {int(np.median(steps))} LSB, {outer} outer decisions on Q")
    assert 1 <= np.median(steps) <= 4
    assert outer > 1000
    assert any(symbol.theta_dd for symbol in receiver.symbols)


@pytest.mark.parametrize("pattern,extended", MODES)
def test_band_edges(pattern, extended):
    config = SymbolConfig(dd_enable=1, constellation=1, extended=extended, pattern=pattern)
    symbols = gen_cases.frame(config, "pp" + "d" * (DY[pattern] + 1))
    receiver, _, _, _ = run(symbols)
    dx = DX[pattern]
    kmax = K_MAX[bool(extended)]
    points = kmax // dx // 2

    # Use flat H points so the edge pairs show which point they take
    h1 = [(4 * m, -4 * m) for m in range(points)]
    h2 = [(8 * m, 4 * m) for m in range(points)]
    first = receiver.channel_word(1, dx, h1, h2)
    assert first[:4] == (0, 0, 0, 0)
    last_location = 2 * (points - 1) * dx + dx // 2
    for k in (last_location, last_location + 1, kmax - 1):
        word = receiver.channel_word(k, dx, h1, h2)
        assert word[:4] == (points - 1, -(points - 1), 2 * (points - 1), points - 1)

    # The last grid position has no partner and never reaches a cell
    assert kmax // dx == 2 * points
    last = receiver.symbols[-1]
    assert last.last_k == kmax
    reference = last.channel_words
    receiver.grid[kmax // dx] = (12345, -12345)
    h1, h2 = _points(receiver, points)
    assert reference == [receiver.channel_word(k, dx, h1, h2) for k in _pair_carriers(last, receiver, dx)]


def _points(receiver, points):
    h1 = []
    h2 = []
    for m in range(points):
        a = receiver.grid[2 * m]
        b = receiver.grid[2 * m + 1]
        h1.append((sat(rnd(a[0] + b[0], 1), 16), sat(rnd(a[1] + b[1], 1), 16)))
        h2.append((sat(rnd(a[0] - b[0], 1), 16), sat(rnd(a[1] - b[1], 1), 16)))
    return h1, h2


def _pair_carriers(symbol, receiver, dx):
    # Recover k_a of every pair from the symbol's own data carriers
    config = symbol.config
    cps = set(continual_pilots(config.pattern, bool(config.extended)))
    dy = DY[config.pattern]
    kmax = config.kmax
    data = [k for k in range(kmax + 1) if not (k % (dx * dy) == dx * (symbol.index % dy)
                                               or k in (0, kmax) or k in cps)]
    return data[0:2 * symbol.pairs:2]


def test_multipliers_six_and_twelve_give_identical_cells():
    for name in ("pp4_normal_step", "short_long"):
        print(f"multipliers: {name}")
        _, _, _, cells_12, _ = gen_cases.generate(name, multipliers=12)
        _, _, _, cells_6, _ = gen_cases.generate(name, multipliers=6)
        assert cells_6 == cells_12


# Stream handling
def test_output_stream_markers():
    _, _, _, cells, receiver = gen_cases.generate("config_change")
    position = 0
    for symbol in receiver.symbols:
        part = cells[position:position + symbol.cells]
        position += symbol.cells
        assert [c[1] for c in part] == [1] + [0] * (len(part) - 1)
        assert [c[2] for c in part] == [0] * (len(part) - 1) + [1]
        assert symbol.cells == 2 * symbol.pairs


def test_config_snapshot_per_symbol():
    _, _, writes, _, receiver = gen_cases.generate("config_change")
    constellations = [s.config.constellation for s in receiver.symbols]
    modes = [s.config.extended for s in receiver.symbols]
    assert constellations == [1, 2, 3] and modes == [0, 0, 1]
    assert [s.cleared for s in receiver.symbols] == [False, False, True]
    assert len(writes) == 4


def test_pattern_change_clears_history():
    _, _, _, _, receiver = gen_cases.generate("pattern_change")
    changed = receiver.symbols[1]
    assert changed.cleared and changed.config.pattern == 3
    assert changed.phi == 0 and changed.theta_cp == 0
    assert receiver.symbols[2].theta_cp != 0


def test_short_and_long_symbols():
    symbols, beats, writes, cells, receiver = gen_cases.generate("short_long")
    short = receiver.symbols[0]
    assert short.last_k == 2300 and receiver.events & 3 == 3
    assert receiver.symbols[3].last_k == 4500 and not receiver.symbols[3].last_k & 0x800
    data_carriers = len(_pair_carriers_all(short))
    assert short.pairs == data_carriers // 2

    # Drop the long symbol's extra carriers and expect the same cells
    start = [n for n, (_, user, _) in enumerate(beats) if user & 1]
    long_end = start[3] + 6817
    trimmed = beats[:long_end] + beats[long_end + 40:]
    again = Receiver().run([(data, user) for data, user, _ in trimmed], _shift(writes, long_end, 40))
    assert again == cells


def _pair_carriers_all(symbol):
    config = symbol.config
    dx = DX[config.pattern]
    dy = DY[config.pattern]
    cps = set(continual_pilots(config.pattern, bool(config.extended)))
    return [k for k in range(symbol.last_k + 1) if not (k % (dx * dy) == dx * (symbol.index % dy)
                                                        or k in (0, config.kmax) or k in cps)]


def _shift(writes, after, count):
    return [(index - count if index > after else index, address, data) for index, address, data in writes]


def test_p2_content_and_stray_beats_are_ignored():
    _, beats, writes, cells, _ = gen_cases.generate("pp3_extended_bursts")
    blanked = []
    seen_frame = False
    l = -1
    for data, user, idle in beats:
        if user & 1:
            seen_frame = seen_frame or bool(user & 2)
            l = 0 if user & 2 else l + 1
        blanked.append((data if seen_frame and l >= 2 else 0, user))
    assert Receiver().run(blanked, writes) == cells


def test_committed_vectors_are_current(tmp_path):
    for name in gen_cases.CASES:
        print(f"vectors: {name}")
        _, beats, writes, cells, receiver = gen_cases.generate(name)
        old = gen_cases.generate_old(name) if name in gen_cases.RACED else None
        gen_cases.write_case(tmp_path / name, beats, writes, cells, receiver, old)
        files = ["stimulus.hex", "expected.hex", "csr.hex", "counts.hex", "symbols.txt"]
        if old:
            files += ["expected_old.hex", "symbols_old.txt"]
        for file in files:
            assert filecmp.cmp(tmp_path / name / file, ROOT / "tests" / "cases" / name / file, shallow=False)


def test_model_reads_its_own_files():
    folder = ROOT / "tests" / "cases" / "short_long"
    beats = run_model.read_stimulus(folder / "stimulus.hex")
    writes = run_model.read_writes(folder / "csr.hex")
    cells = Receiver().run(beats, writes)
    expected = run_model.read_items(folder / "expected.hex", 44)
    assert [first << 41 | last << 40 | data for data, first, last in cells] == expected


# Decision-directed weight threshold
def test_threshold_register():
    receiver = Receiver()
    assert ADDR_DDWEIGHT == 0x024 and receiver.ddweight_register == 0
    receiver.write_register(ADDR_DDWEIGHT, 0xFFFF_1234)
    assert receiver.ddweight_register == 0x1234
    receiver.write_register(0x400 | ADDR_DDWEIGHT, 0x5678)
    assert receiver.ddweight_register == 0x1234
    assert SymbolConfig.from_registers(0, 0x40, 0x1ABCD).dd_min_weight == 0xABCD
    assert SymbolConfig.from_registers(0, 0x40) == SymbolConfig()


@pytest.mark.parametrize("constellation,weight", [(0, 12), (1, 26), (2, 52), (3, 105)])
def test_threshold_up_to_first_grid_step_acts_like_zero(constellation, weight):
    print(f"first grid step: constellation {constellation} weight {weight}")
    assert (weight * SLICER_GAIN[constellation] + (1 << 15)) >> 16 == 1
    assert ((weight - 1) * SLICER_GAIN[constellation] + (1 << 15)) >> 16 == 0

    # Scale the faded channel down so that the weights straddle every first grid step
    faded = gen_cases.faded_channel()
    weak = Channel(delays=faded.delays, gains_tx1=tuple(g / 8 for g in faded.gains_tx1),
                   gains_tx2=tuple(g / 8 for g in faded.gains_tx2), noise=0.2)
    results = []
    for threshold in (0, weight):
        config = SymbolConfig(dd_min_weight=threshold, dd_enable=1, constellation=constellation, pattern=2)
        receiver, cells, _, _ = run(gen_cases.frame(config, "ppdddd", ramp=math.radians(3.0)), channel=weak)
        results.append((cells, [symbol.theta_dd for symbol in receiver.symbols]))
    weights = [cell[0] >> 24 for cell in results[0][0]]
    assert any(0 < w < weight for w in weights) and any(w >= weight for w in weights)
    assert results[1] == results[0]


@pytest.mark.parametrize("name", ["dd_threshold", "dd_threshold_max"])
def test_threshold_skips_light_cells(name):
    _, beats, writes, cells, receiver = gen_cases.generate(name)
    config = receiver.symbols[0].config
    gain = SLICER_GAIN[config.constellation]
    levels = LEVELS[config.constellation]

    # Slice the output cells again, counting only those at or above the threshold
    skipped = 0
    for count, (symbol, values, weights) in enumerate(split(cells, receiver)):
        assert symbol.config.dd_min_weight == config.dd_min_weight
        e_re = 0
        e_im = 0
        for value, w in zip(values, weights):
            step = (int(w) * gain + (1 << 15)) >> 16
            if step == 0 or w < config.dd_min_weight:
                skipped += 1
                continue
            s_i, s_q = int(value.real), int(value.imag)
            d_i, d_q = decision(s_i, step, levels), decision(s_q, step, levels)
            e_re = sat(e_re + s_i * d_i + s_q * d_q, 32)
            e_im = sat(e_im + s_q * d_i - s_i * d_q, 32)
        expected = vector_angle(*normalise(e_re, e_im)) if count + 1 >= DY[config.pattern] and (e_re or e_im) else 0
        print(f"{name}: l {symbol.index} theta_dd {symbol.theta_dd:#06x}")
        assert symbol.theta_dd == expected
    print(f"{name}: {skipped} of {len(cells)} cells skipped")
    assert 0.2 < skipped / len(cells) < 0.8

    # The same stream at threshold 0 gives other cells
    zero = [(index, address, data) for index, address, data in writes if address != ADDR_DDWEIGHT]
    assert Receiver().run([(data, user) for data, user, _ in beats], zero) != cells


def test_threshold_max_slices_saturated_cells_only():
    _, _, _, cells, receiver = gen_cases.generate("dd_threshold_max")
    weights = [cell[0] >> 24 for cell in cells]
    assert 0.1 < weights.count(0xFFFF) / len(weights) < 0.9
    assert any(0x7FFF <= w < 0xFFFF for w in weights)
    assert any(symbol.theta_dd for symbol in receiver.symbols)


def test_threshold_write_in_mid_pass_and_at_a_start_beat():
    _, beats, writes, cells, receiver = gen_cases.generate("dd_threshold_write")
    old_cells, old_receiver = gen_cases.generate_old("dd_threshold_write")
    starts = [n for n, (_, user, _) in enumerate(beats) if user & 1]
    raced = [(address, data) for index, address, data in writes if index in starts[1:]]
    assert raced == [(ADDR_DDWEIGHT, 0x2400)]

    # The mid-pass write takes effect at l = 4, the raced one at l = 6 or l = 7
    assert [s.config.dd_min_weight for s in receiver.symbols] == [0x1000] * 2 + [0x1800] * 2 + [0x2400] * 3
    assert [s.config.dd_min_weight for s in old_receiver.symbols] == [0x1000] * 2 + [0x1800] * 3 + [0x2400] * 2

    # The runs part at the angle of l = 6, so DDPHASE after its pass tells them apart
    assert [s.index for s in receiver.symbols] == list(range(2, 9))
    split_at = sum(s.cells for s in receiver.symbols[:5])
    assert cells[:split_at] == old_cells[:split_at]
    assert len(cells) == len(old_cells) and cells[split_at:] != old_cells[split_at:]
    assert receiver.symbols[4].theta_dd != old_receiver.symbols[4].theta_dd
