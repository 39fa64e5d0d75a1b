# ----------------------------------------------------------------------------
# estimator.py : bit-exact model of the training estimator
# ----------------------------------------------------------------------------

import cmath
import math

import channel

N          = channel.N
LOG2N      = N.bit_length() - 1
DLY        = N // 8
CHANNELS   = 8
TRAIN_AMPL = 256

H_W        = 18
COEF_W     = 16
NOISE_SHIFT = 14
TABLE_BITS = 6
RECIP_BITS = 10

# Latency from the estimator's input register to the write register of the SRAM
LATENCY = 17

# Idle cycles after which a channel's turn ends, one frame and 128 cycles
TURN_CYCLES = 1024 + 128


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def round_half_up(value):
    return math.floor(value + 0.5)


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def bit_reverse(value, bits=LOG2N):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def chu_sequence():
    result = []
    for n in range(N):
        value = TRAIN_AMPL * cmath.exp(1j * math.pi * n * n / N)
        result.append(complex(round_half_up(value.real), round_half_up(value.imag)))
    return result


def reference_table():
    """G(k) = 65536 T'(k) / |T'(k)|^2 with T'(k) = T(k) exp(-j 2 pi k DLY / N), rounded."""
    chu = chu_sequence()
    table = []
    for k in range(N):
        spectrum = sum(chu[n] * cmath.exp(-2j * math.pi * k * n / N) for n in range(N)) / 8
        delayed = spectrum * cmath.exp(-2j * math.pi * k * DLY / N)
        value = 65536 * delayed / abs(delayed) ** 2
        table.append((round_half_up(value.real), round_half_up(value.imag)))
    return table


def reciprocal_table():
    size = 1 << TABLE_BITS
    return [round_half_up((1 << RECIP_BITS) * 2 * size / (2 * size + 1 + 2 * index))
            for index in range(size)]


REFERENCE  = reference_table()
RECIPROCAL = reciprocal_table()


# ----------------------------------------------------------------------------
# One bin
# ----------------------------------------------------------------------------

def channel_estimate(y_re, y_im, bin_index):
    """H'(k) = Y(k) conj(G(k)) / 65536 with 12 fraction bits."""
    g_re, g_im = REFERENCE[bin_index]
    p_re = y_re * g_re + y_im * g_im
    p_im = y_im * g_re - y_re * g_im
    h_re = saturate((p_re + 8) >> 4, H_W)
    h_im = saturate((p_im + 8) >> 4, H_W)
    return h_re, h_im


def reciprocal(denominator):
    """Exponent p and mantissa reciprocal r16 with 1/d = r16 * 2^-(16+p)."""
    exponent = denominator.bit_length() - 1
    if exponent >= 15:
        mantissa = denominator >> (exponent - 15)
    else:
        mantissa = denominator << (15 - exponent)
    index = (mantissa >> 9) & ((1 << TABLE_BITS) - 1)
    start = RECIPROCAL[index]
    error = (1 << 26) - mantissa * start
    correction = error >> 9
    return exponent, (start * correction + 512) >> 10


def scale(product, exponent):
    shift = exponent - 8
    if shift > 0:
        value = (product + (1 << (shift - 1))) >> shift
    else:
        value = product << -shift
    return saturate(value, COEF_W)


def coefficient(y_re, y_im, bin_index, noise):
    """W(k) = conj(H') / (|H'|^2 + noise 2^-10), I and Q with 12 fraction bits."""
    h_re, h_im = channel_estimate(y_re, y_im, bin_index)
    denominator = h_re * h_re + h_im * h_im + (noise << NOISE_SHIFT)
    if denominator == 0:
        return 0, 0
    exponent, inverse = reciprocal(denominator)
    return scale(h_re * inverse, exponent), scale(-(h_im * inverse), exponent)


# ----------------------------------------------------------------------------
# Training block
# ----------------------------------------------------------------------------

def estimate_block(stream, noise):
    """Training bins in stream (bit-reversed) order to W(k) in natural bin order."""
    result = [None] * N
    for position, value in enumerate(stream):
        bin_index = bit_reverse(position)
        result[bin_index] = coefficient(int(value.real), int(value.imag), bin_index, noise)
    return result


def estimate_words(train_words, noise):
    """32-bit train_data words in stream order to 32-bit coefficient words by bin."""
    stream = [complex(to_signed(word, 16), to_signed(word >> 16, 16)) for word in train_words]
    return [pack_coef(w) for w in estimate_block(stream, noise)]


def pack_coef(coef):
    return (coef[0] & 0xFFFF) | ((coef[1] & 0xFFFF) << 16)


def ideal_coefficient(y, bin_index, noise):
    g_re, g_im = REFERENCE[bin_index]
    h = y * complex(g_re, -g_im) / 65536
    return h.conjugate() / (abs(h) ** 2 + noise / 1024)


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

class Scheduler:
    """Channel order of the estimator, cycle by cycle.

    step() takes the cycle's train_first, train_valid and coef_clear bits as
    eight-bit masks of the partitions' port values, and returns the channel
    whose training block is taken in this cycle, or None.
    """

    def __init__(self):
        self.channel = 0
        self.busy = False
        self.count = 0
        self.waited = 0

    def step(self, first, valid, clear):
        started = None
        cleared = (clear >> self.channel) & 1
        if self.busy:
            self.waited = 0
            if cleared or not (valid >> self.channel) & 1:
                self.busy = False
                self.channel = (self.channel + 1) % CHANNELS
            else:
                self.count += 1
                if self.count == N:
                    self.busy = False
                    self.channel = (self.channel + 1) % CHANNELS
        elif not cleared and (first >> self.channel) & 1 and (valid >> self.channel) & 1:
            self.busy = True
            self.count = 1
            self.waited = 0
            started = self.channel
        elif cleared or self.waited == TURN_CYCLES - 1:
            self.waited = 0
            self.channel = (self.channel + 1) % CHANNELS
        else:
            self.waited += 1
        return started
