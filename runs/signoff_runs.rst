.. ============================================================================
.. signoff_runs.rst  Whole sign-off runs of both levels
.. ============================================================================

==========================================
Sign-off runs
==========================================

1. Runs
=======

Every whole run of the sign-off command (signoff 1.6d from the lane's
second run on) is listed below, failed ones too, with its verdict line.
Restricted runs (``--only``) that decided a change follow in section 3. The
lane's runs from the second on and the top's from the fourth on read the
final build: the lane routed with its ECO stage and the top on the lane's
routed views, which ``make signoff`` rebuilt bit for bit from a clean clone
(section 4). The earlier runs read earlier layouts.

===== ========== ============ =============================================== ===================================
Level Run        Commit       Verdict                                         Open or failed
===== ========== ============ =============================================== ===================================
lane  first      1700f56      SIGNOFF OPEN, 27 passed                         mutants 25 of 30 (a tool row then)
lane  second     707982b      SIGNOFF OPEN, 27 passed                         mutants 25 of 30, the same five
                                                                              survivors as the first: the draw
                                                                              repeats in 1.6d
lane  third      4a602f4      SIGNOFF PASS, 28 passed                         none
lane  fourth     fe8e60d      SIGNOFF PASS, 28 passed                         none (make signoff, clean clone)
top   third      bcade6a      SIGNOFF FAIL, 24 passed                         drc (M7 straps of 1.6 um), structure,
                                                                              crossings, record; mutants, levels
top   fourth     49a6a27      SIGNOFF FAIL, 28 passed                         gatesim: the bench's new burst-bank
                                                                              rule in reset_random from two random
                                                                              starts
top   fifth      fe8e60d      SIGNOFF PASS, 29 passed                         none (make signoff, clean clone)
===== ========== ============ =============================================== ===================================

The lane's second run (``signoff run signoff/mle_lane.toml -j 8 --record``)
answered the request to try its tool row again: it drew the same 30 mutants
as the first and left the same five survivors, so the row was no longer a
tool row. The bench then gained two rules (bench README, section 4), and the
third run caught 26 of 30:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  slack        54 of 54 items passed
   figures: ... setup_slack_ns=0.056505 hold_slack_ns=0.009501 timed_endpoints=26465 exceptions=2
   SIGNOFF PASS mle_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's fourth run (``signoff run signoff/mle_top.toml -j 12 --record``)
was the first on the final build with the full configuration (final DEF,
the lane's routed views, ``[[allow]]`` and ``[[crossing]]`` entries,
patience 3). Every check but gatesim passed:

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed      (1.2294 % VDD, 1.3448 % VSS, at most 1.8)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed      (26 of 30, control 20 of 20)
   PASS  levels       1 of 1 items passed      (build/signoff/mle_lane/report.json says PASS)
   FAIL  gatesim      22 of 24 items passed
     fail synth/test=reset_random,seed=7: fails from seed1, seed3: ... burst bank
          mle_top_tb.dut.u_u_burst_bank1.u_ram read 470 times, more than the 469 words written to it
   SIGNOFF FAIL mle_top (not signed off): 28 passed; failed: gatesim

Run reset_random drives random inputs from a random start before its first
reset, and the edge after the reset's assertion still read a word written
before the counts were cleared. The counts now start at the first release of
the core reset (commit 601a517); a restricted gatesim run then passed 24 of
24.

2. Checks that failed, and what changed
=======================================

================ =================================================== ==================
Check            Figure and cause                                    Change
================ =================================================== ==================
drc (top third)  52 markers of M7.W.2 on 1.6 um M7 straps            grid, e76c301
structure        m_axis_tlast tied high by the interface             [[allow]], 0a59bf0
                 specification, 7 inputs unread
crossings        370 func and 86 mbist register-block crossings      [[crossing]],
                 without an entry                                    0a59bf0
record           no top row in runs/signoff.csv                      --record
mutants (lane)   25 of 30 against 85%                                bench, 4a602f4
mutants (top)    25 of 30 against 85%                                bench, 4a602f4
levels           the lane's run OPEN                                 lane PASS
gatesim (top     the bench's burst-bank rule counted a read made     bench, 601a517
fourth)          on the edge after a reset's assertion
================ =================================================== ==================

3. Restricted runs
==================

=========================================== ============ =====================================
Run                                         Commit       Result
=========================================== ============ =====================================
top ``--only structure,crossings``          707982b      both pass but for the two pending
                                            (new config) rows they made stale
