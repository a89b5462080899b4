.. ============================================================================
.. power_recovery_1.2.rst  Power recovery of release 1.2: baseline, changes, figures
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
stood in ``tb/pending`` until release 1.2's netlists passed (section 5.2).

3.3 Damaged input
-----------------

``make sram-clocks-test`` ties the ENA pin of ``u_burst_bank0``'s clock gate
to 1'b1 in a copy of the top netlist, runs the whole check on that copy with
the lane netlist as it stands, and requires a miss of ``u_burst_bank0`` in
the idle run. Release 1.2's test adds a second case (section 6). Release
1.1's netlist has no such gate, so the test failed there:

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

4. Changes of release 1.2 and their causes
==========================================

4.1 SRAM clock gates
--------------------

Cause: each SRAM's clock ran with its unit's clock (section 2.2), and its
Liberty view charges every edge (section 2.3). Change: both SRAM wrappers
(``rtl/common/mle_sram_128x64.sv`` and ``mle_sram_256x64.sv``, commit
cbff7d2) put an ``mle_clock_gate`` between the wrapper's clock and the
macro's ``clk``, enabled by the macro's own enable after the BIST
multiplexer and the scan-shift mask, with its test enable tied low
(specification, section 8.3). The enable is the one that the macro samples,
so no access moves by a cycle: the bench's cycle counts stay 1,792 and 407,
and each SRAM's accesses in every run equal release 1.1's (section 5.2). No
enable had to be computed a cycle earlier: every gate's clock-gating check
passes at SS and FF in sign-off's slack check, and sign-off's equiv and rtl
checks prove the gated netlists against the RTL.

In the layout the clock tree step takes the 19 gates off the tree before the
tree is built, swaps each to ``ICGx8DC_ASAP7_75t_L`` (an ``ICGx1`` took about
200 ps to drive a macro's clock pin at SS), places it beside its macro's
``clk`` pin, and feeds it from the register tree one level above the leaves
in the lane and two at the top (settings ``SRAM_CLOCK_GATE_CELL`` and
``SRAM_CLOCK_LEVELS``), so that each macro is clocked a little ahead of the
registers that drive its inputs. The floorplan check requires each SRAM's
gate with its test enable tied low (item ``sram_gate_test_enable``).

4.2 Lane input registers
------------------------

Cause: the lane's minimum input delay is 0, counted from the lane's mean
register arrival, so an input register clocked at the mean still needs its
hold time, the 10 ps hold uncertainty and the spread of the early and late
derates on about 180 ps of insertion delay, some 30 ps in all, from wire and
buffers. In release 1.0's tree the input registers (``disp_data_q``,
``tbl_data_q``) were also clocked up to 48 ps after the mean. The lane's
hold buffers at the clock tree stage, by class, are listed below for release
1.1 and for the attempts to cut them.

============================================ ====== ====== ====== ====== =====
Tree                                         Port   Scan   SRAM   Other  All
============================================ ====== ====== ====== ====== =====
Release 1.1 (1.0's tree)                     351    43     30     3      427
1. Registers at the mean arrival (released)  366    48     4      3      421
2. Port registers on new leaves 30 ps ahead  96     174    129    29     428
   of the mean (``PORT_REGISTER_MOVE=1``)
============================================ ====== ====== ====== ====== =====

The "Other" column holds resets, shared and unclassed ends; in attempt 2
it includes 19 buffers of an earlier repair call of the stage, which its log
does not class. Attempt 1 is the released tree: the port registers now sit at the mean
(sign-off's port skew check at SS: at most 16.3 ps from the mean of 180.9
ps), and still need about 30 ps each. Attempt 2 moves them onto leaves of
their own, sized to arrive 30 ps ahead of the mean, as the top's ports are.
Port buffers fall to 96, but these registers also drive the SRAMs' write
data and address and start scan hops into the lane's other registers, and
those ends lose what the ports gain. It was run from the released lane's
placement with ``PORT_REGISTER_MOVE=1`` in the environment of the clock tree
stage, and judged there. Two earlier experiments of this release's work,
whose settings were not kept and which this tree does not rebuild, fed the
port registers from the lane's root clock gate (port buffers fell to 172,
scan-hop buffers rose by about 200, and the gate's output load went over its
92.16 fF limit at FF), and from a trunk buffer of their own (which clocked
them later than the tree's leaves). The lane's target of at most 222 hold
buffers is missed: the released lane has 435 (section 5.5). What limits it
is the budget itself: a minimum input delay of 0 from the mean arrival asks
for about 30 ps of delay at every one of the lane's 232 input registers,
wherever in the tree they are clocked, unless the ends they feed pay for it.

4.3 Top scan chains
-------------------

Cause: 54 of the 60 top scan hops that missed hold before repair in release
1.1 ran between units behind different clock gates. Change: the top's chains
are stitched one clock gate's flops at a time, ordered by placement, with a
lock-up latch (``DLLx1``) where a chain passes to the next gate, 25 in all,
on the same 40 chain ports as in release 1.1, with chains of 613 flops on
core_clk and 102 and 101 on fabric_clk as before (record: Top scan chains by
clock gate). The latches are allowed by name in the top's sign-off
configuration.

4.4 Top port registers and the port budget
------------------------------------------

Cause: 212 of release 1.1's top hold buffers sat on port ends. The top's
minimum input delays are 0, counted, like every budget of this block, from
the mean clock arrival at the registers of the port's clock (integration
notes, section 2), and the ingest's beat registers behind
``u_ingest.u_beat_gate`` were clocked later than that mean. Change: the clock
tree step gives port registers that sit on leaves of their own a new leaf
from the net above, sized to arrive 30 ps ahead of the mean
(``PORT_REGISTER_ADVANCE``), and where the port registers sit behind a
unit's clock gate, it moves that gate a level up the tree behind a buffer
of its own (``port_clock_buffer_0`` for ``u_beat_gate``), within sign-off's
port skew of 50 ps.

