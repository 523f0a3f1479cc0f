# DVB-T2 8K pilot tables
#
# Figures from ETSI EN 302 755, Frame structure channel coding and modulation
# for a second generation digital terrestrial television broadcasting system
# (DVB-T2): clause 9.2 (pilot insertion) and Annex G (continual pilot
# locations).

from fractions import Fraction

K_MAX = {False: 6816, True: 6912}
K_EXT = 48
K_MOD = 6528
N_P2 = 2

# Pattern code as held in CONFIG.pattern
PATTERNS = {0: "PP2", 1: "PP3", 2: "PP4", 3: "PP5"}
DX = {0: 6, 1: 6, 2: 12, 3: 12}
DY = {0: 2, 1: 4, 2: 2, 3: 4}

A_SP = {0: Fraction(4, 3), 1: Fraction(7, 4), 2: Fraction(7, 4), 3: Fraction(7, 3)}
A_CP = Fraction(8, 3)

# Annex G groups, as listed for 32K, reduced modulo K_MOD in 8K
CP_GROUPS = {
    0: [
        [116, 318, 390, 430, 474, 518, 601, 646, 708, 726, 1752, 1758, 1944, 2100,
         2208, 2466, 3792, 5322, 5454, 5640],
        [1022, 1092, 1369, 1416, 1446, 1495, 2598, 2833, 2928, 3144, 4410, 4800,
         5710, 5881, 6018, 6126, 10568, 11515, 12946, 13954, 15559, 16681],
        [2261, 8164],
        [10709, 19930],
    ],
    1: [
        [116, 318, 342, 426, 430, 518, 582, 601, 646, 816, 1758, 1764, 2400, 3450,
         3504, 3888, 4020, 4932, 5154, 5250, 5292, 5334],
        [1022, 1495, 2261, 2551, 2802, 2820, 2833, 2922, 4422, 4752, 4884, 5710,
         8164, 10568, 11069, 11560, 12631, 12946, 16745, 21494],
        [13954],
        [],
    ],
    2: [
        [108, 116, 144, 264, 288, 430, 518, 564, 636, 646, 828, 2184, 3360, 3396,
         3912, 4032, 4932, 5220, 5676, 5688],
        [601, 1022, 1092, 1164, 1369, 1392, 1452, 1495, 2261, 2580, 2833, 3072,
         4320, 4452, 5710, 5881, 6048, 10568, 11515, 12946, 13954, 15559, 16681],
        [8164],
        [10709, 19930],
    ],
    3: [
        [108, 116, 228, 430, 518, 601, 646, 804, 1644, 1680, 1752, 1800, 1836,
         3288, 3660, 4080, 4932, 4968, 5472],
        [852, 1022, 1495, 2508, 2551, 2604, 2664, 2736, 2833, 3120, 4248, 4512,
         4836, 5710, 5940, 6108, 8164, 10568, 11069, 11560, 12946, 13954, 21494],
        [648, 4644, 16745],
        [12631],
    ],
}

# Extended carrier mode additions, carrier index in the extended band
CP_EXTENDED = {0: [6820, 6847, 6869, 6898], 1: [6820, 6869], 2: [6820, 6869], 3: []}

# Frame-level PN sequence, first 512 chips, most significant bit first
PN_BYTES = [
    0x4D, 0xC2, 0xAF, 0x7B, 0xD8, 0xC3, 0xC9, 0xA1, 0xE7, 0x6C, 0x9A, 0x09, 0x0A, 0xF1,
    0xC3, 0x11, 0x4F, 0x07, 0xFC, 0xA2, 0x80, 0x8E, 0x94, 0x62, 0xE9, 0xAD, 0x7B, 0x71,
    0x2D, 0x6F, 0x4A, 0xC8, 0xA5, 0x9B, 0xB0, 0x69, 0xCC, 0x50, 0xBF, 0x11, 0x49, 0x92,
    0x7E, 0x6B, 0xB1, 0xC9, 0xFC, 0x8C, 0x18, 0xBB, 0x94, 0x9B, 0x30, 0xCD, 0x09, 0xDD,
    0xD7, 0x49, 0xE7, 0x04, 0xF5, 0x7B, 0x41, 0xDE,
]

# Data cells per symbol without tone reservation (C_DATA, N_FC)
DATA_CELLS = {
    (0, False): 6214, (1, False): 6494, (2, False): 6498, (3, False): 6634,
    (0, True): 6298, (1, True): 6584, (2, True): 6588, (3, True): 6728,
}
FCS_CELLS = {
    (0, False): 5680, (1, False): 5680, (2, False): 6248, (3, False): 6248,
    (0, True): 5760, (1, True): 5760, (2, True): 6336, (3, True): 6336,
}


def continual_pilots(pattern, extended):
    carriers = set()
    for group in CP_GROUPS[pattern]:
        carriers.update(k % K_MOD for k in group)
    if extended:
        carriers.update(CP_EXTENDED[pattern])
    return sorted(carriers)


def pn_chips():
    chips = []
    for byte in PN_BYTES:
        chips.extend((byte >> (7 - bit)) & 1 for bit in range(8))
    return chips


def reference_prbs(length=K_MAX[True] + 1 + K_EXT):
    # X^11 + X^2 + 1 with all ones loaded, one output per carrier
    sequence = [1] * 11
    while len(sequence) < length:
        n = len(sequence)
        sequence.append(sequence[n - 11] ^ sequence[n - 9])
    return sequence[:length]


PRBS = reference_prbs()
PN = pn_chips()


def prbs_bit(k, extended):
    # Normal mode starts K_EXT carriers into the sequence, so a carrier keeps
    # its value in both modes.
    return PRBS[k if extended else k + K_EXT]
