.. ============================================================================
.. mle_lane_place.rst  Lane floorplan and placement at SS
.. ============================================================================

==========================================
Lane placement
==========================================

1. Runs
=======

The lane was placed three times. The first run placed the first complete
netlist (18,859 cells, 3,493 registers). The second placed the netlist of the
amended lane arithmetic with MUL_WIDTH 18 and its added pipelining (22,539
cells, 4,264 registers, worst slack -30 ps in synthesis) with the flow as it
then stood. The third placed the same netlist after the changes of section 3.
Each was made on 8 threads, the third in about 15 seconds from the
synthesized netlist:

.. code-block:: sh

   make place-lane abstract-lane picture-lane check-floorplan-lane

Timing is at SS (0.63 V, 100 C) with the flow SDC
(constraints/mle_lane_flow.sdc): 5% derates, 30 ps of setup uncertainty,
port budgets from the mean clock arrival, ideal clocks and wires estimated
from placement. The SRAM views are typical-only, so every path through an
SRAM is an estimate.

2. Floorplan
============

The outline follows from the synthesized area. With each flop counted as its
scan twin, the third run's cells take 3,545.0 um2 and the taps 65.3 um2. The
core is sized so that these cells, grown by the allowance of section 3.2,
fill 56% of the core less the SRAMs and their halos, at the aspect of 0.6.
Only the width is rounded up to the site grid, and the height is the nearest
whole number of row pairs.

The table below gives the outline and the SRAM columns of the third run.

================= ================================= =========== =========
Item              Box (um)                          Orientation Pins face
================= ================================= =========== =========
Die               0 0 126.144 76.680
Core              0.432 0.540 125.712 76.140
u_photon_buf0     0.432 54.528 17.152 76.128        MY          east
u_pulse_table_a   0.432 0.576 17.152 42.576         MY          east
u_photon_buf1     108.972 54.528 125.692 76.128     R0          west
u_pulse_table_b   108.972 0.576 125.692 42.576      R0          west
================= ================================= =========== =========

The keep-outs, the tap rows and the pin order on the north edge are as in
the first run.

3. Cause and fix
================

3.1 Timing
----------

The second run missed setup by 26 ps. Its worst path ran from a photon
pipeline register through the dead-time accumulator's adder, whose upper
bits synthesis built as a ripple of full adders, and the first register
drove a long wire to the accumulator from a single-drive scan flop:

.. code-block:: text

   u_photon_pipe.diff_hp[8] -> u_acc_bd.sum[47]    -25.98 ps (VIOLATED)
   QN  SDFHx1_ASAP7_75t_L  fanout 4  16.45 fF  slew 161.75  127.73 ps
   13 FAx1 carry stages                                        about 500 ps

Placement repaired design rules only. The third run adds setup repair at SS
after legalization, with a margin of 20 ps for the clock tree and the routes
(PLACE_SETUP_MARGIN). Repair keeps the logic and pin order that synthesis
made, so the placed netlist is proved against the RTL as quickly as the
synthesized one. It moves a cell from RVT to LVT or SLVT only where slack
needs it. Port buffers are RVT (BUFx2_ASAP7_75t_R), because every port path
has over 170 ps to spare. The second run had put 234 SLVT buffers there.

The scan enable was already buffered by timing-driven placement into 164
branches of at most 32 flops. After repair no signal net but the gated
clock has more than 64 loads, each such net on a buffer of x5 or more.

3.2 Growth allowance
--------------------

The second run sized the core for 10% growth and placed at 51.3%, so the
routed lane would have come out near 53.5%, below the 56% of the
specification, section 7.1. On that outline, placement with the repair of
section 3.1 added 2.0% to the cell area with scan flops and taps (3,611.3 to
3,684.9 um2). A trial clock tree with hold repair at SS and FF, run on that
placed lane outside the flow (clock_tree_synthesis with BUFx4 to BUFx12,
repair_timing -setup, then repair_timing -hold at both corners), took another
1.8% (163 tree buffers, 142 setup buffers, 253 hold buffers at SS and 189 at
FF), and met setup and hold with 10 ps each. The allowance is therefore 7%:
3.9% measured and 3 points kept for routing repair, so the routed lane is
expected at 55 to 56%. In the third run placement added 1.6%.

