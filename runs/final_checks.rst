.. ============================================================================
.. final_checks.rst  The project's own checks on the final netlists
.. ============================================================================

==========================================
Own checks on the final netlists
==========================================

1. Runs
=======

The checks below were run on the final databases and netlists of both levels
(``build/mle_lane/7_eco`` and ``build/mle_top/7_eco``, routed with their ECO
stage, as built from commit e76c301). The scan shift, reset, floorplan,
SRAM enable and memory BIST checks ran at commit 1dbd929, the bench rules
of commit 4a602f4 included where a bench run is named. Power ratios, SLVT
share, leakage and flat timing are recorded in the power and timing record
(section 5 of it).

.. code-block:: sh

   make scan-shift-lane scan-shift-top \
     SCAN_LANE_NETLIST=build/mle_lane/7_eco.v SCAN_TOP_NETLIST=build/mle_top/7_eco.v
   make reset-x check-floorplan
   make sram-enables mbist-netlist
   make sram-enables-test mbist-netlist-test

Each took seconds: the simulator runs the bench on the two netlists in about
three seconds a run.

2. Results
==========

=================== ================================================================
Check               Result
=================== ================================================================
scan-shift-lane     8 chains of 533 flops shifted 597 edges, every output exactly
                    at its length, the lane's 4 SRAM enables low throughout
scan-shift-top      40 chains (32 through the lanes, 8 of the spine: six of 613
                    flops and two of 102 and 101 on the fabric clock) shifted
                    677 edges, all 19 SRAM enables low throughout
reset-x             39 outputs known at every edge for 3,000 ns from the release
check-floorplan     0 misses at both levels (lane utilization 54.5% at
                    placement; channels between lanes 7.78 um)
sram-enables        19 SRAMs in runs workload, idle, quarter and mbist: each
                    SRAM's reads, writes and edge signature equal between the
                    RTL and the final netlists; 49,610, 0, 10,709 and 38,530
                    accesses; no unknown enable after 10 ns
mbist-netlist       runs mbist and mbist_fault pass on the final netlists
=================== ================================================================

The lane's routed utilization (55.9% against 56%) is in the lane route
record; the floorplan check reads the placed lane.

3. The SRAM enable check
========================

Every SRAM model counts, with ``+sram_trace``, the reads and writes it serves
and folds each enabled clock edge (its time in quarter nanoseconds, the
write enable and the address) into a signature, from 10 ns on, where the
bench arms its own checks in the first reset. ``scripts/sram_enables.py``
compares each SRAM's line between a run on the RTL and the same run on the
final netlists. The RTL's assertions hold each SRAM enable to an access in
every bench run, so netlists whose SRAMs are enabled on the same edges for
the same accesses enable none without an access. An enable, write enable or
address that is unknown on an edge of the netlist run fails the check.

Before 10 ns the two differ. In the mbist run, traced from 0 ns with every
edge printed (``+sram_trace_edges``), the netlists wrote word 0 of each
burst bank at 1.5 ns, where the RTL's enable was still unknown, and both
wrote it on every edge from 2.5 ns on. That is the power-up state, before
the reset has reached every register, and is not traced.

4. Damaged inputs
=================

=================== ============================================ ===========================
Target              Damaged input                                Result
=================== ============================================ ===========================
sram-enables-test   the result queue SRAM's ce_in in the top     run idle: u_result_queue.u_ram
                    netlist tied to 1                            reads 3,780 times against 0 in
                                                                 the RTL, MISS
mbist-netlist-test  run mbist with a decoder fault in every      BENCH FAIL
                    128x64 SRAM that it does not expect
=================== ============================================ ===========================

