# ----------------------------------------------------------------------------
# demapper.py : bit-exact model of the soft demapper
# ----------------------------------------------------------------------------

MOD_QPSK = 0
MOD_QAM16 = 1
MOD_QAM64 = 2

LLR_MIN = -8
LLR_MAX = 7
NOISE_SHIFT = 10
METRIC_MIN = -(1 << 13)
METRIC_MAX = (1 << 13) - 1

# Component levels and their Gray bits (b0, b1, b2), bit 0 being the sign
LEVELS = {
    MOD_QPSK: {256: (0,), -256: (1,)},
    MOD_QAM16: {384: (0, 1), 128: (0, 0), -128: (1, 0), -384: (1, 1)},
    MOD_QAM64: {448: (0, 1, 1), 320: (0, 1, 0), 192: (0, 0, 0), 64: (0, 0, 1),
                -64: (1, 0, 1), -192: (1, 0, 0), -320: (1, 1, 0), -448: (1, 1, 1)},
}


def bits_per_component(mod):
    if mod & 2:
        return 3
    if mod & 1:
        return 2
    return 1


def metrics(y, mod):
    """Piecewise-linear max-log metrics of one component, clamped to 14 bits."""
    count = bits_per_component(mod)
    values = [y]
    if count >= 2:
        values.append(256 - abs(y))
    if count >= 3:
        values.append(128 - abs(values[1]))
    return [max(METRIC_MIN, min(METRIC_MAX, value)) for value in values]


def scale(metric, noise):
    llr = (metric * noise + (1 << (NOISE_SHIFT - 1))) >> NOISE_SHIFT
    return max(LLR_MIN, min(LLR_MAX, llr))


def demap(symbol, mod, noise):
    """Return the six LLRs [I0, Q0, I1, Q1, I2, Q2] of one equalized symbol."""
    llr_i = [scale(m, noise) for m in metrics(int(symbol.real), mod)]
    llr_q = [scale(m, noise) for m in metrics(int(symbol.imag), mod)]
    llrs = [0] * 6
    for bit in range(len(llr_i)):
        llrs[2 * bit] = llr_i[bit]
        llrs[2 * bit + 1] = llr_q[bit]
    return llrs


def pack_llrs(llrs):
    """24-bit llr_data word, LLR n in bits 4n+3..4n."""
    word = 0
    for index, llr in enumerate(llrs):
        word |= (llr & 0xF) << (4 * index)
    return word


def demap_word(symbol, mod, noise):
    return pack_llrs(demap(symbol, mod, noise))