The floorplan check still holds placement between 50% and 56%.

4. Results
==========

The table below gives the figures of the three runs.

=============================== ================ ================= =================
Figure                          First run        Second run        Third run
=============================== ================ ================= =================
Cells, registers (synthesis)    18,859, 3,493    22,539, 4,264     22,539, 4,264
Growth allowance                10%              10%               7%
Outline (um)                    119.232 x 72.360 127.872 x 77.760  126.144 x 76.680
Utilization (specification)     51.4%            51.3%             53.3%
                                                 (3,666.5 over     (3,667.4 over
                                                 7,141.2 um2)      6,874.4 um2)
Worst setup slack at SS         +11.4 ps         -26.0 ps          +47.9 ps
TNS at SS                       0                -51.1 ps          0
Worst hold slack at SS (ideal)  +6.4 ps          +6.4 ps           +17.2 ps
Cells by Vt (R, L, SL)          15,397, 3,954,   19,360, 3,975,    20,090, 3,333,
                                1,317            1,300             1,214
SLVT share of cells             6.4%             5.3%              4.9%
Standard-cell leakage at SS     not measured     138.2 uW          122.5 uW
Global route overflow           none             not run           none
=============================== ================ ================= =================

The leakage is the sequential and combinational leakage of report_power at
SS, 100 C, in build/mle_lane/4_place_power.rpt. The four SRAMs add 516 uW by
their typical-only views, an estimate. A global route of the third run (M2
to M6, 25% of each layer held back) had no overflow, and setup slack on its
wires was +49.2 ps.

The closest paths of the third run are listed below.

.. code-block:: text

   u_acc_bd.sum[18] -> u_acc_bd.sum[47]                        47.86 ps (MET)
   u_photon_pipe.diff_h[0] -> u_acc_bh.sum[46]                 49.67 ps (MET)
   u_newton.norm_a_rate -> u_newton.u_norm_a.left_shift_q[0]   60.26 ps (MET)
   u_photon_pipe.entry_b[22] -> u_photon_pipe.diff_hp[20]      61.45 ps (MET)
   res_data[30] (output)                                      171.02 ps (MET)
   disp_* (input) -> gate_enable                              207.62 ps (MET)

The accumulator loops are still the closest paths. Each adds its term into a
48-bit sum through a carry-lookahead front and a ripple of 13 full adders on
the upper bits, where the specification (section 5.1) asks for one prefix
adder. The normalizer path is its operand select (norm_a_rate) fanned out
over the leading-zero count. Both are matters of the RTL. For the
accumulators the specification's fallback is a sum split into two 24-bit
halves with a registered carry.

The floorplan check passed with no miss. Its test failed each of ten damaged
inputs on the item that each damages (west SRAM unmirrored, M7 as the top
layer, a utilization target of 60%, keep-outs removed, one scan flop and the
root clock gate cut off from the scan enable, a pulse table moved onto its
photon buffer, the cells left off VDD, a constraint on a missing port, output
delays removed). The placed netlist was proved equal to the RTL
(make equiv-lane, verdict EQUIVALENT), and the early sign-off run on the
placed DEF passed its lock, placement, exceptions, constrained and sdc
checks.

5. Open
=======

The clock tree, hold repair and routing are not part of the flow yet, so the
slacks above are at ideal clocks. The trial tree of section 3.2 put 180 ps of
skew between the SRAM clock pins and the deepest flops and left the root
clock gate's test enable (u_clock_gate.u_icg/SE) at +10 ps. The view in
build/mle_lane was written with an ideal clock, so the top's timing through
it is an estimate until the lane has its tree.
