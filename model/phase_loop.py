# ----------------------------------------------------------------------------
# phase_loop.py : cycle model of the common phase loop
# ----------------------------------------------------------------------------

import math

import channel

CHANNELS     = 8
BLOCK_CYCLES = channel.N
ERR_W        = 12
SUM_W        = 15
FRACTION     = 24
ACC_W        = 12 + FRACTION
FREQ_W       = 26
INC_OFFSET   = 8
PHASE_MASK   = (1 << ACC_W) - 1

# Reset value of LOOP: kp shift 5, ki shift 7
LOOP_RESET      = 0x75
LOOP_CTRL_RESET = 0x01


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Loop
# ----------------------------------------------------------------------------

class PhaseLoop:
    """One call of step() is one core cycle.

    step() takes the pilot_err and pilot_valid port values of the cycle, the
    ready mask and the active LOOP and LOOP_CTRL values, and returns the eight
    repeater outputs (the partitions' phase inputs) of that cycle.
    """

    def __init__(self):
        self.error = [0] * CHANNELS
        self.valid = 0
        self.total = 0
        self.proportional = 0
        self.increment = 0
        self.delayed = 0
        self.frequency = 0
        self.accumulator = 0
        self.resolved = 0
        self.repeater = [0] * CHANNELS

    def phase(self):
        return self.accumulator >> FRACTION

    def step(self, errors, valids, ready, loop, loop_ctrl):
        outputs = list(self.repeater)
        enabled = loop_ctrl & 1
        kp = loop & 0xF
        ki = (loop >> 4) & 0xF

        # Broadcast repeaters
        self.repeater = [self.resolved] * CHANNELS

        # Resolved phase, accumulator, filter and sum
        if enabled:
            self.resolved = self.accumulator >> FRACTION
            accumulator = self.accumulator + self.frequency + self.delayed
            self.accumulator = accumulator & PHASE_MASK
            self.frequency = saturate(self.frequency + self.increment, FREQ_W)
            self.delayed = self.proportional
            self.proportional = self.total << (FRACTION - kp)
            self.increment = self.total << (FRACTION - INC_OFFSET - ki)
            total = 0
            for c in range(CHANNELS):
                if self.valid >> c & 1:
                    total += self.error[c]
            self.total = total
        else:
            self.resolved = 0
            self.accumulator = 0
            self.frequency = 0
            self.delayed = 0
            self.proportional = 0
            self.increment = 0
            self.total = 0

        # Input registers
        self.valid = 0
        for c in range(CHANNELS):
            if valids[c] and ready >> c & 1:
                self.valid |= 1 << c
                self.error[c] = to_signed(errors[c], ERR_W)
            else:
                self.error[c] = 0
        return outputs


# ----------------------------------------------------------------------------
# Closed-loop study
# ----------------------------------------------------------------------------

def closed_loop(loop, channels=CHANNELS, offset_per_cycle=0.0771, cycles=200000,
                delay=98, step=0.0, spacing=None):
    """Common phase error seen by the channels with the loop closed.

    Each channel measures one block every N cycles, at its own grid offset,
    the error of the phase that it sampled 'delay' cycles earlier. Returns the
    largest absolute error in phase units over the last quarter of the run.
    """
    model = PhaseLoop()
    offsets = spacing or [c * BLOCK_CYCLES // CHANNELS for c in range(channels)]
    history = [0] * (delay + 1)
    ready = (1 << channels) - 1
    worst = 0.0
    for t in range(cycles):
        true_phase = offset_per_cycle * t + step
        errors = [0] * CHANNELS
        valids = [0] * CHANNELS
        for c in range(channels):
            if t % BLOCK_CYCLES == offsets[c] and t > delay:
                sampled = history[0]
                residual = (true_phase - offset_per_cycle * delay - sampled + 2048) % 4096 - 2048
                errors[c] = int(math.floor(residual + 0.5)) & 0xFFF
                valids[c] = 1
                if t > cycles * 3 // 4:
                    worst = max(worst, abs(residual))
        phases = model.step(errors, valids, ready, loop, 1)
        history = history[1:] + [phases[0]]
    return worst
