.. ============================================================================
.. spare_cells_1.3.rst  Release 1.3: spare-cell clusters in both levels
.. ============================================================================

==========================================
Release 1.3 spare cells
==========================================

1. Spares placed
================

Stage ``4_spares`` (``flow/spares.tcl``) runs after placement and before the
clock tree on both levels. It reads the standard-cell area from the
database (rows, the macros' halo blockages and, at the top, the channels
between lanes), puts one cluster of the specification's mix (section 12.1)
in each grid square, legalizes, fixes the spares and marks them and their
tie nets do-not-touch. The figures below are from the trial layouts of
section 2.

============================ ================== ==================
Figure                       ``mle_lane``       ``mle_top``
============================ ================== ==================
Pitch                        20 um              25 um
Clusters                     22                 22
Off their square's centre    4                  10
Spare cells                  264                264
Share of the routed cells    1.04%              1.06%
Largest spread in a cluster  1.80 um            1.69 um
Farthest logic cell          14.0 um            17.9 um
Distance bound               20 um              25 um
============================ ================== ==================

The share and the distances are the floorplan check's, on the routed
layouts (``FLOORPLAN_STAGE=8_leakage``). The pictures mark each cluster's
centre with a red ring on the placed die (``make pictures`` writes them from
the build's ``4_spares`` stage).

.. image:: mle_lane_spares.png

.. image:: mle_top_spares.png

In the lane, two clusters sit in the gaps between each column's photon
buffer and pulse table. At the top the spine holds two rows of clusters,
and the squares over the burst banks and the result queue take theirs in
the strips beside the SRAMs. No logic cell lies in a channel.

2. Trial layouts
================

Both levels were laid out again from release 1.2's synthesized netlists
with the spare stage, from placement on, in copies of the release 1.2 build
folder, and judged by the sign-off command without ``--release``:

* lane trial: the lane at commit 1909286's flow (``/var/cache`` folder
  ``t13``);
* top trial 1: the top at the same flow, on that lane;
* top trial 2: the top at commit bd4b002's flow, which aims the port
  registers' leaf for the routed wires (section 3), on the same lane
  (folder ``t13b``). Its placement, spares and layout up to the clock tree
  are trial 1's; trial 1's GDS was rebuilt bit for bit before the change.

=================================== ============== ============== ============== ==============
Figure                              1.2 release    1.3 trial 1    1.3 trial 2    Target
=================================== ============== ============== ============== ==============
Lane setup at SS, sign-off          +51.17 ps      +51.43 ps                     +45.6 ps
Lane hold at FF, sign-off           +8.46 ps       +6.50 ps                      +5 ps
Lane power, sign-off                13.219 mW      13.214 mW
Lane utilization (routed)           55.4%          55.9%                         56%
Lane hold buffers                   404            432                           444 (+10%)
Top port skew at SS, sign-off       28.7 ps        74.8 ps        34.7 ps        50 ps
Top setup at SS, sign-off           +51.25 ps                     +55.10 ps      +45.3 ps
Top hold at FF, sign-off            +8.76 ps                      +8.55 ps       +5 ps
Top setup, hold, flow               +51.3, +6.0    +55.1, +8.2    +55.1, +8.6
Top power, IR, sign-off             61.816 mW,                    61.799 mW,     IR 1.8%
                                    0.94%                         0.94%
Top hold buffers                    350            244            240            385 (+10%)
Top sign-off                        PASS           FAIL (clocks)  PASS
=================================== ============== ============== ============== ==============

The lane's sign-off run (``signoff run signoff/mle_lane.toml``) ended::

   SIGNOFF PASS mle_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults

