import filecmp
import math
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import gfsk  # noqa: E402
from model import oqpsk  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
output = HERE
OVERSAMPLING = 16


def bit_reverse6(value):
    return int(f"{value:06b}"[::-1], 2)


def ble_bits(access_address, payload_bits, rng):
    first = access_address & 1
    preamble = [first ^ (k & 1) for k in range(8)]
    address = [(access_address >> k) & 1 for k in range(32)]
    payload = list(rng.integers(0, 2, payload_bits))
    return preamble + address + payload, payload


def gfsk_baseband(bits, timing, offset_hz, amplitude, noise, rng, lead_in, tail):
    """Complex samples at 2 MS/s of BLE 1M GFSK (BT 0.5, 250 kHz deviation)."""
    symbols = np.repeat(2.0 * np.array(bits) - 1.0, OVERSAMPLING)
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * 0.5) * OVERSAMPLING
    taps = np.arange(-2 * OVERSAMPLING, 2 * OVERSAMPLING + 1)
    gaussian = np.exp(-0.5 * (taps / sigma) ** 2)
    gaussian /= gaussian.sum()
    frequency = 250e3 * np.convolve(symbols, gaussian, mode="same") + offset_hz
    rate = 1e6 * OVERSAMPLING
    phase = 2.0 * math.pi * np.cumsum(frequency) / rate
    signal = np.exp(1j * phase)
    picked = signal[timing::OVERSAMPLING // 2]
    return shape(picked, amplitude, noise, rng, lead_in, tail)


def oqpsk_baseband(chips, timing, offset_hz, amplitude, noise, rng, lead_in, tail):
    """Complex samples at 4 MS/s of 2.4 GHz O-QPSK with half-sine pulses."""
    half = OVERSAMPLING // 2
    length = (len(chips) + 2) * half
    in_phase = np.zeros(length)
    quadrature = np.zeros(length)
    pulse = np.sin(math.pi * np.arange(2 * half) / (2 * half))
    for index, chip in enumerate(chips):
        level = 2.0 * chip - 1.0
        start = index * half
        if index % 2 == 0:
            in_phase[start:start + 2 * half] += level * pulse
        else:
            quadrature[start:start + 2 * half] += level * pulse
    signal = in_phase + 1j * quadrature
    rate = 2e6 * half
    signal *= np.exp(2j * math.pi * offset_hz * np.arange(length) / rate)
    picked = signal[timing::OVERSAMPLING // 4]
    return shape(picked, amplitude, noise, rng, lead_in, tail)


def oqpsk_drifted(chips, timing, ppm, offset_hz, amplitude, noise, rng, lead_in, tail):
    """Complex samples at 4 MS/s of half-sine O-QPSK from a chip clock ppm off 2 Mchip/s."""
    count = 2 * len(chips) + 2
    position = (timing / 8.0 + np.arange(count) / 2.0) * (1.0 + ppm * 1e-6)
    levels = np.append(2.0 * np.array(chips) - 1.0, 0.0)
    newer = np.floor(position).astype(int)
    older = newer - 1
    newer_pulse = np.sin(math.pi * (position - newer) / 2.0) * levels[np.minimum(newer, len(chips))]
    older_pulse = np.sin(math.pi * (position - older) / 2.0) * levels[np.clip(older, -1, len(chips))]
    even = (newer & 1) == 0
    signal = np.where(even, newer_pulse, older_pulse) + 1j * np.where(even, older_pulse, newer_pulse)
    signal *= np.exp(2j * math.pi * offset_hz * np.arange(count) / 4e6)
    return shape(signal, amplitude, noise, rng, lead_in, tail)


def shape(picked, amplitude, noise, rng, lead_in, tail):
    rotation = np.exp(2j * math.pi * rng.random())
    body = amplitude * rotation * picked
    samples = np.concatenate([np.zeros(lead_in), body, np.zeros(tail)])
    samples = samples + noise * (rng.standard_normal(len(samples)) + 1j * rng.standard_normal(len(samples)))
    re = np.clip(np.round(samples.real), -32768, 32767).astype(int)
    im = np.clip(np.round(samples.imag), -32768, 32767).astype(int)
    return list(zip(re, im))


def oqpsk_chips(payload_symbols):
    symbols = [0] * 8 + [0x7, 0xA] + payload_symbols
    chips = []
    for symbol in symbols:
        chips += oqpsk.chip_sequence(symbol)
    return chips


def ble_position(channel):
    """Slot of an RF channel's bin within the frame, from the FFT's bit-reversed order."""
    return bit_reverse6((channel - 19) % 64)


def schedule(streams, frame_cycles, frame_base, positions):
    """Interleaves per-channel sample lists into (gap, channel, re, im, frame start) inputs."""
    frames = max(len(samples) // len(positions(0)) for samples in streams.values())
    inputs = []
    cycle = -1
    for frame in range(frames):
        events = []
        for channel, samples in streams.items():
            per_frame = len(positions(channel))
            for index, position in enumerate(positions(channel)):
                sample = frame * per_frame + index
                if sample < len(samples):
                    events.append((position, channel, samples[sample]))
        for position, channel, (re, im) in sorted(events):
            at = frame * frame_cycles + position + (position * 6) // 64
            inputs.append((at - cycle - 1, channel, re & 0xFFFF, im & 0xFFFF, frame_base + 64 * frame))
            cycle = at
    return inputs


GENERATED = "// generated by tests/cases/lanes/generate.py, do not edit\n"


def write_case(name, config, inputs, lane):
    contexts = []
    entries = []
    for _, channel, re, im, frame_start in inputs:
        context, entry = lane.step(channel, re, im, frame_start)
        contexts.append(f"{channel:02x} {context:024x}")
        if entry is not None:
            entries.append(f"{entry:016x}")
    with open(os.path.join(output, name + ".in"), "w") as handle:
        handle.write(GENERATED)
        handle.write(" ".join(f"{value:x}" for value in config) + "\n")
        for gap, channel, re, im, frame_start in inputs:
            handle.write(f"{gap:x} {channel:x} {re:04x} {im:04x} {frame_start:08x}\n")
    with open(os.path.join(output, name + ".ctx"), "w") as handle:
        handle.write(GENERATED)
        handle.write("\n".join(contexts) + "\n")
    with open(os.path.join(output, name + ".ent"), "w") as handle:
        handle.write(GENERATED)
        handle.write("\n".join(entries) + ("\n" if entries else ""))
    return [int(entry, 16) for entry in entries]


def entries_of(entries, channel):
    return [entry for entry in entries if (entry >> 56) & 63 == channel]


def check_capture(entries, channel, payload, capture_bits, start_frames, errors, bits_per_entry=1):
    """Raises unless the channel shows exactly one START at one of start_frames with the payload."""
    mine = entries_of(entries, channel)
    if not mine or mine[0] >> 62 != 0:
        raise SystemExit(f"channel {channel}: no START")
    if (mine[0] & 0xFFFFFFFF) not in start_frames or (mine[0] >> 32) & 0xFF != errors:
        raise SystemExit(f"channel {channel}: START {mine[0]:016x}, frames {start_frames}")
    received = []
    for sequence, entry in enumerate(mine[1:]):
        kind = entry >> 62
        if (entry >> 40) & 0xFF != sequence:
            raise SystemExit(f"channel {channel}: sequence of {entry:016x}")
        count = 32 if kind == gfsk.ENTRY_DATA else ((entry >> 48) & 63) + 1
        received += [(entry >> position) & 1 for position in range(count)]
        if kind == gfsk.ENTRY_END:
            break
    expected = []
    for value in payload:
        expected += [(value >> position) & 1 for position in range(bits_per_entry)]
    if received != expected[:capture_bits]:
        raise SystemExit(f"channel {channel}: payload differs")


def ble_packet(rng, access_address, capture_bits, lead_in, offset_hz, amplitude, noise, flips=()):
    bits, payload = ble_bits(access_address, capture_bits + 16, rng)
    for position in flips:
        bits[8 + position] ^= 1
    timing = int(rng.integers(0, 8))
    samples = gfsk_baseband(bits, timing, offset_hz, amplitude, noise, rng, lead_in, 40)
    # the last access address bit is decided about 79 samples after the packet starts
    frames = [lead_in + 78, lead_in + 79, lead_in + 80]
    return samples, payload, frames


def oqpsk_positions(channel):
    return (20 + channel, 36 + channel)


def oqpsk_packet(rng, capture_bits, lead_in, offset_hz, amplitude, noise):
    payload = [int(value) for value in rng.integers(0, 16, (capture_bits + 3) // 4 + 2)]
    chips = oqpsk_chips(payload)
    timing = int(rng.integers(0, 4))
    samples = oqpsk_baseband(chips, timing, offset_hz, amplitude, noise, rng, lead_in, 40)
    # the SFD's second symbol ends 10 symbols of 64 samples after the packet starts
    last = lead_in + 10 * 64
    frames = [(last + delta) // 2 for delta in range(-3, 3)]
    return samples, payload, frames


def noise_samples(rng, count, level):
    values = level * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return [(int(round(value.real)), int(round(value.imag))) for value in values]


def wild_samples(rng, count):
    values = rng.integers(-32768, 32768, (count, 2))
    scale = rng.integers(0, 16, count)
    return [(int(re) >> int(shift), int(im) >> int(shift)) for (re, im), shift in zip(values, scale)]


def gfsk_cases():
    rng = np.random.default_rng(1)
    frame_base = 0x00012340

    # one packet on one channel
    address = 0x8E89BED6
    samples, payload, frames = ble_packet(rng, address, 128, 40, 30e3, 512, 20)
    inputs = schedule({17: samples}, 70, frame_base, lambda channel: (ble_position(channel),))
    entries = write_case("gfsk_single", (address, 1, 128), inputs, gfsk.GfskLane(address, 1, 128))
    check_capture(entries, 17, payload, 128, [frame_base + 64 * frame for frame in frames], 0)

    # packets on several channels, one access address error, one packet with too many
    address = 0x50654C96
    streams = {}
    expected = {}
    plans = [(0, 30, -40e3, 256, 8, ()), (12, 60, 0.0, 2048, 60, (5,)), (39, 90, 50e3, 512, 20, ()),
             (25, 50, 20e3, 512, 20, (3, 9, 20))]
    for channel, lead_in, offset_hz, amplitude, noise, flips in plans:
        samples, payload, frames = ble_packet(rng, address, 100, lead_in, offset_hz, amplitude, noise, flips)
        streams[channel] = samples
        expected[channel] = (payload, frames, len(flips))
    streams[7] = noise_samples(rng, 420, 30)
    inputs = schedule(streams, 70, frame_base, lambda channel: (ble_position(channel),))
    entries = write_case("gfsk_multi", (address, 2, 100), inputs, gfsk.GfskLane(address, 2, 100))
    for channel in (0, 12, 39):
        payload, frames, errors = expected[channel]
        check_capture(entries, channel, payload, 100, [frame_base + 64 * frame for frame in frames], errors)
    if entries_of(entries, 25) or entries_of(entries, 7):
        raise SystemExit("gfsk_multi: false capture")

    # random samples on every channel with a loose threshold, for many captures
    address = int(rng.integers(0, 1 << 32))
    streams = {channel: wild_samples(rng, 24) for channel in range(40)}
    inputs = schedule(streams, 70, frame_base, lambda channel: (ble_position(channel),))
    entries = write_case("gfsk_random", (address, 13, 5), inputs, gfsk.GfskLane(address, 13, 5))
    if len(entries) < 20:
        raise SystemExit("gfsk_random: too few entries")

    # a channel repeated within the write-back distance
    inputs = [(3, 5, 0x0100, 0x0000, 0), (2, 5, 0x0000, 0x0100, 0)]
    write_case("gfsk_bad_order", (address, 1, 128), inputs, gfsk.GfskLane(address, 1, 128))

    # strong packets after quiet time, bins of a few lsb, on channels with a carrier offset
    address = 0x8E89BED6
    streams = {}
    expected = {}
    for channel, offset_hz in ((2, 150e3), (11, 120e3), (18, 100e3), (26, 0.0), (33, -150e3), (38, 150e3)):
        samples, payload, frames = ble_packet(rng, address, 64, 120, offset_hz, 1280, 2.5)
        streams[channel] = samples
        expected[channel] = (payload, frames)
    inputs = schedule(streams, 70, frame_base, lambda channel: (ble_position(channel),))
    entries = write_case("gfsk_quiet", (address, 1, 64), inputs, gfsk.GfskLane(address, 1, 64))
    for channel, (payload, frames) in expected.items():
        check_capture(entries, channel, payload, 64, [frame_base + 64 * frame for frame in frames], 0)


def oqpsk_cases():
    rng = np.random.default_rng(2)
    frame_base = 0x00ABC000

    # one packet on one channel
    samples, payload, frames = oqpsk_packet(rng, 64, 60, 40e3, 512, 40)
    inputs = schedule({5: samples}, 70, frame_base, oqpsk_positions)
    entries = write_case("oqpsk_single", (6, 64), inputs, oqpsk.OqpskLane(6, 64))
    check_capture(entries, 45, payload, 64, [frame_base + 64 * frame for frame in frames], 0, 4)

    # packets on several channels and a capture that ends inside a symbol
    streams = {}
    expected = {}
    for channel, lead_in, offset_hz, amplitude, noise in [(0, 40, -60e3, 256, 20), (9, 100, 0.0, 2048, 150),
                                                          (15, 70, 80e3, 512, 60)]:
        samples, payload, frames = oqpsk_packet(rng, 38, lead_in, offset_hz, amplitude, noise)
        streams[channel] = samples
        expected[channel] = (payload, frames)
    streams[3] = noise_samples(rng, 400, 30)
    inputs = schedule(streams, 70, frame_base, oqpsk_positions)
    entries = write_case("oqpsk_multi", (6, 38), inputs, oqpsk.OqpskLane(6, 38))
    for channel in (0, 9, 15):
        payload, frames = expected[channel]
        check_capture(entries, 40 + channel, payload, 38, [frame_base + 64 * frame for frame in frames], 0, 4)
    if entries_of(entries, 43):
        raise SystemExit("oqpsk_multi: false capture")

    # random samples on every channel; every symbol is accepted, so the search and sync states churn
    streams = {channel: wild_samples(rng, 80) for channel in range(16)}
    inputs = schedule(streams, 70, frame_base, oqpsk_positions)
    write_case("oqpsk_random", (31, 128), inputs, oqpsk.OqpskLane(31, 128))

    # chip clocks far off, so that the timing moves both ways within a short capture
    streams = {}
    expected = {}
    for channel, ppm, offset_hz in [(2, -3000.0, -30e3), (11, 3000.0, 30e3)]:
        payload = [int(value) for value in rng.integers(0, 16, 34)]
        samples = oqpsk_drifted(oqpsk_chips(payload), int(rng.integers(0, 4)), ppm, offset_hz, 512, 40, rng, 50, 40)
        streams[channel] = samples
        expected[channel] = payload
    inputs = schedule(streams, 70, frame_base, oqpsk_positions)
    entries = write_case("oqpsk_drift", (6, 128), inputs, oqpsk.OqpskLane(6, 128))
    for channel, payload in expected.items():
        if not received(entries_of(entries, 40 + channel), 40 + channel, payload, 128, 4):
            raise SystemExit(f"oqpsk_drift: channel {channel} not received")

    # a channel repeated within the write-back distance
    inputs = [(3, 5, 0x0100, 0x0000, 0), (2, 5, 0x0000, 0x0100, 0)]
    write_case("oqpsk_bad_order", (6, 128), inputs, oqpsk.OqpskLane(6, 128))


def received(entries, channel, payload, capture_bits, bits_per_entry):
    try:
        check_capture(entries, channel, payload, capture_bits, [entries[0] & 0xFFFFFFFF] if entries else [],
                      (entries[0] >> 32) & 0xFF if entries else 0, bits_per_entry)
    except SystemExit:
        return False
    return True


def trials(count=20):
    """Packets received with the right payload out of count, by offset and noise, for the documents."""
    for offset_hz in (-150e3, -50e3, 0.0, 50e3, 100e3):
        for noise in (0, 30, 60):
            good = 0
            for seed in range(count):
                rng = np.random.default_rng(seed)
                samples, payload, _ = ble_packet(rng, 0x8E89BED6, 128, 60, offset_hz, 512, noise)
                lane = gfsk.GfskLane()
                entries = [entry for _, entry in (lane.step(3, re & 0xFFFF, im & 0xFFFF, index)
                                                  for index, (re, im) in enumerate(samples)) if entry is not None]
                good += received(entries, 3, payload, 128, 1)
            print(f"gfsk  offset {offset_hz / 1e3:6.0f} kHz noise {noise:3d}: {good} of {count}")
    for offset_hz in (-100e3, 0.0, 50e3):
        for noise in (0, 120, 200):
            good = 0
            for seed in range(count):
                rng = np.random.default_rng(seed)
                samples, payload, _ = oqpsk_packet(rng, 128, 60, offset_hz, 512, noise)
                lane = oqpsk.OqpskLane()
                entries = [entry for _, entry in (lane.step(5, re & 0xFFFF, im & 0xFFFF, index)
                                                  for index, (re, im) in enumerate(samples)) if entry is not None]
                good += received(entries, 45, payload, 128, 4)
            print(f"oqpsk offset {offset_hz / 1e3:6.0f} kHz noise {noise:3d}: {good} of {count}")


def check():
    """Regenerates into a scratch folder and fails on any difference from the committed files."""
    global output
    with tempfile.TemporaryDirectory() as scratch:
        output = scratch
        gfsk_cases()
        oqpsk_cases()
        stale = [name for name in sorted(os.listdir(scratch))
                 if not os.path.exists(os.path.join(HERE, name))
                 or not filecmp.cmp(os.path.join(scratch, name), os.path.join(HERE, name), shallow=False)]
    if stale:
        raise SystemExit("stale lane cases: " + " ".join(stale))
    print("lane cases match their generator")


if __name__ == "__main__":
    if sys.argv[1:] == ["--trials"]:
        trials()
    elif sys.argv[1:] == ["--check"]:
        check()
    else:
        gfsk_cases()
        oqpsk_cases()
