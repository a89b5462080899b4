.. ============================================================================
.. model.rst  Reference model and test case generator
.. ============================================================================

==========================================
Kungsbacka-MLE reference model
==========================================

1. Overview
===========

The reference model computes the result word of every pixel from the stream
beats, bit for bit, as the interface specification (sections 3.1 to 3.5) and
the lane arithmetic (sections 1 to 5) define them. It runs ingest (start of
shot, no-detection drop, the 512-photon limit and TKEEP record pairs), the
coarse histogram and its finalize step, the pixel header, and then the lane's
setup, three Newton passes and result word in integer arithmetic, for any
MUL_WIDTH from 14 to 18. A double-precision solution of the same
log-likelihood (lane arithmetic, section 4.2) serves as the accuracy
reference. The model is Python 3.11 with NumPy and needs nothing else.

The model files are listed below.

===================== ==========================================================
File                  Contents
===================== ==========================================================
model/estimator.py    ingest, histogram, header, lane setup, passes, result word
model/pulse.py        pulse shape and pulse-table entries
model/photons.py      photon synthesis, records and stream beats
model/likelihood.py   double-precision log-likelihood, its maximum and passes
model/gen_cases.py    writes and checks tests/cases
model/accuracy.py     accuracy study against the maximum-likelihood range
model/test_model.py   unit tests
===================== ==========================================================

2. Operation
============

The lane model takes a pixel as the dispatcher sends it (two header words and
the photon words) and returns the result word with lane index 0. Every shift,
clamp and saturation is the one that the lane arithmetic names, the six sums
wrap at 48 bits after each photon, and a shift by a negative count is a floor
shift. Assertions stop the model where a step would divide by a value that is
not positive: the signal level S_q, the window count n3, the rate term q, the
justified operand of the reciprocal and the curvature -H. No case, study pixel
or unit test has triggered one.

The commands below are run from the repository root. Each one prints what it
found and exits non-zero on a mismatch or failure.

======================================== =============================================
Command                                  Function
======================================== =============================================
python3 model/gen_cases.py               writes tests/cases for W = 14, 16 and 18
python3 model/gen_cases.py --check       recomputes every result file from its beats
python3 -m unittest discover model       unit tests (30), including the file check
python3 model/accuracy.py                accuracy study, about 2.2 minutes on one core
======================================== =============================================

3. Photon synthesis
===================

Pixels are drawn from a physical model with fixed seeds. Each laser shot
receives a Poisson number of pulse photons at the target range tau, spread
by a Gaussian of sigma 3.5 bins, and a Poisson number of background photons
spread uniformly over the 4,096 time bins. A photon is recorded in the
nearest time bin, and after each detection the detector is blind for D bins
of that shot. The first record of a shot carries SOS, and a shot without a
detection sends one record with SOS and ND set. A pixel of N photons takes
shots until it holds N photons and cuts the last shot there.

