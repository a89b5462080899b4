.. ============================================================================
.. mle_top_place.rst  Top floorplan and placement at SS
.. ============================================================================

==========================================
Top placement with the lane abstract
==========================================

1. Runs
=======

The top was placed twice with the abstract and SS timing view of the placed
lane. The first run placed the first top netlist (17,253 cells, 3,854
registers) around the first lane. The second placed the current top netlist
(15,750 cells, 3,890 registers, worst slack -15 ps in synthesis) around the
third lane run of the lane placement record, with the setup repair and the
register block region of section 3. It was made on 8 threads in about 15
seconds:

.. code-block:: sh

   make place-top picture-top power-sources-top check-floorplan-top

Timing is at SS with the flow SDC (constraints/mle_top_flow.sdc), 5%
derates, ideal clocks and wires estimated from placement. The lanes are timed
by their placed view, which has no clock tree yet, so every figure through a
lane is an estimate.

2. Floorplan
============

The die follows from the lane outline (126.144 x 76.680 um): two lanes, the
channel of 7.776 um and the margins across, and two lanes around the spine of
51.3 um upward, which gives 260.928 x 205.740 um.

The table below gives the placed macros and the register block region.

================= ================================= =========== =========
Instance          Box (um)                          Orientation Pins face
================= ================================= =========== =========
u_lane2           0.432 0.540 126.576 77.220        R0          north
u_lane3           134.352 0.540 260.496 77.220      R0          north
u_lane0           0.432 128.520 126.576 205.200     MX          south
u_lane1           134.352 128.520 260.496 205.200   MX          south
u_burst_bank0     17.712 81.888 34.432 123.888      MY          east
u_burst_bank1     54.540 81.888 71.260 123.888      R0          west
u_result_queue    226.476 81.888 243.196 123.888    R0          west
register_block    118.368 116.640 142.560 127.440   region
================= ================================= =========== =========

The register block region holds the AHB slave (u_reg_fabric) and the fabric
reset synchronizer, 560 cells at the floorplan, at the spine's north edge,
centred under the channel that brings the AHB pins down. It is an inclusive
region, so other cells may use the rows in it. The grid is as in the first
run. The 20 bumps (5 by 4) now stand on a 50 um grid centred on the die, and
their 120 M9 feed points are written to signoff/mle_top_power.toml, which the
top's sign-off configuration can include (signoff validate passed on a copy of
it that did).

3. Cause and fix
================

The first run repaired design rules only. In the second, setup repair at SS
follows legalization, with a margin of 20 ps, RVT port buffers and the logic
kept as synthesis made it, as in the lane.

The region was tried with the same netlist and abstract. Without it the AHB
slave was placed 22 um west of the channel, and the slacks were within the
spread of one placement to the next: 537.6 against 476.0 ps to the AHB
outputs, 92.5 against 72.1 ps on core registers. The region is kept because
the specification (section 7.2) places the register block under the AHB pins,
and because it holds the fabric clock's flops in 24 by 11 um for their tree.
It gained no slack.

Since the first run, the fabric reset no longer reaches the AHB slave's
flops, and the bound from the resets to ahb_hresp and ahb_hreadyout that
failed there by 409 ps no longer applies. The one path that still fails
starts at the memory BIST enable:

.. code-block:: text

   test_mbist_en (input, 400 ps) -> m_axis_tvalid (output, 500 ps)
                                   -179.38 ps (VIOLATED)
   rebuffer chain across the spine, west pin to east pin        about 250 ps
   _4914_ (OR3x1), _4915_ (INVx4), output buffer

The path crosses the die from the west test pins to the east result pins with
70 ps left by the port delays. It exists only in the flow SDC, which leaves
test_mbist_en free, because every sign-off mode holds the pin by case
analysis. It needs either an exception in the flow SDC or a register on the
enable in the RTL.

4. Results
==========

The table below gives the figures of both runs.

================================ ======================= =======================
Figure                           First run               Second run
================================ ======================= =======================
Die (um)                         247.104 x 197.100       260.928 x 205.740
Spine utilization                34.2%                   29.8% (2,996.7 over
                                                         10,045.8 um2)
Scan flops, chains               3,850 in chains 32-39   3,886 in chains 32-39
Worst setup slack, all paths     -409.1 ps               -179.4 ps
TNS, all paths                   -1,621 ps               -179.4 ps
core_clk, register to register   +15.1 ps                +72.1 ps
core_clk, register to output     not given               +91.1 ps
core_clk, data input to register not given               +132.1 ps
fabric_clk, register to output   +540.4 ps               +476.0 ps
test_scan_en to lane pins        not given               +14.7 ps
Worst hold slack at SS (ideal)   +31.0 ps                +17.4 ps
Cells by Vt (R, L, SL)           19,696, 2,415, 1,332    18,298, 2,108, 1,002
SLVT share of cells              5.7%                    4.7%
Standard-cell leakage at SS      not measured            137.8 uW
Global route overflow            one gcell edge, one     none
                                 track
================================ ======================= =======================

The closest register and port paths of the second run are listed below.

.. code-block:: text

   u_ingest.room_q[0]                          (core_clk)   72.09 ps (MET)
   test_scan_out[3] (output)                    (core_clk)   91.12 ps (MET)
   m_axis_tvalid (output, from u_result_ring)   (core_clk)  101.22 ps (MET)
   u_lane1/test_scan_in[0] (lane pin)          (core_clk)  132.11 ps (MET)
   ahb_hrdata[10] (output)                     (fabric_clk) 475.95 ps (MET)
   u_dispatcher.g_lane[1].data_q[6] (crossing, 1.0 ns bound)  509.69 ps (MET)

The leakage counts the top's own cells and not the lanes. A global route (M2
to M7, 25% of each layer held back) left no overflow, and its tightest area
was at 92% of what the router can fill. The floorplan check passed with no
miss.

5. Open
=======

The test_mbist_en path above is the only miss. The top has no clock tree
yet, and the lanes count with no insertion delay, so the balance between the
spine's registers and the lanes' registers is unchecked. The test_scan_en
paths to the east lanes have 15 ps and are static in every mode but shift,
where the period is 10 ns.

6. Third run
============

The flow SDC now leaves the memory BIST enable's paths to the outputs to the
modes, which hold the pin by case analysis (constraints/mle_top.tcl, commit
9f36c9e). The same netlist and lane view were placed again with
``make place-top``. Every path of the flow SDC now meets at SS with ideal
clocks: worst setup slack +76.05 ps, TNS 0, worst hold slack +16.66 ps
(build/mle_top/4_place.log, wns and worst slack lines).
