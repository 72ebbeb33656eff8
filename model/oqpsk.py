from model.gfsk import ENTRY_DATA, ENTRY_END, ENTRY_START, entry_word, phase_of, signed

SYMBOL_ZERO_CHIPS = "11011001110000110101001000101110"

STATE_SEARCH = 0
STATE_SYNC = 1
STATE_CAPTURE = 2
STATE_CHOICE = 3

STRONG_STEP = 16
TIMING_LIMIT = 8
MOVE = -8

CHANNEL_BASE = 40


def chip_sequence(symbol):
    """Chips c0..c31 of an 802.15.4 symbol in transmission order."""
    base = [int(chip) for chip in SYMBOL_ZERO_CHIPS]
    shift = 4 * (symbol & 7)
    chips = [base[(k - shift) % 32] for k in range(32)]
    if symbol & 8:
        chips = [chip ^ (k & 1) for k, chip in enumerate(chips)]
    return chips


def frequency_chips(symbol):
    """Discriminator chips 1..31 of a symbol (1 = positive frequency), bit k for chip k."""
    chips = chip_sequence(symbol)
    pattern = 0
    for k in range(1, 32):
        pattern |= (chips[k] ^ chips[k - 1] ^ (k & 1)) << k
    return pattern


FREQUENCY_CHIPS = [frequency_chips(symbol) for symbol in range(16)]
FIRST_CHIP = [chip_sequence(symbol)[0] for symbol in range(16)]
LAST_CHIP = [chip_sequence(symbol)[31] for symbol in range(16)]


def despread(chips, previous_chip):
    """Best symbol and its chip errors.

    Symbols s and s + 8 differ in every chip from 1 to 31, so one count over those chips
    gives both, and the better of the two never ties. Between pairs a tie goes to the lower s.
    """
    best = 0
    best_errors = 33
    for symbol in range(8):
        pattern = FREQUENCY_CHIPS[symbol] | (FIRST_CHIP[symbol] ^ previous_chip)
        first_miss = (chips ^ pattern) & 1
        count = bin((chips ^ pattern) >> 1).count("1")
        if count >= 16:
            candidate, errors = symbol + 8, 31 - count + first_miss
        else:
            candidate, errors = symbol, count + first_miss
        if errors < best_errors:
            best = candidate
            best_errors = errors
    return best, best_errors


class Context:
    def __init__(self, word=0):
        self.history = [word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF]
        self.last_phase = (word >> 64) & 0xFF
        self.parity = (word >> 72) & 1
        self.state = (word >> 73) & 3
        self.chip_index = (word >> 75) & 31
        self.mark = (word >> 80) & 1
        self.previous_chip = (word >> 81) & 1
        self.sfd_low = (word >> 82) & 1
        self.count = (word >> 83) & 0x1FF
        self.timing = signed(word >> 92, 4)

    def clear(self):
        self.history = [0, 0]
        self.state = STATE_SEARCH
        self.chip_index = 0
        self.mark = 0
        self.previous_chip = 0
        self.sfd_low = 0
        self.count = 0
        self.timing = 0

    def pack(self):
        return self.history[0] | (self.history[1] << 32) | (self.last_phase << 64) \
            | (self.parity << 72) | (self.state << 73) | (self.chip_index << 75) \
            | (self.mark << 80) | (self.previous_chip << 81) | (self.sfd_low << 82) \
            | (self.count << 83) | ((self.timing & 15) << 92)

    def vote(self, parity, chip, strong):
        """Timing vote of a sample in sync or capture that finds no move pending."""
        previous = self.history[0] >> 31
        step = 0
        if parity:

            # a strong middle step that already shows the next chip, after a weak locked step, means late
            if strong and chip != previous and self.mark:
                step = 1
            elif not strong and not self.mark:
                step = -1 if self.timing > 0 else (1 if self.timing < 0 else 0)
            self.mark = 1 if strong and chip == previous else 0
        else:
            if self.mark and chip != previous and not strong:
                step = -1
            self.mark = 0 if strong else 1
        timing = self.timing + step
        self.timing = MOVE if abs(timing) == TIMING_LIMIT else timing


class OqpskLane:
    def __init__(self, max_errors=6, capture_bits=128):
        self.max_errors = max_errors
        self.capture_bits = capture_bits
        self.contexts = {}

    def step(self, channel, re, im, frame_start):
        """One input sample; returns the written context and the entry or None."""
        context = Context(self.contexts.get(channel, 0))
        phase = phase_of(re, im)
        entry = None

        # chip decision
        frequency = signed(phase - context.last_phase, 8)
        chip = 1 if frequency >= 0 else 0
        strong = not -STRONG_STEP <= frequency < STRONG_STEP
        context.last_phase = phase
        parity = context.parity
        context.parity ^= 1

        if context.state in (STATE_SEARCH, STATE_CHOICE):
            history = (chip << 31) | (context.history[parity] >> 1)
            context.history[parity] = history
            errors = bin(history ^ (FREQUENCY_CHIPS[0] | (FIRST_CHIP[0] ^ LAST_CHIP[0]))).count("1")
            if context.state == STATE_CHOICE:

                # the phase of this sample wins only with fewer errors than the first
                later = errors < context.chip_index
                context.clear()
                context.state = STATE_SYNC
                context.parity = 1 if later else 0
                context.previous_chip = LAST_CHIP[0]
            elif errors <= self.max_errors:
                context.state = STATE_CHOICE
                context.chip_index = errors
        else:

            # a pending move keeps the parity, so the locked phase moves by one sample
            if context.timing == MOVE:
                context.parity = parity
                context.timing = 0
                context.mark = 0
            else:
                context.vote(parity, chip, strong)

            if parity == 0:
                chips = (chip << 31) | (context.history[0] >> 1)
                context.history[0] = chips
                if context.chip_index != 31:
                    context.chip_index += 1
                else:
                    context.chip_index = 0
                    symbol, errors = despread(chips, context.previous_chip)
                    context.previous_chip = LAST_CHIP[symbol]
                    entry = self.decide(context, channel, frame_start, symbol, errors)

        word = context.pack()
        self.contexts[channel] = word
        return word, entry

    def decide(self, context, channel, frame_start, symbol, errors):
        """Symbol decision in sync or capture; returns the entry or None."""
        entry = None
        if context.state == STATE_SYNC:
            if errors > self.max_errors:
                context.clear()
            elif symbol == 0:
                context.sfd_low = 0
            elif symbol == 0x7:
                context.sfd_low = 1
            elif symbol == 0xA and context.sfd_low:
                context.state = STATE_CAPTURE
                context.sfd_low = 0
                context.count = 0
                context.history[1] = 0
                entry = entry_word(ENTRY_START, CHANNEL_BASE + channel, frame_start, errors=errors)
            else:
                context.clear()
        else:
            count = 4 * context.count
            index = count & 31
            word = context.history[1] if index else 0
            word |= symbol << index
            total = self.capture_bits if self.capture_bits else 2048
            if count + 4 >= total:
                last_bit = (total - 1) & 31
                word &= (2 << last_bit) - 1
                entry = entry_word(ENTRY_END, CHANNEL_BASE + channel, word,
                                   sequence=count >> 5, last_bit=last_bit)
                context.clear()
            else:
                if index == 28:
                    entry = entry_word(ENTRY_DATA, CHANNEL_BASE + channel, word, sequence=count >> 5)
                context.history[1] = word
                context.count += 1

        return entry