lane ``--only mutants``                     4a602f4      PASS, 26 of 30 (table-B BIST address
                                            (new bench)  bit now caught)
top ``--only mutants,macros``               4a602f4      mutants 26 of 30 (burst bank read with
                                            (new bench)  the other bank caught); failed only
                                                         on its stale pending row
top ``--only gatesim,bench``                601a517      both pass, 24 of 24 gatesim items
top ``--only gatesim``                      fe8e60d      24 of 24
=========================================== ============ =====================================

4. make signoff
===============

``make signoff SIGNOFF_JOBS=10`` ran in a fresh clone of commit fe8e60d with
an empty build folder. It synthesized and laid out both levels to GDS with
their ECO stages (60 s for the lane, 71 s for the top), and the final DEF and
GDS files came out byte for byte equal to those of the working build. It
then ran the sign-off command at the lane (464 s) and at the top (746 s),
both with ``--record``, and every own check with its damaged-input test.
runs/signoff.csv holds the figures of both levels from this run. Every own
check passed on the final netlists; of the damaged-input tests all passed
but sram-enables-test, whose damaged netlist the bench itself had come to
reject (final checks record, section 4), so the run ended "not signed off:
sram_enables_test". The test was mended and ``make signoff`` run again
(section 5).

.. code-block:: text

   PASS  signoff_lane  (464 s)
         SIGNOFF PASS mle_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_top  (746 s)
         SIGNOFF PASS mle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lane: setup +56.5 ps, hold +9.5 ps, IR drop 0.224% VDD and 0.223% VSS
(limit 0.6%), mutants 26 of 30 (control 18 of 20), lines 97.3% and branches
95.8%, 22,525 cells buffers aside, 18.7 mW. Top: setup +63.1 ps at SS
(u_hist_finalize.peak_count_q[0] to bgsum_q[9]), hold +9.6 ps at FF
(s_axis_tlast to u_ingest.beat_last_q), IR drop 1.229% VDD and 1.345% VSS
(limit 1.8%), mutants 26 of 30 (control 20 of 20), lines 98.5% and branches
97.3%, crossings 0 unlisted in func and mbist (the register block's toggles
and 364 qualified data crossings), drc over 258 rules and lvs clean, levels
PASS on the lane's run, 91.1 mW on the workload with each lane at its own
run's 18.7 mW.

N/A in both: frozen (the configuration freezes nothing), antenna (the kit has
no antenna rules), rebuilt (no rebuilt view), faults (no fault run listed),
record (with ``--record`` the figures are written, not compared); levels at
the lane, which holds no hardened block.

5. make signoff again
=====================

