.. ============================================================================
.. arithmetic.rst  Bit-exact lane arithmetic
.. ============================================================================

==========================================
Kungsbacka-MLE lane arithmetic
==========================================

1. Conventions
==============

This section defines every value that a lane computes, bit for bit, so that
the reference model and the RTL give equal result words. W is MUL_WIDTH (14
to 18). All values are two's complement integers unless called unsigned.
The operators are:

* sra(x, n): floor(x / 2^n) for n >= 0, and x * 2^-n for n < 0.
* shl(x, n): sra(x, -n).
* sat(x, n): x limited to the n-bit signed range [-2^(n-1), 2^(n-1) - 1].
* bitlen(x): for x > 0 the position of the highest set bit plus one, and 0
  for 0.
* nbits(x): the fewest bits that hold x in two's complement, that is
  bitlen(x) + 1 for x >= 0 and bitlen(-x - 1) + 1 for x < 0.
* norm(x) returns (mant, k) with k = max(0, nbits(x) - W) and
  mant = sra(x, k). mant fits W signed bits, and x is about mant * 2^k.
* just(x) for x > 0 returns (m, L) with L = bitlen(x) and
  m = x * 2^(W - L) when L <= W, else floor(x / 2^(L - W)). m lies in
  [2^(W-1), 2^W).

Every product is of two W-bit signed operands and is formed in one of the
six multipliers M1 to M6. The reciprocal's slope product c * d (section 2)
is formed in M3. "Acc scale" means an integer whose unit is 2^-24.

2. Reciprocal unit
==================

recip(m) takes m in [2^(W-1), 2^W) and returns rm, about 2^(2W-2) / m, in
W signed bits:

* i = sra(m, W - 7) - 64 (0 to 63), d = m mod 2^(W - 7).
* r0[j] = round(2^23 / (64 + j)) for j = 0 to 64, so r0[0] = 131072 and
  r0[64] = 65536 (round half up).
* c = r0[i] - r0[i + 1].
* r17 = r0[i] - sra(c * d, W - 7).  (M3)
* rm = min(sra(r17, 18 - W), 2^(W-1) - 1).

3. Pixel setup
==============

From the header (interface section 3.3), with count > 0:

* nwin = 2 when P is 0 or 63, else 3.
* S_q = 256 * (nP + nL + nR) - nwin * bg_q. If S_q < 256 then S_q = 256
  and LOW_SIGNAL is set.
* shots = max(shot count, 1).
* s_q = floor(S_q * 2^16 / shots), the signal per shot at acc scale.
* rho_w = floor(bg_q * 2^(W-7) / S_q). If rho_w > 2^(W-1) - 1 then
  rho_w = 2^(W-1) - 1 and LOW_SIGNAL is set. rho = rho_w * 2^-(W-1).
* n3 = nL + nP + nR. The window is the coarse bins first = max(P - 1, 0)
  to last = min(P + 1, 63), and mid2 = 64 * (first + last + 1) - 1 is twice
  its centre in bins.
* tsum is the sum of the time bins t of the pixel's photons whose coarse
  bin lies in the window. The lane forms it while its photon buffer fills.
* When LOW_SIGNAL is clear, tau0 = 128 * mid2 +
  floor(32768 * (2 * tsum - n3 * mid2) / S_q), the centroid of the window's
  photons after the background, which is uniform over the window, is taken
  out.
* When LOW_SIGNAL is set, x = 16384 * (nR - nL) and
  tau0 = 256 * (64 * P + 32) + sign(x) * floor(\|x\| / n3), the centroid
  of the three coarse bins.
* tau0 is limited to [0, 2^20 - 1]. tau is unsigned with 8 fractional bits.

The coarse centroid alone is not a usable start, because a pulse of a few
bins lies inside one 64-bin coarse bin and the centroid then stays near the
bin centre, up to about 27 bins from the pulse and beyond the reach of the
pulse table's derivatives.

A pixel with count = 0 gives tau 0, signal 0 and EMPTY at once, with no pass
(flags as in the interface specification, section 3.5).

4. Pass
=======

A pass runs over the pixel's photons (at most 512, in buffer order) at one
range tau. tau_int = floor(tau / 256) and f_w = (tau mod 256) * 2^(W-9), so
f = f_w * 2^-(W-1) is the fraction of tau.

