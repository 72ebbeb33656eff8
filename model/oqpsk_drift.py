import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import crx_model  # noqa: E402
from model import oqpsk  # noqa: E402
from model import stimulus  # noqa: E402

CARRIER_HZ = 2.4e9
PSDU_OCTETS = 127
CAPTURE_BITS = 8 * (PSDU_OCTETS + 1)
AMPLITUDE = 2.5
NOISE = 1.0
START_SPREAD = 4096


def drifted_waveform(symbols, ppm, phase):
    """Half-sine O-QPSK at 128 MS/s from a chip clock that is ppm away from 2 Mchip/s."""
    chips = []
    for symbol in symbols:
        chips.extend(stimulus.oqpsk_chips(symbol))
    levels = np.append(2.0 * np.asarray(chips, dtype=float) - 1.0, [0.0, 0.0])
    period = stimulus.CHIP_SAMPLES / (1.0 + ppm * 1e-6)
    length = int(np.ceil((len(chips) + 1) * period))
    time = np.arange(length)
    newer = np.floor(time / period).astype(int)
    older = newer - 1

    # each instant lies under the pulse of one even and one odd chip
    newer_pulse = np.sin(np.pi * (time - newer * period) / (2.0 * period)) * levels[newer]
    older_pulse = np.sin(np.pi * (time - older * period) / (2.0 * period)) * np.where(older >= 0, levels[older], 0.0)
    even_newer = (newer & 1) == 0
    in_phase = np.where(even_newer, newer_pulse, older_pulse)
    quadrature = np.where(even_newer, older_pulse, newer_pulse)
    return (in_phase + 1j * quadrature) * np.exp(1j * phase)


def scene_words(seed, ppm, channels):
    scene = stimulus.Scene(seed)
    for index in channels:
        psdu = scene.random_octets(PSDU_OCTETS)
        symbols = stimulus.oqpsk_air_symbols(psdu)
        start = int(scene.rng.integers(0, START_SPREAD))
        phase = scene.rng.uniform(0.0, 2.0 * np.pi)
        waveform = drifted_waveform(symbols, ppm, phase)
        scene.add(waveform, stimulus.oqpsk_offset_hz(index) + ppm * 1e-6 * CARRIER_HZ, start, AMPLITUDE)
        bits = []
        for symbol in symbols[10:]:
            bits.extend(stimulus.bits_lsb_first(symbol, 4))
        scene.packets.append({"channel": index, "bits": bits})
    length = -(-(scene.length + 24 * 64) // 64) * 64
    in_phase, quadrature = scene.quantize(length, NOISE)
    return stimulus.adc_words(in_phase, quadrature), scene.packets


def lane_inputs(words):
    """The O-QPSK lane's inputs from the receive chain, in lane order."""
    receiver = crx_model.Receiver(stimulus.coefficient_words())
    inputs = []

    def record(channel, re, im, frame_start):
        inputs.append((channel, re & 0xFFFF, im & 0xFFFF, frame_start))
        return 0, None

    receiver.gfsk.step = lambda channel, re, im, frame_start: (0, None)
    receiver.oqpsk.step = record
    receiver.run(list(words))
    return inputs


def captured_bits(entries):
    bits = []
    for entry in entries:
        kind = entry >> 62
        if kind == oqpsk.ENTRY_DATA:
            bits.extend((entry >> k) & 1 for k in range(32))
        elif kind == oqpsk.ENTRY_END:
            bits.extend((entry >> k) & 1 for k in range(((entry >> 48) & 63) + 1))
            break
    return bits


def judge(inputs, packets, max_errors):
    """Per packet, the first wrong or missing bit, or None when every bit is right."""
    lane = oqpsk.OqpskLane(max_errors, CAPTURE_BITS)
    entries = {}
    for channel, re, im, frame_start in inputs:
        _, entry = lane.step(channel, re, im, frame_start)
        if entry is not None:
            entries.setdefault(channel, []).append(entry)
    result = []
    for packet in packets:
        bits = captured_bits(entries.get(packet["channel"], []))
        sent = packet["bits"][:CAPTURE_BITS]
        wrong = next((k for k, (got, want) in enumerate(zip(bits, sent)) if got != want), None)
        if wrong is None and len(bits) < len(sent):
            wrong = len(bits)
        result.append(wrong)
    return result


def frame_result(argument):
    """Frames with every bit right, by maximum error count, for one run of 16 channels."""
    run, ppm, limits = argument
    words, packets = scene_words(run, ppm, range(16))
    inputs = lane_inputs(words)
    return [sum(1 for wrong in judge(inputs, packets, limit) if wrong is None) for limit in limits]


SETTINGS = [(-40, 6), (-30, 6), (-20, 6), (0, 6), (20, 6), (40, 6), (-20, 2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    rates = sorted({ppm for ppm, _ in SETTINGS})
    jobs = [(run, ppm, [limit for rate, limit in SETTINGS if rate == ppm])
            for ppm in rates for run in range(arguments.runs)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(frame_result, jobs)

    sent = 16 * arguments.runs
    print("chip clock  carrier   max errors  frames sent  frames right")
    for ppm, limit in SETTINGS:
        right = 0
        for (run, rate, limits), counts in zip(jobs, results):
            if rate == ppm:
                right += counts[limits.index(limit)]
        carrier = ppm * 1e-6 * CARRIER_HZ / 1e3
        print(f"{ppm:+4d} ppm   {carrier:+5.0f} kHz  {limit:10d}  {sent:11d}  {right:12d}")


if __name__ == "__main__":
    main()