Port budget: the budgets keep counting from the chip tree's balance to this
block's registers, which the integration notes already require (section 2:
the chip's tree reaches the block's clock pins early by the block's
insertion delay), and the hand-off SDC already carries that insertion delay
as a plain value with ``-network_latency_included``. Counting the minimum
input delays from the clock pin's edge instead would give every input path
the block's full insertion delay of hold margin that the chip's tree does
not provide, once the chip balances its tree to the block's registers, and
would hide hold misses at the chip. No budget was changed.

4.5 Layout at the released outline and pins
-------------------------------------------

Both levels are laid out again from the 1.2 RTL, the lane first and the top
on the lane's new views. The floorplan places every signal pin from
``flow/pins/LEVEL.def``, the outline and pins of release 1.0's layout, which
release 1.1 kept; ``scripts/pins_def.py`` writes it from the rebuilt base
(``make base``), and ``make base-check`` compares the committed file with
the one written from the rebuilt base. Each level's sign-off configuration
holds a ``[frozen]`` section keeping ``ports``, ``pins``, ``pin_order`` and
``outline`` against the rebuilt base DEF (``build/LEVEL/7_base.def``). Both
pass, and the lane's and the top's LEF equal release 1.1's byte for byte
(``make views-change``). The last stage is the timing ECO on the routed
layout (``7_eco``), with a setup margin of 50 ps at both levels: at the top
it was added after a first top layout came out at +39.3 ps at SS on the
result ring's count, and there it swapped four cells' thresholds.

4.6 Timing views
----------------

The flat timing of the first complete 1.2 layout gave +14.75 ps of setup at
SS, on lane 2's scan output ``test_scan_out[3]`` to the top's
``test_scan_out[19]``, where the top's own sign-off read +100.2 ps on the
same path. The lane's view gave that clock-to-output arc 294.9 ps at SS,
against 385.2 ps from the lane's clock pin in flat timing. The cause was the
view step: it ran the router's own extraction, whose parasitics reach the
router's timer only through a SPEF file (the router says so in its log), so
the views were written without wires. ``make view-arcs`` writes the lane's
SS model again from the final netlist and the open timer's SPEF, once in the
open timer and once in the router, and compares: the old view's
clock-to-output arcs were up to 101.8 ps shorter than the open timer's, the
router's model of the same session was within 9.2 ps of it. The views are
now written on the open timer's extraction of the final stage, which equals
sign-off's, and the top was laid out again on the corrected lane views: its
repair then saw the lanes' real clock-to-output delays, and flat timing
gives +40.29 ps (section 5.6). The views of releases 1.0 and 1.1 were
written the same way (their view logs hold the same message) and carry the
same error; their flat timing (+43.01 ps in release 1.1) was unaffected,
because flat timing reads the netlists and parasitics, not the views.

5. Release 1.2 against release 1.1
==================================

5.1 Runs
--------

The figures of release 1.2 in this section come from the final layouts of
both levels built from the RTL by the flow of commit 126e20e (``make
final-lane final-top``; no later commit of this release changes a layout
input), and from these
targets, run in that work tree in this order, the top's sign-off with the
configuration of commit 1a6047c:

