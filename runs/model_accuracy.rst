.. ============================================================================
.. model_accuracy.rst  Fixed-point range against the maximum likelihood
.. ============================================================================

==========================================
Model accuracy study
==========================================

1. Run
======

This run answers design review findings R3 (convergence of the Newton step
with the A - B boundary sums on pile-up pixels) and R12 (the accuracy target
must hold at MUL_WIDTH 14). It was made with the reference model at commit
568c5de, the first commit whose lane model follows the amended lane
arithmetic (window start in section 3, rounded per-photon terms in section
4.1), on one core in 2 minutes 11 seconds:

.. code-block:: sh

   python3 model/accuracy.py

The study draws 200 ordinary pixels (signal 0.15 to 0.6 photons a shot,
background 0.3 to 1.2 photons a shot over the window) and 100 pixels each at
5 and 10 signal photons a shot (background 0.2 to 0.6), all of 512 photons,
with tau uniform in 96 to 4000 bins, D = 40 bins, a step limit of 8 bins and
a Gaussian pulse of sigma 3.5 bins. The reference range tau_ML is the maximum
of the log-likelihood of the lane arithmetic, section 4.2, in double
precision with the exact pulse shape, rho = bg_q / (64 S_q) and
s = S_q / (256 shots) from the header and the same floor on S_q. It is the
highest point of a 0.25-bin grid within 128 bins of the coarse start range,
refined by safeguarded Newton steps to 1e-9 bin.

Each pixel's range was computed three ways at each width: the earlier
arithmetic (start at the coarse centroid of the three histogram bins, shifts
truncated), the window start with truncated shifts, and the amended
arithmetic, which is the lane model itself. The study asserts on every pixel
that its own form of the amended passes gives exactly the lane model's
range. Double-precision passes from both starts separate convergence from
rounding.

2. Results
==========

The errors below are tau - tau_ML in bins, as the largest magnitude and the
RMS over each population. The first row of each population is the earlier
arithmetic, the last is the amended arithmetic.

========== ================================= ======== ======== ======== ======== ======== ========
Pixels     Arithmetic                        W=14 max W=14 RMS W=16 max W=16 RMS W=18 max W=18 RMS
========== ================================= ======== ======== ======== ======== ======== ========
ordinary   coarse start, truncated (before)  41.856   10.240   40.081   8.900    40.069   8.613
ordinary   window start, truncated           0.2333   0.0997   0.0666   0.0286   0.0393   0.0133
ordinary   window start, rounded (after)     0.0421   0.0106   0.0497   0.0101   0.0318   0.0095
pileup5    coarse start, truncated (before)  46.158   9.882    45.017   9.231    44.217   9.196
pileup5    window start, truncated           0.1029   0.0660   0.0560   0.0267   0.0443   0.0183
pileup5    window start, rounded (after)     0.0365   0.0152   0.0408   0.0162   0.0404   0.0153
pileup10   coarse start, truncated (before)  43.955   12.548   40.934   11.289   40.941   11.038
pileup10   window start, truncated           0.0753   0.0534   0.0424   0.0206   0.0307   0.0128
pileup10   window start, rounded (after)     0.0268   0.0107   0.0307   0.0111   0.0307   0.0109
========== ================================= ======== ======== ======== ======== ======== ========

The mean error of the amended arithmetic lies between -0.003 and -0.012 bin
in every population and width, against -0.095 bin (ordinary, W = 14) with
truncated shifts. The errors of the start ranges and of the double-precision
passes do not depend on the width and are listed below.

========== ======================================= ======== ======= ========
Pixels     Range                                   max      RMS     mean
========== ======================================= ======== ======= ========
ordinary   coarse start                            25.598   15.140  -0.458
ordinary   window start                            9.492    2.098   -0.331
ordinary   double precision, coarse start          39.839   7.690   -1.297
ordinary   double precision, window start          0.0001   0.0000  +0.0000
pileup5    coarse start                            25.863   15.205  -0.116
pileup5    window start                            2.343    1.227   -1.149
pileup5    double precision, coarse start          45.007   4.530   -0.535
pileup5    double precision, window start          0.0000   0.0000  +0.0000
pileup10   coarse start                            27.419   16.510  -2.008
pileup10   window start                            2.418    1.340   -1.286
pileup10   double precision, coarse start          35.175   6.735   -1.231
pileup10   double precision, window start          0.0000   0.0000  +0.0000
========== ======================================= ======== ======= ========

