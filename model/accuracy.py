#!/usr/bin/env python3
# ==============================================================================
# accuracy.py  Fixed-point estimator against the maximum-likelihood range
# ==============================================================================

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import estimator
import gen_cases
import photons
from likelihood import Likelihood, parameters
from photons import Source

WIDTHS = (14, 16, 18)
POPULATIONS = {
    # name: (seed, signal photons a shot, background photons a shot)
    "ordinary": (3001, (0.15, 0.6), (0.3, 1.2)),
    "pileup5": (3002, (5.0, 5.0), (0.2, 0.6)),
    "pileup10": (3003, (10.0, 10.0), (0.2, 0.6)),
}


def study_pixels(name, count):
    seed, signal_range, background_range = POPULATIONS[name]
    source = Source(seed)
    pixels = []
    for _ in range(count):
        tau = source.uniform(96.0, 4000.0)
        signal = source.uniform(*signal_range)
        background = source.uniform(*background_range)
        shots = photons.pixel_shots(source, tau, signal, background, gen_cases.DEAD_TIME, 512)
        beats = photons.pack_beats(photons.shot_records(shots))
        pixels.append((tau, estimator.ingest(beats, gen_cases.DEAD_TIME, gen_cases.STEP_LIMIT)[0]))
    return pixels


# ------------------------------------------------------------------------------
# Earlier arithmetic
# ------------------------------------------------------------------------------

def fixed_passes(header, photon_times, table, width, start, rounding):
    """The lane's three passes from a given start, with rounded or truncated shifts."""
    setup = estimator.pixel_setup(header, estimator.window_sum(header.peak, photon_times), width)
    tau = start
    flags = 0
    for _ in range(3):
        sums = estimator.run_pass(photon_times, tau, setup.rho_w, header.dead_time, table, width, rounding)
        step = estimator.newton_step(sums, tau, setup.s_q, header.step_limit, width)
        flags |= (4 if step.clamp else 0) | (8 if step.curvature else 0)
        tau = max(0, min(estimator.TAU_MAX, tau + step.step))
    return tau / 256.0, flags


# ------------------------------------------------------------------------------
# Study
# ------------------------------------------------------------------------------

def evaluate(truth, pixel, table):
    words = estimator.dispatch_words(pixel)
    header = estimator.unpack_header(words[0], words[1])
    rho, s = parameters(header)
    model = Likelihood(pixel.photons, rho, s, header.dead_time)
    coarse = max(0, min(estimator.TAU_MAX, estimator.coarse_start(header)))
    window = estimator.pixel_setup(header, estimator.window_sum(header.peak, pixel.photons), 16).tau0
    ml = model.maximum(coarse / 256.0)
    limit = header.step_limit / 256.0

    row = {"ML - truth": ml - truth,
           "coarse start - ML": coarse / 256.0 - ml,
           "window start - ML": window / 256.0 - ml,
           "double, coarse - ML": model.newton_passes(coarse / 256.0, limit) - ml,
           "double, window - ML": model.newton_passes(window / 256.0, limit) - ml,
           "flags": {}}
    for width in WIDTHS:
        word = estimator.lane(words, table, width)
        amended, flags = fixed_passes(header, pixel.photons, table, width, window, True)
        assert (word & 0xFFFFF) / 256.0 == amended
        row[("amended - ML", width)] = amended - ml
        row["flags"][("amended - ML", width)] = flags
        for label, start in (("coarse, truncated - ML", coarse), ("window, truncated - ML", window)):
            tau, flags = fixed_passes(header, pixel.photons, table, width, start, False)
            row[(label, width)] = tau - ml
            row["flags"][(label, width)] = flags
    return row


def statistics(values):
    values = np.asarray(values)
    return np.abs(values).max(), math.sqrt(float(np.mean(values ** 2))), float(np.mean(values))


def open_sky(photon_count, count=100, seed=4001):
    """Pixels of background alone, one photon a shot; how many end LOW_SIGNAL."""
    source = Source(seed + photon_count)
    table = gen_cases.table_entries()
    flagged = 0
    for _ in range(count):
        shots = [[source.integer(0, photons.TIME_BINS - 1)] for _ in range(photon_count)]
        pixel = estimator.ingest(photons.pack_beats(photons.shot_records(shots)))[0]
        word = estimator.lane(estimator.dispatch_words(pixel), table, 14)
        flagged += bool(word & estimator.FLAG_LOW_SIGNAL)
    return flagged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ordinary", type=int, default=200)
    parser.add_argument("--pileup", type=int, default=100)
    arguments = parser.parse_args()

    table = gen_cases.table_entries()
    counts = {"ordinary": arguments.ordinary, "pileup5": arguments.pileup, "pileup10": arguments.pileup}
    single = ("ML - truth", "coarse start - ML", "window start - ML", "double, coarse - ML",
              "double, window - ML")
    per_width = ("coarse, truncated - ML", "window, truncated - ML", "amended - ML")

    print("%-15s %-22s %26s %26s %26s %s" % ("pixels", "error in bins", "W=14 max   rms   mean",
                                             "W=16 max   rms   mean", "W=18 max   rms   mean",
                                             "clamp/curv. W=14,16,18"))
    for name, count in counts.items():
        if count == 0:
            continue
        rows = [evaluate(truth, pixel, table) for truth, pixel in study_pixels(name, count)]
        label = "%s (%d)" % (name, len(rows))
        for measure in single:
            print("%-15s %-22s %8.4f %7.4f %+8.4f" % ((label, measure) + statistics([r[measure] for r in rows])))
        for measure in per_width:
            cells = []
            flags = []
            for width in WIDTHS:
                cells.append("%8.4f %7.4f %+8.4f  " % statistics([r[(measure, width)] for r in rows]))
                marks = [r["flags"][(measure, width)] for r in rows]
                flags.append("%d/%d" % (sum(1 for f in marks if f & 4), sum(1 for f in marks if f & 8)))
            print("%-15s %-22s %s %s" % (label, measure, "".join(cells), " ".join(flags)))

    for photon_count in (64, 128, 512):
        print("open sky, %d photons uniform: LOW_SIGNAL in %d of 100 pixels" % (photon_count, open_sky(photon_count)))


if __name__ == "__main__":
    main()
