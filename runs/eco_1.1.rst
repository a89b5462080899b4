.. ============================================================================
.. eco_1.1.rst  Release 1.1: BIST engines idle in reset, as a layout ECO
.. ============================================================================

==========================================
Release 1.1 ECO
==========================================

1. Defect
=========

In release 1.0 (commit d041c04) every March C- engine drove its SRAM's enable
and write enable on each cycle that its reset was held with
``test_mbist_en`` high, because element w0 is the sequencer's reset state and
counted as active. An engine whose enable was high wrote word 0 on every such
cycle. The spine's three engines take ``test_mbist_en`` directly and wrote on
every held cycle (42 extra writes to each burst bank in the netlist mbist run); a
lane's engines take a registered copy that the lane reset clears, so they
wrote on one edge of a reset that interrupts a run.

The bench's BIST runs now judge every SRAM edge by edge: no enable while a
reset is held, every access the next operation of March C- from w0, and
exactly 5N writes and 5N reads per SRAM by ``test_mbist_done``. On the 1.0
RTL, runs mbist and mbist_reset fail from the power-up reset on; the first
line as first recorded was::

   MISS cycle 11 (edge at 10.500 ns): u_burst_bank0.u_ram: enabled (write word 0) while the reset is held, judged from cycle 11

and, after the power-up window was set from the reset's path (section 5 of
the memory BIST reset test record)::

   MISS cycle 2 (edge at 1.500 ns): u_burst_bank0.u_ram: enabled (unknown)

The 1.1 RTL passes all runs. The record of that test gives the commands and
counts.

2. Change
=========

One term in ``mle_mbist_engine``: an operation is active only while the
engine's reset is released::

   assign active = enable & rst_n & (element < ELEMENT_DRAIN);

The sequencer and the read check are reset in the same cycles anyway, so only
the SRAM enable and write enable change. The specification's memory BIST
section (10.2) now states the behaviour and the exact access counts.

``rtl/`` holds the 1.1 RTL, the one RTL of record for the bench, coverage,
mutants and sign-off's rtl and equiv checks. Release 1.0 is built from its
own commit: ``make base`` exports commit d041c04 with ``git archive`` into
``build/base`` and runs that tree's own make file to GDS, so every script,
setting and source of the base is release 1.0's. The make stops with an
error if the commit is not in the clone's history (a shallow clone). Both
base GDS files equal release 1.0's hand-off (``make base-check``, SHA-256
3f1c380c... for the lane and 360df788... for the top).

3. ECO
======

Stage ``8_eco`` (``flow/func_eco.tcl``, ``make func-eco-lane func-eco-top``)
reads the base's routed database and the base's extraction and plain
constraints in every mode at SS and FF, as the timing ECO does. At each BIST
wrapper's macro pins the 1.1 function is the 1.0 function gated by the
engine's reset in BIST mode::

   pin = old & (!bist_select | reset)

for the enable and the write enable alike, and in functional mode every pin
keeps its function. The stage puts one OA21 at each pin: the old net into B,
a net carrying the complement of the BIST select into A1 and a net carrying
the reset into A2. It finds those nets by tracing the select's and the
reset's registers (the port ``test_mbist_en`` at the top) through buffers
and inverters, and takes the one whose driver is nearest the pin; both
levels had nets of the right polarity, so no inverter was added. Fill is
taken out within 4.5 um of each pin, every other cell is locked,
legalization puts the gates in free sites next to their pins, the wires of
every net whose pins changed are removed, and global and detailed routing
run incrementally. The gaps are filled again. Timing through the new gates
was then checked with placement estimates (lane: setup +264 ps, hold
+31.8 ps; top: +72.8 ps and +59.6 ps), so no repair ran. A final pass
stops the stage if any base cell changed master or place.

The fan-in cones of the changed pins were not copied from the resynthesized
netlist: those cones run through the wrappers' functional enables, and a
copy would have replaced base cells. Sign-off's equiv check proves the
patched netlist against the resynthesized 1.1 RTL, and its rtl check against
the RTL itself; both pass.

The stage's report (``build/LEVEL/8_eco_report.txt``) compares the ECO's
DEF with the base's:

