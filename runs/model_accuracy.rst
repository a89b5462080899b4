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
must hold at MUL_WIDTH 14). It was made with the reference model on one core
in 2 minutes 21 seconds:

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
highest point of a 0.25-bin grid within 128 bins of the start range, refined
by safeguarded Newton steps to 1e-9 bin.

Each range was computed three ways: the lane as documented, the documented
passes from the start range proposed in section 4, and the same with the
five rounded shifts proposed there. The double-precision passes from the
documented start separate convergence from rounding.

2. Results
==========

The errors below are tau - tau_ML in bins, as the largest magnitude, the RMS
and the mean over each population.

========== ================================ ======== ======= ======== ======== ======== ========
Pixels     Range                            W=14 max W=14 RMS W=14 mean W=16 max W=18 max W=18 RMS
========== ================================ ======== ======= ======== ======== ======== ========
ordinary   start range from the histogram   25.598   15.140  -0.458
ordinary   double precision, three passes   39.839   7.690   -1.297
ordinary   lane as documented               41.856   10.240  -3.153   40.081   40.069   8.613
ordinary   documented passes, window start  0.2333   0.0997  -0.0952  0.0666   0.0393   0.0133
ordinary   window start, rounded shifts     0.0421   0.0106  -0.0027  0.0497   0.0318   0.0095
pileup5    start range from the histogram   25.863   15.205  -0.116
pileup5    double precision, three passes   45.007   4.530   -0.535
pileup5    lane as documented               46.158   9.882   -2.263   45.017   44.217   9.196
pileup5    documented passes, window start  0.1029   0.0660  -0.0644  0.0560   0.0443   0.0183
pileup5    window start, rounded shifts     0.0365   0.0152  -0.0113  0.0408   0.0404   0.0153
pileup10   start range from the histogram   27.419   16.510  -2.008
pileup10   double precision, three passes   35.175   6.735   -1.231
pileup10   lane as documented               43.955   12.548  -4.052   40.934   40.941   11.038
pileup10   documented passes, window start  0.0753   0.0534  -0.0524  0.0424   0.0307   0.0128
pileup10   window start, rounded shifts     0.0268   0.0107  -0.0083  0.0307   0.0307   0.0109
========== ================================ ======== ======= ======== ======== ======== ========

As documented, 92 of the 200 ordinary pixels at W = 14 set CLAMP and 47 set
CURVATURE. From the window start, 3 ordinary pixels set CLAMP and no pile-up
pixel sets either flag. The maximum itself lies 0.31 bin RMS from the true
range on ordinary pixels, and 2.7 and 4.1 bins early on the pile-up pixels.

The same run counted LOW_SIGNAL on open-sky pixels of background alone, one
photon a shot, uniform over the window. It was set on 8 of 100 pixels of 64
photons, 4 of 100 of 128 photons and 2 of 100 of 512 photons.

3. Diagnosis
============

The start range decides the outcome. A pulse of sigma 3.5 bins lies inside
one 64-bin coarse bin, so the neighbours hold only background and the
centroid of section 3 leaves the start near the centre of the peak bin, up
to 27 bins from the maximum. Beyond about five sigma (18 bins) h and h' are
zero in the 20-bit table, so G is made of background and boundary terms
alone, H is not negative, and each pass moves by the 8-bin limit at most.
Three passes cannot cover the distance, and the double-precision passes from
the same start miss by as much as the fixed-point lane. This does not depend
on MUL_WIDTH.

From a start within reach, the documented G and H, with the boundary sums
taken as A - B differences, converge on every pile-up pixel of the study.
The remaining error is a negative bias that shrinks by about four for each
two bits (mean -0.095, -0.027 and -0.010 bin at W = 14, 16 and 18 on
ordinary pixels), which marks truncation. It comes from the floor shifts of
the photon pipeline: the reduction of the 21-bit table fields to a0, a1 and
a2, and the shifts after M1, M2, M4 and M5. Each lowers every photon's term
by half an LSB on average, and in the gradient sum Sg these offsets add up
over all 512 photons instead of cancelling. Rounding half up in those five
shifts removes the bias. The error left, below 0.05 bin at every width,
comes from the first-order correction in the fraction f and the floor of
the final step.

The pile-up offset of the maximum from the true range is a property of the
log-likelihood, not of the arithmetic. A shot with any detection gives at
most one signal detection, so s from the histogram stays near one signal
photon a shot while 5 or 10 arrive, and the boundary term corrects only part
of the pile-up.

The bound on rho never acts. With at most 512 photons in 61 background bins
bg_q is at most 2148, and with S_q at least 256, rho_w is at most
8.4 x 2^(W-7), below 2^(W-1) - 1. LOW_SIGNAL therefore comes from the floor
on S_q alone, which a flat background reaches but a random one mostly does
not, because the largest coarse bin of pure background and its neighbours
exceed the mean background.

4. Proposed changes
===================

Two changes to the lane arithmetic are proposed. The first is needed for any
target below about 40 bins. The second gives the margin at W = 14.

Start range (section 3, in place of the tau0 item). The sum needs one
compare and add per photon while the pixel is written into its photon
buffer, and the division can use the same divider as s_q and rho_w.

  * first = max(P - 1, 0), last = min(P + 1, 63), mid2 = 64 (first + last + 1) - 1.
  * tsum is the sum of the time bins t of the pixel's photons (at most 512)
    whose coarse bin t / 64 lies in first to last.
  * If S_q was not raised to 256, tau0 = 128 mid2 +
    floor(32768 (2 tsum - n3 mid2) / S_q). Otherwise tau0 is the centroid
    256 (64 P + 32) + sign(x) floor(|x| / n3) as before. tau0 is limited to
    [0, 2^20 - 1].

Rounded shifts (section 4.1, in place of the a0 to cw items).

  * a0 = sra(hA + 2^(20-W), 21 - W), and a1, a2 alike from h'A and h''A.
  * hc = a0 + sra(f_w a1 + 2^(W-2), W - 1) and hpc = a1 + sra(f_w a2 + 2^(W-2), W - 1).  (M1, M2)
  * gw = sra(sat(hpc, W) rm + 2^(W-2), W - 1) and cw = sra(a2 rm + 2^(W-2), W - 1).  (M4, M5)

The proposed range-accuracy target is that the result range lies within
0.10 bin of the maximum-likelihood range for every ordinary and pile-up
pixel of this study, with an RMS error of at most 0.03 bin, at every
MUL_WIDTH from 14 to 18. With both changes the study meets it at every width
(largest error 0.050 bin at W = 16, largest RMS 0.016 bin). With the start
change alone W = 14 meets only 0.25 bin and 0.10 bin RMS, with no margin
(0.233 bin and 0.0997 bin). As the lane arithmetic stands no target below
about 46 bins holds at any width.

5. Not checked
==============

The proposed changes exist only in the study (model/accuracy.py and the
rounding option of the pass model). The test case files follow the lane
arithmetic as it stands. The study covers one pulse width, D = 40 bins, the
reset step limit and 512-photon pixels, and no pixel with fewer photons.
The RTL was not part of this run.