4.1 Per photon
--------------

For a photon with time bin t:

* kA = t - tau_int + 128, kB = kA + D. A table is read only where its
  address lies in 0 to 255. Otherwise its entry counts as zero (h, h' and
  h'' all 0) and the table is not enabled.
* hA, h'A, h''A and hB, h'B, h''B are the 21-bit fields of the two entries.
* a0 = sra(hA + 2^(20-W), 21 - W), a1 = sra(h'A + 2^(20-W), 21 - W),
  a2 = sra(h''A + 2^(20-W), 21 - W).
* hc = a0 + sra(f_w * a1 + 2^(W-2), W - 1)  (M1)
* hpc = a1 + sra(f_w * a2 + 2^(W-2), W - 1)  (M2)
* q = max(hc + rho_w, 2^(W-11)), (m, L) = just(q), rm = recip(m).  (M3)
* gw = sra(sat(hpc, W) * rm + 2^(W-2), W - 1)  (M4)
* cw = sra(a2 * rm + 2^(W-2), W - 1)  (M5)
* gg = gw * gw  (M6)

These per-photon values are rounded (half up) rather than truncated,
because a truncation lowers every photon's term by half an LSB and over 512
photons that adds up to a range bias of about 0.1 bin at W = 14.

The six sums, each 48 bits and wrapping, add the terms below at acc scale.

==== =================================================
Sum  Term
==== =================================================
R    shl(rm, 25 - L)
Sg   shl(gw, 25 - L)
Sc   shl(cw, 25 - L) - shl(gg, 26 - 2L)
Bh   shl(hA - hB, 4)
Bd   shl(h'A - h'B, 4)
Bc   shl(h''A - h''B, 4)
==== =================================================

1/q is rm * 2^(1-L), g = h'/q is gw * 2^(1-L) and g^2 is gg * 2^(2-2L),
which the shifts bring to acc scale.

The sums wrap at 48 bits in the model and the RTL alike, so the two agree
even where a sum leaves its range. The bound of 0.25 on the table fields
does not keep Sc in range. Where q sits at its floor, hpc can reach 0.5 and
the term of g^2 then reaches 2^42 at acc scale for one photon.

4.2 Newton step
---------------

At the end of a pass, with all intermediate values wide enough to hold them
exactly:

* (Bdm, kd) = norm(Bd), (Bcm, kc) = norm(Bc).
* T1 = Bh + shl(f_w * Bdm, kd - (W - 1)), T2 = Bd + shl(f_w * Bcm, kc - (W - 1)).  (M1, M2)
* (sm, ks) = norm(s_q), (T1m, k1) = norm(T1), (T2m, k2) = norm(T2).
* G = Sg + shl(sm * T1m, ks + k1 - 24), H = Sc + shl(sm * T2m, ks + k2 - 24).  (M1, M2)
* If H >= 0, CURVATURE is set and the step is +limit for G > 0, -limit for
  G < 0 and 0 for G = 0, where limit is the header's step limit. CLAMP is
  not set by this step.
* Otherwise (mH, LH) = just(-H), rH = recip(mH), (Gm, kg) = norm(G), and
  step = shl(Gm * rH, kg + 10 - W - LH).  (M3, M4)
  If step > limit it becomes limit, and if step < -limit it becomes -limit.
  Either sets CLAMP.
* tau becomes tau + step, limited to [0, 2^20 - 1].

G and H are the first and second derivatives of the log-likelihood

  l(tau) = sum_i log(h(t_i - tau) + rho) + s * sum_i integral over
  [t_i, t_i + D] of h(t - tau) dt,

in which the second term returns to each photon the rate that its dead time
hides. The boundary sums carry the A - B differences of h, h' and h'', so H
keeps the term s * sum(h'A - h'B).

5. Pixel
========

Three passes run, at tau0, tau1 and tau2, and the result carries tau3. The
signal photons come from the last pass's R: (Rm, kR) = norm(R), and
signal = count * 64 - shl(rho_w * Rm, kR + 6 - 24 - (W - 1)), limited to
0 to 65535.  (M1)
