from model import dispatch
from model import fft
from model import fir
from model import gfsk
from model import oqpsk
from model import synthesis

BRANCHES = 64

# the top's choice of tap count, nearest the planned cell count
TAPS = 6

BLE_ACCESS_ADDRESS = 0x8E89BED6
BLE_CONFIG = 0x00800001
OQPSK_CONFIG = 0x00800006

CHANNELS = 56
ADDRESS_CONTROL = 0x04
ADDRESS_STATUS = 0x08
STATUS_LOSS = 2
ALL_CHANNELS = (1 << CHANNELS) - 1
KIND_START = 0
KIND_END = 2

# o-qpsk entries come out of the synthesis filter after the frame's gfsk entries, taken here as one frame on
OQPSK_JUDGED = 2 * BRANCHES

HELD_ENTRIES = 258
MARK_GAP = 1 << 55
MARK_LOSS = 1 << 54
CONTROL_BIST_START = 2
CONTROL_STOP_ON_LOSS = 4


class CaptureMask:
    """The framer's capture mask and stop on loss. A packet is kept or dropped whole, as its START finds its
    channel and the stop."""

    def __init__(self, mask=ALL_CHANNELS):
        self.mask = mask
        self.muted = set()
        self.meeting = None
        self.log = []

        # stop on loss, and the buffer while the stream is held (room None: never full) or BIST runs
        self.stop_on_loss = 0
        self.loss = 0
        self.loss_from = None
        self.room = None
        self.busy = False
        self.placed = False
        self.dropped = set()
        self.marks = False
        self.gap_mark = 0
        self.loss_mark = 0

    def write(self, mask):
        self.mask = mask & ALL_CHANNELS

    def write_control(self, value):
        self.stop_on_loss = 1 if value & CONTROL_STOP_ON_LOSS else 0

    # the loss of a drop far enough back
    def settle(self):
        if self.loss_from is not None:
            self.loss = 1
            self.loss_from = None

    def clear_loss(self):
        self.settle()
        self.loss = 0

    # A write that meets the next START of the channel. With before set it is executed a cycle ahead of
    # that START's judgement and applies to it, otherwise it applies from the next entry on.
    def meet(self, channel, mask, before):
        self.meeting = (channel, mask & ALL_CHANNELS, before)

    # A CONTROL or STATUS write executed delta cycles from the judging cycle of the channel's next entry of
    # the kind
    def meet_register(self, channel, kind, address, value, delta):
        self.meeting = (channel, (address, value, delta), delta < 0, kind)

    def apply_meeting(self):
        write = self.meeting[1]
        if not isinstance(write, tuple):
            self.write(write)
            return
        address, value, delta = write
        if address is None:

            # an entry leaves on the stream, which makes room for one more, and the bench has measured the
            # cycle of the next START
            self.room += 1
            self.placed = True
        elif address == ADDRESS_CONTROL:
            self.write_control(value)
            if value & CONTROL_BIST_START and not self.busy_next():
                self.busy = True
        elif value & STATUS_LOSS and (self.loss_from is None or delta >= 2):

            # a drop in cycle t sets loss at the end of cycle t + 1, over a clear in that cycle
            self.loss = 0
            self.loss_from = None

    # bist_busy is set from the second cycle after a CONTROL write, so an entry judged in the cycle after the
    # write still follows the buffer rules
    def busy_next(self):
        write = self.meeting[1]
        return isinstance(write, tuple) and write[0] == ADDRESS_CONTROL and bool(write[1] & CONTROL_BIST_START) \
            and write[2] == -1

    def drop(self, slot, kind, channel):
        if self.loss == 0 and self.loss_from is None and channel in self.dropped:
            raise ValueError(f"entry of a dropped packet of channel {channel} after loss was cleared")
        if self.loss_from is None:
            self.loss_from = slot + 2
        self.loss_mark = 1
        if kind != KIND_END:
            self.dropped.add(channel)

    def judge(self, slot, entry):
        kind = entry >> 62
        channel = (entry >> 56) & 63
        meeting = self.meeting is not None and self.meeting[0] == channel and kind == (
            self.meeting[3] if len(self.meeting) > 3 else KIND_START)
        if meeting and self.meeting[2]:
            self.apply_meeting()
        if self.loss_from is not None and slot >= self.loss_from:
            self.loss = 1
            self.loss_from = None
            self.placed = False
        if kind == KIND_START and self.loss_from is not None and self.stop_on_loss and not self.placed:
            raise ValueError(f"START of channel {channel} at slot {slot} within a slot of a drop")
        if kind == KIND_START:
            self.dropped.discard(channel)
            if (self.mask >> channel) & 1 and not (self.stop_on_loss and self.loss):
                self.muted.discard(channel)
            else:
                self.muted.add(channel)
        kept = channel not in self.muted
        stored = None
        if kept and (channel in self.dropped or self.room == 0 or self.busy):
            self.drop(slot, kind, channel)
        elif kept:
            stored = entry
            if self.marks:
                stored |= (MARK_GAP if self.gap_mark else 0) | (MARK_LOSS if self.loss_mark else 0)
            self.gap_mark = 0
            self.loss_mark = 0
            if self.room is not None:
                self.room -= 1
        if kind == KIND_END:
            self.muted.discard(channel)
            self.dropped.discard(channel)
        if meeting and not self.meeting[2]:
            self.apply_meeting()
        elif meeting and self.busy_next():
            self.busy = True
        if meeting:
            self.meeting = None
        self.log.append((slot, entry, stored is not None))
        return stored


