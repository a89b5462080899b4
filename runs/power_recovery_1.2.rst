.. ============================================================================
.. power_recovery_1.2.rst  SRAM clock gates of release 1.2, baseline
.. ============================================================================

==============================
Power recovery of release 1.2
==============================

Release 1.2 puts each of the 19 SRAMs behind its own clock gate. In both
SRAM wrappers an ICG (``mle_clock_gate u_clock_gate``) takes the wrapper's
clock and the macro's enable ``ce``, which is already held low in scan
shift, and its gated clock drives the macro's ``clk`` pin. The macro is then
clocked on exactly the edges on which it is accessed. In release 1.1 the
macro's clock runs whenever its unit's clock runs: the spine's three SRAMs
see every core_clk edge, and a lane's four every edge on which the lane's
clock gate is open.

The SRAM Liberty views charge 1.345 pJ at each rise and at each fall of
``clk``, whether ``ce_in`` is high or not. An SRAM whose clock runs therefore
draws about 2.69 mW of internal power at 1.0 GHz, accessed or not. This
power lies outside the power ratios, which count standard cells alone, and
all SRAM power figures here are estimates from the typical-only views.

1. Runs
=======

The baseline is release 1.1 as built by ``make release`` in a clean clone of
commit b0a82d8 (the release build). Its final netlists and extracted
parasitics of both levels (stage ``8_eco``), its run-time sequential
libraries and the layout logs of the 1.0 base that it keeps were copied into
an empty build folder. The targets below were then run there at commit
87b0be8, in this order, with make told to take the copied parasitics as
they stand.

.. code-block:: sh

   make -o build/mle_lane/8_eco.spef -o build/mle_top/8_eco.spef power-recovery power-ratios
   make sram-clocks
   make sram-clocks-test

The first command took 2 minutes 29 seconds and gave the release's power
ratios again (30.130 mW at full load, idle 6.1%, quarter 30.4%). The SRAM
clock check took 13 seconds. On release 1.2 the same targets read the final
stage's netlists (``7_eco``) and that level's own layout logs.

2. Baseline
===========

2.1 Method
----------

``make power-recovery`` runs the flat power session of the power ratios on
runs workload, idle, quarter and mbist, each over its power window. The
bench prints no window for mbist, so it runs from the reset's release at
50 ns to ``test_mbist_done``. The windows are listed below.

========= ==================== ==========
Run       Window (ns)          Cycles
========= ==================== ==========
workload  11,987 to 18,487     6,500
idle      527 to 3,527         3,000
quarter   7,240 to 16,320      9,080
mbist     50 to 2,620          2,570
========= ==================== ==========

The same bench runs go through the same netlists once more with the SRAM
clock probe (``tests/sram_clocks/sram_clock_probe.sv``) bound into both SRAM
models. Within the window it counts the rising edges at each macro's
``clk`` pin and the SRAM's accesses, which are the core_clk edges with
``ce_in`` high just before them. Over the SRAM clock check's longer traces
(section 3) the accesses equal the reads and writes that the SRAM models
count for the SRAM enable check, SRAM by SRAM in all four runs. The hold
buffers are the cells named ``hold*`` in each level's final netlist, classed
by the FLW-0111 lines of the layout logs.

2.2 SRAM clock edges
--------------------

The rising edges at each SRAM's ``clk`` pin and its accesses within each
power window, in the release build's final netlists, from ``make
power-recovery``, are listed below.

========================= ======== ======== ======== ======== ======== ======== ======== ========
SRAM                      Workload          Idle              Quarter           Mbist
------------------------- ----------------- ----------------- ----------------- -----------------
..                        edges    accesses edges    accesses edges    accesses edges    accesses
========================= ======== ======== ======== ======== ======== ======== ======== ========
u_burst_bank0             6,500    896      3,000    0        9,080    640      2,570    2,560
u_burst_bank1             6,500    897      3,000    0        9,080    640      2,570    2,560
u_result_queue            6,500    32       3,000    0        9,080    8        2,570    2,560
u_lane0.u_photon_buf0     5,333    618      0        0        8,767    1,515    2,570    1,280
u_lane0.u_photon_buf1     5,333    896      0        0        8,767    1,024    2,570    1,280
u_lane0.u_pulse_table_a   5,333    1,966    0        0        8,767    2,361    2,570    2,560
u_lane0.u_pulse_table_b   5,333    1,963    0        0        8,767    2,380    2,570    2,560
u_lane1.u_photon_buf0     5,678    697      0        0        0        0        2,570    1,280
u_lane1.u_photon_buf1     5,678    896      0        0        0        0        2,570    1,280
u_lane1.u_pulse_table_a   5,678    1,373    0        0        0        0        2,570    2,560
u_lane1.u_pulse_table_b   5,678    1,350    0        0        0        0        2,570    2,560
u_lane2.u_photon_buf0     6,065    787      0        0        0        0        2,570    1,280
u_lane2.u_photon_buf1     6,065    896      0        0        0        0        2,570    1,280
u_lane2.u_pulse_table_a   6,065    2,139    0        0        0        0        2,570    2,560
u_lane2.u_pulse_table_b   6,065    2,115    0        0        0        0        2,570    2,560
u_lane3.u_photon_buf0     6,498    895      0        0        0        0        2,570    1,280
u_lane3.u_photon_buf1     6,498    1,024    0        0        0        0        2,570    1,280
u_lane3.u_pulse_table_a   6,498    2,448    0        0        0        0        2,570    2,560
u_lane3.u_pulse_table_b   6,498    2,449    0        0        0        0        2,570    2,560
All 19                    113,796  24,337   9,000    0        62,308   8,568    48,830   38,400
========================= ======== ======== ======== ======== ======== ======== ======== ========

