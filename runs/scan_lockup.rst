.. ============================================================================
.. scan_lockup.rst  Top scan chains by clock gate, with lock-up latches
.. ============================================================================

==========================================
Top scan chains by clock gate
==========================================

1. Cause
========

The flow cut each top clock domain's scan flops into chains along one
serpentine over the die, so a chain passed from one clock gate's flops to
another's wherever they lay side by side. The top has 25 clock gates on
core_clk (ingest, coarse histogram, finalize stages, dispatcher lanes, pixel
queue entries, result ring slots and the core register block) and an ungated
tree. A hop between two gates' branches of the tree carries their skew at FF,
and hold repair padded it.

Both runs below build the top from the 1.1 RTL (the netlist synthesized
from the RTL of commit ed1b325) with the routed lane views of release 1.1, through placement,
the clock tree and routing (``make place-top cts-top route-top``, four threads).
"Before" is the flow of commit a8306f5 with the hold classes of commit
4634369, and "after" is the flow of commit 4634369. The flow is
deterministic here: a second run of "after" gave the same routed DEF. In the
"before" run the scan hops under the hold margin of 8 ps were classed by the
clock gates of their two flops, read from the clock-tree DEF by a script run
once and not kept::

   5_cts ff: 233 ends under 8.0 ps of hold slack as scan, worst -19.60 ps
   cross-gate 231, same gate 1, from a scan input port 1

2. Change
=========

``flow/scan_stitch.tcl`` groups each domain's scan flops by the clock gate
nearest their clock pin, with the ungated flops as one more group. Each group
is ordered along a serpentine over its own box, starting at the corner nearest
the end of the previous group, and the next group is the one with a flop
nearest that end. The domain's order is then cut into chains of equal length
on the same ports as before, and a chain still never ends on a
synchronizer's first stage.

Where a chain passes from one group to the next, a lock-up latch
(``DLLx1_ASAP7_75t_R``, transparent while its clock is low, named
``scan_lockup_CHAIN_N``) goes between the last flop of one group and the first
of the next, and is placed beside the last flop. The latch takes that
launching flop's own clock net. It closes on the edge at which the launching
flop changes, with no skew between the two, and opens half a period later,
so the capturing flop behind the other gate sees the bit half a period after
it was launched and the skew between the gates meets half a period of hold
margin. A latch adds no shift stage. The setting ``SCAN_LOCKUP_LATCH`` turns
this on for the top, and the lane keeps its order (its flops fall into the
same bands as before).

The hold classes count a latch's D input as a scan hop. They also took every
start with ``rst`` inside a name as a reset, which classed the burst-bank
write registers (``u_ingest.burst_write_*``) as resets, and now take only a
name part that begins with it. Those ends are SRAM inputs.

3. Results
==========

The chains are listed below by clock, before and after.

============================= ======================= =======================
Figure                        Before                  After
============================= ======================= =======================
core_clk chains 32 to 37      6 x 613 flops           6 x 613 flops
fabric_clk chains 38 and 39   102 and 101 flops       102 and 101 flops
Groups on core_clk            one                     26 (25 gates, ungated)
Lock-up latches               none                    25 (4, 7, 1, 0, 7, 6 on
                                                      chains 32 to 37)
Latch to its launching flop   --                      at most 2.0 um
============================= ======================= =======================

The table below gives the hold buffers that each repair added, by the class
of the ends in their fanout (FLW-0111), and the buffers that setup repair
added for hold at the same stage (RSZ-0032). The last column is release
1.1's layout as recorded in the hold repair record (section 2.4), built from
release 1.0's netlist, where the rows by setup repair are the rest of that
record's stage totals.

================================ ========== ========== ==================
Hold buffers                     Before     After      Release 1.1
================================ ========== ========== ==================
Clock tree, scan hops            234        3          270
Clock tree, ports                203        204        212
Clock tree, SRAM inputs          64         16         91
Clock tree, other or none        7          0          3
Clock tree, by setup repair      6          0          9
Global route, scan hops          99         1          54
Global route, ports and other    7          6          2
Global route, by setup repair    13         0          7
Total                            633        230        648
================================ ========== ========== ==================

