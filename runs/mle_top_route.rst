.. ============================================================================
.. mle_top_route.rst  Top clock tree, routing, ECO and first sign-off
.. ============================================================================

==========================================
Top clock tree, routing and sign-off
==========================================

1. Runs
=======

The top was built on the routed lane of the outline run in the lane route
record (section 6), with the lane's LEF and its Liberty views at SS, TT and
FF, each written with one corner loaded. Every stage is a script of its own
with a checkpoint, on 8 threads:

.. code-block:: sh

   make place-top cts-top route-top eco-top gds-top final-top

From the synthesized netlist to the merged GDS this takes about a minute
and a half. Whole sign-off runs used a copy of signoff/mle_top.toml whose
[files] named 7_eco.def and final.gds, whose mle_lane macro named the lane's
LEF, its three Liberty views, its final.gds and the report of its whole run,
and with patience = 3:

.. code-block:: sh

   signoff run mle_top.toml -j 8 --out build/signoff-full/mle_top

2. Floorplan and power grid
===========================

The die follows the lane outline of 126.144 x 75.600 um: 260.928 x
203.580 um (53,120 um2). The lanes, the spine SRAMs, the register block
region and the pins stand as in the top placement record. The 20 bumps
(5 by 4) are centred on the new die, and their feed points are generated
again into signoff/mle_top_power.toml by ``make power-sources-top``.

3. Flow
=======

3.1 Clock tree
--------------

A root buffer (BUFx12, LVT) at the centre of the die, which is the centre of
the spine, takes every load of the core_clk pin, and the tree is built from
there with clock wires estimated on M5 and a skew limit of 30 ps. The lanes
are sinks with the insertion delay of their SS view (max_clock_tree_path and
min_clock_tree_path of core_clk). The three SRAM clock pins are taken off
before the tree is built, and each then gets its own copy of the nearest
leaf buffer, fed from that leaf's input net. The stage reports, for each
lane and corner, the lane pin's arrival plus its insertion delay against the
mean arrival at the spine's registers, and puts a buffer before a lane's
clock pin that is more than 12 ps early at SS.

The tree builder reported the following for core_clk at SS on the final
build. The upper figure of the latency is at the spine's registers, the
lower one at the lane pins. It left every lane's registers 15 to 18 ps ahead
of the spine's, so each lane pin got one BUFx12, after which the stage
reported the second line of each lane.

.. code-block:: text

   Created 178 clock buffers.
   Latency 142.0 - 327.9 ps, skew 185.9 ps, largest slew at a register 44.5 ps
   u_lane0 SS: clock pin 140.2 ps, insertion 161.9 ps, spine registers 317.5 ps, lane registers -15.4 ps
   u_lane0 SS: clock pin 169.8 ps, insertion 153.9 ps, spine registers 317.5 ps, lane registers +6.2 ps
   u_lane1 SS: clock pin 168.2 ps, insertion 153.7 ps, spine registers 317.5 ps, lane registers +4.4 ps
   u_lane2 SS: clock pin 162.9 ps, insertion 153.7 ps, spine registers 317.5 ps, lane registers -0.9 ps
   u_lane3 SS: clock pin 167.0 ps, insertion 153.6 ps, spine registers 317.5 ps, lane registers +3.2 ps

At FF the lanes' registers came 0.9 to 6.7 ps after the spine's. In other
placements the builder met the 12 ps alone. The fabric_clk tree has 8
buffers and 3.7 ps of skew. Repair at SS and FF followed, as in the lane.
Hold repair added 1,549 buffers after the tree and 617 on the global routes,
which was not analysed further. The scan enable reaches all 3,906 scan flops
and clock gates of the top through buffers (385 nets in 12 levels, largest
fanout 32).

3.2 Routing, ECO and GDS
------------------------

Global routing used M2 to M7 for signals and clocks, with 25% of each layer
held back, and M8 and M9 carried only the supply mesh. Its last pass left
4 tracks over on 4 gcell edges, the busiest layer being M6 at 28%, and
detailed routing ended with no violation. The ASAP7 technology LEF holds no antenna
rules, so the antenna check found nothing to repair. The ECO stage extracted
its own wires, since no sign-off run had read this route, and changed
nothing, although its report before repair showed hold at -18.2 ps at FF:
repair_timing inside the incremental route times on its own estimates, not
on the extracted wires. The GDS merges the DEF with the cell layouts
and with each lane's final.gds, whose own via cells take the lane's name as
a prefix. The SRAMs stay black boxes.

4. Cause and fix
================

4.1 First restricted run
------------------------

The first run of ``--only slack,electrical,clocks`` passed slack (setup
+54.3 ps, hold +9.7 ps) and failed two checks:

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        ahb_haddr[10], ahb_haddr[11], ahb_haddr[8], ahb_haddr[9]
   fail slew/func/TT: 78.071 ps (at most 60), u_dispatcher.tbl_wake[0]$_SDFF_PP0_/CLK;
        2 of 3890 pins over

Setup repair removes port buffers where the logic sits next to the pin,
here an OR4 of the register block. Each repairing stage now gives such a
port its buffer back and holds it against later repair. Both burst-bank
SRAMs had joined one leaf, the nearer of them 38 um away, and that leaf's
slew broke the limit at its registers. Each SRAM now gets its own leaf
buffer.

