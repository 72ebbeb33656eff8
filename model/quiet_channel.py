import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import crx_model  # noqa: E402
from model import gfsk  # noqa: E402
from model import make_cases  # noqa: E402
from model import stimulus  # noqa: E402

PEAK_TAP = 2000.0
AMPLITUDE = 20.0
PAYLOAD_BITS = 136
CARRIERS_KHZ = (-150, -120, -100, 0, 100, 120, 150)

# ADC noise in LSB rms per part, and the quiet time ahead of the packet in microseconds
QUIET = ((0.3, 50), (1.0, 150))


class Channel:
    """Stands in for the gfsk lane and keeps the bins of one channel."""

    def __init__(self, channel):
        self.channel = channel
        self.bins = []

    def step(self, channel, re, im, frame_start):
        if channel == self.channel:
            self.bins.append((re, im, frame_start))
        return 0, None


def packet(arguments):
    seed, noise, quiet_us, carrier_khz = arguments
    scene = stimulus.Scene(seed)
    channel = int(scene.rng.integers(0, 40))
    payload = scene.random_bits(PAYLOAD_BITS)
    waveform = stimulus.gfsk_waveform(stimulus.ble_air_bits(payload), scene.rng.uniform(0.0, 2.0 * np.pi))
    start = quiet_us * make_cases.SAMPLES_PER_US + int(scene.rng.integers(0, make_cases.FRAME))
    scene.add(waveform, stimulus.ble_offset_hz(channel) + 1e3 * carrier_khz, start, AMPLITUDE)
    in_phase, quadrature = scene.quantize(make_cases.ceil_frame(scene.length + make_cases.TAIL), noise)

    # the lane runs on the recorded bins of the one channel, which is all it sees of the band
    receiver = crx_model.Receiver(stimulus.coefficient_words(peak=PEAK_TAP))
    recorder = Channel(channel)
    receiver.gfsk = recorder
    receiver.run(stimulus.adc_words(in_phase, quadrature))
    lane = gfsk.GfskLane()
    entries = [entry for entry in (lane.step(channel, re, im, frame_start)[1]
                                   for re, im, frame_start in recorder.bins) if entry is not None]
    captured = bool(entries) and entries[0] >> 62 == gfsk.ENTRY_START
    intact = captured and make_cases.payload_bits(entries) == payload[:lane.capture_bits]
    return captured, intact


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--packets", type=int, default=80)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    cells = [(noise, quiet_us, carrier) for noise, quiet_us in QUIET for carrier in CARRIERS_KHZ]
    jobs = [(1000 * index + number,) + cell for index, cell in enumerate(cells) for number in range(arguments.packets)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(packet, jobs, chunksize=4)
    for index, (noise, quiet_us, carrier) in enumerate(cells):
        part = results[index * arguments.packets:(index + 1) * arguments.packets]
        captured = sum(result[0] for result in part)
        intact = sum(result[1] for result in part)
        print(f"noise {noise:.1f} LSB for {quiet_us:3d} us, carrier {carrier:4d} kHz: {captured} of "
              f"{arguments.packets} captured, {intact} with the sent payload")


if __name__ == "__main__":
    main()
