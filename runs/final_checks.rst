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

5. Hand-off views and their timing
==================================

5.1 First build, at commit 847d4d2
----------------------------------

The hand-off was first built and timed at commit 847d4d2 on the layouts of
commit a47f571, with an SPEF extracted as sign-off extracts it (equal to
sign-off's byte for byte apart from the date in its header) and an SDC that
the router's timer wrote with each port budget's ``-reference_pin``. The
fresh timing sessions read the kit's sequential libraries as they stand.
The check passed 27 of 36 comparisons and failed on the nine in shift mode::

   MISS  mle_lane shift SS setup sign-off  5720.370 ps, hand-off  9391.979 ps, difference +3671.609 ps
   MISS  mle_top  shift FF hold  sign-off     9.628 ps, hand-off    15.002 ps, difference  +5.374 ps
   9 misses, tolerance 2.0 ps

The kit's clock-gate cells give the CLK to GCLK arc a ``when`` condition,
``(ENA) + (!ENA * SE)``, and with ``test_scan_en`` held at 1 the timer passes
only the falling edge through every gate, so the registers behind the gates
were timed against the wrong edge; sign-off reads a copy of those libraries
without the condition. In func and mbist the differences, up to 0.8 ps at the
top's FF corner, came from the reference register, which the router's timer
picks differently from sign-off's.

5.2 Build of record
-------------------

Both causes were removed at the flow (runs/hold_repair.rst, section 1): the
SPEF and SDC of the hand-off are now the flow's own extraction and plain
constraints of the final stage, made in the open timer as sign-off makes
them, with each budget's reference latency written as a plain value, and the
flow, the hand-off session and the flat timing read run-time copies of the
sequential libraries without the clock gates' condition (``build/lib``).
In ``make signoff`` at commit 09525ea (runs/signoff_runs.rst, section 6),
``make -j 4 handoff-timing`` ran its 18 sessions in 4 minutes 30 seconds and
gave 0 misses: each of the 36 figures equals sign-off's within 0.001 ps.

.. code-block:: text

   PASS  mle_lane func  SS setup sign-off    55.668 ps, hand-off    55.668 ps, difference  -0.000 ps
   PASS  mle_lane shift FF setup sign-off  5859.705 ps, hand-off  5859.706 ps, difference  +0.001 ps
   PASS  mle_top  func  FF hold  sign-off     5.760 ps, hand-off     5.760 ps, difference  +0.000 ps
   PASS  mle_top  shift SS setup sign-off   505.786 ps, hand-off   505.786 ps, difference  -0.000 ps
   0 misses, tolerance 2.0 ps

``make handoff-timing-test`` ran the lane's func sessions at SS and FF on
copies of the lane's SDC and gave 0 wrong: the copy as handed over passed,
and a setup uncertainty of 40 ps at SS, a hold uncertainty of 20 ps at FF
and a copy without its ``create_clock`` each failed on the item damaged.

6. Not checked
==============

* The SRAM enable check covers the four bench runs named above; the other
  eight runs are covered in RTL by the assertions alone.
* While ``test_mbist_en`` is high and the reset is held, every BIST engine
  writes word 0 on each cycle (bench README, known weaknesses).
* The hand-off session reads the run-time copies of the sequential
  libraries; with the kit's files as they stand it misses in shift mode
  (section 5.1), which the integration notes state.
