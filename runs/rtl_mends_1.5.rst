.. ============================================================================
.. rtl_mends_1.5.rst  Release 1.5: four RTL defects mended, new layouts
.. ============================================================================

==========================================
Release 1.5 RTL mends
==========================================

1. Defects and mends
====================

Release 1.4 (release 1.3's RTL with the metal change of result bit 49 and
the ID) has the four defects below, each seen at the top's ports in
simulation. Release 1.5 mends them in the RTL, which now holds release
1.4's two functions itself, and lays both levels out again. The metal ECO
of release 1.4 (``eco/``, ``flow/metal_eco.tcl``) is no longer part of the
build; ``make release`` at commit 9bbd8d2 runs it.

Lost result. A lane gave the result of an EMPTY pixel in the cycle that
pixel started, which could be two cycles after the lane's previous result.
The spine holds one result slot per lane and overwrote a slot that still
waited behind lower lanes, so the in-order drain stopped for good. The lane
now starts a pixel with no photon no earlier than 4 cycles after its
previous result (``rtl/lane/mle_lane_control.sv``), which is the spacing
that the specification (section 4) relies on. A pixel with photons starts
as before, so the lane time and pixel interval do not move. The lane
asserts the spacing and the result ring a free slot.

Pixel after RUN was cleared. ``s_axis_tready`` came from a register formed
on the previous cycle's RUN, while the header took D and the step limit
from the current copy. In the cycle after an update that cleared RUN, a
first beat was taken and carried the new copy's values. ``s_axis_tready`` is
now also gated by the current copy's RUN, unless a pixel is in progress, so
acceptance and header come from one copy. A fabric reset's configuration
takes the same path.

Data of a crossing request. The fabric reset cleared the table registers
that the core captured under the synchronized request toggle, and the toggle
is two stages deeper than the reset synchronizer, so a request that left
just before the reset wrote entry 0 with cleared data. The table entry now
crosses from a copy of its own with no reset, loaded on the edge that flips
the toggle. The same flaw stood in the configuration word (loaded again
during a fabric reset) and the status snapshot (loaded again during a core
reset): neither is loaded in its sender's reset now. Specification section
3.2 gives the argument for requests in flight when a reset arrives.

Stream beat in BIST. ``test_mbist_en`` reached ``s_axis_tready`` only
through its register, so a pin raised with the clocks stopped left one beat
to be taken at the first edge after the restart. The pin now gates
``s_axis_tready`` directly, as it already gated ``m_axis_tvalid``.

2. Tests
========

Each defect has a test in the top bench, written from the interface
specification and driving the ports alone. On release 1.4's
RTL (the RTL of commit a51edb7) ``tb/run.sh edge mbist config fabric_reset
pileup`` gave the lines below, with the BIST-pin test still in run mbist,
and ``tb/run.sh mbist mbist_reset`` on the final bench, where the test
closes run mbist_reset, gave the last two::

   edge          BENCH FAIL edge: 2 errors (bench 2, s_axis 0, m_axis 0, AHB 0)
   mbist         BENCH FAIL mbist: 3 errors (bench 2, s_axis 1, m_axis 0, AHB 0)
   fabric_reset  BENCH FAIL fabric_reset: 11 errors (bench 11, s_axis 0, m_axis 0, AHB 0)
   pileup        BENCH PASS
   config        BENCH FAIL config: 10 errors (bench 10, s_axis 0, m_axis 0, AHB 0)
   mbist         BENCH PASS
   mbist_reset   BENCH FAIL mbist_reset: 3 errors (bench 2, s_axis 1, m_axis 0, AHB 0)

with these first lines:

============== =================================================================
Run            First failing line on release 1.4's RTL
============== =================================================================
edge           ``lanes finishing together: 4 results left m_axis, then none
               for 5000 ns while sequence 31 and 5 results behind it wait``
mbist_reset    ``s_axis_tready still high 0.1 ns after test_mbist_en rose with
               both clocks stopped``