Both tests also pass the netlists as they are. The first version of
sram-enables-test tied the first SRAM of the netlist, burst bank 0, and
passed at commit 1dbd929; once the bench gained its burst-bank rule (commit
4a602f4) the damaged run failed in the bench before the check could judge
it, and ``make signoff`` at commit fe8e60d reported the test wrong ("fail
elsewhere"). The test now damages the result queue's SRAM, whose extra reads
change no result, so that only the SRAM enable check sees them. At commit 49a6a27 the scan
shift tests ran on the final netlists, by
``make scan-shift-lane-test scan-shift-top-test`` with the two netlist
variables above: at both levels the final netlist passed and the three
damaged copies (first scan input tied low, first scan enable tied low, first
SRAM enable joined to the scan enable) failed, 0 wrong. ``make reset-x-test``
(the RTL passes, the damaged copy fails) and ``make check-floorplan-test``
(the placed lane passes, ten damaged copies fail) gave 0 wrong as well.

5. Hand-off views and their timing
==================================

The hand-off was built and timed at commit 847d4d2 with a clean work tree,
on the final databases built by ``make final-lane final-top views-top`` at
commit a47f571 (the flow is the same at both) and one whole sign-off run of
each level on them (``signoff run signoff/mle_lane.toml -j 4``, then the
top). Both runs timed every mode and corner and passed ``slack``. Their
verdicts were FAIL on ``lock`` alone, because the locked limits files differed
from the work tree's, and at the top on ``levels``, which reads the lane's
verdict. The power and IR reports were dummy files made by hand, because
their targets are not yet in the Makefile.

.. code-block:: sh

   make handoff
   make -j 4 handoff-timing
   make handoff-timing-test

``make handoff`` also ran in a fresh clone of commit 6432a8f with an empty
build folder and took 3 minutes 13 seconds. Its files had the hashes of the
working build's apart from the four SPEF files, whose extraction date in the
header is now cleared. The SPEF files equal sign-off's
``parasitics/SS.spef`` of each level, and so its FF file, byte for byte apart
from that date. Without the cut resistances that both set, the lane's median
net resistance came out at 36% of the value with them.

Each fresh session read only the handed-over netlist, SPEF, SDC and Liberty
with the kit's cell libraries and SRAM views. The table below gives its worst
slack against sign-off's figures (``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns``), in ps. Mbist gave the figures of func at both
levels.

======== ===== ====== ================== =================== ===================
Level    Mode  Corner Sign-off setup,    Hand-off setup,     Difference
                      hold               hold
======== ===== ====== ================== =================== ===================
mle_lane func  SS     +56.505, +35.341   +56.505, +35.341    0.000, 0.000
mle_lane func  TT     +204.088, +19.804  +204.194, +19.804   +0.106, 0.000
mle_lane func  FF     +249.198, +9.501   +249.247, +9.476    +0.049, -0.025
mle_lane shift SS     +5720.370, +35.341 +9391.979, +294.480 +3671.609, +259.139
mle_lane shift TT     +5804.089, +19.804 +9587.062, +204.836 +3782.973, +185.032
mle_lane shift FF     +5849.198, +9.501  +9700.776, +152.702 +3851.578, +143.201
mle_top  func  SS     +63.101, +36.045   +63.101, +36.045    0.000, 0.000
mle_top  func  TT     +241.848, +19.339  +241.673, +19.465   -0.175, +0.126
mle_top  func  FF     +294.462, +9.628   +295.231, +8.862    +0.769, -0.766
mle_top  shift SS     +537.913, +36.045  +537.913, +43.122   0.000, +7.077
mle_top  shift TT     +681.029, +19.339  +681.029, +27.178   0.000, +7.839
mle_top  shift FF     +762.048, +9.628   +762.048, +15.002   0.000, +5.374
======== ===== ====== ================== =================== ===================

The check passed 27 of the 36 comparisons and failed on the nine in shift
mode, so ``make handoff-timing`` fails::

   MISS  mle_lane shift SS setup sign-off  5720.370 ps, hand-off  9391.979 ps, difference +3671.609 ps
   MISS  mle_top  shift FF hold  sign-off     9.628 ps, hand-off    15.002 ps, difference  +5.374 ps
   9 misses, tolerance 2.0 ps

The cause is the kit's sequential Liberty. Its clock-gate cells (ICG) give
the CLK to GCLK arc a ``when`` condition, ``(ENA) + (!ENA * SE)``, and with
``test_scan_en`` held at 1 the timer passes only the falling edge of
``core_clk`` through the gate. In the lane's shift session the clock pin
behind the root gate arrived as ``(core_clk v)`` alone, so every register
behind a gate was timed against the wrong edge. Sign-off reads a copy of
those libraries without the condition. The same sessions with that copy in
place of the kit's files gave +5720.416 and +35.341 ps at the lane (SS) and
+537.913 and +36.045 ps at the top (SS), within 0.8 ps of sign-off at every
corner. That copy was read for the diagnosis only, so the check stays as it
is, and the integration notes (section 6) tell an integrator not to time
shift mode with the kit's files as they stand.

The remaining differences come from the reference register of the port
budgets. The handed-over SDC is written by the layout flow's timer, which
picks another register near the mean arrival than sign-off does at each
corner (at the top's FF corner ``u_pixel_queue.g_entry[0].entry_word1_q[28]``
against ``u_ingest.seq_q[2]``). With sign-off's register put into a copy of
that SDC, the top's func FF session gave exactly +294.462 and +9.628 ps. The
fabric_clk register is the same as sign-off's at every corner. Only the
reference pin differs between the SS, TT and FF files of a mode.

``make -j 4 handoff-timing`` took 1 minute 14 seconds for its 18 sessions.
``make handoff-timing-test`` ran the lane's func sessions at SS and FF on
copies of the lane's SDC in 2 minutes and gave 0 wrong. The copy as handed over passed. A
setup uncertainty of 40 ps at SS, a hold uncertainty of 20 ps at FF and a
copy without its ``create_clock`` each failed on the item damaged.

6. Not checked
==============

* The SRAM enable check covers the four bench runs named above; the other
  eight runs are covered in RTL by the assertions alone.
* While ``test_mbist_en`` is high and the reset is held, every BIST engine
  writes word 0 on each cycle (bench README, known weaknesses).
* ``make handoff-timing`` fails in shift mode at both levels until the
  kit's clock-gate arcs are settled (section 5). The hand-off's power and
  IR reports were dummies, and the hand-off of the real reports is untried.
* ``make signoff`` was not run with the hand-off step.