class Receiver:
    """The receiver from the input FIFO to the capture entries, one frame of 64 slots at a time."""

    def __init__(self, coefficients, ble_access_address=BLE_ACCESS_ADDRESS, ble_config=BLE_CONFIG,
                 oqpsk_config=OQPSK_CONFIG):
        self.coefficient_words = list(coefficients)
        self.fir = fir.PolyphaseFir(TAPS)
        self.load_coefficients()
        self.gfsk = gfsk.GfskLane(ble_access_address, ble_config & 15, (ble_config >> 16) & 0x7FF)
        self.oqpsk = oqpsk.OqpskLane(oqpsk_config & 31, (oqpsk_config >> 16) & 0x7FF)
        self.synthesis = synthesis.SynthesisFilter()
        self.mask = CaptureMask()
        self.slot = 0

        # the last slot before a BIST run that stops the receive path, and the lanes it has still to clear
        self.bist_slot = None
        self.bist_lanes = set()
        self.oqpsk_samples = {}

    def load_coefficients(self):
        for branch, word in enumerate(self.coefficient_words):
            self.fir.write_coefficients(branch, word)

    # BIST leaves every memory at zero
    def clear_memories(self):
        for branch in range(BRANCHES):
            self.fir.write_coefficients(branch, 0)
        self.fir.history = [0] * BRANCHES
        self.gfsk.contexts = {}
        self.oqpsk.contexts = {}

    # A run that comes between the samples of slots bist_slot - 1 and bist_slot, once the stream has stopped
    # after the second. The coefficients are reloaded before the receiver runs again, so the sample of
    # bist_slot meets them and a cleared history. The lanes finish every input up to bist_slot first.
    def bist_between(self, slot):
        self.bist_slot = slot
        self.bist_lanes = {"gfsk", "oqpsk"}

    def bist_lane(self, lane, slot):
        if lane in self.bist_lanes and slot > self.bist_slot:
            self.bist_lanes.discard(lane)
            getattr(self, lane).contexts = {}

    # the lanes and the FIR take unwritten contexts and histories as zero after reset
    def core_reset(self):
        self.fir.history = [0] * BRANCHES
        self.fir.count = 0
        self.gfsk.contexts = {}
        self.oqpsk.contexts = {}
        self.synthesis = synthesis.SynthesisFilter()
        self.mask = CaptureMask()
        self.slot = 0

    def run(self, words):
        """Process whole frames from the current slot; returns (frame start, entry) pairs in lane order."""
        if self.slot % BRANCHES or len(words) % BRANCHES:
            raise ValueError("frames start at a slot that is a multiple of 64")
        entries = []
        for frame in range(len(words) // BRANCHES):
            start = self.slot
            outputs = []
            for index, word in enumerate(words[frame * BRANCHES:(frame + 1) * BRANCHES]):
                if start + index == self.bist_slot:
                    self.fir.history = [0] * BRANCHES
                outputs.append(self.fir.push(int(word)))
            positions_re, positions_im = fft.fft64([output["re"] for output in outputs],
                                                   [output["im"] for output in outputs])
            bins = {}
            for position in range(BRANCHES):
                taken = start + dispatch.POSITION_ZERO_SLOTS + position
                ble, rebuilt = dispatch.dispatch(taken, position, int(positions_re[position]),
                                                 int(positions_im[position]))
                if ble is not None:
                    channel, re, im, frame_start = ble
                    self.bist_lane("gfsk", taken + dispatch.DISPATCH_SLOTS)
                    _, entry = self.gfsk.step(channel, re, im, frame_start)
                    stored = self.mask.judge(taken, entry) if entry is not None else None
                    if stored is not None:
                        entries.append((start, stored))
                if rebuilt is not None:
                    index, re, im, frame_start = rebuilt
                    bins[index] = (re, im)
            for channel, re, im, frame_start in self.synthesis.frame(bins, start):
                sample = self.oqpsk_samples.get((frame_start, channel), 0)
                self.oqpsk_samples[(frame_start, channel)] = sample + 1
                self.bist_lane("oqpsk", frame_start + synthesis.sample_latency(channel, sample))
                _, entry = self.oqpsk.step(channel, re, im, frame_start)
                stored = self.mask.judge(start + OQPSK_JUDGED, entry) if entry is not None else None
                if stored is not None:
                    entries.append((start, stored))
            self.slot += BRANCHES
            self.oqpsk_samples = {key: count for key, count in self.oqpsk_samples.items()
                                  if key[0] >= start - BRANCHES}
        return entries


def entries_by_channel(entries):
    channels = {}
    for _, entry in entries:
        channels.setdefault((entry >> 56) & 63, []).append(entry)
    return channels
