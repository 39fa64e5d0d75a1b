# ----------------------------------------------------------------------------
# channel.py : transmitter, lane channel and converter model
# ----------------------------------------------------------------------------

import cmath
import math
import random

import demapper
import pilot

# ----------------------------------------------------------------------------
# Frame structure
# ----------------------------------------------------------------------------

N                = 32
NEW              = 3 * N // 4
OVL              = N // 4
DLY              = N // 8
BLOCKS_PER_FRAME = 1024 // N
FRAME            = BLOCKS_PER_FRAME * NEW
UW_LEN           = N // 8
TRAIN_START      = -(OVL + DLY)
TRAIN_END        = NEW

SAMPLE_MAX = 511
SAMPLE_MIN = -512

KIND_TRAINING = 0
KIND_UNIQUE   = 1
KIND_DATA     = 2


def round_half_up(value):
    return math.floor(value + 0.5)


def chu_sequence():
    """t[n] = round(256 exp(j pi n^2 / N)), both parts rounded half up."""
    result = []
    for n in range(N):
        value = 256 * cmath.exp(1j * math.pi * n * n / N)
        result.append(complex(round_half_up(value.real), round_half_up(value.imag)))
    return result


def position_kind(position):
    """Kind of frame position 0..FRAME-1."""
    block, offset = divmod(position, NEW)
    if block == 0 or position - FRAME >= TRAIN_START:
        return KIND_TRAINING
    if offset < UW_LEN:
        return KIND_UNIQUE
    return KIND_DATA


def training_symbol(position):
    """Known training symbol at a frame position of the training span."""
    signed = position - FRAME if position >= FRAME + TRAIN_START else position
    return chu_sequence()[(signed - TRAIN_START - DLY) % N]


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------

def constellation(mod):
    """(level, bits) pairs of one component."""
    return sorted(demapper.LEVELS[mod].items())


def random_symbol(mod, rng):
    levels = constellation(mod)
    level_i, bits_i = levels[rng.randrange(len(levels))]
    level_q, bits_q = levels[rng.randrange(len(levels))]
    bits = [0] * 6
    for index in range(len(bits_i)):
        bits[2 * index] = bits_i[index]
        bits[2 * index + 1] = bits_q[index]
    return complex(level_i, level_q), bits


def transmit_frame(mod, seed):
    """One frame of symbols at the converter scale, with the bits of each.

    Returns (symbols, bits, kinds). bits is None where the symbol is not
    data. The frame repeats, so position FRAME-1 precedes position 0.
    """
    rng = random.Random(seed)
    word = pilot.unique_word_symbols()
    symbols = []
    bits = []
    kinds = []
    for position in range(FRAME):
        kind = position_kind(position)
        if kind == KIND_TRAINING:
            symbols.append(training_symbol(position))
            bits.append(None)
        elif kind == KIND_UNIQUE:
            symbols.append(word[position % NEW])
            bits.append(None)
        else:
            symbol, symbol_bits = random_symbol(mod, rng)
            symbols.append(symbol)
            bits.append(symbol_bits)
        kinds.append(kind)
    return symbols, bits, kinds


# ----------------------------------------------------------------------------
# Lane channel
# ----------------------------------------------------------------------------

def multipath(symbols, taps):
    """Cyclic convolution over the repeating frame, taps at symbol spacing."""
    length = len(symbols)
    return [sum(taps[d] * symbols[(n - d) % length] for d in range(len(taps)))
            for n in range(length)]


def add_noise(samples, snr_db, seed, reference_power):
    """Complex white noise at snr_db below reference_power, from a seed."""
    rng = random.Random(seed)
    sigma = math.sqrt(reference_power / (10 ** (snr_db / 10)) / 2)
    return [value + complex(rng.gauss(0, sigma), rng.gauss(0, sigma)) for value in samples]


def rotate(samples, cycles_per_sample, start_phase=0.0):
    """Common frequency offset, in turns per sample."""
    return [value * cmath.exp(2j * math.pi * (start_phase + cycles_per_sample * n))
            for n, value in enumerate(samples)]


def mean_power(symbols):
    return sum(abs(value) ** 2 for value in symbols) / len(symbols)


# ----------------------------------------------------------------------------
# Converter
# ----------------------------------------------------------------------------

def convert_part(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, round_half_up(value)))


def convert(samples):
    """10-bit converter: round half up and saturate each part."""
    return [complex(convert_part(value.real), convert_part(value.imag)) for value in samples]


def pack_sample(value):
    """20-bit lane word, I in bits 9:0 and Q in bits 19:10."""
    return (int(value.real) & 0x3FF) | ((int(value.imag) & 0x3FF) << 10)
