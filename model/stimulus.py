import numpy as np

from model.crx_model import TAPS

SAMPLE_RATE = 128e6
BRANCHES = 64
CENTRE_MHZ = 2440.0

BLE_BIT_SAMPLES = 128
BLE_DEVIATION = 250e3
BLE_BT = 0.5
BLE_ACCESS_ADDRESS = 0x8E89BED6

CHIP_SAMPLES = 64
SFD = 0xA7

OQPSK_SYMBOL_ZERO = [
    1, 1, 0, 1, 1, 0, 0, 1, 1, 1, 0, 0, 0, 0, 1, 1,
    0, 1, 0, 1, 0, 0, 1, 0, 0, 0, 1, 0, 1, 1, 1, 0,
]


def ble_offset_hz(rf_channel):
    return (2402.0 + 2.0 * rf_channel - CENTRE_MHZ) * 1e6


def oqpsk_offset_hz(index):
    return (-35.0 + 5.0 * index) * 1e6


def prototype_filter(branches=BRANCHES, taps=TAPS):
    length = branches * taps
    n = np.arange(length) - (length - 1) / 2.0
    window = np.kaiser(length, 5.65)
    return np.sinc(n / branches) * window


def coefficient_table(branches=BRANCHES, taps=TAPS, peak=2047.0):
    prototype = prototype_filter(branches, taps)
    scaled = np.round(prototype / np.max(np.abs(prototype)) * peak).astype(int)
    table = np.zeros((branches, taps), dtype=int)

    # branch b tap t weights x[n - 64 t], so the oldest sample meets the start of the prototype
    for branch in range(branches):
        for tap in range(taps):
            table[branch, tap] = scaled[(taps - 1 - tap) * branches + branch]
    return table


def coefficient_word(row):
    word = 0
    for tap, value in enumerate(row):
        word |= (int(value) & 0xFFF) << (12 * tap)
    return word


def coefficient_words(branches=BRANCHES, taps=TAPS, peak=2047.0):
    return [coefficient_word(row) for row in coefficient_table(branches, taps, peak)]


def bits_lsb_first(value, count):
    return [(value >> k) & 1 for k in range(count)]


def gaussian_pulse(samples_per_bit, bt, span_bits=3):
    t = (np.arange(span_bits * samples_per_bit) - (span_bits * samples_per_bit - 1) / 2.0) / samples_per_bit
    sigma = np.sqrt(np.log(2.0)) / (2.0 * np.pi * bt)
    pulse = np.exp(-t * t / (2.0 * sigma * sigma))
    return pulse / np.sum(pulse)


def ble_air_bits(payload_bits, access_address=BLE_ACCESS_ADDRESS):
    first = access_address & 1
    preamble = [(first + k) & 1 for k in range(8)]
    return preamble + bits_lsb_first(access_address, 32) + list(payload_bits)


def gfsk_waveform(air_bits, phase=0.0):
    levels = np.repeat(2.0 * np.asarray(air_bits, dtype=float) - 1.0, BLE_BIT_SAMPLES)
    pulse = gaussian_pulse(BLE_BIT_SAMPLES, BLE_BT)
    shaped = np.convolve(levels, pulse, mode="full")
    frequency = BLE_DEVIATION * shaped
    return np.exp(1j * (phase + 2.0 * np.pi * np.cumsum(frequency) / SAMPLE_RATE))


def oqpsk_chips(symbol):
    shift = 4 * (symbol & 7)
    chips = OQPSK_SYMBOL_ZERO[-shift:] + OQPSK_SYMBOL_ZERO[:-shift] if shift else list(OQPSK_SYMBOL_ZERO)
    if symbol & 8:
        chips = [chip ^ (k & 1) for k, chip in enumerate(chips)]
    return chips


def oqpsk_air_symbols(psdu):
    octets = [0, 0, 0, 0, SFD, len(psdu)] + list(psdu)
    symbols = []
    for octet in octets:
        symbols.append(octet & 15)
        symbols.append(octet >> 4)
    return symbols


