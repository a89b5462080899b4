.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

==========================================
Kungsbacka-MLE integration notes
==========================================

1. Block
========

``mle_top`` is delivered as one hardened block of about 262 x 205 um that
holds four placed instances of the hardened lane ``mle_lane``. It has two
clocks, ``core_clk`` at 1.0 GHz and ``fabric_clk`` at 400 MHz, which are
asynchronous to each other. All crossings between them lie inside the block
and are constrained there, so the chip declares the two clocks as
asynchronous groups and needs no exception of its own on the block's paths.
Ports, formats and registers are given in the interface specification.
Floorplan, clocking and budgets are given in the specification, sections 7 to
9.

2. Clock convention of the port budgets
=======================================

Every port budget, at the top's ports and at the lanes' ports, is counted from
the mean clock arrival at the port's registers. Insertion delay therefore
does not consume a budget. A 0.400 ns input delay on ``s_axis_tdata`` means
that the data reaches the pin 0.400 ns after the clock edge as it arrives at
the ingest registers, not as it arrives at the ``core_clk`` pin.

The constraints measure each clock's mean arrival at the level's registers
once the tree is built, and count every budget from the clock pin of the
register whose arrival lies nearest that mean, at each corner. The
handed-over SDC writes that register's arrival into each budget as a plain
value with ``-network_latency_included`` (section 6), so the value of an
input delay there is the budget plus the reference latency, and that of an
output delay the budget less it. The early arrival serves the ``-min``
values and the late one the ``-max`` values, as the sign-off timer takes
them.

The clock tree that feeds a block must reach the block's clock pin early by
the block's own insertion delay. Inside ``mle_top`` the top's tree reaches
each lane's clock pin early by that lane's insertion delay. At the chip, the
chip's tree must reach the ``core_clk`` and ``fabric_clk`` pins of
``mle_top`` early by the insertion delays that its timing views carry. Only
flat timing across the levels shows that the trees meet, which is why the
block's own sign-off includes a flat timing run across both of its levels.

The top's port budgets are listed below as the external delays that the
block's constraints set.

========================= ============ ============ ================
Ports                     Input        Output       Modes
========================= ============ ============ ================
s_axis_*                  0.400 ns     0.400 ns     func, mbist
m_axis_*                  0.500 ns     0.500 ns     func, mbist
ahb_*                     1.100 ns     1.200 ns     func, mbist
every other port          40%          40%          every mode
every port                40%          40%          shift
========================= ============ ============ ================

The ingest budget assumes that the front end is adjacent, and the result
budget that the bridge is across the die.

3. Placement and orientation
============================

The lanes sit two above and two below a spine that runs across the middle of
the block. The lane instances are listed below.

========= ============ ===========
Instance  Position     Orientation
========= ============ ===========
u_lane0   upper, west  MX
u_lane1   upper, east  MX
u_lane2   lower, west  R0
u_lane3   lower, east  R0
========= ============ ===========

In the lane's own frame its port edge is north, so the lower lanes placed R0
and the upper lanes mirrored about the x axis (MX) all face the spine with
their port edges. A lane's 236 signal pins all lie on that 126 um edge.
The lane routes to M6, and ``mle_top`` routes to M7 and crosses the lanes on
M7.

4. Pins by side
===============

The top's signal pins are listed below by side. The south side has none.

====== ============================================================= =====
Side   Ports                                                         Pins
====== ============================================================= =====
West   s_axis_* (ingest), core_clk, core_rst_n, test_scan_en,        119
       test_mbist_en, test_scan_in[39:0]
East   m_axis_* (results), test_scan_out[39:0], test_mbist_done,     109
       test_mbist_fail
North  ahb_* (registers), fabric_clk, fabric_rst_n                   88
====== ============================================================= =====

The pin layers and exact positions are those of the top's abstract.

5. Power and bumps
==================

M8 and M9 carry only power, as a mesh over the whole block. The block is fed
from bumps on a 50 um pitch, alternating VDD and VSS in a checkerboard. Each
bump is taken as a 20 um square pad, and the block's IR analysis takes its
sources at the M9 strap points inside each pad's square and nowhere else. The
chip's bumps must therefore land on these squares. About 20 bumps fall on the
block, half of each supply. No signal uses M8 or M9.

