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

4. Open
=======

The release run of release 1.3 has not been made. The flat timing, power
ratio, SRAM and scan checks on the 1.3 netlists, and the release figures of
this record come from that run.