Entry k of the pulse table holds the Gaussian integrated over the bin at the
offset k - 128, so that the entries sum to one, together with its first and
second derivatives with respect to tau, rounded to 20 fractional bits. The
largest magnitudes are 0.114 (h), 0.019 (h') and 0.0093 (h'').

4. Test cases
=============

Every case exists for W = 14, 16 and 18 with the same beats, and only the
result words depend on W. All cases use D = 40 and a step limit of 2048
(8 bins) except deadtime20. Signal and background are given in photons a
shot, the background over the whole 4,096-bin window.

=========== ====== =========================================================================
Case        Pixels Contents
=========== ====== =========================================================================
workload    24     512 photons, signal 0.15 to 0.6, background 0.3 to 1.2, tau 96 to 4000
edge        11     one detection a shot (512 photons, 189 no-detection shots coded with
                   bin 4095), an SOS photon in bin 4095 with the target in coarse bin 63,
                   600 photons (OVERFLOW), only no-detection records, last beats of one,
                   two and three records (TKEEP 0x03, 0x0F, 0x3F, with data in the absent
                   records and reserved bits set), a full last beat followed by an empty
                   beat with TLAST, a pixel that is one empty beat, a partial beat and an
                   empty beat inside a pixel, and 70,000 shots (shot count saturates)
pileup5     8      512 photons, signal 5, background 0.2 to 0.6
pileup10    8      512 photons, signal 10, background 0.2 to 0.6
sky         8      background only, flat over the coarse bins or with a peak whose
                   neighbours are empty, so that S_q is 0 or below, every one LOW_SIGNAL
known       1      512 photons, tau 1500.3, signal 0.4, background 0.6
deadtime20  8      the beats of the first 8 workload pixels with D = 20
short       16     16 to 64 photons, signal 0.3 to 0.7, background 0.2 to 0.6
=========== ====== =========================================================================

5. Readings of the specification
================================

Where the specification leaves a choice, the model reads it as follows.

* Every record with SOS counts a shot, also after the 512th photon.
* A record is present exactly when its TKEEP bit 2i is set. TKEEP bit 2i+1,
  the data of absent records, reserved bits 13:12 and the time bin of an ND
  record are ignored. A partial or empty beat may stand anywhere in a pixel.
* A photon whose table A address lies outside the table still adds 1/q to R,
  with h, h' and h'' taken as zero.
* When H is not negative only CURVATURE is set, and the step is the limit in
  the direction of G, or 0 for G = 0. CLAMP is set only when the quotient
  exceeds the limit.
* The sums are read as 48-bit two's complement values after wrapping, and
  G, H, T1 and T2 are formed from them without a width limit.
* tsum is taken over the kept photons (the first 512), the same photons
  that nP, nL and nR count, with the coarse bin of a photon as t / 64.
* The window start is used when the pixel's LOW_SIGNAL flag is clear after
  both the floor on S_q and the bound on rho_w, and its S_q is then the
  value before any floor. The coarse start is used otherwise.
* The window start divides with a floor, so a negative offset rounds toward
  minus infinity. Its offset before the limit lies within +-2^24 (at most
  32768 x 191 x n3 / S_q with S_q at least 256 and n3 at most 512), and
  the start with it fits 25 signed bits.
* The coarse start offset is truncated toward zero (sign(x) floor(\|x\| / n3)),
  while every other division and shift rounds toward minus infinity.
* A value rounded half up is formed by adding half an LSB and then shifting
  with a floor, so a negative half moves toward plus infinity (-2.5 gives
  -2). sat(hpc, W), gg and the terms of R, Sg and Sc take the rounded
  values, and the boundary sums take the raw table fields.
* The signal field uses R of the third pass, which ran at tau2.
* An EMPTY pixel has tau 0, signal 0 and no flag other than EMPTY.

6. Accuracy
===========

The accuracy study compares the fixed-point range with the maximum of the
double-precision log-likelihood on 200 ordinary pixels and on 100 pixels
each at 5 and 10 signal photons a shot, at W = 14, 16 and 18 (command
``python3 model/accuracy.py``). The model accuracy run record gives the
full table, for the earlier arithmetic and for the lane arithmetic as it
now stands. The largest errors of the lane model are listed below.

========== ============= ============= =============
Largest    W = 14        W = 16        W = 18
========== ============= ============= =============
Error      0.042 bin     0.050 bin     0.040 bin
RMS        0.015 bin     0.016 bin     0.015 bin
========== ============= ============= =============

The range-accuracy target therefore holds at MUL_WIDTH 14 and at every
width of the study: every study pixel lies within 0.10 bin of the
maximum-likelihood range, with an RMS error of at most 0.03 bin in each
population. With the earlier start from the coarse centroid, the range
missed the maximum by up to 46 bins at every width, because the start lay
up to 27 bins away, beyond the reach of the pulse table's derivatives.

Three findings of the study stay open. Open-sky pixels of random
background are mostly not flagged LOW_SIGNAL (2 to 8 of 100 pixels of one
photon a shot), and a detection threshold is a system decision that this
block does not make. The bound on rho_w cannot act, because bg_q is at most
2148 and S_q at least 256. At 5 and 10 photons a shot the maximum-likelihood
range itself is early against the true range (2.7 and 4.1 bins on average),
because s stays near one detected signal photon a shot. This is a property
of the likelihood, not of the arithmetic.

The reciprocal unit's 64-segment interpolation is accurate to about 7e-5 of
the result, which is below one LSB at W = 14 and about nine LSBs at W = 18.
