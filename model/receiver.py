# Crimper-SFC reference model

from dataclasses import dataclass, field

from model.config import ADDR_CONFIG, ADDR_DDWEIGHT, ADDR_EVENTS, ADDR_FRAME, SymbolConfig
from model.fixed import normalise, rnd, rotate, sat, satu, signed, vector_angle
from model.tables import DX, DY, PN, continual_pilots, prbs_bit

SYM_P2 = 0
SYM_DATA = 1
SYM_FCS = 2

GAIN_SP = {0: 3072, 1: 2341, 2: 2341, 3: 1755}
GAIN_CP = 1536

SLICER_GAIN = {0: 2896, 1: 1295, 2: 632, 3: 314}
LEVELS = {0: 2, 1: 4, 2: 8, 3: 16}

HISTORY_POSITIONS = 1154
CP_SLOTS = 64


@dataclass
class SymbolRecord:
    index: int
    config: SymbolConfig
    kind: int
    carriers: list = field(default_factory=list)
    complete: bool = False
    extra: int = 0
    pairs: int = 0
    last_k: int = -1
    cleared: bool = False
    theta_cp: int = 0
    phi: int = 0
    theta_dd: int = 0
    cells: int = 0
    symbol_words: list = field(default_factory=list)
    channel_words: list = field(default_factory=list)
    history: list = None


def split_beat(data):
    return signed(data, 12), signed(data >> 12, 12)


def pilot_value(x_i, x_q, negate, gain):
    sign = -1 if negate else 1
    return sat(rnd(sign * x_i * gain, 10), 16), sat(rnd(sign * x_q * gain, 10), 16)


def interpolation_weight(d, dx):
    return (2 * 1024 * d + 2 * dx) // (2 * 2 * dx)


