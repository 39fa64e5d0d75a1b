# ----------------------------------------------------------------------------
# equalizer.py : bit-exact model of the channel equalizer
# ----------------------------------------------------------------------------

import math

BIN_MAX = (1 << 15) - 1
BIN_MIN = -(1 << 15)
COEF_FRAC = 12
TRIG_FRAC = 12
PHASE_STEPS = 4096


def saturate(value, low=BIN_MIN, high=BIN_MAX):
    return max(low, min(high, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


# ----------------------------------------------------------------------------
# Cosine and sine
# ----------------------------------------------------------------------------

# Coarse table over one octant in steps of 8 phase units, 15 fraction bits
COARSE_COS = [math.floor(32768 * math.cos(2 * math.pi * 8 * h / PHASE_STEPS) + 0.5) for h in range(65)]
COARSE_SIN = [math.floor(32768 * math.sin(2 * math.pi * 8 * h / PHASE_STEPS) + 0.5) for h in range(65)]

# Fine angle in radians with 16 fraction bits
FINE_ANGLE = [math.floor(l * 2 * math.pi / PHASE_STEPS * 65536 + 0.5) for l in range(8)]


def cos_sin(phase):
    """Return (cos, sin) of 2*pi*phase/4096, signed with 12 fraction bits."""
    phase &= PHASE_STEPS - 1
    quadrant = phase >> 10
    within = phase & 1023

    swap = within >= 512
    octant = 1024 - within if swap else within
    coarse = octant >> 3
    fine = octant & 7

    c_big = COARSE_COS[coarse]
    s_big = COARSE_SIN[coarse]
    delta = FINE_ANGLE[fine]
    cosine = (c_big * 65536 - s_big * delta + (1 << 18)) >> 19
    sine = (s_big * 65536 + c_big * delta + (1 << 18)) >> 19

    if swap:
        cosine, sine = sine, cosine

    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


# ----------------------------------------------------------------------------
# Complex products
# ----------------------------------------------------------------------------

def _round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def derotate(bin_value, phase):
    """Bin times exp(-j*2*pi*phase/4096), rounded and saturated to 16 bits."""
    re = int(bin_value.real)
    im = int(bin_value.imag)
    cosine, sine = cos_sin(phase)
    out_re = saturate(_round_shift(re * cosine + im * sine, TRIG_FRAC))
    out_im = saturate(_round_shift(im * cosine - re * sine, TRIG_FRAC))
    return complex(out_re, out_im)


def apply_coef(bin_value, coef):
    """Bin times W(k) with 12 fraction bits, rounded and saturated to 16 bits."""
    re = int(bin_value.real)
    im = int(bin_value.imag)
    w_re = int(coef.real)
    w_im = int(coef.imag)
    out_re = saturate(_round_shift(re * w_re - im * w_im, COEF_FRAC))
    out_im = saturate(_round_shift(re * w_im + im * w_re, COEF_FRAC))
    return complex(out_re, out_im)


def unpack_coef(word):
    """32-bit coefficient word, I in bits 15:0 and Q in bits 31:16."""
    return complex(to_signed(word, 16), to_signed(word >> 16, 16))


def pack_coef(coef):
    return (int(coef.real) & 0xFFFF) | ((int(coef.imag) & 0xFFFF) << 16)


def pack_bin(value):
    return pack_coef(value)


# ----------------------------------------------------------------------------
# One block
# ----------------------------------------------------------------------------

def equalize_block(bins, phase, coefs, coef_valid=True):
    """Equalize one block of forward-transform bins.

    bins and coefs are indexed by bin number k. phase is the broadcast phase
    sampled for the block. Returns (training, equalized), both indexed by k,
    where training is the derotated spectrum sent on the training port.
    A coefficient read without coef_rvalid counts as zero.
    """
    training = [derotate(value, phase) for value in bins]
    if not coef_valid:
        return training, [0j for _ in bins]
    equalized = [apply_coef(training[k], coefs[k]) for k in range(len(bins))]
    return training, equalized
