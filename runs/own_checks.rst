.. ============================================================================
.. own_checks.rst  Scan shift and four-state reset check runs
.. ============================================================================

==========================================
Scan shift and four-state reset checks
==========================================

1. Runs
=======

Both checks were run in a fresh clone of the repository at commit 6411ced,
with an empty build folder, so that every input was built by the existing
make targets. The commands below were given in that order.

.. code-block:: sh

   make scan-shift-lane scan-shift-top reset-x
   make scan-shift-lane-test scan-shift-top-test reset-x-test

``make scan-shift-lane`` took 12 s from the empty build folder, with lane
synthesis and the lane flow through placement. ``make scan-shift-top`` then
took 15 s with top synthesis, the lane abstract and the top flow through
placement. The times of the checks alone, run again on the built inputs, are
listed below.

======================== ========= ========================================
Target                   Time      Result
======================== ========= ========================================
scan-shift-lane          1.8 s     pass
scan-shift-top           3.0 s     pass
reset-x                  0.5 s     pass
scan-shift-lane-test     7.9 s     every damaged netlist fails, 0 wrong
scan-shift-top-test      10.7 s    every damaged netlist fails, 0 wrong
reset-x-test             1.7 s     the damaged RTL fails, 0 wrong
======================== ========= ========================================

The simulator ran every bench in four states from an unknown start, with the
cells' timing off. No other simulator was needed.

2. Scan shift
=============

2.1 Method
----------

``scripts/scan_chains.py`` traces each chain backwards from its
``test_scan_out`` port through buffers, inverters and the QN to SI links of
the scan flops until it reaches the chain's ``test_scan_in`` port. It counts
the flops and the inversions on the way, since every SDFH flop inverts, and
finds the clock port behind each flop's clock pin. A chain that meets any
other cell, a constant or an undriven net is a miss, as is a chain with flops
of two clocks and a scan flop that lies on no chain or on two. The lengths,
the inversions and the enable pin of every SRAM go to the bench as a
generated include.

The bench holds ``test_scan_en`` high from time 0, clocks at 10 ns and shifts
a random pattern into every chain at once for the longest chain's length
plus 64 edges. After N edges the output of a chain of length L must be
unknown while N is less than L, because every flop starts unknown, and must
equal bit N - L of its pattern, inverted where the chain inverts, from then
on. Every SRAM's ``ce_in`` is sampled between edges and must be 0. The cell
models are the kit's RVT models, with run-time copies under the build folder
renamed for the LVT and SLVT cells, and the SRAMs use the project's models.

The top was simulated with its placed netlist and the placed lane netlist in
each of the four lane instances. Chains 0 to 31 are therefore shifted from
the top's ports through the lanes, and the lanes' SRAMs are watched with the
spine's.

2.2 Results
-----------

The chains found in the placed netlists are listed below.

======== ========= ======================= ========= ============
Level    Chains    Flops a chain           Inverting Clock
======== ========= ======================= ========= ============
mle_lane 0 to 7    533                     all       core_clk
mle_top  0 to 31   533, in the lanes       all       core_clk
mle_top  32 to 37  613                     all       core_clk
mle_top  38        102                     no        fabric_clk
mle_top  39        101                     yes       fabric_clk
======== ========= ======================= ========= ============

Every one of the lane's 4,264 scan flops and the top's own 3,881 lies on
exactly one chain. The lane run shifted 597 edges and watched the lane's 4
SRAM enables. The top run shifted 677 edges and watched all 19, 3 in the
spine and 16 in the lanes. Every chain output stayed unknown until its
counted length and then matched its pattern at every edge, and no SRAM
enable was 1 or unknown at any sample.

2.3 Damaged netlists
--------------------

``scripts/scan_shift_test.sh`` makes three damaged copies of each placed
netlist under the build folder and runs the check on each. The cases and
the first miss of each run are listed below.

