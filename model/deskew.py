# ----------------------------------------------------------------------------
# deskew.py : cycle model of the deskew writers, control and remapper
# ----------------------------------------------------------------------------

import channel

CHANNELS   = 8
FRAME      = channel.FRAME
WORDS      = 128
HOLD_WORDS = 8
FILL_WORDS = 2

# Window length, the last member may start up to 346 cycles after the first
SKEW_LIMIT = 347

IDLE  = 0
ALIGN = 1
FILL  = 2
RUN   = 3

IDENTITY_MAP = [0, 1, 2, 3, 4, 5, 6, 7]


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

class Writer:

    def __init__(self):
        self.memory = [None] * WORDS
        self.flush()
        self.in_data = 0
        self.in_valid = 0
        self.in_first = 0

    def flush(self):
        self.write = None
        self.started = False
        self.half = 0
        self.symbol_a = (0, 0)
        self.hold = []
        self.pointer = 0

    def occupancy(self, read_pointer):
        return (self.pointer - read_pointer) % 256


# ----------------------------------------------------------------------------
# Deskew and remapper
# ----------------------------------------------------------------------------

class Deskew:
    """One call of step() is one core cycle.

    step() takes the partitions' LLR port values of the cycle (lists of eight
    data, valid and first values), the ready mask from the coefficient control,
    the remapper's shadow map (list of lanes by slot), and the commit logic's
    load request level and immediate load. It returns the port values of
    llr_data (list of eight symbols by slot), llr_valid (mask) and
    llr_block_start in that cycle.
    """

    def __init__(self, hold_words=HOLD_WORDS, fill_words=FILL_WORDS, skew_limit=SKEW_LIMIT):
        self.hold_words = hold_words
        self.fill_words = fill_words
        self.skew_limit = skew_limit
        self.writers = [Writer() for _ in range(CHANNELS)]
        self.state = IDLE
        self.members = 0
        self.change_pending = False
        self.window_open = False
        self.window_count = 0
        self.timeouts = 0
        self.overflow = False
        self.read_pointer = 0
        self.position = 0
        self.pattern = 0
        self.read = None
        self.sram_tag = None
        self.sram_out = [None] * CHANNELS
        self.stage1 = ([0] * CHANNELS, 0, 0, False)
        self.stage_input = ([0] * CHANNELS, 0, 0, False)
        self.stage2 = ([0] * CHANNELS, 0, 0)
        self.stage3 = ([0] * CHANNELS, 0, 0)
        self.map_active = list(IDENTITY_MAP)
        self.marker_event = False
        self.mismatch = False
        self.hold_overflow = False
        self.events = []
        self.max_occupancy = 0

    # Status seen by the top registers
    def aligned(self):
        return self.state == RUN

    def flush_all(self):
        for writer in self.writers:
            writer.flush()
        self.read_pointer = 0
        self.position = 0
        self.pattern = 0
        self.window_open = False
        self.window_count = 0

    def start_alignment(self, ready):
        self.flush_all()
        self.timeouts = 0
        self.change_pending = False
        self.members = ready
        self.state = ALIGN if ready else IDLE

    def lose_alignment(self, ready, cause):
        self.overflow = True
        self.events.append(cause)
        self.start_alignment(ready)

    def step(self, data, valid, first, ready, map_shadow=None, map_load=False, map_load_now=False):
        writers = self.writers
        active = self.members & ready

        # Output ports of this cycle
        symbols, slot_valid, block_start = self.stage3
        ports = (list(symbols), slot_valid, block_start)

        # Remapper input register, crossbar and foot register
        input_symbols, input_valid, input_frame, input_load = self.stage_input
        self.stage_input = self.stage1
        if input_load:
            self.map_active = list(map_shadow)
        remapped = [input_symbols[self.map_active[s]] for s in range(CHANNELS)]
        remapped_valid = 0
        for s in range(CHANNELS):
            if input_valid >> self.map_active[s] & 1:
                remapped_valid |= 1 << s
        self.stage3 = self.stage2
        self.stage2 = (remapped, remapped_valid, input_frame)

        # Symbol select after the SRAM read, faults registered for the control
        mismatch = self.mismatch
        hold_overflow = self.hold_overflow
        next_stage1 = ([0] * CHANNELS, 0, 0, False)
        next_mismatch = False
        if self.sram_tag is not None:
            half, frame_start, load, read_mask = self.sram_tag
            selected = []
            for c in range(CHANNELS):
                word = self.sram_out[c]
                if not (read_mask & ready) >> c & 1:
                    selected.append(0)
                    continue
                symbol, marker = word[half]
                selected.append(symbol)
                if half == 0 and marker != frame_start:
                    next_mismatch = True
            next_stage1 = (selected, read_mask & ready, frame_start, load)
        self.stage1 = next_stage1

        # SRAM read latch and write at the edge
        self.sram_tag = None
        if self.read is not None:
            address, half, frame_start, load, read_mask = self.read
            self.sram_tag = (half, frame_start, load, read_mask)
            for c, writer in enumerate(writers):
                word = writer.memory[address]
                if writer.write is not None and writer.write[0] == address:
                    word = None
                self.sram_out[c] = word
        for writer in writers:
            if writer.write is not None:
                address, word = writer.write
                writer.memory[address] = word
            writer.write = None

        # Register values seen by the control in this cycle
        pointers = [writer.pointer for writer in writers]
        started = 0
        for c, writer in enumerate(writers):
            if writer.started:
                started |= 1 << c

        # Writers: pair, holding buffer, SRAM write register
        start_events = 0
        next_hold_overflow = False
        for c, writer in enumerate(writers):
            armed = self.state == ALIGN and self.members >> c & 1 and not writer.started
            start = armed and writer.in_valid and writer.in_first
            if start:
                start_events |= 1 << c
            storing = writer.started or start
            push = None
            if storing and writer.in_valid:
                symbol = (writer.in_data, writer.in_first)
                if writer.half == 0 or start:
                    writer.symbol_a = symbol
                    writer.half = 1
                else:
                    push = (writer.symbol_a, symbol)
                    writer.half = 0
            if start:
                writer.started = True
            if writer.hold and writer.occupancy(self.read_pointer) < WORDS:
                writer.write = (writer.pointer % WORDS, writer.hold.pop(0))
                writer.pointer = (writer.pointer + 1) % 256
            if push is not None:
                if len(writer.hold) == self.hold_words:
                    next_hold_overflow = True
                else:
                    writer.hold.append(push)
            occupancy = writer.occupancy(self.read_pointer) + len(writer.hold)
            if active >> c & 1:
                self.max_occupancy = max(self.max_occupancy, occupancy)
            writer.in_data = data[c]
            writer.in_valid = valid[c]
            writer.in_first = first[c]

        # Control
        self.marker_event = False
        next_read = None
        if self.state == IDLE:
            if ready:
                self.start_alignment(ready)
        elif self.state == ALIGN:
            if ready != self.members:
                self.start_alignment(ready)
            elif hold_overflow:
                self.lose_alignment(ready, "hold")
            elif started == self.members:
                self.state = FILL
                self.timeouts = 0
                self.window_open = False
            elif self.window_open and self.window_count == self.skew_limit:
                if self.timeouts:
                    self.lose_alignment(ready, "skew")
                else:
                    self.start_alignment(ready)
                self.timeouts = 1
            elif self.window_open:
                self.window_count += 1
            elif start_events:
                self.window_open = True
                self.window_count = 1
        elif self.state == FILL:
            if ready != self.members:
                self.start_alignment(ready)
            elif hold_overflow:
                self.lose_alignment(ready, "hold")
            elif all(pointers[c] >= self.fill_words
                     for c in range(CHANNELS) if active >> c & 1):
                self.state = RUN
                self.pattern = 0
                self.position = 0
        elif self.state == RUN:
            if ready != self.members:
                self.change_pending = True
            frame_start = self.position == 0 and self.pattern != 3
            underflow = any(pointers[c] == self.read_pointer
                            for c in range(CHANNELS) if active >> c & 1)
            if hold_overflow:
                self.lose_alignment(ready, "hold")
            elif mismatch:
                self.lose_alignment(ready, "marker")
            elif frame_start and self.change_pending:
                self.change_pending = False
                self.start_alignment(ready)
            elif self.pattern == 3:
                self.pattern = 0
            elif underflow:
                self.lose_alignment(ready, "underflow")
            else:
                half = self.position & 1
                next_read = (self.read_pointer % WORDS, half, int(frame_start),
                             map_load and frame_start, active)
                self.marker_event = frame_start
                if half:
                    self.read_pointer = (self.read_pointer + 1) % 256
                self.position = (self.position + 1) % FRAME
                self.pattern += 1
        self.read = next_read
        self.mismatch = next_mismatch
        self.hold_overflow = next_hold_overflow
        if map_load_now:
            self.map_active = list(map_shadow)
        return ports
