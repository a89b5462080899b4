.. ============================================================================
.. final_checks.rst  The project's own checks on the final netlists
.. ============================================================================

==========================================
Own checks on the final netlists
==========================================

1. Runs
=======

The checks below were run on the final databases and netlists of both levels
(``build/mle_lane/7_eco`` and ``build/mle_top/7_eco``, routed with their ECO
stage, as built from commit e76c301). The scan shift, reset, floorplan,
SRAM enable and memory BIST checks ran at commit 1dbd929, the bench rules
of commit 4a602f4 included where a bench run is named. Power ratios, SLVT
share, leakage and flat timing are recorded in the power and timing record
(section 5 of it).

.. code-block:: sh

   make scan-shift-lane scan-shift-top \
     SCAN_LANE_NETLIST=build/mle_lane/7_eco.v SCAN_TOP_NETLIST=build/mle_top/7_eco.v
   make reset-x check-floorplan
   make sram-enables mbist-netlist
   make sram-enables-test mbist-netlist-test

Each took seconds: the simulator runs the bench on the two netlists in about
three seconds a run.

2. Results
==========

=================== ================================================================
Check               Result
=================== ================================================================
scan-shift-lane     8 chains of 533 flops shifted 597 edges, every output exactly
                    at its length, the lane's 4 SRAM enables low throughout
scan-shift-top      40 chains (32 through the lanes, 8 of the spine: six of 613
                    flops and two of 102 and 101 on the fabric clock) shifted
                    677 edges, all 19 SRAM enables low throughout
reset-x             39 outputs known at every edge for 3,000 ns from the release
check-floorplan     0 misses at both levels (lane utilization 54.5% at
                    placement; channels between lanes 7.78 um)
sram-enables        19 SRAMs in runs workload, idle, quarter and mbist: each
                    SRAM's reads, writes and edge signature equal between the
                    RTL and the final netlists; 49,610, 0, 10,709 and 38,530
                    accesses; no unknown enable after 10 ns
mbist-netlist       runs mbist and mbist_fault pass on the final netlists
=================== ================================================================

The lane's routed utilization (55.9% against 56%) is in the lane route
record; the floorplan check reads the placed lane.

3. The SRAM enable check
========================

Every SRAM model counts, with ``+sram_trace``, the reads and writes it serves
and folds each enabled clock edge (its time in quarter nanoseconds, the
write enable and the address) into a signature, from 10 ns on, where the
bench arms its own checks in the first reset. ``scripts/sram_enables.py``
compares each SRAM's line between a run on the RTL and the same run on the
final netlists. The RTL's assertions hold each SRAM enable to an access in
every bench run, so netlists whose SRAMs are enabled on the same edges for
the same accesses enable none without an access. An enable, write enable or
address that is unknown on an edge of the netlist run fails the check.

Before 10 ns the two differ. In the mbist run, traced from 0 ns with every
edge printed (``+sram_trace_edges``), the netlists wrote word 0 of each
burst bank at 1.5 ns, where the RTL's enable was still unknown, and both
wrote it on every edge from 2.5 ns on. That is the power-up state, before
the reset has reached every register, and is not traced.

4. Damaged inputs
=================

=================== ============================================ ===========================
Target              Damaged input                                Result
=================== ============================================ ===========================
sram-enables-test   the result queue SRAM's ce_in in the top     run idle: u_result_queue.u_ram
                    netlist tied to 1                            reads 3,780 times against 0 in
                                                                 the RTL, MISS
mbist-netlist-test  run mbist with a decoder fault in every      BENCH FAIL
                    128x64 SRAM that it does not expect
=================== ============================================ ===========================

Both tests also pass the netlists as they are. The first version of
sram-enables-test tied the first SRAM of the netlist, burst bank 0, and
passed at commit 1dbd929; once the bench gained its burst-bank rule (commit
4a602f4) the damaged run failed in the bench before the check could judge
it, and ``make signoff`` at commit fe8e60d reported the test wrong ("fail
elsewhere"). The test now damages the result queue's SRAM, whose extra reads
change no result, so that only the SRAM enable check sees them. At commit 49a6a27 the scan
shift tests ran on the final netlists, by
``make scan-shift-lane-test scan-shift-top-test`` with the two netlist
variables above: at both levels the final netlist passed and the three
damaged copies (first scan input tied low, first scan enable tied low, first
SRAM enable joined to the scan enable) failed, 0 wrong. ``make reset-x-test``
(the RTL passes, the damaged copy fails) and ``make check-floorplan-test``
(the placed lane passes, ten damaged copies fail) gave 0 wrong as well.

5. Not checked
==============

* The SRAM enable check covers the four bench runs named above; the other
  eight runs are covered in RTL by the assertions alone.
* While ``test_mbist_en`` is high and the reset is held, every BIST engine
  writes word 0 on each cycle (bench README, known weaknesses).
