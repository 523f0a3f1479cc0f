# Fixed-point helpers

import math


def rnd(value, shift):
    # Nearest, ties away from zero
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return high if value > high else low if value < low else value


def satu(value, width):
    high = (1 << width) - 1
    return high if value > high else 0 if value < 0 else value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


ATAN = [math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5) for i in range(16)]
CORDIC_WIDTH = 21
ROTATION_START = 9949


def normalise(re, im):
    magnitude = max(abs(re), abs(im))
    if magnitude == 0:
        return 0, 0
    shift = magnitude.bit_length() - 16
    if shift >= 0:
        return re >> shift, im >> shift
    return re << -shift, im << -shift


def vector_angle(x, y):
    if x == 0 and y == 0:
        return 0

    # Fold the left half-plane
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000

    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        assert fits(x, CORDIC_WIDTH) and fits(y, CORDIC_WIDTH)
    return z & 0xFFFF


def rotate(angle):
    angle &= 0xFFFF

    # Start from -1 for the left half-plane
    if 0x4000 <= angle < 0xC000:
        x = -ROTATION_START
        angle -= 0x8000
    else:
        x = ROTATION_START
    y = 0
    z = signed(angle, 16)

    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        assert fits(x, CORDIC_WIDTH) and fits(y, CORDIC_WIDTH)
    return sat(x, 16), sat(y, 16)