class Receiver:
    def __init__(self, multipliers=12, keep_history=False):
        assert multipliers in (6, 12)
        self.multipliers = multipliers
        self.keep_history = keep_history
        self.config_register = 0
        self.frame_register = 0x40
        self.ddweight_register = 0
        self.events = 0
        self.symbols = []
        self.cells = []
        self.reset_core()

    # Core reset
    def reset_core(self):
        self.frame_seen = False
        self.symbol_index = 0
        self.current = None
        self.previous_mode = None
        self.clear_history()

    def clear_history(self):
        self.grid = [(0, 0)] * HISTORY_POSITIONS
        self.cp_slot = [(0, 0)] * CP_SLOTS
        self.cp_carried = set()
        self.first_after_clear = True
        self.passes_since_clear = 0
        self.phi = 0
        self.theta_dd = 0

    def history_image(self):
        # Pilot-history words as the SRAM holds them after interpolation phase A
        def half(value):
            return (value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16

        words = [0] * 1024
        for w in range(577):
            words[w] = half(self.grid[2 * w]) | half(self.grid[2 * w + 1]) << 32
        for slot in range(CP_SLOTS):
            words[580 + (slot >> 1)] |= half(self.cp_slot[slot]) << (32 * (slot & 1))
        return words

    def write_register(self, address, data):
        if (address >> 10) & 3:
            return
        offset = address & 0x3FF
        if offset == ADDR_CONFIG:
            self.config_register = data & 0x1F7
        elif offset == ADDR_FRAME:
            self.frame_register = data & 0x1FF
        elif offset == ADDR_EVENTS:
            self.events &= ~(data & 3)
        elif offset == ADDR_DDWEIGHT:
            self.ddweight_register = data & 0xFFFF

    # Input stream
    def run(self, beats, writes=()):
        pending = sorted(writes, key=lambda item: item[0])
        position = 0
        for n, (data, user) in enumerate(beats):
            while position < len(pending) and pending[position][0] <= n:
                self.write_register(pending[position][1], pending[position][2])
                position += 1
            self.accept(data, user)
        while position < len(pending):
            self.write_register(pending[position][1], pending[position][2])
            position += 1
        return self.cells

    def accept(self, data, user):
        if user & 1:
            self.start_symbol(user)
        symbol = self.current
        if symbol is None:
            return
        if symbol.complete:
            symbol.extra += 1
            if symbol.extra == 1:
                self.events |= 2
            return
        symbol.carriers.append(split_beat(data))
        if len(symbol.carriers) == symbol.config.kmax + 1:
            symbol.complete = True
            self.end_symbol(symbol)

    def start_symbol(self, user):
        symbol = self.current
        if symbol is not None and not symbol.complete:
            self.events |= 1
            symbol.complete = True
            self.end_symbol(symbol)
        self.current = None

        config = SymbolConfig.from_registers(self.config_register, self.frame_register, self.ddweight_register)
        if user & 2:
            self.frame_seen = True
            self.symbol_index = 0
        elif self.frame_seen:
            self.symbol_index = (self.symbol_index + 1) & 0x1FF
        else:
            self.current = SymbolRecord(index=-1, config=config, kind=SYM_P2)
            return

        l = self.symbol_index
        if l < 2:
            kind = SYM_P2
        elif config.fcs_enable and l == (config.frame_symbols - 1) & 0x1FF:
            kind = SYM_FCS
        else:
            kind = SYM_DATA
        self.current = SymbolRecord(index=l, config=config, kind=kind)

    def end_symbol(self, symbol):
        if symbol.index < 0 or symbol.kind == SYM_P2:
            return
        mode = (symbol.config.pattern, symbol.config.extended)
        if self.previous_mode is not None and mode != self.previous_mode:
            self.clear_history()
            symbol.cleared = True
        self.previous_mode = mode
        self.process(symbol)
        self.symbols.append(symbol)

    # Combined symbol
    def process(self, symbol):
        config = symbol.config
        pattern = config.pattern
        extended = bool(config.extended)
        dx = DX[pattern]
        dy = DY[pattern]
        kmax = config.kmax
        jmax = kmax // dx
        l = symbol.index
        fcs = symbol.kind == SYM_FCS
        cp_index = {k: c for c, k in enumerate(continual_pilots(pattern, extended))}
        last_k = len(symbol.carriers) - 1
        symbol.last_k = last_k

        # Classify carriers and take the pilots
        data_cells = []
        written = []
        carried = set()
        corr_re = 0
        corr_im = 0
        correlated = False
        for k, (x_i, x_q) in enumerate(symbol.carriers):
            on_grid = k % dx == 0
            edge = k == 0 or k == kmax
            if fcs:
                scattered = on_grid
                continual = False
                cp_feed = on_grid and k in cp_index
            else:
                scattered = k % (dx * dy) == dx * (l % dy)
                continual = k in cp_index
                cp_feed = continual
            if not (scattered or edge or continual):
                data_cells.append((k, x_i, x_q))
                continue

            negate = prbs_bit(k, extended) ^ PN[l]
            gain = GAIN_SP[pattern] if scattered or edge else GAIN_CP
            value = pilot_value(x_i, x_q, negate, gain)

            if (l % 2 == 0) if edge else scattered:
                self.grid[k // dx] = value
                written.append(k // dx)

            if cp_feed:
                slot = cp_index[k]
                if slot in self.cp_carried:
                    old_i, old_q = self.cp_slot[slot]
                    corr_re += value[0] * old_i + value[1] * old_q
                    corr_im += value[1] * old_i - value[0] * old_q
                    correlated = True
                self.cp_slot[slot] = value
                carried.add(slot)

        # Cross-check the written set against the derotation rule
        if fcs:
            expected = [j for j in range(jmax + 1) if j * dx <= last_k
                        and not (l % 2 == 1 and j in (0, jmax))]
        else:
            expected = [j for j in range(jmax + 1) if j * dx <= last_k
                        and (j % dy == l % dy or (l % 2 == 0 and j in (0, jmax)))]
        assert sorted(written) == expected

        # Phase of this symbol
        if self.first_after_clear:
            theta_cp = 0
            phi = 0
        else:
            theta_cp = 0
            if correlated and (corr_re or corr_im):
                theta_cp = vector_angle(*normalise(corr_re, corr_im))
            phi = (self.phi + theta_cp + self.theta_dd) & 0xFFFF
        cos, sin = rotate(phi)
        symbol.theta_cp = theta_cp
        symbol.phi = phi
        self.cp_carried = carried

        # Derotate the positions written in this symbol
        for j in expected:
            p_i, p_q = self.grid[j]
            self.grid[j] = (sat(rnd(p_i * cos + p_q * sin, 14), 16),
                            sat(rnd(p_q * cos - p_i * sin, 14), 16))

        # Form H points from adjacent grid positions
        points = jmax // 2
        h1_points = []
        h2_points = []
        for m in range(points):
            a_i, a_q = self.grid[2 * m]
            b_i, b_q = self.grid[2 * m + 1]
            h1_points.append((sat(rnd(a_i + b_i, 1), 16), sat(rnd(a_q + b_q, 1), 16)))
            h2_points.append((sat(rnd(a_i - b_i, 1), 16), sat(rnd(a_q - b_q, 1), 16)))

        # Pack pairs and interpolate the channel
        pairs = len(data_cells) // 2
        symbol.pairs = pairs
        symbol_words = []
        channel_words = []
        for p in range(pairs):
            k_a, r0_i, r0_q = data_cells[2 * p]
            _, r1_i, r1_q = data_cells[2 * p + 1]
            symbol_words.append((r0_i, r0_q, r1_i, r1_q, k_a))
            channel_words.append(self.channel_word(k_a, dx, h1_points, h2_points))
        symbol.symbol_words = symbol_words
        symbol.channel_words = channel_words
        if self.keep_history:
            symbol.history = self.history_image()

        # Combine and slice
        slicing = config.dd_enable and not config.rotated
        e_re = 0
        e_im = 0
        counted = False
        total = 2 * pairs
        for p in range(pairs):
            if self.multipliers == 12:
                cells = combine_pair(symbol_words[p], channel_words[p], cos, sin)
            else:
                cells = [combine_cell(symbol_words[p], channel_words[p], cos, sin, i) for i in (0, 1)]
            for i, (s_i, s_q) in enumerate(cells):
                w = channel_words[p][4]
                number = 2 * p + i
                self.cells.append(((s_i & 0xFFF) | (s_q & 0xFFF) << 12 | w << 24,
                                   int(number == 0), int(number == total - 1)))
                if slicing:
                    step = (w * SLICER_GAIN[config.constellation] + (1 << 15)) >> 16
                    if step == 0 or w < config.dd_min_weight:
                        continue
                    d_i = decision(s_i, step, LEVELS[config.constellation])
                    d_q = decision(s_q, step, LEVELS[config.constellation])
                    e_re = sat(e_re + s_i * d_i + s_q * d_q, 32)
                    e_im = sat(e_im + s_q * d_i - s_i * d_q, 32)
                    counted = True
        symbol.cells = total

        # Hold the decision-directed term at 0 until every grid position has been written since the clear
        self.passes_since_clear = min(self.passes_since_clear + 1, 4)
        theta_dd = 0
        history_complete = self.passes_since_clear >= DY[config.pattern]
        if counted and history_complete and (e_re or e_im):
            theta_dd = vector_angle(*normalise(e_re, e_im))
        symbol.theta_dd = theta_dd

        self.phi = phi
        self.theta_dd = theta_dd
        self.first_after_clear = False

    def channel_word(self, k, dx, h1_points, h2_points):
        count = len(h1_points)
        span = 2 * dx
        if k < dx // 2:
            m, d = 0, 0
        elif k >= 2 * (count - 1) * dx + dx // 2:
            m, d = count - 2, span
        else:
            m = min((k - dx // 2) // span, count - 2)
            d = min(k - (2 * m * dx + dx // 2), span)
        weight = interpolation_weight(d, dx)

        values = []
        for points in (h1_points, h2_points):
            low = points[m]
            high = points[m + 1]
            for axis in (0, 1):
                h = sat(low[axis] + rnd((high[axis] - low[axis]) * weight, 10), 16)
                values.append(sat(rnd(h, 2), 12))
        power = satu(rnd(sum(v * v for v in values), 4), 16)
        return (*values, power)


def decision(value, step, levels):
    level = value // step
    level = max(-levels // 2, min(levels // 2 - 1, level))
    return 2 * level + 1


def alamouti_products(symbol_word, channel_word):
    r0_i, r0_q, r1_i, r1_q, _ = symbol_word
    h1_i, h1_q, h2_i, h2_q, _ = channel_word
    a0 = (h1_i * r0_i + h1_q * r0_q, h1_i * r0_q - h1_q * r0_i)
    b0 = (h2_i * r1_i + h2_q * r1_q, h2_q * r1_i - h2_i * r1_q)
    a1 = (h1_i * r1_i + h1_q * r1_q, h1_i * r1_q - h1_q * r1_i)
    b1 = (h2_i * r0_i + h2_q * r0_q, h2_q * r0_i - h2_i * r0_q)
    return a0, b0, a1, b1


def derotate_cell(x, y, cos, sin):
    x_i, x_q = rnd(x[0], 8), rnd(x[1], 8)
    y_i, y_q = rnd(y[0], 8), rnd(y[1], 8)
    return (sat(rnd(cos * x_i + sin * y_q, 15), 12),
            sat(rnd(cos * x_q - sin * y_i, 15), 12))


def cell_terms(products, i):
    a0, b0, a1, b1 = products
    if i == 0:
        x = (a0[0] + b0[0], a0[1] + b0[1])
        y = (a0[0] - b0[0], a0[1] - b0[1])
    else:
        x = (a1[0] - b1[0], a1[1] - b1[1])
        y = (a1[0] + b1[0], a1[1] + b1[1])
    return x, y


def combine_pair(symbol_word, channel_word, cos, sin):
    products = alamouti_products(symbol_word, channel_word)
    return [derotate_cell(*cell_terms(products, i), cos, sin) for i in (0, 1)]


def combine_cell(symbol_word, channel_word, cos, sin, i):
    # Half-rate datapath: each cell re-reads its pair and forms only its own products.
    r0_i, r0_q, r1_i, r1_q, _ = symbol_word
    h1_i, h1_q, h2_i, h2_q, _ = channel_word
    if i == 0:
        a = (h1_i * r0_i + h1_q * r0_q, h1_i * r0_q - h1_q * r0_i)
        b = (h2_i * r1_i + h2_q * r1_q, h2_q * r1_i - h2_i * r1_q)
        x = (a[0] + b[0], a[1] + b[1])
        y = (a[0] - b[0], a[1] - b[1])
    else:
        a = (h1_i * r1_i + h1_q * r1_q, h1_i * r1_q - h1_q * r1_i)
        b = (h2_i * r0_i + h2_q * r0_q, h2_q * r0_i - h2_i * r0_q)
        x = (a[0] - b[0], a[1] - b[1])
        y = (a[0] + b[0], a[1] + b[1])
    return derotate_cell(x, y, cos, sin)
