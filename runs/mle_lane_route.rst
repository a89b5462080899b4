.. ============================================================================
.. mle_lane_route.rst  Lane clock tree, routing, ECO and first sign-off
.. ============================================================================

==========================================
Lane clock tree, routing and sign-off
==========================================

1. Runs
=======

The placed lane of the third placement run was taken through the clock
tree, routing, the ECO stage, the GDS merge and the routed views, each stage
a script of its own with a checkpoint, on 8 threads:

.. code-block:: sh

   make place-lane cts-lane route-lane eco-lane final-lane

From the synthesized netlist to the routed views this takes about two
minutes. The whole sign-off was run twice on the routed lane, the first time
on the route before the fix of section 3.1, the second on the final layout
(7_eco.def and final.gds), each time with a copy of signoff/mle_lane.toml
whose [files] named the routed lane:

.. code-block:: sh

   signoff run mle_lane.toml -j 4 --out build/signoff-full/mle_lane

Between them a restricted run (``--only slack,electrical,clocks``) on the
rebuilt route gave the parasitics that the ECO stage reads.

2. Flow
=======

2.1 Clock tree
--------------

The root clock gate (u_clock_gate.u_icg) and the flop that drives its enable
are moved to the rows under the core_clk pin before the tree is built. The
four SRAM clock pins are taken off the gated clock net, the tree is built
with BUFx12 LVT cells, clock wires estimated on M5 and a skew limit of 30 ps,
and each SRAM clock pin is then joined to the nearest leaf net of the same
gated tree. The SDC is read again with the tree built, so that the port
budgets count from the registers' mean clock arrival, and setup and hold are
repaired with the slow and the fast corner loaded together (setup margin
10 ps, hold margin 15 ps).

The tree builder reported the following for core_clk at SS:

.. code-block:: text

   Created 101 clock buffers.
   Latency 210.4 - 215.9 ps, skew 5.5 ps, largest slew at a register 44.9 ps
   u_photon_buf0.u_ram on leaf clknet_leaf_25__1992_, 23.6 um from its driver
   u_pulse_table_a.u_ram on leaf clknet_leaf_16__1992_, 7.6 um from its driver

Hold repair after the tree added 759 buffers, most of them on the scan
chains and at the SRAM inputs at FF. The stage then checks that test_scan_en
reaches all 4,264 scan flops and the clock gate through buffers alone (257
nets in 10 levels, largest fanout 48, against a limit of 64).

2.2 Routing, ECO and GDS
------------------------

Global routing (M2 to M6, 25% of each layer held back) ended without
overflow, the busiest layer being M4 at 33%. Repair on the global routes
added 161 hold buffers. The ASAP7 technology LEF holds no antenna rules, so
the antenna check found nothing to repair. Detailed routing to M6 ended with
no violation, and fill cells of every threshold closed the rows.

The ECO stage read the parasitics of the sign-off run, found no end that
missed setup or hold at SS or FF, and changed nothing (0 cells added,
0 nets rerouted). The GDS merges the DEF with the cell layouts of the three
thresholds. The SRAMs have no layout in the platform and stay black boxes,
which the sign-off's lvs and drc take by their LEF pins.

3. Cause and fix
================

3.1 Second drivers on the scan outputs
--------------------------------------

The first whole sign-off failed its structure check:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
   fail drivers: 8 nets with drivers that can fight not listed under
   [[allow]] what = "drivers": test_scan_out[0], test_scan_out[1], ...

Synthesis drives each tied scan output through a buffer behind one tie cell.
The scan stitch removed only tie cells on the port's net, so the buffer and
its net, which kept the port's name, stayed behind with no load, and the
netlist written from the layout read them as a second driver of the port.
The stitch now removes the whole dead cone behind the port. The placed lane
was proved equal to the RTL again after the change (make equiv-lane, verdict
EQUIVALENT), and the floorplan check and its test passed.

3.2 ECO margins
---------------

With a hold margin of 5 ps the ECO padded 70 ends that met hold by 5 to
11 ps. The margin is now just under zero, so the ECO repairs only ends that
miss on the sign-off parasitics, and a clean sign-off leaves it a no-op.

4. Results
==========

The table below compares the placed lane (third placement run, ideal clocks,
wires estimated) with the routed lane as the second whole sign-off measured
it. Slacks are at SS for setup and at SS and FF for hold, in the functional
mode, with 5% derates and 30 ps setup and 10 ps hold uncertainty.

