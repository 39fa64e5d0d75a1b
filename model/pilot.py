# ----------------------------------------------------------------------------
# pilot.py : bit-exact model of the pilot phase detector
# ----------------------------------------------------------------------------

import math

# Unique word as component signs, sent as 256 * (I + jQ)
UNIQUE_WORD = [(1, 1), (1, 1), (1, -1), (-1, 1)]
UW_AMPLITUDE = 256

ITERATIONS = 12
ANGLE_BITS = 16
ATAN_TABLE = [math.floor(math.atan(2.0 ** -i) * (1 << ANGLE_BITS) / (2 * math.pi) + 0.5)
              for i in range(ITERATIONS)]


def unique_word_symbols():
    return [complex(UW_AMPLITUDE * i, UW_AMPLITUDE * q) for i, q in UNIQUE_WORD]


def correlate(symbols):
    """Sum of y(k) * conj(u(k)) over the unique-word symbols, u in {+-1 +-j}."""
    corr_re = 0
    corr_im = 0
    for value, (sign_i, sign_q) in zip(symbols, UNIQUE_WORD):
        y_re = int(value.real)
        y_im = int(value.imag)
        corr_re += sign_i * y_re + sign_q * y_im
        corr_im += sign_i * y_im - sign_q * y_re
    return corr_re, corr_im


def vector_angle(x, y):
    """CORDIC vectoring, 12 iterations, angle with 16 bits per turn."""
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_BITS - 1)
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
    return z & ((1 << ANGLE_BITS) - 1)


def pilot_error(symbols):
    """Signed 12-bit phase error (4096 = 2*pi) of one block's unique word."""
    corr_re, corr_im = correlate(symbols)
    angle = vector_angle(corr_re, corr_im)
    error = ((angle + 8) >> 4) & 0xFFF
    if error >= 2048:
        error -= 4096
    return error