============ ===================================== ===============================================
Case         Damage                                Misses
============ ===================================== ===============================================
chain_cut    the first scan flop's SI tied low     lane: chain 7 tied to constant 0 after 87
                                                   flops from its output, and 533 flops on no
                                                   chain. top: chain 36 tied to constant 0 after
                                                   273 flops, and 613 flops on no chain
scan_enable  the first scan flop's SE tied low     lane: chain 7 output known after 87 edges,
                                                   before its 533 flops are loaded, at 479 edges.
                                                   top: chain 36 known after 543 edges, at 116
                                                   edges
sram_enable  the first SRAM's ce_in joined to      the SRAM enable high at every sample (597 in
             test_scan_en                          the lane, 677 at the top)
============ ===================================== ===============================================

The netlists as placed passed in the same script.

3. Four-state reset
===================

3.1 Method
----------

``tests/reset_x/reset_x_tb.sv`` simulates the top RTL of the design files
with the project's SRAM models and the kit's model of the clock gate cell.
Every flop and memory starts unknown. Both resets are low from time 0 and
rise together at 40.2 ns, after the minimum length of 40 ns. The core clock
runs at 1.0 ns and the fabric clock at 2.5 ns, offset by 0.3 ns. Every input
is idle and known, ``m_axis_tready`` is high and both test enables are low.
From the release to 3,000 ns after it, the top's control outputs and every
lane's ``res_valid`` and ``stat_`` outputs are sampled between the edges of
their clock and must never be unknown. The lane ports are read through the
hierarchy, so this bench is not a sign-off bench.

3.2 Results
-----------

No watched output was unknown at any sample after the release. The last
sample at which each output was unknown, in reset, is listed below.

=========================================================== =================
Outputs                                                     Last unknown
=========================================================== =================
s_axis_tready, m_axis_tvalid, m_axis_tlast                  never
ahb_hreadyout, ahb_hresp                                    never
test_mbist_done, test_mbist_fail                            1.0 ns
res_valid, stat_buf_release, stat_busy, stat_mbist_done     2.0 ns
and stat_mbist_fail of every lane
=========================================================== =================

3.3 Damaged RTL
---------------

``scripts/reset_x_test.sh`` copies ``rtl/lane/mle_lane_intake.sv`` under the
build folder with the reset taken off the photon buffer flags (``occupied``,
``header_valid``, ``filled`` and ``window_valid``), which leaves only the
release clearing them. The check then failed with 11,980 misses, the first
being ``u_lane0.stat_busy`` to ``u_lane3.stat_busy`` unknown at 46.0 ns, once
the lanes had left reset, and at every sample to the end. The RTL as it
stands passed in the same script.

4. What is not checked
======================

The scan shift check covers shift alone. Capture through the scan flops'
functional inputs, fault coverage and the patterns of a test program are
not simulated. The simulation has no delays, so hold on the shift paths and
the skew between the two shift clocks are left to timing sign-off in the
shift mode, and a chain that crossed between clocks would be found by the
clock trace only. The netlists are those after placement. The clock tree,
routing and the hold buffers of the ECO stage are not in them, and the check
must be run again on the final netlists, which the netlist variables
``SCAN_LANE_NETLIST`` and ``SCAN_TOP_NETLIST`` allow. The chain length is
not compared with the capacity of 1,000 flops. The SRAM enables are watched
only with ``test_mbist_en`` low and ``test_scan_en`` high throughout, not
across the entry to or exit from shift. The LVT and SLVT cells are taken to
behave as the RVT models, since the kit has models for RVT alone.

The reset check runs the RTL, not the netlists. RTL simulation in four states
is optimistic at an ``if`` or ``case`` with an unknown condition, which takes
one branch, so an unknown that a netlist would carry can be hidden there.
Only the listed control outputs must be known. The data outputs
(``m_axis_tdata``, ``ahb_hrdata``, the lanes' ``res_data``) and the internal
state are not checked. Both resets are applied together, once, from time 0
and at one release phase, with idle inputs. A reset of one domain alone, a
reset in traffic or during memory BIST, and other release phases are left to
the sign-off bench's reset runs, and the reset race of the design review's
finding R16 cannot be shown in a zero-delay simulation.
