# ----------------------------------------------------------------------------
# transform.py : bit-exact model of the forward and inverse transforms
# ----------------------------------------------------------------------------
"""Bit-exact model of the streaming transforms of the channel partition.

Both functions take and return lists of N complex integers in natural
index order: fft_forward takes time samples x[0..N-1] and returns bins
X[0..N-1], fft_inverse takes bins X[0..N-1] and returns time samples.
The hardware streams the bins in bit-reversed order; stream_order() and
natural_order() convert between the two.
"""

import math

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

FORWARD_IN_W = 10
INVERSE_IN_W = 16
INNER_W      = 18
OUT_W        = 16
TWIDDLE_FRAC = 14
TABLE_POINTS = 64
OUTPUT_SHIFT = 3

# Quarter-wave cosine table, angle unit 2*pi/64
COSINE = [math.floor((1 << TWIDDLE_FRAC) * math.cos(2 * math.pi * r / TABLE_POINTS) + 0.5)
          for r in range(TABLE_POINTS // 4 + 1)]

# Twiddle exponent factor per quarter of a radix-2^2 group
QUARTER_FACTOR = (0, 2, 1, 3)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def log2(n):
    bits = n.bit_length() - 1
    if n < 2 or (1 << bits) != n:
        raise ValueError("length must be a power of two")
    return bits


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def stream_order(values):
    """Natural index order to the bit-reversed order of the stream."""
    bits = log2(len(values))
    return [values[bit_reverse(m, bits)] for m in range(len(values))]


def natural_order(values):
    """Bit-reversed stream order to natural index order."""
    return stream_order(values)


def shift_round(value, shift):
    """Round half up, then arithmetic shift right."""
    return (value + (1 << (shift - 1))) >> shift


def halve_even(value):
    """Halve, rounding a half to the even neighbour."""
    return (value + ((value >> 1) & 1)) >> 1


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def check_width(pair, width, where):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for part in pair:
        if not low <= part <= high:
            raise OverflowError(f"{where}: {part} does not fit {width} bits")


def to_pairs(values, width):
    pairs = []
    for value in values:
        pair = (int(value.real), int(value.imag))
        if complex(*pair) != complex(value):
            raise ValueError("samples must be complex integers")
        check_width(pair, width, "input")
        pairs.append(pair)
    return pairs


# ----------------------------------------------------------------------------
# Twiddles
# ----------------------------------------------------------------------------

def cosine_sine(angle):
    """cos and sin of 2*pi*angle/64, from the quarter-wave table."""
    quadrant = (angle // 16) % 4
    r = angle % 16
    c = COSINE[r]
    s = COSINE[16 - r]
    return ((c, s), (-s, c), (-c, -s), (s, -c))[quadrant]


def twiddle_angle(position, length):
    """Twiddle angle (unit 2*pi/64) at a stream position, group length L."""
    quarter = length // 4
    exponent = (position % quarter) * QUARTER_FACTOR[(position % length) // quarter]
    return exponent * (TABLE_POINTS // length)


def twiddle(position, length, inverse):
    c, s = cosine_sine(twiddle_angle(position, length))
    return (c, s) if inverse else (c, -s)


def multiply(a, w):
    re = a[0] * w[0] - a[1] * w[1]
    im = a[0] * w[1] + a[1] * w[0]
    return (shift_round(re, TWIDDLE_FRAC), shift_round(im, TWIDDLE_FRAC))


# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

def rotate(pair, inverse):
    """Multiply by -j (forward) or +j (inverse)."""
    re, im = pair
    return (-im, re) if inverse else (im, -re)


def butterfly_stage(x, delay, rotation, scaled):
    """One single-path delay feedback butterfly on the whole block.

    rotation is None, 'input' (forward: -j on the second element of the
    last quarter) or 'difference' (inverse: +j on the difference of the
    last quarter). A scaled stage rounds both results by one bit after
    the rotation, with a half going to the even neighbour because round
    half up would add a bias in every scaled stage.
    """
    y = list(x)
    for i in range(len(x)):
        if i % (2 * delay) >= delay:
            continue
        second = i + delay
        last_quarter = second % (4 * delay) >= 3 * delay
        a = x[i]
        b = x[second]
        if rotation == "input" and last_quarter:
            b = rotate(b, inverse=False)
        total = (a[0] + b[0], a[1] + b[1])
        difference = (a[0] - b[0], a[1] - b[1])
        if rotation == "difference" and last_quarter:
            difference = rotate(difference, inverse=True)
        if scaled:
            total = (halve_even(total[0]), halve_even(total[1]))
            difference = (halve_even(difference[0]), halve_even(difference[1]))
        y[i] = total
        y[second] = difference
    return y


def twiddle_stage(x, length, inverse):
    return [multiply(x[i], twiddle(i, length, inverse)) for i in range(len(x))]


# ----------------------------------------------------------------------------
# Stage lists
# ----------------------------------------------------------------------------

def forward_steps(n):
    """Forward steps in stream order.

    Each step is (kind, delay or length, rotation, scaled, width, saturated).
    """
    stages = log2(n)
    steps = []
    for s in range(1, stages + 1):
        delay = n >> s
        rotation = "input" if s % 2 == 0 else None
        width = FORWARD_IN_W + s + (1 if s >= 3 else 0)
        steps.append(("butterfly", delay, rotation, False, width, False))
        if s % 2 == 0 and s < stages:
            width = FORWARD_IN_W + s + 1
            steps.append(("twiddle", 4 * delay, None, False, width, False))
    return steps


def inverse_steps(n):
    """Inverse steps: the forward graph transposed, with conjugate twiddles.

    Words are limited to INNER_W bits. The first step whose result could
    exceed the limit and every step after it saturate each part to the
    limit. A later step can overflow too, because a saturated pair no longer
    obeys the magnitude bound and a halved sum can round up to 2^(INNER_W-1).
    """
    stages = log2(n)
    scaled_from = stages - log2(n // 8) + 1
    steps = []
    width = INVERSE_IN_W
    twiddled = False
    capped = False
    for j in range(1, stages + 1):
        s = stages + 1 - j
        delay = n >> s
        if s % 2 == 0 and s < stages:
            natural = width + (0 if twiddled else 1)
            twiddled = True
            capped = capped or natural > INNER_W
            width = min(natural, INNER_W)
            steps.append(("twiddle", 4 * delay, None, False, width, capped))
        rotation = "difference" if s % 2 == 0 else None
        scaled = j >= scaled_from
        natural = width + (0 if scaled else 1)
        capped = capped or natural > INNER_W
        width = min(natural, INNER_W)
        steps.append(("butterfly", delay, rotation, scaled, width, capped))
    return steps


def run_steps(x, steps, inverse):
    for kind, size, rotation, scaled, width, saturated in steps:
        if kind == "butterfly":
            x = butterfly_stage(x, size, rotation, scaled)
        else:
            x = twiddle_stage(x, size, inverse)
        if saturated:
            x = [(saturate(re, width), saturate(im, width)) for re, im in x]
        for pair in x:
            check_width(pair, width, f"{kind} {size}")
    return x


# ----------------------------------------------------------------------------
# Transforms
# ----------------------------------------------------------------------------

def fft_forward(samples):
    """Bins X[k] = round(DFT(x)[k] / 8), bit-true, in natural bin order."""
    n = len(samples)
    if n > TABLE_POINTS or n < 8:
        raise ValueError("length must be 8 to 64")
    x = to_pairs(samples, FORWARD_IN_W)
    x = run_steps(x, forward_steps(n), inverse=False)
    stream = [complex(shift_round(re, OUTPUT_SHIFT), shift_round(im, OUTPUT_SHIFT)) for re, im in x]
    return natural_order(stream)


def fft_inverse(bins):
    """Samples x[n] = IDFT sum of X divided by N/8, bit-true, in natural time order."""
    n = len(bins)
    if n > TABLE_POINTS or n < 8:
        raise ValueError("length must be 8 to 64")
    x = stream_order(to_pairs(bins, INVERSE_IN_W))
    x = run_steps(x, inverse_steps(n), inverse=True)
    return [complex(saturate(re, OUT_W), saturate(im, OUT_W)) for re, im in x]