The spine's SRAMs are clocked on every cycle of every window, idle
included. A lane's SRAMs are clocked while the lane's gate is open, which in
the workload is 82% to 100% of the window and in the quarter run 97% for
lane 0 and never for the others. Only memory BIST accesses the SRAMs on most
of their edges.

2.3 SRAM power
--------------

The internal power of each SRAM by its Liberty view, in mW at SS, in the
same windows and from the same target, is listed below.

========================= ======== ======== ======== ========
SRAM                      Workload Idle     Quarter  Mbist
========================= ======== ======== ======== ========
u_burst_bank0             2.693    2.690    2.693    2.700
u_burst_bank1             2.693    2.690    2.693    2.700
u_result_queue            2.690    2.690    2.690    2.700
u_lane0.u_photon_buf0     2.209    0        2.601    2.695
u_lane0.u_photon_buf1     2.210    0        2.599    2.695
u_lane0.u_pulse_table_a   2.212    0        2.602    2.700
u_lane0.u_pulse_table_b   2.212    0        2.602    2.700
u_lane1 (each SRAM)       2.352    0        0        2.695
                          to 2.354                   to 2.700
u_lane2 (each SRAM)       2.513    0        0        2.695
                          to 2.516                   to 2.700
u_lane3 (each SRAM)       2.693    0        0        2.695
                          to 2.696                   to 2.700
========================= ======== ======== ======== ========

The switching power of every SRAM is zero in every run, and its leakage is
0.1289 mW (2.449 mW for all 19). The internal power follows the clock edges
alone: 2.69 pJ for each edge, with at most 0.4% more for toggles of the
enable and write enable, whether the edge carries an access or not.

2.4 Block power
---------------

The standard-cell power and the SRAM power of the whole block, in mW at SS,
from the same target, are listed below. Standard-cell power is the
sequential, combinational and clock groups with their leakage, as in the
power ratios.

=============================== ======== ======== ======== ========
Figure                          Workload Idle     Quarter  Mbist
=============================== ======== ======== ======== ========
Standard cells                  30.130   1.823    9.167    24.643
Clock network                   6.710    0.726    2.348    7.090
Standard-cell leakage           0.857    0.839    0.834    0.805
SRAMs                           49.617   10.519   20.929   53.715
SRAM internal power             47.167   8.070    18.480   51.266
SRAM leakage                    2.449    2.449    2.449    2.449
=============================== ======== ======== ======== ========

At one edge for each access and the same energy per edge, the SRAMs'
internal power would be about 10.09 mW in the workload, 0 idle, 2.54 mW at
a quarter and 40.32 mW in memory BIST. These four figures are projections
from the tables above, not runs. In the idle run the spine's three SRAMs
would then draw leakage only, 0.387 mW in place of 8.457 mW.

2.5 Hold buffers
----------------

Release 1.1 keeps the hold repair of the 1.0 layouts. The hold buffers in
each level's final netlist, classed by the ends in their fanout as the
FLW-0111 lines of the base's layout logs give them (``5_cts.log`` and
``6_route.log``), from ``make power-recovery``, are listed below.

=================== ========= ========= ========= =========
Class               Lane tree Lane GR   Top tree  Top GR
=================== ========= ========= ========= =========
Ports               351       0         212       0
Scan shift hops     43        8         270       54
SRAM inputs         30        0         91        0
Resets              2         0         1         0
No listed end       1         1         2         2
Classed             427       9         576       56
=================== ========= ========= ========= =========

The lane's final netlist holds 445 hold buffers and the top's 648, equal to
the totals of section 2.4 of the closure record (Closure at the frozen
outline). Of these, 9 in the lane and 16 at the top were added by the
stages' repair calls before the classed hold repair and carry no class. No
hold buffer feeds a spine-to-lane, lane-to-spine or static test pin end.

3. SRAM clock check
===================

3.1 Method
----------

``make sram-clocks`` runs the bench runs workload, idle, quarter and mbist
on the final netlists with the clock probe, counting from 10 ns (where the
bench arms its own checks during the first reset, as the SRAM enable check
does) to the end of each run. A fifth run shifts every scan chain of the top
and its four lanes with the scan shift check's bench on the same netlists,
at 100 MHz with ``test_scan_en`` high, counted from the start.
``scripts/sram_clocks.py`` then judges each SRAM in each run. An edge in a
cycle without an access, or between core_clk edges, is an extra edge, and
an access without an edge is a missing one. An SRAM passes a run only with
neither and with no unknown enable or clock. In the idle run the spine's
three SRAMs must see no edge at all. The check prints one line for each SRAM
and run and fails on any miss, on a log without the bench's pass, on an
unreadable probe line, and on a run that does not print exactly 19 SRAMs.