=================================== ================= =================
Figure                              mle_lane          mle_top
=================================== ================= =================
Cells added                         8 OA21x2          6 OA21x2
Cells removed, resized, moved       0, 0, 0           0, 0, 0
Fill cells removed, added           48, 21            51, 31
Nets reconnected                    21                17
Nets rerouted                       25                22
Layers touched (nets)               M1 to M6          M1 to M7 (one on M7)
Router violations after ECO         0                 0
=================================== ================= =================

The router rerouted four nets in the lane and five at the top that the
patch did not touch, next to the new wiring. Each lane instance at the top
takes the lane's new views; the lane's LEF came out byte for byte equal to
1.0's.

4. Timing
=========

The ECO's own timer (the router's, on the open timer's extraction and
constraints) gave these worst slacks for the base and the ECO layout. Its
setup at SS reads about 12 ps below sign-off's (tools/README.rst).

========== ================ ================ =============== ===============
Scene      Lane setup (ps)  Lane hold (ps)   Top setup (ps)  Top hold (ps)
           1.0 / 1.1        1.0 / 1.1        1.0 / 1.1       1.0 / 1.1
========== ================ ================ =============== ===============
func SS    43.01 / 43.04    25.04 / 24.95    42.55 / 42.55   31.25 / 31.25
func FF    259.71 / 259.58  5.65 / 5.69      285.99 / 285.99 5.83 / 5.83
mbist SS   43.01 / 43.04    25.04 / 24.95    42.55 / 42.55   31.25 / 31.25
mbist FF   259.71 / 259.58  5.65 / 5.69      292.44 / 292.44 5.83 / 5.83
shift SS   5727.60 / 5727.36 25.04 / 24.95   500.24 / 500.24 31.25 / 31.25
shift FF   5859.71 / 5859.58 5.65 / 5.69     748.81 / 748.81 5.83 / 5.83
========== ================ ================ =============== ===============

The top's 1.0 column is timed with the lane's 1.1 views, as the top's ECO
reads them.

5. Sign-off
===========

Both levels' sign-off configurations carry a ``[frozen]`` section whose start
is the rebuilt 1.0 final layout (``build/LEVEL/7_base.def``), keeping ports,
pins, pin order, outline, placement and clock tree, with no exception.
``files.synth`` is the synthesis of the 1.1 RTL. The frozen check's figures
were these:

=============== ============ ============
Figure          mle_lane     mle_top
=============== ============ ============
cells_added     8            6
cells_removed   0            0
cells_resized   0            0
cells_moved     0            0
nets_rerouted   25           22
=============== ============ ============

Every item reported 0 changes. The check counted no fill cell, so the fill
taken out and put back around the new gates did not count as a move.

The table below compares the release runs of 1.0 (runs/release.rst) and 1.1
(section 6).

=================================== ======================= =======================
Figure                              1.0                     1.1
=================================== ======================= =======================
Lane setup, every mode, SS          +55.67 ps               +55.61 ps
Lane hold, worst of SS, FF          +5.66 ps                +5.70 ps
Top setup, every mode, SS           +55.29 ps               +55.29 ps
Top hold, worst of SS, FF           +5.76 ps                +5.76 ps
Lane static IR drop, VDD, VSS       0.224%, 0.223%          0.224%, 0.223%
Top static IR drop, VDD, VSS        1.227%, 1.342%          1.227%, 1.342%
Lane line and branch coverage       97.3%, 95.8%            97.3%, 95.8%
Top line and branch coverage        98.5%, 97.3%            98.5%, 97.3%
Lane mutants caught, all, control   26 of 30, 18 of 20      26 of 30, 18 of 20
Top mutants caught, all, control    26 of 30, 20 of 20      26 of 30, 20 of 20
Lane synthesis (files.synth)        22,535 cells            22,765 cells
Top synthesis (files.synth)         15,728 cells            15,749 cells
=================================== ======================= =======================

The synthesized cell counts moved by 1.0% and 0.1%. They are those of a new
synthesis of the RTL, which sign-off proves the ECO netlist against; the
layout keeps release 1.0's netlist and adds 8 gates to each lane and 6 to
the top. The mutant counts are of one draw each; ``make signoff``'s draw caught 27
of 30 at the lane (tb/README.rst). Every
other figure moved by less than 1%.