def oqpsk_waveform(symbols, phase=0.0, flips=()):
    chips = []
    for symbol in symbols:
        chips.extend(oqpsk_chips(symbol))

    # a flipped chip k gives discriminator chip errors at k and k + 1
    for symbol, chip in flips:
        chips[32 * symbol + chip] ^= 1

    count = len(chips)
    length = (count + 1) * CHIP_SAMPLES
    in_phase = np.zeros(length)
    quadrature = np.zeros(length)
    pulse = np.sin(np.pi * np.arange(2 * CHIP_SAMPLES) / (2 * CHIP_SAMPLES))

    # even chips on I, odd chips on Q, each a half sine of two chip periods
    for k, chip in enumerate(chips):
        start = k * CHIP_SAMPLES
        value = 1.0 if chip else -1.0
        if k & 1:
            quadrature[start:start + 2 * CHIP_SAMPLES] += value * pulse
        else:
            in_phase[start:start + 2 * CHIP_SAMPLES] += value * pulse
    return (in_phase + 1j * quadrature) * np.exp(1j * phase)


# a transmitter whose chip clock is off by chip_ppm, each chip a half sine of two of its chip periods
def oqpsk_waveform_clocked(symbols, phase, chip_ppm):
    chips = []
    for symbol in symbols:
        chips.extend(oqpsk_chips(symbol))
    values = 2.0 * np.asarray(chips, dtype=float) - 1.0
    chip_samples = CHIP_SAMPLES / (1.0 + chip_ppm * 1e-6)
    length = int(np.ceil((len(chips) + 1) * chip_samples))
    time = np.arange(length) / chip_samples
    signal = np.zeros(length, dtype=complex)

    # every sample lies under two chips, one on I and one on Q
    for back in (0, 1):
        index = np.floor(time).astype(int) - back
        valid = (index >= 0) & (index < len(chips))
        pulse = np.sin(np.pi * (time - index) / 2.0)
        value = np.where(valid, values[np.clip(index, 0, len(chips) - 1)] * pulse, 0.0)
        signal += np.where(index % 2 == 0, value, 1j * value)
    return signal * np.exp(1j * phase)


def mix(waveform, offset_hz, start):
    n = start + np.arange(len(waveform))
    return waveform * np.exp(2j * np.pi * offset_hz * n / SAMPLE_RATE)


class Scene:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.parts = []
        self.packets = []

    @property
    def length(self):
        return max((start + len(waveform) for start, waveform in self.parts), default=0)

    def add(self, waveform, offset_hz, start, amplitude):
        self.parts.append((start, amplitude * mix(waveform, offset_hz, start)))

    def add_ble(self, rf_channel, start, payload_bits, amplitude=1.5, access_address=BLE_ACCESS_ADDRESS,
                carrier_hz=0.0):
        air = ble_air_bits(payload_bits, access_address)
        phase = self.rng.uniform(0.0, 2.0 * np.pi)
        self.add(gfsk_waveform(air, phase), ble_offset_hz(rf_channel) + carrier_hz, start, amplitude)
        self.packets.append({"kind": "ble", "channel": rf_channel, "start": start, "bits": list(payload_bits)})

    def add_oqpsk(self, index, start, psdu, amplitude=1.5, flips=(), carrier_hz=0.0, chip_ppm=0.0):
        symbols = oqpsk_air_symbols(psdu)
        phase = self.rng.uniform(0.0, 2.0 * np.pi)
        if chip_ppm:
            waveform = oqpsk_waveform_clocked(symbols, phase, chip_ppm)
        else:
            waveform = oqpsk_waveform(symbols, phase, flips)
        self.add(waveform, oqpsk_offset_hz(index) + carrier_hz, start, amplitude)
        bits = []
        for symbol in symbols[10:]:
            bits.extend(bits_lsb_first(symbol, 4))
        self.packets.append({"kind": "oqpsk", "channel": index, "start": start, "bits": bits})

    def random_bits(self, count):
        return [int(bit) for bit in self.rng.integers(0, 2, count)]

    def random_octets(self, count):
        return [int(octet) for octet in self.rng.integers(0, 256, count)]

    def quantize(self, length, noise=0.4):
        signal = np.zeros(length, dtype=complex)
        for start, waveform in self.parts:
            signal[start:start + len(waveform)] += waveform[:max(0, length - start)]
        noisy = signal + noise * (self.rng.standard_normal(length) + 1j * self.rng.standard_normal(length))
        in_phase = np.clip(np.floor(noisy.real + 0.5), -32, 31).astype(int)
        quadrature = np.clip(np.floor(noisy.imag + 0.5), -32, 31).astype(int)
        return in_phase, quadrature


def adc_words(in_phase, quadrature):
    return [((int(i) & 63) << 6) | (int(q) & 63) for i, q in zip(in_phase, quadrature)]