.. code-block:: sh

   signoff run signoff/mle_lane.toml -j 6 --record
   signoff run signoff/mle_top.toml -j 10 --record
   make flat-timing power-ratios vt-leakage sram-enables sram-clocks mbist-netlist power-recovery
   make views-change view-arcs hold-report reports handoff handoff-timing

The release 1.1 column is the baseline of section 2 and the release 1.1
record. Power runs, windows and method are those of section 2.1.

5.2 SRAM clock edges
--------------------

Every SRAM's clock now rises on exactly its accesses, and the accesses equal
release 1.1's SRAM by SRAM in all four power windows. The sums over the 19
SRAMs in each power window, from ``make power-recovery``, are listed below.

========= ================== ================== =================
Run       Edges, 1.1         Edges, 1.2         Accesses (both)
========= ================== ================== =================
workload  113,796            24,337             24,337
idle      9,000              0                  0
quarter   62,308             8,568              8,568
mbist     48,830             38,400             38,400
========= ================== ================== =================

The SRAM clock check (``make sram-clocks``) passes on the final netlists: all
19 SRAMs in runs workload, idle, quarter and mbist and in the scan shift of
every chain, with no edge apart from an access, no access without an edge
and no unknown clock or enable, and the spine's three SRAMs never clocked in
the idle run. Over its longer traces (from 10 ns to the end of each run) the
SRAMs saw 49,610, 0, 10,709 and 38,400 edges, each equal to the accesses, and
none in shift.

5.3 SRAM power
--------------

Each SRAM's internal power by its Liberty view, in mW at SS over each power
window, from ``make power-recovery``, is listed below (release 1.1 in
brackets). Every SRAM draws 0.1289 mW of leakage in both releases, and no
switching power.

========================= ================ ================ ================ ================
SRAM                      Workload         Idle             Quarter          Mbist
========================= ================ ================ ================ ================
u_burst_bank0             0.374 (2.693)    0 (2.690)        0.192 (2.693)    2.690 (2.700)
u_burst_bank1             0.375 (2.693)    0 (2.690)        0.192 (2.693)    2.690 (2.700)
u_result_queue            0.013 (2.690)    0 (2.690)        0.002 (2.690)    2.690 (2.700)
u_lane0.u_photon_buf0     0.258 (2.209)    0 (0)            0.452 (2.601)    1.345 (2.695)
u_lane0.u_photon_buf1     0.374 (2.210)    0 (0)            0.306 (2.599)    1.345 (2.695)
u_lane0.u_pulse_table_a   0.818 (2.212)    0 (0)            0.704 (2.602)    2.690 (2.700)
u_lane0.u_pulse_table_b   0.817 (2.212)    0 (0)            0.710 (2.602)    2.690 (2.700)
u_lane1, each SRAM        0.291 to 0.573   0 (0)            0 (0)            1.345 or 2.690
                          (2.352 to 2.354)                                   (2.695 to 2.700)
u_lane2, each SRAM        0.329 to 0.891   0 (0)            0 (0)            1.345 or 2.690
                          (2.513 to 2.516)                                   (2.695 to 2.700)
u_lane3, each SRAM        0.374 to 1.020   0 (0)            0 (0)            1.345 or 2.690
                          (2.693 to 2.696)                                   (2.695 to 2.700)
========================= ================ ================ ================ ================

In the idle run the spine's three SRAMs draw their leakage alone, 0.387 mW
together in place of 8.457 mW.

5.4 Block power
---------------

The block's power in mW at SS, from ``make power-recovery`` and the power
ratios (``make power-ratios``), is listed below, release 1.1 in brackets.
The standard cells are the sequential, combinational and clock groups with
their leakage, as in the power ratios; the totals add the SRAMs.

=============================== ================ ================ ================ ================
Figure                          Workload         Idle             Quarter          Mbist
=============================== ================ ================ ================ ================
Standard cells                  30.929 (30.130)  2.245 (1.823)    9.663 (9.167)    25.215 (24.643)
Clock network                   6.961 (6.710)    0.772 (0.726)    2.447 (2.348)    7.464 (7.090)
Standard-cell leakage           1.241 (0.857)    1.212 (0.839)    1.191 (0.834)    1.155 (0.805)
SRAMs                           12.594 (49.617)  2.449 (10.519)   5.008 (20.929)   42.798 (53.715)
Total                           43.523 (79.747)  4.694 (12.342)   14.671 (30.096)  68.013 (78.358)
=============================== ================ ================ ================ ================

