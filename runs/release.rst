.. ============================================================================
.. release.rst  Release 1.0 run and its verdicts
.. ============================================================================

==========================================
Release 1.0
==========================================

1. Run
======

Release 1.0 is commit d041c04. ``make release SIGNOFF_JOBS=10`` ran in a
fresh clone of it with an empty build folder, from 09:24 to 10:13 (49
minutes). It rebuilt both levels from the sources to GDS, ran the sign-off
command at both levels with ``--release`` (the release bars, with nothing
open, and every figure compared with runs/signoff.csv as ``make signoff``
at commit 09525ea recorded it), then every own check on the final netlists,
the power and IR reports, the hand-off and its timing session, the hold
report, and every own check's damaged-input test. Both final GDS files
came out byte for byte as those of the recorded run.

.. code-block:: text

   PASS  layout_lane  (164 s)
   PASS  layout_top  (219 s)
   PASS  signoff_lane  (350 s)
         SIGNOFF PASS mle_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  signoff_top  (702 s)
         SIGNOFF PASS mle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  floorplan  (91 s)
   PASS  scan_shift  (4 s)
   PASS  reset_x  (1 s)
   PASS  power_ratios  (167 s)
   PASS  vt_leakage  (62 s)
   PASS  flat_timing  (28 s)
   PASS  sram_enables  (13 s)
   PASS  mbist_netlist  (3 s)
   PASS  reports  (5 s)
   PASS  handoff  (364 s)
   PASS  handoff_timing  (80 s)
   PASS  hold_report  (11 s)
   PASS  floorplan_test  (258 s)
   PASS  scan_shift_test  (16 s)
   PASS  reset_x_test  (2 s)
   PASS  power_ratios_test  (157 s)
   PASS  vt_leakage_test  (56 s)
   PASS  flat_timing_test  (52 s)
   PASS  sram_enables_test  (4 s)
   PASS  mbist_netlist_test  (5 s)
   PASS  reports_test  (10 s)
   PASS  handoff_timing_test  (134 s)
   every level signed off

The release runs passed the ``record`` check, which the recording run
leaves out, so each level passed one check more than at ``make signoff``.

2. Figures
==========

The figures of the release run are listed below.

=================================== ============================ ==========================
Figure                              mle_lane                     mle_top
=================================== ============================ ==========================
Setup, every mode, SS               +55.67 ps                    +55.29 ps
Hold, every mode, worst of SS, FF   +5.66 ps (FF)                +5.76 ps (FF)
Static IR drop, VDD and VSS         0.224%, 0.223%               1.227%, 1.342%
Line and branch coverage            97.3%, 95.8%                 98.5%, 97.3%
Mutants caught                      26 of 30, 18 of 20 control   26 of 30, 20 of 20 control
=================================== ============================ ==========================

The own checks gave: flat timing across both levels +43.01 ps setup at SS
and +5.83 ps hold at FF in every mode; idle 6.05% and quarter 30.42% of
full-load standard-cell power (30.126 mW); SLVT 4.2% of cells and leakage
0.595 mW (2.0%) at SS; 19 SRAMs enabled on the same edges as in the RTL in
runs workload, idle, quarter and mbist; memory BIST passing on the final
netlists with and without a decoder fault; scan shift through all 40 chains
with every SRAM enable low. The IR reports give 1.814% (VDD) and 1.956%
(VSS) for the lane's and the top's drops summed and scaled to 1.25 times
full load, against 3% per rail.

3. Hand-off
===========

``make handoff`` wrote ``build/handoff/mle_lane`` and ``build/handoff/mle_top``
with their manifests, each naming commit d041c04 with a clean work tree.
``make -j 4 handoff-timing`` timed the handed-over netlist, SPEF, SDC and
Liberty of each level in 18 fresh sessions, and every one of the 36 worst
setup and hold figures equalled sign-off's within 0.001 ps::

   0 misses, tolerance 2.0 ps

4. Not checked and open
=======================

* The hand-off session reads the run-time copies of the sequential
  libraries without the clock gates' arc condition, as sign-off does; with
  the kit's files as they stand it misses in shift mode (runs/final_checks.rst,
  section 5.1).
* The SRAM figures in the power and IR reports, and every timing path
  through an SRAM, rest on the kit's abstract models and are estimates.
* The ECO's setup slack at SS lies 5.6 to 12.7 ps below sign-off's
  (runs/hold_repair.rst, section 1.3).
* The weaknesses listed in the README stand as before.
* CI's ``.ci/run`` in a clean clone of commit d041c04 with an empty HOME gave
  17 passed, 0 failed in 15 minutes.
