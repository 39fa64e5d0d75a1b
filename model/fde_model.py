# ----------------------------------------------------------------------------
# fde_model.py : system reference model of the equalizer
# ----------------------------------------------------------------------------

import math

import channel
import demapper
import equalizer
import estimator
import pilot
import transform

N     = channel.N
NEW   = channel.NEW
OVL   = channel.OVL
DLY   = channel.DLY
FRAME = channel.FRAME
BLOCKS_PER_FRAME = channel.BLOCKS_PER_FRAME

# Kept inverse outputs and the frame position of kept output 0
KEPT_FIRST  = N // 4
KEPT_OFFSET = -(OVL + DLY)


# ----------------------------------------------------------------------------
# One channel partition
# ----------------------------------------------------------------------------

def block_window(samples, frame_start, block):
    """The N converter samples of block b, frame positions NEW b - OVL to NEW b + NEW - 1."""
    first = frame_start + NEW * block - OVL
    return [samples[(first + w) % len(samples)] for w in range(N)]


def forward_bins(samples, frame_start, block, phase):
    """Derotated forward-transform bins of one block, natural bin order."""
    bins = transform.fft_forward(block_window(samples, frame_start, block))
    return [equalizer.derotate(value, phase) for value in bins]


def train(samples, frame_start, phase, est_noise):
    """Coefficient words W(k) by bin from the training block of one frame."""
    derotated = forward_bins(samples, frame_start, 0, phase)
    stream = transform.stream_order(derotated)
    return [complex(*w) for w in estimator.estimate_block(stream, est_noise)]


def equalize(samples, frame_start, block, phase, coefficients):
    """Kept equalized symbols of one block, with their frame positions."""
    bins = transform.fft_forward(block_window(samples, frame_start, block))
    _, equalized = equalizer.equalize_block(bins, phase, coefficients)
    symbols = transform.fft_inverse(equalized)
    positions = [NEW * block + n + KEPT_OFFSET for n in range(KEPT_FIRST, N)]
    return list(zip(positions, symbols[KEPT_FIRST:]))


def static_lane(samples, est_noise):
    """Equalized symbol of each frame position for a repeating, static lane.

    The loop is off, so every block is derotated by phase 0, and every
    training block gives the same coefficients. The result is exact.
    """
    coefficients = train(samples, 0, 0, est_noise)
    result = [None] * FRAME
    for block in range(BLOCKS_PER_FRAME):
        for position, symbol in equalize(samples, 0, block, 0, coefficients):
            result[position % FRAME] = symbol
    return result


def llr_words(symbols, mod, noise):
    return [demapper.demap_word(symbol, mod, noise) for symbol in symbols]


def unique_word_error(symbols, block):
    """Pilot error of block b from the equalized symbols by frame position."""
    word = [symbols[(NEW * block + k) % FRAME] for k in range(channel.UW_LEN)]
    return pilot.pilot_error(word)


# ----------------------------------------------------------------------------
# Error by kept position
# ----------------------------------------------------------------------------

def kept_position_error(symbols, sent, kinds):
    """Mean squared error in dB below the mean symbol power, by kept index 0..NEW-1.

    Kept index k of block b carries frame position NEW b + k - DLY. Only data
    positions count.
    """
    power = channel.mean_power([sent[p] for p in range(FRAME) if kinds[p] == channel.KIND_DATA])
    total = [0.0] * NEW
    count = [0] * NEW
    for position in range(FRAME):
        if kinds[position] != channel.KIND_DATA:
            continue
        kept = (position + DLY) % NEW
        total[kept] += abs(symbols[position] - sent[position]) ** 2
        count[kept] += 1
    result = []
    for kept in range(NEW):
        if count[kept] == 0:
            result.append(None)
            continue
        mse = total[kept] / count[kept] / power
        result.append(-99.0 if mse == 0 else 10 * math.log10(mse))
    return result


def decision_errors(words, bits, mod):
    """Data symbols whose LLR signs disagree with the sent bits."""
    used = 2 * demapper.bits_per_component(mod)
    wrong = 0
    for word, symbol_bits in zip(words, bits):
        if symbol_bits is None:
            continue
        for index in range(used):
            llr = (word >> (4 * index)) & 0xF
            if llr == 0 or (llr >> 3) != symbol_bits[index]:
                wrong += 1
                break
    return wrong


# ----------------------------------------------------------------------------
# Common frequency offset with the loop closed
# ----------------------------------------------------------------------------