The power ratios, which count standard cells alone, pass: idle 7.3% (6.05%)
and quarter 31.2% (30.42%) of full load, against limits of 15% and 40%. The
block's total falls by 45% at full load, 62% idle, 51% at a quarter and 13%
in memory BIST, where the SRAMs are accessed on most edges anyway.

5.5 Hold buffers
----------------

The hold buffers in each level's final netlist, by the class of the ends in
their fanout as the layout logs' FLW-0111 lines give them, from ``make
power-recovery``, are listed below, release 1.1 in brackets (section 2.5).

=================== ================ ================
Class               Lane             Top
=================== ================ ================
Ports               366 (351)        164 (212)
Scan shift hops     55 (51)          9 (324)
SRAM inputs         4 (30)           0 (91)
Resets, shared      3 (2)            0 (1)
Other or no end     0 (2)            2 (4)
Unclassed           7 (9)            0 (16)
Total               435 (445)        175 (648)
=================== ================ ================

The top meets its target of at most 324 and the lane misses its target of
at most 222 (section 4.2). The block as a whole (four lanes and the top) has
1,915 hold buffers against 2,428, 79%, so the target of at most half of
release 1.1's is missed too. The lane's seven unclassed buffers were added by
the route stage's setup repair and the ECO, whose logs do not class them.
The classes that remain: ports at both levels, whose minimum input delay is
0 from the mean clock arrival (section 4.2; at the top 164, against 212),
scan hops (55
in the lane, 9 at the top), and a few SRAM-input, shared and other ends.
The ends of the remaining port and scan-hop buffers were not traced one by
one.

5.6 Timing
----------

Worst slacks in ps, from the sign-off runs of section 5.1 and the flat
timing check, with release 1.1's and the targets of the release, are
listed below.

======================= ============ ============ ============ ==============================
Figure                  Release 1.2  Release 1.1  Target       Run
======================= ============ ============ ============ ==============================
Lane setup, SS          +51.17       +55.6        at least     lane sign-off
                                                  +45.6
Lane hold, FF           +6.98        +5.7         at least +5  lane sign-off
Top setup, SS           +100.26      +55.3        at least     top sign-off
                                                  +45.3
Top hold, FF            +8.22        +5.8         at least +5  top sign-off
Flat setup, SS          +40.29       +43.0        at least     ``make flat-timing``
                                                  +33.0
Flat hold, FF           +7.00        +5.8         at least +5  ``make flat-timing``
======================= ============ ============ ============ ==============================

5.7 Area, utilization, leakage, threshold mix and IR
----------------------------------------------------

======================================= ================= ================= ======================
Figure                                  Release 1.2       Release 1.1       Run
======================================= ================= ================= ======================
Lane cell area (um2)                    3,716.4           3,701.0           lane sign-off
Top cell area (um2)                     3,213.5           3,227.8           top sign-off
Lane utilization                        55.6%             55.4%             floorplan check
Lane cells, synthesis                   22,514            22,765            lane sign-off
Top cells, synthesis                    15,730            15,749            top sign-off
SLVT share: lane, top, block            6.2%, 12.1%,      4.4%, 3.4%,       ``make vt-leakage``
                                        7.3%              4.2%
Leakage at SS, share of full load       0.872 mW, 2.8%    0.595 mW, 2.0%    ``make vt-leakage``
Lane IR drop, VDD and VSS               0.16%, 0.18%      0.22%             lane sign-off
Top IR drop, VDD and VSS                0.87%, 0.96%      1.23%, 1.34%      top sign-off
Lane power, sign-off's workload         13.405 mW         18.661 mW         lane sign-off
Top power, sign-off's workload          62.852 mW         90.867 mW         top sign-off
======================================= ================= ================= ======================

5.8 Moves of more than 1%
-------------------------

* SRAM power and block totals: the SRAM clock gates (sections 4.1 and 5.3).
  The sign-off runs' power figures fall with them, since they include the
  SRAMs' Liberty power.
* Standard-cell power at full load, +2.7%: the clock network, which now
  holds the 19 SRAM gates (``ICGx8DC``), +0.25 mW, and the leakage below,
  +0.38 mW. Idle, +23%, and a quarter, +5.4%:
  the same leakage on a smaller total; the ratios stay within their limits.
* Leakage, +47%, and the SLVT share: the new layouts' repairs used more
  SLVT cells, 1,495 in the lane (4.4% to 6.2%) and 2,713 at the top (3.4% to
  12.1%), most of them at the top once the lane's views carried their wires
  (section 4.6) and the top's repair saw the lanes' real clock-to-output
  delays. No leakage recovery was run on the new layouts.
