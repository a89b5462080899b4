.. ============================================================================
.. mle_lane_place.rst  First lane floorplan and placement at SS
.. ============================================================================

==========================================
Lane placement, first netlist
==========================================

1. Run
======

This run placed the first complete lane netlist (18,859 cells, 3,493
registers, 4,708 um2 with the four SRAMs) on a floorplan sized from it. It
was made on 8 threads in about 10 seconds a stage:

.. code-block:: sh

   make place-lane abstract-lane picture-lane check-floorplan-mle_lane

The timing below is at SS (0.63 V, 100 C) with the flow SDC
(constraints/mle_lane_flow.sdc), ideal clocks, 5% derates and wires estimated
from placement. The SRAM views are typical-only, so every path through an
SRAM is an estimate.

2. Floorplan
============

The outline follows from the synthesized area. With each flop counted as its
scan twin the cells take 2,899.1 um2 and the taps 53.9 um2. The core is sized
so that these cells, grown by 10% for repair, the clock tree and hold
buffers, fill 56% of the core less the SRAMs and their halos, at the plan's
aspect of 0.6.

The table below gives the outline and the SRAM columns.

================= ================================= =========== =========
Item              Box (um)                          Orientation Pins face
================= ================================= =========== =========
Die               0 0 119.232 72.360
Core              0.432 0.540 118.800 71.820
u_photon_buf0     0.432 50.208 17.152 71.808        MY          east
u_pulse_table_a   0.432 0.576 17.152 42.576         MY          east
u_photon_buf1     102.060 50.208 118.780 71.808     R0          west
u_pulse_table_b   102.060 0.576 118.780 42.576      R0          west
================= ================================= =========== =========

Every SRAM has a keep-out of 3.0 um on its pin side and 1.08 um above and
below. The rows between the two SRAMs of a column run the full width of the
core, so each row piece is longer than 14 um and holds taps (412 taps and
528 end caps). The 235 signal pins stand on the north edge on M5 between the
columns, dispatch and table writes west of core_clk (at the middle of the
edge), results and status east of it, and reset, configuration and test pins
beside the clock.

3. Results
==========

The table below gives the figures of the placed lane.

============================== ===================================
Figure                         Value
============================== ===================================
Utilization, plan's definition 51.4% (3,001.3 over 5,840.5 um2)
Scan flops, chains             3,493 SDFH, 8 chains of 434 to 437
Worst setup slack at SS        +11.4 ps (TNS 0)
Worst hold slack at SS         +6.4 ps (ideal clocks)
Cells by Vt (R, L, SL)         15,397, 3,954, 1,317 (6.4% SLVT)
Port buffers                   155 input, 80 output
Global route overflow          none (M2 to M6, 25% layer reserve)
============================== ===================================

The closest paths are the one-cycle accumulator loops, which synthesis built
as carry chains of full adders:

.. code-block:: text

   u_acc_bh.sum[22]  -> u_acc_bh.sum[47]         11.35 ps (MET)
   u_photon_pipe.entry_a[42] -> diff_hpp[20]     23.42 ps (MET)
   u_acc_bh.sum[22]  -> u_acc_bh.sum[46]         30.55 ps (MET)
   u_acc_bd.sum[8]   -> u_acc_bd.sum[47]         41.25 ps (MET)

The floorplan check passed with no miss, and its test failed each of five
damaged inputs (west SRAM unmirrored, M7 as the top layer, a utilization
target of 60%, keep-outs removed, one scan enable cut off):

.. code-block:: sh

   make check-floorplan-test

The early sign-off run on the placed DEF passed the tap rule for all 19,728
cells. It failed its sdc check because the lane's configuration gives no
port budgets yet, which the placement does not decide.

4. Open
=======

The accumulator loops have 11 to 41 ps left before the clock tree. A
placement of an earlier netlist of the same RTL missed u_acc_bd.sum[46] by
31 ps, so these loops are the first place to watch at the tree and after
routing. Placement has no timing repair. The view in build/mle_lane was
written with an ideal clock, so the top's timing through it is an estimate
until the lane has its tree.