# Partition timing in cycles, as the specification gives it for this N
LOG2N            = N.bit_length() - 1
TRANSFORM_DELAY  = N + LOG2N + 3 * ((LOG2N - 1) // 2) + 1
FORWARD_LATENCY  = TRANSFORM_DELAY      # forward input of bin 0 to its output
PHASE_LEAD       = 4                    # phase at the pin this many cycles before bin 0 leaves
INVERSE_DELAY    = 7 + TRANSFORM_DELAY  # forward output to inverse output of the same index
PILOT_DELAY      = 29                   # last unique-word output to pilot_valid
SWAP_BLOCKS      = -(-84 // N)          # training block to the first block with its coefficients
GRID_SPACING     = 8                    # grid offset of channel c is c times this, in cycles
BLOCK_CYCLES     = N


class OffsetRun:
    """Eight channels with a common frequency offset and the phase loop closed.

    Each lane repeats one frame of clean channel output, rotated by the
    common offset before the converter. Channel c runs its block grid
    GRID_SPACING * c cycles after channel 0. The estimator trains the
    channels round-robin, one training block each, and a channel is ready
    from SWAP_BLOCKS blocks after its training block. The loop is the
    bit-exact cycle model of model/phase_loop.py. The decisions are
    therefore close to the design's but not bit-exact.
    """

    def __init__(self, clean_lanes, step, est_noise, loop=None, loop_ctrl=1):
        import phase_loop
        self.lanes = clean_lanes
        self.step = step
        self.est_noise = est_noise
        self.loop = phase_loop.PhaseLoop()
        self.loop_setting = phase_loop.LOOP_RESET if loop is None else loop
        self.loop_ctrl = loop_ctrl
        self.channels = len(clean_lanes)

    def samples(self, lane, block):
        """Converter samples of the window of a global block number."""
        first = NEW * block - OVL
        result = []
        for w in range(N):
            index = first + w
            turns = ((self.step * index) % (1 << 32)) / float(1 << 32)
            value = self.lanes[lane][index % FRAME] * complex(math.cos(2 * math.pi * turns),
                                                              math.sin(2 * math.pi * turns))
            result.append(value)
        return channel.convert(result)

    def run(self, frames):
        """Equalized symbols by lane and global frame position, and ready block of each lane."""
        blocks = frames * BLOCKS_PER_FRAME
        cycles = blocks * BLOCK_CYCLES + 400
        coefficients = [None] * self.channels
        pending = [None] * self.channels
        ready_from = [None] * self.channels
        trainee = 0
        busy_until = -1
        symbols = [dict() for _ in range(self.channels)]
        pilots = {}
        block_phase = {}
        ready_mask = 0
        for cycle in range(cycles):
            errors = [0] * self.channels
            valids = [0] * self.channels
            for lane, value in pilots.pop(cycle, []):
                errors[lane] = value & 0xFFF
                valids[lane] = 1
            phases = self.loop.step(errors, valids, ready_mask, self.loop_setting, self.loop_ctrl)

            for lane in range(self.channels):
                offset = cycle - GRID_SPACING * lane - FORWARD_LATENCY + PHASE_LEAD
                if offset >= 0 and offset % BLOCK_CYCLES == 0 and offset // BLOCK_CYCLES < blocks:
                    block_phase[(lane, offset // BLOCK_CYCLES)] = phases[lane]
                offset = cycle - GRID_SPACING * lane - FORWARD_LATENCY
                if offset < 0 or offset % BLOCK_CYCLES or offset // BLOCK_CYCLES >= blocks:
                    continue
                block = offset // BLOCK_CYCLES
                phase = block_phase.pop((lane, block))
                if pending[lane] is not None and block >= pending[lane][0]:
                    coefficients[lane] = pending[lane][1]
                    pending[lane] = None
                    if ready_from[lane] is None:
                        ready_from[lane] = block
                        ready_mask |= 1 << lane
                window = self.samples(lane, block)
                bins = transform.fft_forward(window)
                if block % BLOCKS_PER_FRAME == 0 and lane == trainee and cycle > busy_until:
                    derotated = [equalizer.derotate(value, phase) for value in bins]
                    trained = [complex(*w) for w in estimator.estimate_block(transform.stream_order(derotated),
                                                                             self.est_noise[lane])]
                    pending[lane] = (block + SWAP_BLOCKS, trained)
                    busy_until = cycle + N
                    trainee = (trainee + 1) % self.channels
                if coefficients[lane] is None:
                    continue
                _, equalized = equalizer.equalize_block(bins, phase, coefficients[lane])
                output = transform.fft_inverse(equalized)
                for n in range(KEPT_FIRST, N):
                    symbols[lane][NEW * block + n + KEPT_OFFSET] = output[n]
                if block % BLOCKS_PER_FRAME and ready_from[lane] is not None:
                    word = [output[OVL + DLY + k] for k in range(channel.UW_LEN)]
                    due = cycle + INVERSE_DELAY + OVL + DLY + channel.UW_LEN - 1 + PILOT_DELAY
                    pilots.setdefault(due, []).append((lane, pilot.pilot_error(word)))
        return symbols, ready_from


def offset_decisions(symbols, bits_of_lane, mod, noise_of_lane):
    """Wrong data decisions by lane and frame, from the equalized symbols of OffsetRun."""
    result = []
    for lane, by_position in enumerate(symbols):
        wrong = {}
        for position, value in by_position.items():
            if position < 0:
                continue
            frame, at = divmod(position, FRAME)
            expected = bits_of_lane[lane][at]
            if expected is None:
                continue
            word = demapper.demap_word(value, mod, noise_of_lane[lane])
            if decision_errors([word], [expected], mod):
                wrong[frame] = wrong.get(frame, 0) + 1
            else:
                wrong.setdefault(frame, 0)
        result.append(wrong)
    return result