The static IR limit is 3% per rail at 1.25 times full-load power, with 0.6%
of the full-load drop inside each lane and 1.8% in the top, from the bumps to
every cell and lane pin. The drop at the bumps themselves and above them is
the chip's.

6. Views handed over
====================

``make handoff`` builds the views of both levels from a clean checkout, the
layouts of both levels included, into ``build/handoff/mle_lane`` and
``build/handoff/mle_top``. Each folder holds the files below and a
``MANIFEST.txt``, which is generated and lists every file with its view, its
corner or mode, its SHA-256, the commit it was built from (``-dirty`` where
the work tree differed from that commit) and the make target that made it.

The files of one level (``LEVEL`` is ``mle_lane`` or ``mle_top``) are listed
below.

======================== ============= ====================================================
File                     View          Corners or modes
======================== ============= ====================================================
LEVEL.gds                GDS           final layout, the top's with the four lanes merged
LEVEL.lef                LEF abstract
LEVEL_ss.lib, _tt, _ff   Liberty       SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), each
                                       written in a session with that corner alone
LEVEL.v                  Netlist       routed, scan stitched; the top's holds the four lanes
                                       as instances of ``mle_lane``
LEVEL_ss.spef, _ff       SPEF          SS and FF extraction of the final layout
LEVEL_MODE_CORNER.sdc    SDC           func, mbist and shift, each at SS, TT and FF
LEVEL_power.rpt          Power report  SS, from the power-report target
LEVEL_ir.rpt             IR report     SS at full load, from the IR-report target
======================== ============= ====================================================

The power and IR reports are copied as ``make reports`` writes them under
``build/reports``, from the power-ratio runs and the sign-off runs, and
``make handoff`` stops when either is missing. The SRAM figures in both are
estimates.

6.1 What each view leaves out
-----------------------------

The SRAMs are the kit's abstract macros. They have no layout, so the GDS
holds them as black boxes, and their timing views exist at the typical corner
only. Every power, IR and timing figure that rests on these models is marked
in the reports as an estimate. The netlists leave out tap and filler cells.

The Liberty views are timing models of the routed level, written from its
flow SDC without port driving cells, so that the top counts its own drivers
once, on the level's extracted wires (release 1.2 on; section 6.4). The model writer leaves out path exceptions with ``-through`` or
``-to``, so a view can be tighter than the level's own sign-off. The top's
view times each lane by the lane's routed views.

The SPEF files carry one RC corner. The kit's extraction rules hold a single
process corner, so the SS and FF files hold the same values. The cut layers
take the platform's via resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7, 6.3 on V8 and V9), as sign-off sets them, and each file is
equal to sign-off's extraction of the same layout apart from the date in its
header, which is left empty.

The SDC of a mode is written by the timer from the block's own mode
constraints on the final layout and its parasitics, one corner a session,
with the clocks propagated, so every value is a plain SDC command in ps and
fF. Each port budget counts from the clock pin of one register of its clock,
the one nearest the mean clock arrival (section 2), and the SDC holds that
register's early or late arrival at the corner inside the delay value, with
``-network_latency_included``. The values therefore differ between corners,
and each mode has one file for each corner. They are written in the same
open timer and from the same parasitics as sign-off's, so that the register
and its arrival are sign-off's own. The budgets hold at the chip only if the
chip's tree reaches the block's clock pins early by the block's insertion
delay, which sign-off gives as the mean clock arrival at the registers. The
table below lists it for the layouts of release 1.2, from the sign-off runs
named in the README, with release 1.0's and 1.1's (1.1 kept 1.0's clock
trees) in brackets.

========== ============ =================== =================== ===================
Level      Clock        SS                  TT                  FF
========== ============ =================== =================== ===================
mle_lane   core_clk     207.8 ps (202.3)    149.8 ps (145.9)    117.7 ps (114.8)
mle_top    core_clk     355.0 ps (292.0)    266.2 ps (216.7)    216.5 ps (174.6)
mle_top    fabric_clk   134.6 ps (144.0)    93.6 ps (100.0)     70.8 ps (75.3)
========== ============ =================== =================== ===================