6. Own checks and release run
=============================

The own checks gave the figures below on the 1.1 netlists, beside release
1.0's.

=================================== ============================ ============================
Check                               1.0                          1.1
=================================== ============================ ============================
Flat timing, every mode             +43.01 ps SS setup,          +43.04 ps SS setup,
                                    +5.83 ps FF hold             +5.83 ps FF hold
Full-load standard-cell power       30.126 mW                    30.130 mW
Idle and quarter ratios             6.05%, 30.42%                6.05%, 30.42%
SLVT share, leakage at SS           4.2%, 0.595 mW (2.0%)        4.2%, 0.595 mW (2.0%)
IR summed at 1.25 times, VDD, VSS   1.814%, 1.956%               1.814%, 1.957%
SRAM enable check                   same edges as the RTL in     same edges as the RTL, and
                                    4 runs                       exactly March C-'s accesses
                                                                 in mbist
Memory BIST on the netlists         mbist, mbist_fault pass      mbist, mbist_fault,
                                                                 mbist_reset pass
Scan shift                          40 chains, SRAMs low         40 chains, SRAMs low
Floorplan                           channels 7.78 um             channels 7.78 um (final
                                                                 layouts)
Hand-off timing                     36 figures within 0.001 ps   36 figures within 0.001 ps
=================================== ============================ ============================

None moved by more than 1%. The floorplan check now reads the final
layouts (``FLOORPLAN_STAGE=8_eco``), because release 1.1 is not placed
again; its damaged-input test reads the same.

``make release SIGNOFF_JOBS=10`` ran in a fresh clone of commit b0a82d8
with an empty build folder, from 14:49 to 16:08 (79 minutes). It built
release 1.0's base from its commit (both GDS equal to 1.0's hand-off), the
1.1 ECO of both levels (GDS, DEF and ECO report byte for byte those of the
work tree's build), ran the sign-off command at both levels with
``--release`` (nothing open, and every figure compared with runs/signoff.csv
by the ``record`` check), every own check and damaged-input test, and the
hand-off, whose manifests name commit b0a82d8 with a clean tree. CI's
``.ci/run`` in a clean clone of b0a82d8 with an empty HOME gave 17 passed, 0
failed.

.. code-block:: text

   PASS  layout_lane  (671 s)
   PASS  layout_top  (392 s)
   PASS  base_check  (0 s)
   PASS  signoff_lane  (813 s)
         SIGNOFF PASS mle_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  signoff_top  (1532 s)
         SIGNOFF PASS mle_top: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  floorplan  (97 s)
   PASS  scan_shift  (5 s)
   PASS  reset_x  (0 s)
   PASS  power_ratios  (118 s)
   PASS  vt_leakage  (61 s)
   PASS  flat_timing  (22 s)
   PASS  sram_enables  (8 s)
   PASS  mbist_netlist  (3 s)
   PASS  reports  (5 s)
   PASS  handoff  (4 s)
   PASS  handoff_timing  (76 s)
   PASS  hold_report  (11 s)
   PASS  floorplan_test  (398 s)
   PASS  scan_shift_test  (20 s)
   PASS  reset_x_test  (2 s)
   PASS  power_ratios_test  (194 s)
   PASS  vt_leakage_test  (64 s)
   PASS  flat_timing_test  (64 s)
   PASS  sram_enables_test  (5 s)
   PASS  mbist_netlist_test  (8 s)
   PASS  reports_test  (11 s)
   PASS  handoff_timing_test  (152 s)
   every level signed off


7. Not checked and open
=======================

* The ECO is a patch written for this change, proved by sign-off's equiv
  and rtl checks; no tool derived it from the RTL difference.
* The router rerouted nine nets beside the patch that the patch did not
  touch (four in the lane, five at the top).
* The ECO's own timer reads setup about 12 ps below sign-off's at SS, as in
  release 1.0 (tools/README.rst).
* The base build needs the release commit in the clone's history; in a
  clone made with ``--depth 1`` ``make base`` stopped with its error, as
  intended, and built nothing.