``make signoff SIGNOFF_JOBS=10`` ran again in a fresh clone of commit
29a3a66 (the mended test, ``make bench`` and the top's own views) with an
empty build folder, from 06:00 to 06:40. Both layouts and GDS files came
out byte for byte as before, both levels gave SIGNOFF PASS with the figures
of section 4 unchanged (runs/signoff.csv equal), and every step passed:

.. code-block:: text

   PASS  layout_lane  (57 s)
   PASS  layout_top  (91 s)
   PASS  signoff_lane  (509 s)
         SIGNOFF PASS mle_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_top  (808 s)
         SIGNOFF PASS mle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  floorplan  (77 s)
   PASS  scan_shift  (5 s)
   PASS  reset_x  (0 s)
   PASS  power_ratios  (132 s)
   PASS  vt_leakage  (68 s)
   PASS  flat_timing  (21 s)
   PASS  sram_enables  (9 s)
   PASS  mbist_netlist  (3 s)
   PASS  floorplan_test  (344 s)
   PASS  scan_shift_test  (22 s)
   PASS  reset_x_test  (1 s)
   PASS  power_ratios_test  (115 s)
   PASS  vt_leakage_test  (66 s)
   PASS  flat_timing_test  (57 s)
   PASS  sram_enables_test  (4 s)
   PASS  mbist_netlist_test  (6 s)
   every level signed off

The own checks gave the figures of the power and timing record (section 5)
and of the final checks record again: idle 6.4%, quarter 30.7%, SLVT 4.9%,
leakage 2.2%, flat setup +25.93 ps and hold +9.98 ps in every mode, 19 SRAMs
equal to the RTL in four runs, BIST passing on the netlists. CI's
``.ci/run`` in a clean clone of the same commit with an empty HOME gave
17 passed, 0 failed in 17 minutes.


6. make signoff after the closure work
======================================

``make signoff SIGNOFF_JOBS=10`` ran in the working tree at commit 09525ea,
whose layouts carry the hold repair and ECO changes of the closure record
(runs/hold_repair.rst), from 07:57 to 08:46, with ``--record``; it wrote the
rows of runs/signoff.csv that the release compares with. Both levels gave
SIGNOFF PASS, the lock check with the outline goals included, and every
step passed:

.. code-block:: text

   PASS  signoff_lane  (375 s)
         SIGNOFF PASS mle_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_top  (774 s)
         SIGNOFF PASS mle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  reports  (3 s)
   PASS  handoff  (363 s)
   PASS  handoff_timing  (270 s)
   PASS  handoff_timing_test  (118 s)
   every level signed off

The lane's layout step took 8 s because its stages were up to date from the
run before, which the same commit's flow had made. During the run the script
``scripts/signoff.sh`` was edited, and the shell read one line of the new
text at the old place (``power_ratios_test: command not found``) after that
step had passed; the step list was not otherwise changed. The hold report,
which the edit added, was run by hand after it (``make hold-report``). The
release run of section 7 is the clean run of record.

Figures: lane setup +55.67 ps and hold +5.66 ps, top setup +55.29 ps and hold
+5.76 ps, IR lane 0.22% and top 1.34%, the hand-off timing session equal to
sign-off's 36 figures within 0.001 ps, idle 6.05%, quarter 30.42%, leakage
0.595 mW (2.0%), SLVT 4.2%, flat timing +43.01 ps setup and +5.83 ps hold.

7. make release of release 1.0
==============================

``make release SIGNOFF_JOBS=10`` in a fresh clone of commit d041c04 with an
empty build folder gave SIGNOFF PASS with ``--release`` at the lane (29
checks) and the top (30 checks), the ``record`` check against section 6's
figures included, and passed every other step, in 49 minutes. Its verdict
lines and figures are in the release record (runs/release.rst).

8. make signoff of release 1.1
==============================

``make signoff SIGNOFF_JOBS=10`` ran on release 1.1's ECO layouts in the
work tree of commit ff67500. The lane gave SIGNOFF PASS (29 checks, the
frozen check included) and the top SIGNOFF PASS (30 checks), and runs/signoff.csv
was written from them. Its reports, hand-off and reports-test steps failed,
because the IR report script took every DEF that sign-off read, and a run
with a frozen check also reads the base's DEF. After the script took the
final stage's DEF by name (commit 62881c4), ``make reports``,
``make reports-test``, ``make handoff`` and ``make -j 4 handoff-timing``
passed on the same runs (0 misses, tolerance 2.0 ps). The release run is
section 6 of the release 1.1 record (runs/eco_1.1.rst).

9. Sign-off runs of release 1.2
===============================

The runs below judged release 1.2's layouts (Power recovery of release 1.2,
sections 4 and 5), in this order. No ``make release`` was run on these
layouts.

* ``make signoff SIGNOFF_JOBS=8`` at commit 2268432, on the first layouts:
  lane SIGNOFF FAIL on mutants alone (25 of 30, against 26); top SIGNOFF FAIL
  on levels alone (the lane's run failed), setup +39.29 ps. The run was
  stopped after the power ratios, once the top's setup miss was seen.
* ``signoff run signoff/mle_lane.toml --only mutants`` on the same RTL: the
  same draw and the same five survivors.
* Lane and top again with ``--record`` after the top's ECO margin (commit
  c6c49a1); both stopped when the lane's views were found without wires.
* ``signoff run signoff/mle_lane.toml -j 6 --record`` on the final lane:
  SIGNOFF OPEN mle_lane, 28 passed, open: mutants (row
  ``mle_lane:mutants:all``); setup +51.17 ps, hold +6.98 ps.