With the earlier arithmetic, 92 of the 200 ordinary pixels at W = 14 set
CLAMP and 47 set CURVATURE. With the amended arithmetic, 3 ordinary pixels
set CLAMP and 3 set CURVATURE at W = 14 (2 and 3 at W = 16 and 18), all of
them within 0.05 bin of the maximum, and no pile-up pixel sets either flag.
Every figure above agrees to the last digit with the previous run of this
study, which made the two changes in the study alone.

3. Diagnosis
============

The start range decided the outcome. A pulse of sigma 3.5 bins lies inside
one 64-bin coarse bin, so the neighbours hold only background and the
coarse centroid leaves the start near the centre of the peak bin, up to 27
bins from the maximum. Beyond about five sigma (18 bins) h and h' are zero
in the 20-bit table, so G is made of background and boundary terms alone, H
is not negative, and each pass moves by the 8-bin limit at most. Three
passes cannot cover the distance, and the double-precision passes from the
same start miss by as much as the fixed-point lane. This does not depend on
MUL_WIDTH. The window start lies at most 9.5 bins from the maximum in the
study, and the double-precision passes from it reach the maximum to 1e-4
bin.

From the window start, the documented G and H, with the boundary sums taken
as A - B differences, converge on every pile-up pixel of the study. With
truncated shifts the error left is a negative bias that shrinks by about
four for each two bits, which marks truncation. Each floor shift of the
photon pipeline (the reduction of the table fields to a0, a1 and a2, and
the shifts after M1, M2, M4 and M5) lowers every photon's term by half an
LSB on average, and in the gradient sum Sg these offsets add up over all
512 photons instead of cancelling. Rounding half up in those shifts removes
the bias. The error left, below 0.05 bin at every width, comes from the
first-order correction in the fraction f and the floor of the final step.

4. Target
=========

The range-accuracy target holds at MUL_WIDTH 14 and at every width of the
study: every study pixel lies within 0.10 bin of the double-precision
maximum-likelihood range, and the RMS error of each population is at most
0.03 bin. The largest errors of the amended arithmetic are 0.042 bin at
W = 14, 0.050 bin at W = 16 and 0.040 bin at W = 18, and the largest RMS is
0.016 bin (pileup5, W = 16). With the window start and truncated shifts,
W = 14 would miss the target (0.233 bin, RMS 0.100 bin).

5. Open items
=============

The items below are not resolved by the lane arithmetic and stay open.

* Open-sky pixels of random background are mostly not flagged LOW_SIGNAL.
  The same run counted pixels of background alone, one photon a shot,
  uniform over the window, and found LOW_SIGNAL on 8 of 100 pixels of 64
  photons, 4 of 100 of 128 photons and 2 of 100 of 512 photons. The largest
  coarse bin of pure background and its neighbours exceed the mean
  background, so S_q stays above its floor. A detection threshold is a
  system decision and is not made in this block.
* The bound on rho_w never acts. With at most 512 photons in 61 background
  bins bg_q is at most 2148, and with S_q at least 256, rho_w is at most
  8.4 x 2^(W-7), below 2^(W-1) - 1. LOW_SIGNAL therefore comes from the
  floor on S_q alone.
* At 5 and 10 signal photons a shot the maximum-likelihood range itself is
  early against the true range, by 2.7 and 4.1 bins on average, while on
  ordinary pixels it lies 0.31 bin RMS from the true range. A shot with any detection gives at most one signal
  detection, so s from the histogram stays near one detected signal photon
  a shot while 5 or 10 arrive, and the boundary term corrects only part of
  the pile-up. This is a property of the likelihood, not of the arithmetic.

6. Not checked
==============

The study covers one pulse width, D = 40 bins, the reset step limit and
512-photon pixels, and no pixel with fewer photons. Convergence from the
window start relies on the start lying within reach of the table's
derivatives (about 18 bins), and the study's largest distance is 9.5 bins.
No case or study pixel reaches the limit of tau0 to [0, 2^20 - 1] from the
window start, which only the model's unit tests exercise. The RTL was not
part of this run.