Scan-hop hold buffers fell from 333 to 4. The scan-hop ends under the 8 ps
margin before the clock-tree repair went from 233 to 2 at FF, and at SS
from one to one::

   5_cts ff: 2 ends under 8.0 ps of hold slack as scan, worst -23.31 ps
   ff  scan  -23.31  u_ingest.beat_data_q[51]$_DFF_P_/SI  test_scan_in[32]
   ff  scan    7.70  u_reg_core.u_tbl_req_sync.chain_q[1]$_DFF_P_/SI  u_reg_core.cfg_seen_q$_SDFF_PP0_/QN

The first is the hop from chain 32's scan input to its first flop, which
lies at the west edge behind ``u_ingest.u_beat_gate``. The input's minimum
delay is 0 against the spine registers' mean clock arrival, and the ingest
registers there are clocked later than that mean, which is the cause of the
68 ``s_axis`` port ends too. The "before" run had the same case at chain 36
(-19.60 ps). The second hop runs between two ungated flops 1.5 um apart and
meets hold with 7.7 ps, just under the margin. At global route the one
scan-hop end under the margin is the first of them again (+2.75 ps). The
SRAM input ends (burst bank 1's address and data from the ingest write
registers) changed with the placement repair that follows the stitch, and
were not looked into.

The routed layouts were timed by sign-off's slack and clocks checks alone
(``signoff run signoff/mle_top.toml --only slack,clocks -D stage=6_route``),
on sign-off's own extraction, in every mode at SS, TT and FF. Both pass. The
figures are given below.

================================ ========== ==========
Figure                           Before     After
================================ ========== ==========
Setup slack, worst (ps)          +60.7      +61.0
Hold slack, worst (ps)           +5.5       +9.4
Clock sink spread at SS (ps)     21.6       40.1
Register clock spread at SS (ps) 21.6       23.3
Cell area (um2, sign-off)        3,212.3    3,203.5
Global-route wire length (um)    216,845    213,775
Global-route overflow            none       none
Detailed-route violations        0          0
================================ ========== ==========

The clock figure counts every sink. The latches are the latest of them, up
to 313.0 ps against 296.2 ps for the latest register at SS, because the tree
builder took them as sinks of their gates' branches as it found them. This
costs hold margin only at their D inputs, which the flow's timing of the
routed layout (its extraction and each mode's plain constraints) puts at
+18.8 ps at FF at worst. The hop from a latch to its capturing flop has at
least +486.8 ps of hold at FF and +254.6 ps of setup at SS in func, where it
gets half of the 1.0 ns period.

4. Checks
=========

The scan shift check (``make scan-shift-top``) now passes through a
``DLL`` latch without counting a stage, and requires each latch to sit behind
the same clock gate as the flop that launches into it. It passes on the
placed netlist (40 chains, 677 edges, every output at its length, 19 SRAM
enables low) and on the routed one, where the gates are reached through the
clock tree. Its damaged-input test (``make scan-shift-top-test``) has two new
cases, and all six give the expected verdict::

   ok    lockup_cut (exit 2)     first latch's data input tied low
   ok    lockup_clock (exit 2)   first latch clocked behind the capturing flop's gate

The shift simulation runs without cell delays, so it cannot tell a latch
that opens on the wrong phase; the tracer accepts only low-transparent
latches for that reason. The lane's check and test pass unchanged.

Sign-off's structure check lists every latch, so the top's configuration
allows the latches by name (``scan_lockup_*``). On the placed top,
``--only structure -D stage=4_place`` passed with 25 latches listed, and
failed without the entry. The early run
(``--early build/mle_top/4_place.def``) passes lock, placement, sdc,
constrained and exceptions.

On the routed top with its latches (``-D stage=6_route``),
sign-off's structure, equiv, rtl, crossings, placement, macros, grid,
routing and electrical checks pass, equiv and rtl with ``test_scan_en`` held
at 0 as the configuration states; antenna has nothing to judge in this kit.

Not run: the ECO stage (``7_eco``), and on the new layout sign-off's bench on
the netlist (gatesim), power, IR, DRC, LVS and the whole run with its
verdict. Release 1.1's layouts are built from release 1.0's commit and keep
its chains.