A timer reproduces sign-off's slack from these views when it reads the kit's
cell libraries and SRAM views of the corner (and the lane's Liberty for the
top), the netlist, the SPEF and the SDC, with recovery, removal and
clock-gating checks enabled. In shift mode it must not read the kit's
sequential libraries as they stand. Their clock-gate cells give the clock arc
a ``when`` condition, and with ``test_scan_en`` held at 1 the timer then
passes only the falling edge through every clock gate, so the registers
behind the gates are timed against the wrong edge. Sign-off times with a copy
of those libraries without that condition, and so do the layout flow and
``make handoff-timing``, from run-time copies that the Makefile writes under
``build/lib`` (the line ``when : "(ENA) + (!ENA * SE)";`` blanked). The
comparison with sign-off is recorded in the release record.

6.3 Changes in release 1.1
--------------------------

Release 1.1 holds every BIST engine's SRAM enable and write enable low while
the engine's reset is held (specification, section 10.2). It is release
1.0's routed layouts with a functional ECO, not a new layout: an OA21 gate at
each BIST engine's SRAM enable and write-enable pin (eight in each lane, six
at the spine), placed in free sites next to the pins, with the changed nets
routed again. No cell of release 1.0 moved or was removed, and ports, pins,
outline and clock tree are unchanged, as sign-off's frozen check confirms.
Each view changes as listed below.

================ ==========================================================
View             Change from release 1.0
================ ==========================================================
GDS              the new gates, their wires and the fill around them; the
                 top also merges the new lane
LEF              unchanged, byte for byte; pins, obstructions and size equal
Liberty          lane area 5,764.1 to 5,764.9 um2; the lane's setup
                 constraint of ``test_scan_en``, whose path now passes the
                 new gates, rises by up to 14 ps at SS (22 at TT, 16 at FF);
                 ``tbl_valid``'s by up to 0.04 ps; every other arc equal
Netlist          the new gates and their output nets, which now drive the
                 SRAM pins; every other cell and connection equal
SPEF             the new and the rerouted nets (25 in the lane, 22 at the
                 top), and the coupling of their neighbours
SDC              the same commands; the port budgets' reference latencies
                 move by at most 0.06 ps in the lane and 0.10 ps at the
                 top, and the lane's SS files list the SRAM derates in
                 another order
Reports          power and IR from the 1.1 layouts and power runs
================ ==========================================================

Release 1.0 is still built from its own commit, d041c04, by ``make base``,
and its GDS files equal those of its hand-off (``make base-check``).

6.4 Changes in release 1.2
--------------------------

Release 1.2 is a new layout of both levels from the release 1.2 RTL, in which
each of the 19 SRAMs takes its clock through a clock gate of its own, open
only on the cycles on which that SRAM is accessed and closed in scan shift
(specification, section 8.3). The outline, ports, pins and pin order of both
levels are release 1.1's, which are release 1.0's, as sign-off's frozen check
confirms against the rebuilt 1.0 layouts. The port budgets are unchanged and
still count from the mean clock arrival at the block's registers (section
2): the chip's tree must reach ``core_clk`` and ``fabric_clk`` early by the
insertion delays of section 6, which the hand-off SDC carries as plain
values. That convention was kept rather than counting the top's minimum
input delays from the clock pin's edge, because the chip balances its tree
to the block's registers, and a budget counted from the clock pin would
leave the block's insertion delay to every chip path. The top's port hold
buffers of release 1.1 came from its ingest beat registers, which sat behind
a clock gate clocked later than the mean; release 1.2's top clocks every
port register within 29 ps of the mean at SS (sign-off's port skew check).

Each view changes as listed below. The Liberty figures are from ``make
views-change`` in the release run's clone at commit 1e7810f, which compares
the views with those that release 1.1's own flow writes from its commit
(``make release-1.1-check``).

================ ==========================================================
View             Change from release 1.1
================ ==========================================================
GDS              a new layout of both levels inside the same outline, the
                 top with the new lanes merged
LEF              unchanged, byte for byte, at both levels
Liberty          written with the layout's wires, which release 1.1's
                 views lacked (below); lane area 5,764.9 to 5,767.6 um2,
                 top 28,351.5 to 28,376.4 um2; each pin's capacitance now
                 includes its net's wire inside the block (at SS: the
                 lane's ``core_clk`` 1.16 to 5.58 fF, the top's
                 ``core_clk`` 1.16 to 3.54 fF and ``fabric_clk`` 1.16 to
                 12.92 fF, at most 14.6 fF on ``ahb_hwdata[3]``); clock
                 tree path at SS (min to max, rise) in the lane 125.7 to
                 175.4 ps to 165.8 to 192.2 ps, at the top 132.4 to 245.9
                 ps to 187.8 to 370.9 ps on ``core_clk`` and 50.3 to 57.1
                 ps to 71.8 to 79.1 ps on ``fabric_clk``; every setup, hold
                 and clock-to-output arc moves, at SS by up to 148 ps on
                 hold (``m_axis_tready``) and 405 ps on clock-to-output
                 (``test_scan_out[32]``) at the top. The setup arcs of
                 ``test_scan_en`` and ``test_mbist_en`` are written from
                 the flow's constraints, which give both pins ten core
                 cycles, so they are up to 1,265 ps shorter at the top and
                 740 ps in the lane; both pins are static in every mode.
                 The views carry no power data: the block's power is in
                 the power report
