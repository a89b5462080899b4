.. ============================================================================
.. mle_top_place.rst  First top floorplan and placement at SS
.. ============================================================================

==========================================
Top placement with the lane abstract
==========================================

1. Run
======

This run placed the first top netlist (17,253 cells, 3,854 registers) with
the lane abstract and its SS timing view from the placed lane of the lane
placement record. It was made on 8 threads in about 10 seconds a stage:

.. code-block:: sh

   make place-top picture-top check-floorplan-mle_top

The timing below is at SS with the flow SDC (constraints/mle_top_flow.sdc),
ideal clocks, 5% derates and wires estimated from placement. The lanes are
timed by their placed view, which has no clock tree yet, so every figure
through a lane is an estimate.

2. Floorplan
============

The die follows from the lane outline (119.232 x 72.360 um): two lanes, a
channel of 7.776 um and margins across, and two lanes around a spine of 51.3
um upward, which gives 247.104 x 197.100 um. The channel is on the 0.432 um
grid that the sites and the M5 tracks share, so the east lanes' pins meet the
top's tracks. Its rows would be shorter than 14 um and get no taps, so the
channels hold routing only.

The table below gives the placed macros.

================= ================================= =========== =========
Instance          Box (um)                          Orientation Pins face
================= ================================= =========== =========
u_lane2           0.432 0.540 119.664 72.900        R0          north
u_lane3           127.440 0.540 246.672 72.900      R0          north
u_lane0           0.432 124.200 119.664 196.560     MX          south
u_lane1           127.440 124.200 246.672 196.560   MX          south
u_burst_bank0     17.712 77.568 34.432 119.568      MY          east
u_burst_bank1     54.540 77.568 71.260 119.568      R0          west
u_result_queue    212.652 77.568 229.372 119.568    R0          west
================= ================================= =========== =========

Ingest has 17.3 um of rows west of the burst banks, whose pins face each
other across a 20.1 um gap for the burst-buffer logic, and the result
stream has 17.3 um east of the queue. Stream, clock, reset and test pins lie
on the west and east edges within the spine's height on M4 and M6, and the
AHB, fabric clock and fabric reset pins on the north edge above the channel
on M5 and M7.

The grid has M1 and M2 rails, M5 and M6 straps in the spine, M7 straps over
the whole die that land on the lanes' M6 pins, and an M8 and M9 mesh with
its pins on M9. The 20 bumps (10 VDD, 10 VSS) stand on a 50 um checkerboard,
and the flow writes their 120 M9 feed points to
build/mle_top/power_sources.toml for sign-off.

3. Results
==========

The table below gives the figures of the placed top.

================================ ==========================================
Figure                           Value
================================ ==========================================
Spine utilization                34.2% (3,201.6 over 9,351.1 um2)
Scan flops, chains               3,850 SDFH in chains 32 to 39
Reset synchronizer flops         4, kept without scan
Worst setup slack, all paths     -409.1 ps (TNS -1,621 ps)
Worst setup slack, core_clk      +15.1 ps from registers and data ports
Worst setup slack, fabric_clk    +540.4 ps
Worst hold slack at SS           +31.0 ps (ideal clocks)
Cells by Vt (R, L, SL)           19,696, 2,415, 1,332 (5.7% SLVT)
Global route overflow            one gcell edge over its adjusted capacity
                                 by one track (M2 to M7, 25% reserve)
================================ ==========================================

Every failing path starts at a static or reset input, which the flow SDC
leaves free:

.. code-block:: text

   fabric_rst_n  -> ahb_hresp                   -409.13 ps (max_delay 1000, output delay 1200)
   fabric_rst_n  -> ahb_hreadyout               -389.01 ps
   test_mbist_en -> m_axis_tvalid               -216.43 ps (input delay 400)
   test_mbist_en -> u_result_ring.result_count  -52.64 ps

From registers and data ports the worst path is
u_result_ring.result_count[30] at +15.1 ps.

4. Open
=======

The reset paths to the AHB outputs cannot meet a 1.0 ns bound with a 1.2 ns
output delay, and the test_mbist_en paths are static within a mode. Both
need a decision in the constraints before slack at the top means anything.
Timing repair and the top's clock tree are not run yet, and the lanes count
with no insertion delay.
