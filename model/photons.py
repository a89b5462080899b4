# ==============================================================================
# photons.py  Photon synthesis and stream beat packing
# ==============================================================================

import math
import random

from pulse import SIGMA

TIME_BINS = 4096
SOS = 0x8000
ND = 0x4000


class Source:
    """Deterministic draws built on random.random() alone, so that a seed
    gives the same photons on every Python version."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self, low=0.0, high=1.0):
        return low + (high - low) * self.generator.random()

    def normal(self):
        u1 = 1.0 - self.generator.random()
        u2 = self.generator.random()
        return math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)

    def poisson(self, mean):
        limit = math.exp(-mean)
        count = 0
        product = self.generator.random()
        while product > limit:
            count += 1
            product *= self.generator.random()
        return count

    def integer(self, low, high):
        return low + int(self.generator.random() * (high - low + 1))


# ------------------------------------------------------------------------------
# Shots
# ------------------------------------------------------------------------------

def shot(source, tau, signal, background, dead_time, sigma=SIGMA, first_only=False):
    """Detected time bins of one laser shot.

    signal is the mean number of pulse photons that reach the detector in a
    shot, background the mean number of background photons over the whole
    4096-bin window. After a detection the detector is blind for dead_time
    bins of that shot.
    """
    arrivals = [tau + sigma * source.normal() for _ in range(source.poisson(signal))]
    arrivals += [source.uniform(-0.5, TIME_BINS - 0.5) for _ in range(source.poisson(background))]
    arrivals.sort()

    detections = []
    blind_until = -math.inf
    for time in arrivals:
        if time <= blind_until:
            continue
        bin_index = int(math.floor(time + 0.5))
        if not 0 <= bin_index < TIME_BINS:
            continue
        detections.append(bin_index)
        blind_until = time + dead_time
        if first_only:
            break
    return detections


def pixel_shots(source, tau, signal, background, dead_time, photons,
                sigma=SIGMA, first_only=False):
    """Shots until the pixel holds the given number of photons.

    The last shot is cut after the photon that reaches the count, as a front
    end does that closes a pixel at its photon limit.
    """
    shots = []
    total = 0
    while total < photons:
        detections = shot(source, tau, signal, background, dead_time, sigma, first_only)
        detections = detections[:photons - total]
        total += len(detections)
        shots.append(detections)
    return shots


# ------------------------------------------------------------------------------
# Records and beats
# ------------------------------------------------------------------------------

def shot_records(shots, empty_bin=0):
    records = []
    for detections in shots:
        if not detections:
            records.append(SOS | ND | empty_bin)
            continue
        records.append(SOS | detections[0])
        records.extend(detections[1:])
    return records


def pack_beats(records, absent_fill=0, empty_last=False):
    """Beats (tlast, tkeep, tdata) of one pixel, four records a beat."""
    beats = []
    for start in range(0, len(records), 4):
        group = records[start:start + 4]
        data = 0
        keep = 0
        for i in range(4):
            value = group[i] if i < len(group) else absent_fill
            data |= value << (16 * i)
            if i < len(group):
                keep |= 3 << (2 * i)
        beats.append([0, keep, data])
    if empty_last or not beats:
        fill = sum(absent_fill << (16 * i) for i in range(4))
        beats.append([0, 0, fill])
    beats[-1][0] = 1
    return [tuple(beat) for beat in beats]


def beat_line(beat):
    tlast, tkeep, tdata = beat
    return "%019x" % (tlast << 72 | tkeep << 64 | tdata)