Netlist          new: 19 SRAM clock gates (``ICGx8DC``) beside the SRAM
                 clock pins, 25 lock-up latches in the top's scan chains,
                 fewer hold buffers (lane 404, top 350; release 1.1 445 and
                 648), and 1.5% of the cells SLVT (release 1.1 4.2%)
SPEF             new, from the new layouts
SDC              the same commands and budgets; the reference latencies
                 follow the new trees (table above)
Reports          power and IR from the 1.2 layouts and power runs: the
                 SRAMs are clocked only when accessed, so their Liberty
                 power falls with the access rate (Power recovery of
                 release 1.2)
================ ==========================================================

The scan chains keep their number, ports and lengths (section 7), and now
run one clock gate's flops at a time at the top, with a lock-up latch
(``DLLx1``) between gates.

The Liberty views of releases 1.0 and 1.1 were written without the layout's
wires: the layout tool's extraction did not reach its timer in the view
step. Their clock-to-output arcs are short by up to about 100 ps at SS in
the lane and more at the top, where the outputs have long routes, and their
pin capacitances leave out the wires inside the block. Release 1.2's views
are written on the same extraction as sign-off's, and the lane's SS view
lies within 9.2 ps of the open timer's own model of the same netlist and
parasitics (``make view-arcs``). A chip that was timed on release 1.1's
``mle_top`` views should be timed again on release 1.2's.

6.5 Changes in releases 1.3 and 1.4
-----------------------------------

Release 1.3 is a new layout of both levels from the release 1.2 RTL with
spare cells (specification, section 12): 22 clusters of twelve spares and a
tie cell in each lane and at the top. The spares are fixed, do-not-touch
cells whose inputs are tied low and whose outputs are open, so they change
no function and draw leakage alone (about 1.7 uW for the block at SS). Both
LEF files are equal to release 1.2's byte for byte. The Liberty views change
with the new trees and repairs, as for any new layout.

Release 1.4 changes the top alone, on release 1.3's routed top, with twelve
of its spares and new wiring. Its result word carries SUSPECT in bit 49 and
its ID reads 0x4D4C4502 (interface specification, sections 3.5 and 4). Each
view of release 1.4 changes as listed below.

================ ==========================================================
View             Change from release 1.3
================ ==========================================================
GDS              metal and via layers only; ``MASK_CHANGES.txt`` in the
                 hand-off lists each layer and whether it changed (M1 to M7
                 and V1 to V6)
LEF              unchanged, byte for byte (the hand-off stops otherwise)
Liberty          new from the ECO's layout: the arcs of ``ahb_hrdata[0]``
                 and ``[1]`` pass the new gates; the lanes are release
                 1.3's
Netlist          twelve spares connected, their tie-net pins moved
SPEF             the changed nets and their neighbours
SDC              the same commands
================ ==========================================================

Both releases were made by the release run at commit 9bbd8d2, which is
also the commit that builds them.

6.6 Changes in release 1.5
--------------------------

Release 1.5 is a new layout of both levels from RTL that holds release 1.4's
two functions and mends four defects of release 1.4 (interface
specification, sections 4.1, 5 and 6). The spare clusters are placed as in
release 1.3. The changes that an integrator sees are listed below.

================ ==========================================================
View             Change from release 1.4
================ ==========================================================
GDS              new layout of both levels at the same outline, ports, pins
                 and spare grid