* Hold buffers: sections 4.2 to 4.4 and 5.5.
* Setup slack: the lane's and the top's ECOs repair to a margin of 50 ps;
  the lane ends 4.4 ps below release 1.1 and the top 45 ps above it, once its repair saw the lanes' wired views
  (section 4.6).
* Lane IR drop, 0.22% to 0.18%: lower lane power with the SRAM gates
  closed.
* Area: the lane's +0.4% is the four SRAM gates and the repair's cells; the
  top's -0.4% the new layout's repair.

6. Own checks on release 1.2
============================

Every own check of ``make signoff`` and its damaged-input test ran on the
final netlists of section 5.1, by the targets below. Each passed, and each
test saw its check fail on every damaged copy.

================================== ======================================================
Target                             Result on release 1.2
================================== ======================================================
check-floorplan (7_eco)            0 misses at both levels; the new item
                                   ``sram_gate_test_enable`` finds 4 and 3 SRAM gates
                                   with SE tied low
check-floorplan-test               0 wrong; the new case ``open_sram_gate`` (photon
                                   buffer 0's gate with its SE pin taken off its net)
                                   fails the new item
scan-shift-lane, scan-shift-top    every chain shifts; no SRAM enabled in shift
scan-shift-*-test                  0 wrong; the ``sram_enable`` case now drives both the
                                   macro's ``ce_in`` and its gate's ENA from the scan
                                   enable (a closed gate passes no edge), and the
                                   ``scan_enable`` case cuts the first scan flop's SE,
                                   not the first SE pin, which is now an SRAM gate's
reset-x, reset-x-test              pass
power-ratios, power-ratios-test    pass (section 5.4)
vt-leakage, vt-leakage-test        pass (section 5.7)
flat-timing, flat-timing-test      pass (section 5.6)
sram-enables, sram-enables-test    every SRAM enabled on the same edges as in the RTL;
                                   the ``always_enabled`` case now ties both the result
                                   queue's ``ce_in`` and its gate's ENA high
sram-clocks, sram-clocks-test      pass (section 5.2); the test's cases:
                                   ``gate_open``, burst bank 0's gate ENA tied high,
                                   fails it in the idle run (3,780 edges); and
                                   ``clock_inverted``, photon buffer 0's gate clocked
                                   through an inverter in the lane netlist, fails
                                   photon buffer 0 of every lane in the workload run
                                   (2,048 edges apart from accesses in lane 0) while
                                   the bench passes
mbist-netlist, mbist-netlist-test  pass
reports, reports-test              pass; the top's worst rail 0.956% at the workload's
                                   power, 1.195% at 1.25 times (limit 3%)
handoff, handoff-timing,           the hand-off of both levels; its timing session
                                   equals sign-off's 36 figures within 0.001 ps;
                                   handoff-timing-test: 0 wrong
handoff-timing-test
================================== ======================================================

``make handoff`` was run again at commit 235d245 with a clean work tree on
the same layouts, so that its manifests name that commit: lane GDS
``89850d43...``, top GDS ``53f0dd4c...`` (SHA-256).

``scripts/damage_sram.py`` writes each SRAM-level damaged copy and fails when
it does not find exactly the macro or the ICG it is asked to change.

7. Open
=======

* Lane hold buffers: 435 against the target of 222 (section 4.2), and the
  block's 1,915 against half of release 1.1's 2,428.
* Lane mutants: sign-off's mutant check draws 30 mutants from the lane RTL
  and requires 26 caught. On release 1.2's RTL it draws, in two runs, the
  same 30 and catches 25: the new survivor inverts the clock of photon
  buffer 0's SRAM gate, which a zero-delay simulation cannot tell from the
  design, and the bench is locked at release 1.1. The lane's sign-off is
  therefore SIGNOFF OPEN, with the row ``mle_lane:mutants:all`` in
  ``tb/pending``, and no ``--release`` run can pass at the lane. The SRAM
  clock check sees the mutant (section 6).
* The leakage rose by 47% with the SLVT share (section 5.8); no leakage
  recovery was run on the new layouts.
* The netlists run with zero delay, so the probe sees each edge that the
  cell models give in zero time, and no glitch that cell delays would make.
* The scan shift run uses the top's scan bench, whose shift also clocks the
  lanes' SRAMs. The lane's own scan bench is not run with the probe.
* The SRAM power is the typical-only Liberty's, an estimate.