3.2 Release 1.1
---------------

On the release build's final netlists the check fails in every SRAM run,
because every SRAM clock runs with its unit's clock. No access lacked its
edge and no enable was unknown. The lines below are a few of its output.

::

   MISS  workload  u_result_queue           edges  22570  accesses     54: 22516 edges without an access, first at 10.5 ns
   MISS  idle      u_burst_bank0            edges   3780  accesses      0: 3780 edges without an access, clocked in the idle run, where it must never be, first at 10.5 ns
   MISS  idle      u_lane0.u_photon_buf0    edges     46  accesses      0: 46 edges without an access, first at 10.5 ns
   MISS  mbist     u_lane0.u_photon_buf0    edges   2767  accesses   1280: 1487 edges without an access, first at 10.5 ns
   MISS  shift     u_burst_bank0            edges    677  accesses      0: 677 edges without an access, first at 5.0 ns
   FAIL  SRAM clock check: 95 SRAM runs with clock edges apart from accesses, 0 other misses

The figures of each run, summed over the 19 SRAMs, are listed below.

========= ============= ========= ========= ======================
Run       SRAMs missed  Edges     Accesses  Edges without access
========= ============= ========= ========= ======================
workload  19            254,182   49,610    204,572
idle      19            12,076    0         12,076
quarter   19            97,866    10,709    87,157
mbist     19            52,573    38,400    14,173
shift     19            12,863    0         12,863
========= ============= ========= ========= ======================

The lanes' 46 edges in the idle run fall in the first reset, while the
lane's clock gate is held open. In the mbist run a 256-word SRAM has 207
extra edges: 40 in the reset, 10 between the release and test_mbist_done and
157 after it. A photon buffer has 1,280 more, the cycles after its own
March C- has ended while the 256-word SRAMs' goes on. Both SRAM clock rows
stand in ``tb/pending``.

3.3 Damaged input
-----------------

``make sram-clocks-test`` ties the ENA pin of ``u_burst_bank0``'s clock gate
to 1'b1 in a copy of the top netlist, runs the whole check on that copy with
the lane netlist as it stands, and requires a miss of ``u_burst_bank0`` in
the idle run. Release 1.1's netlist has no such gate, so the test fails
there:

::

   wrong no clock gate of u_burst_bank0 in build/mle_top/8_eco.v

The test was therefore run on a copy of the release build's top netlist into
which an ``ICGx1_ASAP7_75t_R`` was put by hand in front of ``u_burst_bank0``'s
``clk``, with ENA on the macro's ``ce_in`` net and SE tied low. On that copy
the check passed ``u_burst_bank0`` in all five runs (3,328, 0, 640, 2,560
and 0 edges, each equal to its accesses), the bench passed every run, and
the other 18 SRAMs missed as on release 1.1. The test's damaged copy of it
failed ``u_burst_bank0`` in all five runs, with 3,780 edges in the idle
run, and the test passed.

::

   MISS  idle      u_burst_bank0            edges   3780  accesses      0: 3780 edges without an access, clocked in the idle run, where it must never be, first at 10.5 ns
   PASS  sram-clocks test: the check fails on u_burst_bank0 clocked through a held-open gate

The same hand-made gate with ENA tied to 1'b0 was simulated once in the
workload run outside the check: the probe counted 3,328 accesses without an
edge for ``u_burst_bank0``, and the bench failed with 26 errors.

3.4 Release 1.2 RTL
-------------------

The probe and ``scripts/sram_clocks.py`` were also run by hand on release
1.2's RTL as it stands at commit bdd2eac, whose SRAM wrappers hold the clock
gate: the bench's runs workload, idle, quarter and mbist on the RTL with the
SRAM models, counted from 10 ns, without the scan shift run, which needs a
netlist. The bench passed every run, and every SRAM passed every run, the
spine's three clocked never in the idle run. The spine's figures are listed
below, each SRAM's edges equal to its accesses.

=============== ======== ======== ======== ========
SRAM            Workload Idle     Quarter  Mbist
=============== ======== ======== ======== ========
u_burst_bank0   3,328    0        640      2,560
u_burst_bank1   3,328    0        640      2,560
u_result_queue  54       0        10       2,560
=============== ======== ======== ======== ========

No make target runs the check on the RTL.

4. Open
=======

* The after column waits for release 1.2's final netlists. Until then the
  check and its test fail, and neither has passed on a real netlist. The
  check has passed only on release 1.2's RTL (section 3.4).
* The netlists run with zero delay, so the probe sees each edge that the
  cell models give in zero time, and no glitch that cell delays would make.
* The scan shift run uses the top's scan bench, whose shift also clocks the
  lanes' SRAMs. The lane's own scan bench is not run with the probe.
* The SRAM power is the typical-only Liberty's, an estimate, and the
  projections of section 2.4 assume its energy per edge.