LEF              unchanged, byte for byte equal to releases 1.2 to 1.4
Liberty          new from the new layouts. ``s_axis_tready`` is gated by
                 ``test_mbist_en`` and by the configuration's RUN bit after
                 its register, so its clock-to-output arc passes one more
                 gate
Netlist, SPEF    new
SDC              the same commands
================ ==========================================================

At the ports, ``s_axis_tready`` and ``m_axis_tvalid`` fall with
``test_mbist_en`` at once, a lane's results come at least 4 cycles apart,
and a table write cut by a fabric reset writes its own entry or none.

7. Test access
==============

The test pins are listed below. ``test_scan_en`` and ``test_mbist_en`` are
static in every mode.

================== ==== ======================================================================
Pin                Dir  Use
================== ==== ======================================================================
test_scan_en       in   scan shift. Opens every clock gate and holds every SRAM enable low.
test_scan_in       in   40 chain inputs (0 to 31 lanes, 32 to 37 top core_clk, 38 and 39 top
                        fabric_clk)
test_scan_out      out  40 chain outputs
test_mbist_en      in   memory BIST. Set before the resets are released.
test_mbist_done    out  every BIST engine has finished
test_mbist_fail    out  some BIST engine has found a fault
================== ==== ======================================================================

Both clocks shift at 100 MHz (10.0 ns). The chains use inverting scan flops,
and each holds at most 1,000 flops of one clock domain, so a chain loads in
at most 10 us. The chains are stitched by placement, so their order and
lengths are read from the routed netlist. Release 1.1's chains hold only scan
flops. Release 1.2's top has a lock-up latch wherever a chain passes from one
clock gate's flops to another's (specification, section 10.1), 25 in all,
which changes no chain's length.

Memory BIST runs March C- on all nineteen SRAMs at once, and
``test_mbist_done`` rises within 2,600 core cycles of the core reset's
release. The per-SRAM results are in the MBIST_FAIL register, one bit per
SRAM, and STATUS bits 3 and 4 repeat the two pins (interface specification,
section 4). A BIST run goes as follows:

1. Set ``test_mbist_en`` high and hold both resets low for at least 40 ns.
2. Release both resets. BIST starts at once.
3. Wait for ``test_mbist_done``, then read ``test_mbist_fail`` or
   MBIST_FAIL. MBIST_FAIL must be read before step 4, because the reset
   clears it.
4. Set ``test_mbist_en`` low and hold both resets low for at least 40 ns.
5. Configure the block as in section 8, loading the tables again, because
   BIST leaves test patterns in them.

During BIST no stream port accepts a transfer and a table write ends with
ERROR.

8. Reset and configuration sequence
===================================

Software brings the block up as follows:

1. Hold ``core_rst_n`` and ``fabric_rst_n`` low for at least 40 ns with both
   clocks running and both test pins low, then release them in either order.
2. Read STATUS until CORE_RESET is 0.
3. With CTRL.RUN clear, which is its reset value, write TABLE_ADDR with 0 and
   then TABLE_DATA_LO and TABLE_DATA_HI for each of the 256 entries.
   TABLE_ADDR advances by itself.
4. Write DEAD_TIME and STEP_LIMIT if their reset values (40 bins and 2048,
   which is 8 bins) do not suit.
5. Set CTRL.RUN. Ingest then takes pixels.

Every TABLE_DATA_HI write must end with OKAY. An ERROR means that the entry
was not written and TABLE_ADDR kept its value, so the entry is written again.
The data phase of TABLE_DATA_HI waits for a round trip through two four-stage
synchronizers, estimated at about eight fabric cycles, so a full table load
takes about 7 us. This is an estimate from the synchronizer depths, not a
measurement.

To load new tables in operation, clear RUN, read STATUS until IDLE is 1, load
the tables and set RUN again. A write to DEAD_TIME or STEP_LIMIT takes effect
from the next pixel and needs no stop.

After a core reset alone the block needs nothing from software. The tables
keep their contents and the block sends the configuration to the core again
before ingest resumes. Pixels in flight and results not yet sent are lost.

After a fabric reset alone the registers are back at their reset values with
RUN clear. The core finishes the pixel in progress and stops. Software writes
DEAD_TIME and STEP_LIMIT again if needed and sets RUN. The tables keep their
contents, because the lanes were not reset.

After memory BIST the tables must always be loaded again (section 7).