* ``signoff run signoff/mle_top.toml -j 8 --record`` on the top laid out on
  the wired lane views: SIGNOFF FAIL on levels alone ("no run of its own has
  judged this GDS", the lane's run being open), setup +100.26 ps, hold
  +8.22 ps, and the top's power without the lanes (9.23 mW).
* ``signoff run signoff/mle_top.toml -j 10 --record`` with the configuration
  of commit 1a6047c: SIGNOFF OPEN mle_top, 29 passed, open: levels; mutants
  26 of 30 and control 20 of 20; power 62.852 mW, IR 0.87% VDD and 0.96%
  VSS. runs/signoff.csv holds the figures of this run and of the lane's run
  above.

10. Sign-off runs of release 1.2 after the leakage work
=======================================================

The runs below judged the layouts with threshold recovery (Power recovery of
release 1.2, section 8), in this order.

* ``make signoff SIGNOFF_JOBS=8`` in a clean clone at commit 88ee0bb: lane
  SIGNOFF PASS mle_lane, 28 passed, setup +51.17 ps, hold +8.455 ps, mutants
  26 of 30 and control 18 of 20 (the ``tb/pending`` rows then in place had
  nothing left under them). The run was stopped during the top's sign-off,
  once flat timing had read +24.95 ps.
* ``signoff run signoff/mle_top.toml -j 8 --record`` in the same clone on
  the top of commit 502281f, with the lane's run above: SIGNOFF PASS
  mle_top, 29 passed, setup +55.34 ps, hold +8.45 ps, power 61.822 mW with
  each lane's power from its own run, IR 0.94% on the worse rail, mutants 26
  of 30 and control 20 of 20. runs/signoff.csv holds the figures of this
  run and of the lane's run above.
* ``make release SIGNOFF_JOBS=8`` in a clean clone of commit 9419b6f with an
  empty build folder: SIGNOFF FAIL mle_lane on mutants alone, 29 passed,
  mutants 25 of 30 (survivors 4, 13, 14, 27 and 28), record check passed
  with the same figures; top SIGNOFF FAIL mle_top on levels alone (the lane's run failed), 30 passed, record check passed, setup +55.34 ps, hold +8.45 ps, power 61.822 mW.

11. Release run of release 1.2
==============================

The runs below judged the layouts of commit f4fe5c8, with the bench's SRAM
access time and address order checks (Power recovery of release 1.2,
section 9), in this order.

* ``make release SIGNOFF_JOBS=8`` in a clean clone of commit f4fe5c8 with an
  empty build folder: SIGNOFF PASS mle_lane, 30 passed, setup +51.17 ps,
  hold +8.455 ps, power 13.219 mW, IR 0.23%, mutants 27 of 30 (survivors
  4, 27 and 28) and control 18 of 20; SIGNOFF PASS mle_top, 31 passed, its
  levels and record checks among them, setup +51.25 ps, hold +4.43 ps,
  power 61.816 mW with each lane's power from the lane's own run, IR 0.94%
  on the worse rail, mutants 27 of 30 (survivors 0, 11 and 15) and control
  20 of 20. Both with ``--release``. The run's SRAM clock test failed on
  its expectation (Power recovery of release 1.2, section 9.6), so ``make
  release`` ended with an error.
* ``signoff run CONFIG -j 4 --record`` for the lane and then the top in a
  clean clone of commit f4fe5c8 on the same layouts (equal GDS digests):
  runs/signoff.csv holds the figures of these two runs.

12. Release of release 1.2
==========================

The runs below judged the layouts of commit 1e7810f, in which the top's
timing ECO brings hold into SRAM pins to 6 ps and the ECO and threshold
recovery time the top's core_clk output ports 35 ps tighter (Power recovery
of release 1.2, section 10), in this order.

* ``signoff run signoff/mle_top.toml --only timing,clocks -j 4`` on a trial
  of the same ECO on the routed top of the release run at commit f4fe5c8
  (the same layout as the release run below, DEF equal): SIGNOFF PARTIAL, 8
  passed, setup +51.25 ps, hold +8.76 ps, port skew 28.7 ps at SS.
* ``make release SIGNOFF_JOBS=8`` in a clean clone of commit 1e7810f with an
  empty build folder: SIGNOFF PASS mle_lane, 30 passed, setup +51.17 ps,
  hold +8.455 ps, power 13.219 mW, IR 0.23%, mutants 27 of 30 (survivors 4,
  27 and 28) and control 18 of 20; SIGNOFF PASS mle_top, 31 passed, its
  levels and record checks among them, setup +51.25 ps, hold +8.76 ps,
  power 61.816 mW with each lane's power from the lane's own run, IR 0.94%
  on the worse rail, mutants 27 of 30 (survivors 0, 11 and 15) and control
  20 of 20. Both with ``--release``.
* ``signoff run CONFIG -j 4 --record`` for the lane and then the top in a
  clean clone of commit 1e7810f on the same layouts (a copy of the release
  run's build folder): SIGNOFF PASS mle_lane (29 passed) and SIGNOFF PASS
  mle_top (30 passed), record not applicable in a recording run, with the
  same figures as the release run. runs/signoff.csv holds the figures of
  these two runs.

13. Trials of releases 1.3 and 1.4
==================================

The runs below judged trial layouts of the spare cells and of the metal ECO
(runs/spare_cells_1.3.rst, runs/metal_eco_1.4.rst), without ``--release``,
in this order. None is a release run.

* ``signoff run signoff/mle_lane.toml -j 4`` on the lane trial (flow of
  commit 1909286): SIGNOFF PASS mle_lane, 30 passed, setup +51.43 ps, hold
  +6.50 ps, power 13.214 mW, frozen against release 1.2 as rebuilt by ``make
  release-1.2-check``.
* ``signoff run signoff/mle_top.toml -j 4`` on top trial 1: SIGNOFF FAIL,
  30 passed, clocks failed on port skew (74.8 ps at SS against 50).
* ``signoff run signoff/mle_top.toml -j 4`` on top trial 2 (flow of commit
  bd4b002): SIGNOFF PASS mle_top, 31 passed, setup +55.10 ps, hold +8.55
  ps, port skew 34.7 ps, power 61.799 mW, IR 0.94%, mutants 27 of 30
  (survivors 0, 11 and 15).
* ``signoff run signoff/mle_top_eco.toml -j 4`` on the ECO of top trial 2:
  SIGNOFF FAIL, 30 passed, record failed for want of a row in
  runs/signoff.csv; frozen passed with cells added, removed, resized and
  moved all 0 and 30 nets rerouted; equiv, rtl and bench (the patched
  bench, 16 of 16) passed.
* ``signoff run signoff/mle_top_eco.toml -j 4 --record`` on the same
  layout: SIGNOFF PASS mle_top_eco, 30 passed, record not applicable in a
  recording run, with the same figures. runs/signoff.csv holds its rows,
  which a release run of release 1.4 is compared with.

14. Release of releases 1.3 and 1.4
===================================

``make release SIGNOFF_JOBS=8`` ran the sign-off command with
``--release`` three times in each run below, in clean clones with empty
build folders.

* Commit a2c93e1: SIGNOFF PASS mle_lane (30 passed), SIGNOFF PASS mle_top
  (31 passed), SIGNOFF PASS mle_top_eco (31 passed). The run failed four of
  its own steps (reports, handoff, reports_test, vt_leakage_test) at two
  scripts of the project (runs/spare_cells_1.3.rst, section 4).
* Commit 9bbd8d2: the same three verdicts with the same figures (lane setup
  +51.43 ps, hold +6.50 ps; top and ECO setup +55.10 ps, hold +8.55 ps,
  port skew 34.7 ps, 61.799 mW), and every own step passed ("every level
  signed off"). Releases 1.3 and 1.4 are made at this commit.

15. Release 1.5
===============

* ``signoff run signoff/mle_lane.toml -j 4`` on the first trial layout of
  release 1.5: SIGNOFF FAIL, gatesim at 2 of 24 items (the result ring's
  slot assertion at power-up from all-ones state), and lock on the case
  files regenerated with bit 49; both mended (runs/rtl_mends_1.5.rst,
  section 4).
* ``signoff run signoff/mle_lane.toml -j 4 --record`` on the second trial:
  SIGNOFF PASS mle_lane, 29 passed, setup +55.07 ps, hold +8.74 ps, 13.270
  mW, mutants 27 of 30.
* ``signoff run signoff/mle_top.toml -j 4 --record`` on the same trial:
  SIGNOFF PASS mle_top, 30 passed, setup +55.17 ps, hold +6.05 ps, port skew
  25.7 ps, 61.998 mW, mutants 27 of 30. runs/signoff.csv holds the rows of
  both.
* ``make release`` at commit 4becb81: SIGNOFF PASS mle_lane (30 passed) and
  mle_top (31 passed) with ``--release``, the same figures; the SRAM enable
  check failed (runs/rtl_mends_1.5.rst, section 4) and the run was stopped.
* ``make release`` at commit 7d44717: SIGNOFF PASS mle_lane (30 passed)
  and SIGNOFF PASS mle_top (31 passed) with ``--release``, the trial's
  figures, and every own step passed ("every level signed off"). Release
  1.5 is made at this commit.
