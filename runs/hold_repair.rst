.. ============================================================================
.. hold_repair.rst  Hold repair by class, ECO timing and top congestion
.. ============================================================================

==========================================================
Closure at the frozen outline
==========================================================

The RTL and the outlines are unchanged. This record covers three changes to
the layout flow and the flow's constraints, made at commits 684ab42 (layout)
and b82464f (the router's repair options), and the runs that led to them.
Every figure names its run. "Reference run" is the flow of commit 684ab42
with the repair settings of commit a47f571 (hold margin 15 ps at the clock
tree and global route, -0.1 ps in the ECO, hold repair padding ends that
meet the margin, no hold exception on the test-mode pins); it was run once
to class the ends before the change. "After" is ``make signoff`` at commit
09525ea (runs/signoff_runs.rst).

1. ECO stage timing
===================

1.1 What the reports showed
---------------------------

At commit a47f571 the top's ECO reported, before repair, hold at -18.2 ps at
FF and setup at +109.3 ps at SS, where sign-off measured +9.6 ps and +63.1 ps
on the same layout (the ECO changed nothing at the top, so the routed and the
final layout are the same file). The lane's ECO read -9.3 ps of hold at FF
against sign-off's +9.5 ps.

::

   7_eco_before ss: setup 109.3 ps, TNS 0.0 ps, hold -4.4 ps
   7_eco_before ff: setup 324.4 ps, TNS 0.0 ps, hold -18.2 ps
   [INFO RSZ-0033] No hold violations found.

Probes on that layout found four causes, each measured alone:

1. No wire parasitics were timed. In the ECO's two-corner session the
   router's ``extract_parasitics`` annotated neither scene: the net from the
   first clock buffer showed 0.87 fF (its pin loads) against 15.3 fF in
   sign-off's SPEF. The top's mean clock arrival came out at 189 ps at SS
   against sign-off's 300.6 ps. Written as SPEF and read back for each
   corner, the same extraction gave 298.0 ps.
2. The router's extraction is not sign-off's. With the same rules file and
   cut resistances it gave the top 29.9 pF of wire capacitance against
   27.2 pF, and the cut resistances that sign-off sets had no effect on it.
   OpenROAD reading the routed DEF, as sign-off does, gives a SPEF equal to
   sign-off's (tools/, section 2).
3. The port budgets' reference register differs. The router's copy of the
   budget helper picks other registers than the one in the open timer that
   sign-off runs, and the router's timer takes the reference register's
   early arrival, with reconvergence credit, for an output's setup, where
   sign-off's takes the late one. The top's FF setup at ``m_axis_tdata[4]``
   read 279.2 ps in the router against 294.46 ps in sign-off, on sign-off's
   SPEF.
4. The ECO timed the flow's SDC, in which both test-mode pins are free, and
   the kit's sequential libraries. Sign-off times each mode with its own SDC
   and with the clock gates' arc condition removed; with the kit's condition
   the shift-mode hold read 43.12 ps at SS against sign-off's 36.05 ps.

1.2 The change
--------------

Two new stages run in the open timer, as sign-off does. ``flow/extract.tcl``
extracts the routed DEF with the platform's cut resistances into
``6_route.spef`` (and ``7_eco.spef`` for the hand-off), and
``flow/resolve_sdc.tcl`` reads each mode's SDC on that layout and SPEF, one
corner a session, and writes it back as plain commands, with each port
budget holding the reference register's early or late arrival at that corner
and ``-network_latency_included``. The ECO then defines one scene for each
mode at SS and FF in the router, each with its resolved SDC and the SPEF,
and repairs on all six. Every layout stage and timing session reads run-time
copies of the sequential libraries without the clock gates' arc condition
(``build/lib``).

1.3 Result
----------

The table below compares the ECO's worst slack before repair with sign-off's
on the same layout, in ps (after: ECO log ``7_eco_before``, one decimal, and
sign-off's figures of the make signoff run). Neither level's ECO changed a
cell, so the routed and the final layout are the same at both levels.

========= ====== ======== =============== =============== ========== ==========
Level     Mode   Corner   ECO setup       Sign-off setup  ECO hold   Sign-off
                                                                     hold
========= ====== ======== =============== =============== ========== ==========
mle_lane  func   SS       43.0            55.67           25.0       24.94
mle_lane  func   FF       259.7           259.71          5.7        5.66
mle_lane  mbist  SS       43.0            55.67           25.0       24.94
mle_lane  mbist  FF       259.7           259.71          5.7        5.66
mle_lane  shift  SS       5727.6          5727.43         25.0       24.94
mle_lane  shift  FF       5859.7          5859.70         5.7        5.66
mle_top   func   SS       42.6            55.29           31.3       31.25
mle_top   func   FF       286.0           285.98          5.8        5.76
mle_top   mbist  SS       42.6            55.29           31.3       31.25
mle_top   mbist  FF       292.4           292.59          5.8        5.76
mle_top   shift  SS       500.2           505.79          31.3       31.25
mle_top   shift  FF       748.8           749.06          5.8        5.76
========= ====== ======== =============== =============== ========== ==========

Hold agrees within 0.1 ps in every mode and corner, and so does setup at FF.
Setup at SS does not agree within 2 ps: the ECO reads 12.7 ps less at both
levels in func and mbist, and 5.6 ps less in the top's shift mode. The
difference lies in the router's timer alone. On the lane's worst ECO path
(``u_acc_bd.sum[12]`` to ``sum[47]``), timed on the same SPEF and resolved
SDC, every cell's delay equals the open timer's except the carry arcs of the
full adders (``FAx1``, CI to CON), which the router gives about 8 ps more
each (41.4 against 33.1 ps at ``_378_``); the top's worst ECO path holds six
full adders too. The router is the more pessimistic of the two, so the ECO
can only repair setup that sign-off does not need, never leave a miss that
it would see. This difference could not be removed in the project's files
and stays open.

2. Hold repair by class
=======================

2.1 Classes before the change
-----------------------------

The layout stages now list every end under the hold margin before each hold
repair (``STAGE_hold_ends.tsv``, messages FLW-0110) and class the hold
buffers that the repair adds by the ends in their fanout (FLW-0111). The
classes are scan shift hops (an ``SI`` pin, a lane's ``test_scan_in`` or a
chain port), resets (from a reset port or synchronizer), spine-to-lane and
lane-to-spine, SRAM inputs, static test pins (from ``test_scan_en`` or
``test_mbist_en``), other ports, and the rest. The table below gives the
reference run's ends at the clock-tree repair, by class, with the count and
the worst slack in ps.

========= =================== ============== ==============
Level     Class               SS             FF
========= =================== ============== ==============
mle_lane  ports               142, -53.00    143, -35.55
mle_lane  scan hops           5, -28.38      247, -18.76
mle_lane  SRAM inputs         --             39, +3.73
mle_lane  static test pins    1, +10.07      6, -2.86
mle_lane  resets              1, -17.36      1, -21.62
mle_top   ports               68, -38.20     69, -32.63
mle_top   scan hops           2, -11.94      1,106, -18.17
mle_top   SRAM inputs         --             58, +3.45
mle_top   static test pins    1, +0.40       38, -29.46
mle_top   resets              --             37, -13.61
mle_top   other               --             2, +14.26
========= =================== ============== ==============

No end was spine-to-lane or lane-to-spine at the clock tree. At global route
the top had 175 scan hops, 67 port ends, 17 others, 9 static test pin ends,
5 resets and 2 lane-to-spine ends under the margin, all at FF and all
between +0.08 and +14.07 ps, and its repair there added 1,083 buffers.

2.2 Causes
----------

- Scan hops. Of the top's 1,106 hops under 15 ps at FF only 16 missed hold;
  1,090 met it with up to 15 ps. The lane's were alike. They were buffers
  for the margin, and the router's hold repair by default also pads ends
  that meet the margin narrowly (its own option ``-hold_missed_only`` turns
  that off). Of the top's 60 hops that missed after the change, 54 run
  between registers of different units, behind different clock gates.
- Static test pins. Every SRAM input that missed at the top (worst -29.5 ps)
  was driven from ``test_mbist_en``, and the lane's misses in this class from
  ``test_scan_en``. The flow SDC leaves both pins free so that repair sees
  the shift and BIST paths, but every sign-off mode holds each of them by
  case analysis, so those hold paths exist in no mode.
- Ports. The lane's input registers (``disp_data_q``, ``tbl_data_q``) are
  clocked up to 48 ps after the lane's mean arrival at SS, and the budgets
  give a minimum input delay of 0 against that mean. At the top, every lane
  input's earliest data arrives 124.5 ps or more after the lane's clock pin
  at FF (func and shift, all four lanes), 9.4 ps after the lane's mean
  register arrival of 115.1 ps. The minimum input delay of 0 is therefore
  the spine's real figure within 10 ps, and was kept; the cause is the
  lane's late input registers. The top's ``s_axis`` inputs are the same
  case against an external driver.
- SRAM inputs. Without the static test pins, the real SRAM input ends met
  hold at both levels at the clock tree (+3.45 ps worst at the top), and
  were padded for the margin.
- The margin. 15 ps at the clock tree and global route covered the gap
  between the flow's estimate and sign-off, which the ECO could not close
  while it timed neither sign-off's wires nor its constraints (section 1).

2.3 Fixes
---------

- Hold repair pads only ends that miss the margin (``-hold_missed_only``,
  kept with the router's other options in tools/).
- The flow SDC of both levels has ``set_false_path -hold`` from
  ``test_scan_en`` and ``test_mbist_en``, only while both are free. Every
  sign-off mode holds both pins constant by case analysis, so no signed-off
  hold check is removed; the exception only keeps repair from buffering
  paths that no mode has.
- With the ECO timing as sign-off does, the margins are 10 ps (lane) and 8 ps
  (top) at the clock tree and global route, and 5 ps (lane) and 3 ps (top)
  in the ECO. The lane keeps 5 ps for its hold paths timed flat at the top.

2.4 After
---------

The hold buffers added by the clock tree, global route and ECO repairs are
counted below from the stage logs (RSZ-0032, the few that setup repair adds
included). Cell area is the router's design area of the final stage, SRAMs included;
leakage is the leakage check's figure on the final databases at SS.

================================ =============== =============== =============== ===============
Figure                           Lane a47f571    Lane after      Top a47f571     Top after
================================ =============== =============== =============== ===============
Hold buffers, clock tree         791             427             1,549           585
Hold buffers, global route       111             18              617             63
Hold buffers, ECO                1               0               0               0
Hold buffers, total              903             445             2,166           648
Cell area (um2)                  5,894           5,856   43,632          43,525
Leakage at SS (mW, one copy)     0.122           0.116   0.197           0.129
================================ =============== =============== =============== ===============

The whole block's leakage at SS fell from 0.685 to 0.595 mW (2.2% to 2.0% of
full load). Standard-cell power fell from 30.71 to 30.13 mW at full load and
from 1.969 to 1.823 mW idle, an idle ratio of 6.41% before and 6.05% after.
The power figures after the change also take the flow's new extraction in
place of the router's own, which gives about 10% less wire capacitance, so
their fall is not the buffers' alone; leakage depends on the cells alone.
The routed lane's cell area with taps over its free core area is 55.4%
against 55.9% before, in the outline fixed at RTL freeze.

The buffers that the clock-tree repair added after the change feed these
classes (FLW-0111): lane 351 ports, 43 scan hops, 30 SRAM inputs, 2 resets,
1 other; top 270 scan hops, 212 ports, 91 SRAM inputs, 1 reset, 2 others.
The top's global-route repair added 54 for scan hops and 2 others.

The hold slack that remains, by class, on the final layouts in every mode
at SS and FF (``make hold-report``, ends within 20 ps) is listed below.

========= =============== ========== ===================
Level     Class           Ends       Worst hold (ps)
========= =============== ========== ===================
mle_lane  ports           140        +5.65
mle_lane  scan hops       901        +6.85
mle_lane  resets          1          +7.99
mle_lane  SRAM inputs     57         +8.32
mle_lane  other           2          +18.60
mle_top   scan hops       1,654      +5.83
mle_top   SRAM inputs     21         +7.83
mle_top   resets          19         +12.00
mle_top   ports           59         +16.05
mle_top   lane-to-spine   1          +19.95
mle_top   other           1          +19.94
========= =============== ========== ===================

Every one is at FF, the same in func, mbist and shift apart from the SRAM
inputs (as few as 1 in mbist at the top). No end within 20 ps lies at SS.

Open: the lane's input registers clocked late against the lane's mean
arrival, which costs 351 buffers in each lane, and scan chains stitched
across clock gates at the top. Both need a change of the tree or of the
stitching order, which this work did not make.

3. Global-route overflow at the top
===================================

At commit a47f571 the top's global route ended its first pass with 1 track of
overflow, and the incremental route after the global-route repair left 4
tracks on 4 gcell edges, which detailed routing then cleared:

::

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 45.
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks;
                   all have free tracks.

The router's congestion report placed the four edges at x = 33.1 um,
y = 123.1 to 125.4 um, on the pin edge of ``u_burst_bank0``, and at x = 50.2
to 51.3 um, y = 126.0 um, beside ``u_burst_bank1``, at the north end of the
channel between the two banks' pin edges. The nets through them, read back
from that run's routed database, were hold buffers that the global-route
repair added on scan hops (``net7069`` to ``net7071`` each drive one ``SI``
pin), slew and timing repair buffers, and the banks' data and control inputs.
That repair added 617 buffers at commit a47f571 and 1,120 in the reference
run.

With the changes of section 2 that repair adds 63 buffers, and the global
route of the top ends with no overflow: its extra iterations cleared the
first pass's overflow (4,336 tracks, then 34, then 4, then none), and the
incremental route after repair reported none. The lane's global route also
ends with none. The congestion map of the top (``runs/mle_top_congestion.png``,
``make runs/mle_top_congestion.png``) draws the demand on each gcell edge
from the router's global route of the clock-tree database, as a share of the
tracks that it may use on that edge's layer, with the SRAMs and lanes
outlined in white; blockages are not counted off the tracks, so it is a
picture of where the wires run, and the router's own report stays the
measure of overflow. Its busiest edges lie on the spine's north and south
edges at the lanes' pin fields and at the burst banks' pin edges.

.. image:: mle_top_congestion.png