with its frozen check against release 1.2's layout, rebuilt from commit
1e7810f by ``make release-1.2-check`` (both GDS files equal to release
1.2's manifests), passing on ports, pins, pin order and outline. The lane's
placed netlist with its spares was proved equal to the RTL (``make
equiv-lane``: ``EQUIVALENT``), and the early sign-off of the lane on its
spare stage passed lock and placement. Both levels' LEF files came out
equal to release 1.2's byte for byte.

Top trial 1 passed every check but clocks, which failed port skew::

   fail port_skew/func/SS/core_clk: 0.074787 ns (at most 0.05), u_ingest.beat_last_q$_DFF_P_/CLK at 0.2725, mean 0.3473; 69 of 225 port registers over

Top trial 2 ended::

   SIGNOFF PASS mle_top: 31 passed; not applicable: antenna, rebuilt, faults

with its frozen check against release 1.2's rebuilt top, its levels check on
the lane trial's run, its record check within 2% of runs/signoff.csv, and
mutants at 27 of 30 (survivors 0, 11 and 15, the same as release 1.2's).

The lane's hold buffers rose by 28 (6.9%), within the 10% allowed. The top
took about 110 fewer than release 1.2, more than 10% apart; the difference
lies at the clock-tree stage, and its cause was not traced.

The spares' leakage at SS, from the router's power report on the routed
lane, is 0.33 uW for each level's 264 spares and 22 tie cells, 1.7 uW for the
block (four lanes and the top), against the block's 372 uW in release 1.2.
The same cells at LVT leak 2.38 uW a level, 7.2 times as much.

3. What failed on the way
=========================

* A grid of points at the squares' centres alone left the top with 12
  clusters, none beside the burst banks or east of the result queue. Cells
  there lay over 40 um from a cluster. A blocked square now takes the usable
  place nearest its centre.
* Squares along the core's edge were skipped while their centre lay outside
  the core. The top's east strip then had no cluster, and a buffer at x =
  260 um lay 32.1 um from one against the bound of 25 um.
* Strips of the spine's squares above the second row, 1.3 um high, took
  clusters 12 um above the row below. A square now needs 3% of usable
  places to take one.
* With a pitch of 18 um, the edge squares gave the lane 27 clusters (1.30%),
  which raised its placed utilization to 55.0% and left too little below
  56% after routing. The pitch is 20 um.
* The clock-tree stage stopped with FLW-0071: 22 scan flops were not on the
  scan-enable tree. The spare flops' SE is tied, and the check now leaves
  spares out.
* Top trial 1 failed port skew. The tree stage sizes and feeds the leaf
  buffer of the ingest's beat registers (a port registers' leaf behind the
  ingest's clock gate) so that their late arrival lies 30 ps before the
  estimated mean, for hold at the input ports. It read 317.6 ps against its
  target of 329.0; on the routed wires the registers sat at 272.5 ps (the
  midpoint of early and late) against a mean of 347.3, 73 ps early, where
  the estimate had put them 41 ps early. The routed wires take 32 ps off the
  estimate there, so the tree stage now aims 32 ps higher
  (``PORT_CLOCK_ROUTE_OFFSET``). The timing ECO also checks each such leaf on
  the routed parasitics against 40 ps and sizes its buffer again if needed.
  In trial 2 the tree stage read 360.8 against 361.0, and the ECO found the
  90 registers within 33.0 ps of the mean of 335.8 ps, so no buffer was
  sized again. Release 1.2 had met the limit at 28.7 ps with a tree that
  happened to err the other way.
* The floorplan check's constraint coverage failed on the spare flops' tied
  clocks (``check_setup`` lists them as unclocked). It now leaves out those
  lines only where every unclocked pin is a spare's, and a damaged input
  with one other unclocked flop still fails it.

4. Release run
==============

Release 1.3 was made by ``make release`` in a clean clone of commit 9bbd8d2
with an empty build folder. The same run made release 1.4 (its record). Its
layouts equal the trials' figure for figure. A first release run at commit
a2c93e1 built the same layouts and signed off all three configurations, and
failed four of its own steps, each at a script of the project:

* ``make reports`` and ``make handoff`` stopped in the IR report, which
  took the sign-off run's DEF of the final stage by name. With the frozen
  start in release 1.2's rebuilt build, the run reads two files named
  ``8_leakage.def``. The report now takes the one in the level's own build
  folder (commit 8820627), and ``make reports-test`` failed for the same
  reason.
* ``make vt-leakage-test`` could not write its damaged copy: its swap of
  every second RVT cell to SLVT stopped at the first spare, which is
  do-not-touch (ODB-0368). The swap now leaves do-not-touch cells out
  (commit 9bbd8d2).

The release run's figures are listed below with release 1.2's and the
targets. The sign-off runs used ``--release``; the others are the project's
own checks in the same run on the final layouts.

=================================== ================== ================== ======================
Figure                              Release 1.2        Release 1.3        Target
=================================== ================== ================== ======================
Lane sign-off                       PASS, 30 checks    PASS, 30 checks    SIGNOFF PASS
Lane setup at SS, hold at FF        +51.17, +8.46 ps   +51.43, +6.50 ps   +45.6, +5 ps
Lane power, IR drop                 13.219 mW, 0.23%   13.214 mW, 0.17%   IR 0.6%
Lane mutants                        27 of 30           28 of 30           26 of 30
Top sign-off                        PASS, 31 checks    PASS, 31 checks    SIGNOFF PASS
Top setup at SS, hold at FF         +51.25, +8.76 ps   +55.10, +8.55 ps   +45.3, +5 ps
Top port skew at SS                 28.7 ps            34.7 ps            at most 50 ps
Top power, IR drop                  61.816 mW, 0.94%   61.799 mW, 0.94%   IR 1.8%
Top mutants                         27 of 30           27 of 30           26 of 30
Flat setup at SS, hold at FF        +41.01, +6.03 ps   +37.68, +8.56 ps   +33.0, +5 ps
Lane utilization (routed)           55.4%              55.9%              at most 56%
Spares, lane and top                none               264 and 264,       about 1%
                                                       1.04% and 1.06%
Farthest cell from a cluster        none               14.0 and 17.9 um   20 and 25 um
Hold buffers, lane and top          404, 350           432, 240           444, 385 (+10%)
Block leakage at SS                 0.372 mW           0.377 mW           0.372 mW plus the
                                                                          spares' 1.7 uW
SLVT, lane, top, block              1.9%, 0.2%, 1.5%   1.7%, 0.2%, 1.4%   at most 35%
Idle and quarter ratios             5.0%, 29.7%        5.0%, 29.7%        15%, 40%
Standard cells at full load         29.746 mW          29.720 mW
Lane time, pixel interval           1,792, 407         1,792, 407         1,800, 454 cycles
=================================== ================== ================== ======================

The lane's sign-off ended::

   SIGNOFF PASS mle_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the top's::

   SIGNOFF PASS mle_top: 31 passed; not applicable: antenna, rebuilt, faults

Both frozen checks passed against release 1.2's layouts, which the same run
rebuilt from commit 1e7810f with both GDS files equal to release 1.2's
manifests. Every own check and damaged-input test passed: floorplan (with
the spare count, mix, pitch, ties, fixed status and distance), scan shift
through the 40 top chains and the 8 lane chains with 22 tied spare flops
off each level's chains, the four-state reset check, power ratios, SLVT
share and leakage, flat timing, the SRAM enable and clock checks, memory
BIST on the netlists, power recovery, the IR and power reports and the
hand-off timing session. Both LEF files are equal to release 1.2's byte for
byte. The hand-off manifests name commit 9bbd8d2, clean (lane GDS
9e0a0592..., top GDS 71ba3b9f...).

Two targets are missed:

* Top hold buffers are 240 against release 1.2's 350, more than 10% apart.
  They are fewer, and the cause lies at global route. In release 1.2 the
  port ends' worst hold at FF after global route was -16.9 ps at 70 ends,
  and that stage added 144 buffers (139 at port ends); in release 1.3 the
  worst was +3.7 ps and the stage added 12. The tree stage now aims the port
  registers' leaf for the routed wires (section 3), so their arrival at
  global route no longer falls short of the input ports' hold.
* Block leakage at SS is 0.377 mW against release 1.2's 0.372 mW plus the
  spares' 1.7 uW, 3 uW over. The lanes' standard cells leak 76.0 uW each
  (75.8 in release 1.2); the top's leak 72.8 uW (68.4), of which its 286
  spare and tie cells are about 0.3 uW. The top holds 1,232 LVT cells
  against 972, from the new tree and repairs, and threshold recovery kept
  them for their slack.

5. Open
=======

The two misses above stay open in release 1.3. Release 1.5 is a new layout
of both levels, and its record gives its own figures.