config         ``RUN cleared by writes, pixels 4 cycles on, fabric edges 0.05
               ns after core edges: race pixel 4, first beat taken 31.0 ns
               after the writes began, carries D 19 and step limit 5 from a
               copy with RUN clear``
fabric_reset   ``RUN cleared by a fabric reset ... carries D 40 and step limit
               2048 from the reset's copy with RUN clear``, and the probe
               pixel's word after 400 fabric resets across table writes
============== =================================================================

On release 1.5's RTL all twelve runs of ``tb/run.sh`` pass (15.7 s of run
time, before the move below; runs mbist and mbist_reset pass after it) and
the fourteen runs of ``make bench``. The workload run prints
``lane_pixel_cycles`` 1,792 and ``pixel_interval_cycles`` 407, as before.

3. Layouts
==========

Both levels were laid out again from the release 1.5 RTL by the flow of
release 1.3, spare stage included. The lane's netlist changed by the
spacing logic of its control, and the top's by the table entry's own copy
(71 flops on ``fabric_clk``), the gates on ``s_axis_tready`` and the reset
terms of the crossings. Trial layouts in a build folder of their own were
signed off with ``--record``, which wrote runs/signoff.csv, and the release
run then rebuilt everything from a clean clone.

The release run (``make release SIGNOFF_JOBS=8`` in a clean clone of commit
7d44717, empty build folder) rebuilt both levels and gave the trial's
figures exactly. Its figures are listed below with release 1.3's.

=================================== ================== ================== ======================
Figure                              Release 1.3        Release 1.5        Target
=================================== ================== ================== ======================
Lane sign-off, ``--release``        PASS, 30 checks    PASS, 30 checks    SIGNOFF PASS
Lane setup at SS, hold at FF        +51.43, +6.50 ps   +55.07, +8.74 ps   +45.6, +5 ps
Lane power, IR drop                 13.214 mW, 0.17%   13.270 mW, 0.24%   IR 0.6%
Lane mutants                        28 of 30           27 of 30           26 of 30
Top sign-off, ``--release``         PASS, 31 checks    PASS, 31 checks    SIGNOFF PASS
Top setup at SS, hold at FF         +55.10, +8.55 ps   +55.17, +6.05 ps   +45.3, +5 ps
Top port skew at SS                 34.7 ps            25.7 ps            at most 50 ps
Top power, IR drop                  61.799 mW, 0.94%   61.998 mW, 0.95%   IR 1.8%
Top mutants                         27 of 30           27 of 30           26 of 30
Flat setup at SS, hold at FF        +37.68, +8.56 ps   +22.06, +6.07 ps   +33.0, +5 ps
Lane utilization (routed)           55.9%              55.6%              at most 56%
Spares, lane and top                1.04%, 1.06%       1.05%, 1.06%       about 1%
Farthest cell from a cluster        14.0, 17.9 um      14.1, 18.0 um      20, 25 um
Hold buffers, lane and top          432, 240           378, 146
Block leakage at SS                 0.377 mW           0.378 mW           0.372 mW plus 1.7 uW
SLVT, lane, top, block              1.7%, 0.2%, 1.4%   1.8%, 0.2%, 1.5%   at most 35%
Idle and quarter ratios             5.0%, 29.7%        4.9%, 29.6%        15%, 40%
Standard cells at full load         29.720 mW          29.989 mW
Lane time, pixel interval           1,792, 407         1,792, 407         1,800, 454 cycles
=================================== ================== ================== ======================

The sign-off runs ended::

   SIGNOFF PASS mle_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mle_top: 31 passed; not applicable: antenna, rebuilt, faults

with the frozen checks against release 1.2's layouts, which the run rebuilt
from commit 1e7810f (both GDS files equal to its manifests), and the record
checks within 2% of runs/signoff.csv. Every own check and damaged-input test passed
in the same run: floorplan with its spare items, scan shift through the 40
top chains and the 8 lane chains, the four-state reset check, power
ratios, SLVT share and leakage, flat timing, the SRAM enable check (exact
March C- counts in run mbist), the SRAM clock checks, memory BIST on the
netlists, power recovery, the IR and power reports and the hand-off timing
session. Both LEF files are equal to release 1.2's byte for byte, and the
hand-off manifests name commit 7d44717, clean (lane GDS ff14f15d..., top
GDS 3a55d004...).