4.2 First whole run
-------------------

The first whole run stopped in seven checks on the netlist written from the
layout, because an SRAM's leaf buffer and its net had the same name
(``u_burst_bank0.u_ram_clock``), and three AHB inputs had lost their port
buffers in the clock tree stage's repair. Both were mended in the flow.

4.3 ECO stage
-------------

Before detailed routing, setup repair sizes every cell for area as well,
whichever ends fail. At the top the ECO stage so resized 7,533 cells and
rerouted 8,706 nets with no setup miss. It now changes only cells of failing
paths (``-few_cells``).

4.4 Static IR drop
------------------

The second whole run passed every layout and timing check but the static
drop:

.. code-block:: text

   fail drop/VDD: 3.1462 % (at most 1.8), 19.8 mV at u_lane3 (197.424, 37.077)
   fail drop/VSS: 2.8373 % (at most 1.8), 17.9 mV at u_lane1 (197.424, 166.887)

The worst points lie inside the east lanes, each of which draws 18.7 mW
through its M6 pins from the top's M7 straps. The grid had M7 straps of
0.544 um and M8 and M9 straps of 1.6 um, each on a 10 um pitch. M8 and M9
now take 2 um, the widest that the layers allow, on a 6 um pitch. M7 straps
of 1.6 um brought the drop to 1.64% and 1.76%, but the third whole run
failed the deck on them:

.. code-block:: text

   fail rule/M7.W.2: 52 of 'Max. horizontal width of M7 : 640nm' at (122.43, 101.09) ...

M7 is therefore back at 0.544 um on half the pitch (5 um), and the bump
feed points were generated again. Restricted runs on that build passed
grid, power, ir, slack, electrical and clocks (drop 1.23% on VDD and
1.34% on VSS), and routing, lvs and drc (no marker judged, 190,095 in
rules that stock blocks break too).

5. Results
==========

The table below compares the placed top (ideal clocks, wires estimated)
with the routed top of the final build as the restricted sign-off runs
measured it. Slacks are in the functional mode with 5% derates, 30 ps setup
and 10 ps hold uncertainty on core_clk, and hold includes the uncertainty.
The lanes are timed by their Liberty views, so paths inside a lane are not
counted here, and paths through the SRAMs are estimates.

=============================== ===================== =====================
Figure                          Placed                Routed (sign-off)
=============================== ===================== =====================
Die                             260.928 x 203.580 um  260.928 x 203.580 um
Worst setup slack at SS         +102.3 ps             +63.1 ps
Worst hold slack at SS          +15.1 ps (ideal)      +36.0 ps
Worst hold slack at FF          not timed             +9.6 ps
Clock latency, skew at SS       ideal                 300.6 ps, 22.9 ps
Clock slew at a register (TT)   ideal                 33.3 ps (limit 60)
Port register skew              ideal                 12.4 ps
Static IR drop, VDD and VSS     not measured          1.23%, 1.34% (1.8%)
Power on the workload           not measured          91.1 mW
Router violations               not routed            0
Spine utilization               30.1%                 33.7%
=============================== ===================== =====================

Spine utilization is the floorplan check's figure on 4_place.def and
7_eco.def over 10,042.0 um2. The power counts each lane with the 18.7 mW of
its own run and the SRAMs by their Liberty alone, so it is an estimate.


6. Sign-off verdict
===================

The third whole run, on the build with 1.6 um M7 straps, gave SIGNOFF FAIL
with 24 checks passed. The table below gives every check that did not pass,
with the state of the final build where it was run again.

============ ============================================================ ==============
Check        Figure and cause                                             Owner
============ ============================================================ ==============
drc          52 markers of M7.W.2 on the 1.6 um M7 straps; the final      layout
             build keeps M7 at 0.544 um and passed drc
structure    m_axis_tlast is constant (tied high by the specification)    sign-off
             and 7 inputs are unread (ahb_haddr[1:0], ahb_htrans[0],      configuration
             s_axis_tkeep odd bits and 2 more), none under [[allow]]
crossings    370 crossings in func and 86 in mbist have no [[crossing]]   sign-off
             entry: the register block's toggle handshakes and their      configuration
             held data (drafts in crossings/unlisted.toml)
record       runs/signoff.csv has no row for mle_top                      sign-off
mutants      OPEN: 25 of 30 caught, 83.3% against at least 85%            testbench
levels       OPEN: the lane's own run says OPEN (its mutant score)        testbench
============ ============================================================ ==============

In the second whole run gatesim failed once on the final netlist
(test=reset_random, seed 7, third random start: assertion a_buffer1_read
in u_lane0), and passed in the third run on a rebuilt layout with the same
netlist function. It was not repeated on purpose. The whole sign-off was not
run again on the final build, so its gatesim, mutants and the function
checks stand as the third run gave them.

The fourth and fifth whole runs read the final build with the full
configuration; the fifth, from ``make signoff`` in a clean clone of commit
fe8e60d, gave SIGNOFF PASS with 29 checks passed (sign-off runs record).

7. Open
=======

Hold repair adds about 2,200 buffers to the top, against 920 in a lane with
more flops. The ECO stage's repair does not time on the extracted wires it
reports. Both want a look before the next change of the top.

