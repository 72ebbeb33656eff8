ANGLE_STEPS = (128, 76, 40, 20, 10, 5, 3, 1)

ENTRY_START = 0
ENTRY_DATA = 1
ENTRY_END = 2

OFFSET_SHIFT = 5
QUIET_LIMIT = 32
TIMING_MARGIN = 2
HISTORY_MASK = (1 << 34) - 1


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def phase_of(re, im):
    """Phase of a 16-bit sample in 1/256 of a turn, as the lane's CORDIC gives it."""
    x = signed(re, 16) >> 2
    y = signed(im, 16) >> 2
    angle = 0
    if x < 0:
        x = ~x
        y = ~y
        angle = 512
    for step, atan in enumerate(ANGLE_STEPS):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            angle += atan
        else:
            x, y = x - (y >> step), y + (x >> step)
            angle -= atan
        x = signed(x, 16)
        y = signed(y, 16)
    return (angle & 1023) >> 2


def quiet(re, im):
    """True when both parts lie in -32 to 31, too small for the phase to tell the carrier."""
    return all(-QUIET_LIMIT <= signed(value, 16) < QUIET_LIMIT for value in (re, im))


def sync_pattern(access_address):
    """Last two preamble bits and the access address, newest bit at 33."""
    tail = 0x1 if access_address & 1 else 0x2
    return ((access_address & 0xFFFFFFFF) << 2) | tail


def entry_word(kind, channel, payload, errors=0, sequence=0, last_bit=0):
    return (kind << 62) | (channel << 56) | (last_bit << 48) | (sequence << 40) \
        | (errors << 32) | (payload & 0xFFFFFFFF)


class Context:
    def __init__(self, word=0):
        self.history = [word & HISTORY_MASK, (word >> 34) & HISTORY_MASK]
        self.last_phase = (word >> 68) & 0xFF
        self.offset = signed(word >> 76, 12)
        self.timing = signed(word >> 88, 6)
        self.parity = (word >> 94) & 1
        self.capture = (word >> 95) & 1

    # capture fields share the history bits
    @property
    def word(self):
        return self.history[0] & 0xFFFFFFFF

    @property
    def count(self):
        return (self.history[0] >> 32) | ((self.history[1] & 0x1FF) << 2)

    @property
    def capture_phase(self):
        return (self.history[1] >> 9) & 1

    def set_capture(self, word, count, capture_phase):
        self.history[0] = (word & 0xFFFFFFFF) | ((count & 0x3) << 32)
        self.history[1] = (count >> 2) | (capture_phase << 9)

    def pack(self):
        return self.history[0] | (self.history[1] << 34) | (self.last_phase << 68) \
            | ((self.offset & 0xFFF) << 76) | ((self.timing & 0x3F) << 88) \
            | (self.parity << 94) | (self.capture << 95)


class GfskLane:
    def __init__(self, access_address=0x8E89BED6, max_errors=1, capture_bits=128):
        self.access_address = access_address
        self.max_errors = max_errors
        self.capture_bits = capture_bits
        self.contexts = {}

    def step(self, channel, re, im, frame_start):
        """One input sample; returns the written context and the entry or None."""
        context = Context(self.contexts.get(channel, 0))
        phase = phase_of(re, im)
        entry = None

        # discriminator and offset
        frequency = signed(phase - context.last_phase, 8)
        metric = frequency - (context.offset >> 4)
        bit = 1 if metric >= 0 else 0
        usable = 0 if quiet(re, im) else frequency
        context.offset += ((usable << 4) - context.offset) >> OFFSET_SHIFT
        context.last_phase = phase
        parity = context.parity
        context.parity ^= 1

        # timing phase score, positive when phase 0 sees the stronger decisions
        strength = 0 if abs(metric) < 16 else 3
        timing = context.timing
        if parity:
            context.timing = timing - (timing >> 3) - strength
            allowed = context.timing < TIMING_MARGIN
        else:
            context.timing = timing + strength
            allowed = timing >= -TIMING_MARGIN

        if not context.capture:
            history = (bit << 33) | (context.history[parity] >> 1)
            context.history[parity] = history
            errors = bin(history ^ sync_pattern(self.access_address)).count("1")
            if errors <= self.max_errors and allowed:
                context.capture = 1
                context.set_capture(0, 0, parity)
                entry = entry_word(ENTRY_START, channel, frame_start, errors=errors)
        elif parity == context.capture_phase:
            count = context.count
            index = count & 31
            word = context.word if index else 0
            word |= bit << index
            last = count == ((self.capture_bits - 1) & 0x7FF)
            if last:
                entry = entry_word(ENTRY_END, channel, word, sequence=count >> 5, last_bit=index)
                context.capture = 0
                context.history = [0, 0]
            else:
                if index == 31:
                    entry = entry_word(ENTRY_DATA, channel, word, sequence=count >> 5)
                context.set_capture(word, count + 1, parity)

        word = context.pack()
        self.contexts[channel] = word
        return word, entry