=============================== ===================== =====================
Figure                          Placed                Routed (sign-off)
=============================== ===================== =====================
Worst setup slack at SS         +47.2 ps              +46.0 ps
TNS at SS                       0                     0
Worst hold slack at SS          +17.2 ps (ideal)      +36.4 ps
Worst hold slack at FF          not timed             +12.9 ps
Clock skew, latency             ideal                 20.4 ps, 194 ps
Clock slew at a register (TT)   ideal                 56.6 ps (limit 60)
Static IR drop                  not measured          0.25% (limit 0.6%)
Global route overflow           none                  none
Router violations               not routed            0
DRC markers judged              not routed            0 (13,625 stock)
Utilization (specification)     53.3%                 54.9%
Cells with scan and taps        3,663.5 um2           3,774.7 um2
Clock, hold buffers             0, 0                  101, 920
SLVT share of cells             5.0%                  4.8%
=============================== ===================== =====================

Utilization is the project's figure, taken by the floorplan check from
4_place.def and 7_eco.def over 6,874.4 um2 of free core area. The sign-off
figures come from build/signoff-full/mle_lane/report.json. Paths through
the SRAMs are estimates, because their views are typical only.

5. Sign-off verdict
===================

Every check of the layout, timing and decks passed on the final layout, 27
checks in all. The verdict was SIGNOFF FAIL on two checks outside the
layout:

============ =========================================================== ===============
Check        Figure and cause                                            Owner
============ =========================================================== ===============
mutants      OPEN: 23 of 30 mutants caught, 76.7% against at least 85%,   testbench
             kept open by its listed survivors
record       ERROR: runs/signoff.csv has no row for mle_lane: a run      sign-off
             with --record on the final layout must be committed         configuration
============ =========================================================== ===============

6. Outline at 56%
=================

The outline was then sized for 4.5% of growth from the scan netlist to the
routed cells, in place of 7% (flow/settings/mle_lane.tcl, AREA_GROWTH). The
core lost two rows, and the lane was built again from the synthesized
netlist to its views with ``make place-lane cts-lane route-lane eco-lane
final-lane``. The next narrower outline, at 4.0% of growth, was taken to the
ECO stage outside the flow and routed at 56.1%, above the specification's
56%. The outline fixed by this run is listed below.

=============================== ===========================================
Figure                          Value
=============================== ===========================================
Outline (die)                   126.144 x 75.600 um, 9,536.5 um2
Core                            125.280 x 74.520 um, 9,335.9 um2
Free core area                  6,738.1 um2 (core less SRAMs and halos)
Cells with scan and taps        3,669.2 um2 placed, 3,767.3 um2 routed
Utilization (specification)     54.5% placed, 55.9% routed
=============================== ===========================================

The ECO stage first read the parasitics of an earlier sign-off run whose
nets differed from the routed layout by the earlier ECO's buffers. The timer
passes over such nets without an error, so the stage left the hold misses
that its own extraction shows. It now reads sign-off parasitics only of a
run whose report names the routed DEF's hash, and extracts its own
otherwise. Its setup repair now changes only cells of failing paths
(``-few_cells``). On the outline above it added one hold buffer.

The final layout of this outline (7_eco.def and final.gds) was signed off
whole with a copy of signoff/mle_lane.toml:

.. code-block:: sh

   signoff run mle_lane.toml -j 8 --out build/signoff-full/mle_lane

A restricted run (``--only slack,electrical,clocks``) on the first build
of this outline, whose ECO had added four hold buffers, passed all three
checks with setup at +37.6 ps and hold at +9.5 ps. The table below compares
the final route of section 4 with the final layout of this outline, both
from whole sign-off runs.

=============================== ===================== =====================
Figure                          126.144 x 76.680 um   126.144 x 75.600 um
=============================== ===================== =====================
Worst setup slack at SS         +46.0 ps              +56.5 ps
Worst hold slack at SS          +36.4 ps              +35.3 ps
Worst hold slack at FF          +12.9 ps              +9.5 ps
Clock skew, latency at SS       20.4 ps, 194 ps       19.8 ps, 203 ps
Clock slew at a register (TT)   56.6 ps               50.8 ps
Static IR drop                  0.25%                 0.22%
Router violations               0                     0
DRC markers judged              0 (13,625 stock)      0 (13,299 stock)
Utilization (specification)     54.9%                 55.9%
Power on the workload           18.6 mW               18.7 mW
Verdict                         FAIL (record)         OPEN (mutants)
=============================== ===================== =====================

Every check of the layout, timing and decks passed, 28 checks in all, and
the verdict was SIGNOFF OPEN on the mutant score alone (build/signoff-full/
mle_lane/report.json). The hold slacks include the 10 ps hold uncertainty.

7. Open
=======

The clock slew at the registers is 50.8 ps at TT against the limit of
60 ps. A slew target for the tree builder would leave more room. The mutant
score stays open, as in section 5.