.. image:: mle_lane_spares_1.5.png

.. image:: mle_top_spares_1.5.png


4. What failed on the way
=========================

* Merging release 1.4's patches into the sources regenerated the cases,
  and the sign-off's lock check failed on 15 locked case files (bit 49 in
  the results, and the two one-flag pixels added to the extreme case). The
  case files hold the lanes' words again, equal to the locked ones, the
  bench sets SUSPECT on each expected word as the result ring does, and the
  one-flag pixels are a case of their own (``flags``) in run pileup.
* The BIST-pin test first changed the locked stream checker so that a
  valid falling with ``test_mbist_en`` passed. The checker is the locked one
  again, and the test leaves the result checker out from the pin's change
  on and checks ``m_axis`` itself.
* The first release run of release 1.5 (commit 4becb81) failed the SRAM
  enable check at 38 SRAMs' counts: the BIST-pin test then closed run
  mbist, and its restarted BIST added 21 writes per SRAM to the exact March
  C- count that the check takes of run mbist. The test now closes run
  mbist_reset, which the check does not count, and run mbist is memory BIST
  alone again. The run was stopped and made again at commit 7d44717.
* The first trial sign-off of the lane failed gatesim at 22 of 24 items:
  in netlist simulation from all-ones state the result ring's new slot
  assertion fired at the first edge, because the lanes' result registers
  and the slots read 1 until the synchronized reset reaches them. The core
  reset pin now disables it as well (commit f27ef0a), and the second trial
  passed gatesim at 24 of 24.

5. Open
=======

* Flat setup at SS reads +22.06 ps in the project's flat timing check
  against the target of +33.0 ps. The worst path lies inside lane 1, from
  ``u_acc_bd.sum[8]`` to ``sum[46]`` through a chain of FAx1 carries, and its
  clock skew after reconvergence is the same as in the lane alone (8.5 ps).
  Its data path reads 28 ps longer than in the flow's timing of the lane,
  in the carry arcs. OpenSTA on the same flat netlists and parasitics (a
  run outside the flow, with ``scripts/flat_design.tcl`` and
  ``report_checks``) read +55.07 ps as the worst flat path, as sign-off
  reads the lane. laypnr's timer gives FAx1 carry arcs more delay than
  OpenSTA (tools/README.rst, section 2). The check was not moved to
  OpenSTA, and the target stays missed in it.
* Block leakage at SS is 0.378 mW against release 1.2's 0.372 mW plus the
  spares' 1.7 uW. Each lane leaks 77.5 uW (76.0 in release 1.3), with 1,909
  LVT and 430 SLVT cells (1,866 and 422); the top leaks 68.0 uW (72.8).
  Threshold recovery kept those cells for their slack.
* Top hold at FF is +6.05 ps, 1.05 ps over its floor, against +8.55 ps in
  release 1.3.

* The configuration word's and the status snapshot's mends (no load in the
  sender's reset) are argued in specification section 3.2 and not shown by
  a failing test: a zero-delay simulation cannot show a torn capture, and
  the bench's sweeps found no wrong word for either on release 1.4's RTL.
  Only the table case was reproduced.
* The lost-result test depends on the lanes' timing, which brings three or
  four lanes' results within two cycles. Random sparse traffic of 0 to 3
  photons (180 pixels, 14 seeds, a run outside the bench) never lost a
  result on release 1.4's RTL, so the sparse case is a built geometry.
* The table sweep covers four fabric cycles of the data phase and one probe
  pixel after 400 trials, which does not tell which trial changed an entry.
* Run mbist leaves ``test_mbist_en`` high at its end, and the bench checks
  nothing after the pin's change but the two streams.
