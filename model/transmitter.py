# DVB-T2 MISO transmitter and channel

from dataclasses import dataclass, field

import numpy as np

from model.config import ADDR_CONFIG, ADDR_DDWEIGHT, ADDR_FRAME, SymbolConfig
from model.tables import A_CP, A_SP, DX, DY, K_EXT, K_MAX, PN, continual_pilots, prbs_bit

LEVELS = {0: 2, 1: 4, 2: 8, 3: 16}
NORMALISATION = {0: np.sqrt(2.0), 1: np.sqrt(10.0), 2: np.sqrt(42.0), 3: np.sqrt(170.0)}
ROTATION_DEGREES = {0: 29.0, 1: 16.8, 2: 8.6, 3: np.degrees(np.arctan(1.0 / 16.0))}
INPUT_SCALE = 2048.0


@dataclass
class Channel:
    # Tap delays in samples of the 8K FFT, complex gains per transmitter
    delays: tuple = (0.0, 7.0, 23.0)
    gains_tx1: tuple = (0.12, 0.05 - 0.03j, 0.02j)
    gains_tx2: tuple = (-0.06 + 0.09j, 0.04, -0.02)
    noise: float = 0.0

    def response(self, extended, gains):
        kmax = K_MAX[extended]
        k = np.arange(kmax + 1) - kmax / 2
        h = np.zeros(kmax + 1, dtype=complex)
        for delay, gain in zip(self.delays, gains):
            h += gain * np.exp(-2j * np.pi * k * delay / 8192)
        return h


@dataclass
class Symbol:
    # One symbol as the transmitter sends it, with the receiver settings in force
    l: int
    kind: str
    config: SymbolConfig
    phase: float = 0.0
    length: int = None
    frame_start: bool = False
    idle: dict = field(default_factory=dict)
    write_lead: int = 0
    cells: np.ndarray = None

    @property
    def pattern(self):
        return self.config.pattern

    @property
    def extended(self):
        return bool(self.config.extended)


def constellation_points(rng, constellation, rotated, count):
    levels = LEVELS[constellation]
    axis = 2 * rng.integers(0, levels, size=(2, count)) - (levels - 1)
    points = (axis[0] + 1j * axis[1]) / NORMALISATION[constellation]
    if rotated:
        points = points * np.exp(1j * np.radians(ROTATION_DEGREES[constellation]))
    return points


def scattered(k, l, pattern, extended):
    offset = K_EXT if extended else 0
    return (k - offset) % (DX[pattern] * DY[pattern]) == DX[pattern] * (l % DY[pattern])


def pilot_map(symbol):
    # Carrier class and second-transmitter sign, per carrier
    pattern = symbol.pattern
    extended = symbol.extended
    kmax = K_MAX[extended]
    dx = DX[pattern]
    l = symbol.l
    k = np.arange(kmax + 1)
    amplitude = np.zeros(kmax + 1)
    tx2_sign = np.ones(kmax + 1)

    if symbol.kind == "fcs":
        closing = k % dx == 0
        amplitude[closing] = float(A_SP[pattern])
        tx2_sign[closing & ((k // dx) % 2 == 1)] = -1
    else:
        for carrier in continual_pilots(pattern, extended):
            amplitude[carrier] = float(A_CP)
            if carrier % dx == 0 and (carrier // dx) % 2 == 1:
                tx2_sign[carrier] = -1
        sp = np.array([scattered(n, l, pattern, extended) for n in k])
        amplitude[sp] = float(A_SP[pattern])
        tx2_sign[sp] = np.where((k[sp] // dx) % 2 == 1, -1, 1)

    # Edge pilots, inverted on the second transmitter in odd symbols
    for edge in (0, kmax):
        amplitude[edge] = float(A_SP[pattern])
        tx2_sign[edge] = -1 if l % 2 else 1
    return amplitude, tx2_sign


def transmit(symbol, rng):
    # Return the two transmitters' carriers and the data cells sent
    extended = symbol.extended
    kmax = K_MAX[extended]
    if symbol.kind == "p2":
        cells = constellation_points(rng, 0, False, 2 * (kmax + 1))
        return cells[: kmax + 1], cells[kmax + 1:], None

    amplitude, tx2_sign = pilot_map(symbol)
    pilots = amplitude > 0
    data_positions = np.flatnonzero(~pilots)
    count = len(data_positions) & ~1
    cells = constellation_points(rng, symbol.config.constellation, symbol.config.rotated, count)

    tx1 = np.zeros(kmax + 1, dtype=complex)
    tx2 = np.zeros(kmax + 1, dtype=complex)

    # Space-frequency Alamouti on pairs of data cells
    tx1[data_positions[:count]] = cells
    tx2[data_positions[0:count:2]] = -np.conj(cells[1::2])
    tx2[data_positions[1:count:2]] = np.conj(cells[0::2])
    if len(data_positions) > count:
        tx1[data_positions[-1]] = constellation_points(rng, symbol.config.constellation, False, 1)[0]

    # Pilots with the reference sign
    chip = PN[symbol.l]
    for n in np.flatnonzero(pilots):
        value = amplitude[n] * (1 - 2 * (prbs_bit(int(n), extended) ^ chip))
        tx1[n] = value
        tx2[n] = value * tx2_sign[n]
    return tx1, tx2, cells


def receive(symbol, tx1, tx2, channel, rng):
    h1 = channel.response(symbol.extended, channel.gains_tx1)
    h2 = channel.response(symbol.extended, channel.gains_tx2)
    y = np.exp(1j * symbol.phase) * (h1 * tx1 + h2 * tx2)
    if channel.noise:
        y = y + channel.noise / INPUT_SCALE * (rng.standard_normal(y.size) + 1j * rng.standard_normal(y.size))
    x_i = np.clip(np.round(INPUT_SCALE * y.real), -2048, 2047).astype(int)
    x_q = np.clip(np.round(INPUT_SCALE * y.imag), -2048, 2047).astype(int)
    return x_i, x_q


def symbol_beats(symbol, channel, rng):
    tx1, tx2, cells = transmit(symbol, rng)
    symbol.cells = cells
    x_i, x_q = receive(symbol, tx1, tx2, channel, rng)
    length = len(x_i) if symbol.length is None else symbol.length
    beats = []
    for k in range(length):
        if k < len(x_i):
            data = (int(x_i[k]) & 0xFFF) | (int(x_q[k]) & 0xFFF) << 12
        else:
            data = int(rng.integers(0, 1 << 24))
        user = 0
        if k == 0:
            user = 1 | (2 if symbol.frame_start else 0)
        beats.append((data, user, symbol.idle.get(k, 0)))
    return beats


def build_stream(symbols, channel, seed, lead_in=()):
    # Return the beats and the register writes that put each symbol's settings in force
    rng = np.random.default_rng(seed)
    beats = list(lead_in)
    writes = []
    config_register = None
    frame_register = None
    weight_register = 0
    for symbol in symbols:
        start = len(beats)
        at = 0 if config_register is None else start - symbol.write_lead
        config = symbol.config.config_register()
        if config != config_register:
            writes.append((at, ADDR_CONFIG, config))
            config_register = config
        if symbol.config.frame_symbols != frame_register:
            writes.append((at, ADDR_FRAME, symbol.config.frame_symbols))
            frame_register = symbol.config.frame_symbols
        if symbol.config.dd_min_weight != weight_register:
            writes.append((at, ADDR_DDWEIGHT, symbol.config.dd_min_weight))
            weight_register = symbol.config.dd_min_weight
        beats.extend(symbol_beats(symbol, channel, rng))
    return beats, writes
