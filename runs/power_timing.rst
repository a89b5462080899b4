.. ============================================================================
.. power_timing.rst  Power ratios, SLVT share, leakage and flat timing
.. ============================================================================

==========================================
Power ratios, leakage and flat timing
==========================================

1. Runs
=======

The three checks were run in a fresh clone of the repository at commit
2230242, with an empty build folder, so that synthesis and the flow through
placement of both levels were built by the existing make targets. The
commands below were given in that order, pinned to four cores.

.. code-block:: sh

   make power-ratios vt-leakage flat-timing
   make power-ratios-test vt-leakage-test flat-timing-test

The first command took about 3 minutes from the empty build folder, of which
``power-ratios`` took 1 minute 37 seconds with synthesis and placement, and
both commands together 4 minutes 20 seconds. A
second run took the routed lane (``build/mle_lane/7_eco``, copied from the
working build at 00:35) with the placed top, at commit 881cd27, by the
variables below, in 1 minute 31 seconds.

.. code-block:: sh

   make power-ratios vt-leakage flat-timing PT_STAGE_mle_lane=7_eco \
     PT_NETLIST_mle_lane=COPY/7_eco.v PT_DB_mle_lane=COPY/7_eco.odb

The top has not been routed and has no clock tree, so every figure below is
an estimate from placement. Clocks are ideal in both runs.

2. Method
=========

2.1 Activity
------------

The testbench runs on the netlists, the top's netlist with the lane's own
netlist in its four lane instances, from an unknown start with cell timing
off. Each of the runs workload, idle and quarter first runs in full and must
pass. It prints its power window (``power_start_ns``, ``power_end_ns``). A
second run of the same test records the activity of every net from the
window's start and is cut at its end, and the check refuses a file whose
length differs from the window. A zero-delay run of a netlist takes about
3 seconds, so the netlists were simulated rather than the RTL. Names of the
RTL would cover only the registers, and the activity of the combinational
nets would then be propagated by the timer instead of simulated.

The simulator's SAIF file lists the nets of each module and treats the kit's
cells as leaves, while the power report reads activity only at cell pins.
``scripts/pin_activity.py`` therefore gives each cell pin the activity of
its net, and 99.5% of the 476,069 pins of the flat top carry activity. The
rest are the SRAMs' data and address buses, whose power is not counted.
No name in either netlist holds a '/'.

2.2 Parasitics and power
------------------------

Each level's parasitics are written as SPEF from its own database, estimated
from placement with the platform's layer values for a placed level and
extracted for a routed one. The flat session reads the top's SPEF and the
lane's SPEF once for each lane instance (``read_spef -path``). Power is
reported at SS (0.63 V, 100 C) with the functional constraints. The
standard-cell power is the sum of the sequential, combinational and clock
groups of the report, and the SRAMs are left out. The clock network's share
is the clock group, which holds the clock gates and clock buffers with the
switching of the nets they drive.

2.3 Flat timing
---------------

One session is made for each mode (func, mbist, shift) and corner, with the
top's mode SDC, setup and hold at SS and hold at FF. Each session reports the
worst paths of every group and the worst path through a lane pin. Clocks are
propagated, and the port budgets counted from the mean arrival, only when
neither level is placed.

3. Results
==========

3.1 Power
---------

The table below gives the standard-cell power of the three runs. The
workload window holds results 8 to 24 of the sustained workload (11,987 to
18,487 ns), the idle window 3,000 cycles running without photons (527 to
3,527 ns) and the quarter window five pixels at one every 1,816 cycles (7,240
to 16,320 ns).

=========================== ============ ============ ============ ============
Figure (SS)                 Placed       Of full load Routed lane  Of full load
=========================== ============ ============ ============ ============
Full load                   28.248 mW    100%         30.186 mW    100%
Idle                        1.128 mW     4.0%         1.452 mW     4.8%
One lane at a quarter       8.126 mW     28.8%        8.886 mW     29.4%
Clock network, full load    3.958 mW     14.0%        5.973 mW     19.8%
Leakage, full load states   0.866 mW     3.1%         0.913 mW     3.0%
SRAMs, full load (apart)    49.617 mW                 49.617 mW
=========================== ============ ============ ============ ============

Both ratios pass their limits (15% and 40%) in both runs. The specification's
first estimates were 30 mW at full load, 8% idle and 31% for one lane at a
quarter of the input.

3.2 Threshold mix and leakage
-----------------------------

The SLVT share and the leakage of each level's database are given below. Taps
are not counted as cells. The leakage is taken with the timer's default state
probabilities, and the block's leakage counts the lane four times.

=========================== ================== ================== ==============
Level                       Cells (R, L, SL)   SLVT share         Leakage at SS
=========================== ================== ================== ==============
mle_lane, placed            19,077, 3,315,     5.0%               0.120 mW
                            1,171
mle_lane, routed            20,500, 2,899,     4.8%               0.123 mW
                            1,185
mle_top, placed             17,460, 1,474, 953 4.8%               0.136 mW
Block, placed               114,139 cells      4.9%               0.617 mW, 2.2%
Block, routed lane          118,223 cells      4.8%               0.627 mW, 2.1%
=========================== ================== ================== ==============

The share is far under the 35% limit and the leakage under the 6% of full
load that the specification derives. Under the workload's own states the
timer gives about 40% more leakage (table of section 3.1), still about 3%.

3.3 Flat timing
---------------

The worst slacks of both runs are listed below, in ps.

========= ======== ======== ======== ===========================================
Mode      SS setup SS hold  FF hold  Worst path (placed run)
========= ======== ======== ======== ===========================================
func      +44.10   +17.24   +1.39    setup u_ingest.hist_inc_bin[9] to
                                     u_coarse_hist.live_q[339], hold at FF
                                     s_axis_tkeep[0] to u_ingest
mbist     +44.10   +17.24   +1.39    as func
shift     +437.26  +17.24   +1.39    as func for hold
========= ======== ======== ======== ===========================================

With the routed lane, setup at SS is +39.57 ps in func and mbist, on the
lane's accumulator (u_lane1/u_acc_bc.sum[17] to sum[47]), and the hold
figures are unchanged. The worst paths through a lane pin are listed below,
in ps. No session has a negative slack.

=============== ======== ======== ======== ======================================
Run             SS setup SS hold  FF hold  Path
=============== ======== ======== ======== ======================================
Placed          +62.29   +91.58   +42.35   setup u_lane2 to test_scan_out[17],
                                           hold test_scan_in into u_lane0
Routed lane     +140.24  +124.97  +55.36   setup test_scan_in into u_lane3,
                                           hold u_lane1 result data to the
                                           result ring
=============== ======== ======== ======== ======================================

4. Failing inputs
=================

Each check was run by its test target on damaged copies under
``build/power_timing/test``. Every copy failed on the item it damages, as
listed below.

================= ========================================== ==============================
Target            Damaged copy                               Result
================= ========================================== ==============================
power-ratios-test lane netlist with every clock gate's       idle 65.6%, quarter 74.2%,
                  enable tied high                           both MISS
vt-leakage-test   lane database with every second RVT cell   lane SLVT 45.4%, block 38.4%,
                  swapped to SLVT                            leakage 11.0%, all MISS
flat-timing-test  lane SPEF read with ten times the          func and mbist setup
                  capacitance unit                           -2,090.9 ps, MISS
flat-timing-test  top SDC with 150 ps of hold uncertainty    hold -122.8 ps at SS and
                                                             -138.6 ps at FF, MISS
================= ========================================== ==============================

5. Final netlists
=================

The three checks were run again on the final databases of both levels
(``build/mle_lane/7_eco`` and ``build/mle_top/7_eco``, the routed layouts
with their ECO stage, as built from commit e76c301), at commit 707982b, with
the commands below. Each level's SPEF is extracted from its routed database,
the top's clock tree is propagated, and the lanes' parasitics are read once
for each lane instance. ``power-ratios`` and ``vt-leakage`` took about one
minute together at three jobs, ``flat-timing`` about three minutes.

.. code-block:: sh

   make -j3 power-ratios vt-leakage
   make -j3 flat-timing

============================== ============ ============
Figure (SS, final netlists)    Power        Of full load
============================== ============ ============
Full load                      30.705 mW    100%
Idle                           1.969 mW     6.4%
One lane at a quarter          9.418 mW     30.7%
Clock network, full load       6.885 mW     22.4%
Leakage, full load states      0.967 mW     3.1%
SRAMs, full load (apart)       49.617 mW
============================== ============ ============

Both ratios pass (limits 15% and 40%). Idle rose from 4.8% to 6.4% with the
top's clock tree, whose own power (0.755 mW idle, 38% of the idle figure) the
placed runs could not see. Activity reached 99.5% of 492,993 pins.

============== ======================= =========== ======================
Level          Cells (R, L, SL)        SLVT share  Leakage at SS
============== ======================= =========== ======================
mle_lane       20,298, 3,268, 1,070    4.3%        0.122 mW
mle_top        19,853, 2,529, 1,675    7.0%        0.197 mW
Block          122,601 cells           4.9%        0.685 mW, 2.2%
============== ======================= =========== ======================

The leakage in the second table takes the timer's default state
probabilities; under the workload's states the flat power run gives 0.967 mW
(3.1% of full load). Both are under the 6% that the specification derives.

========= ======== ======== ======== ===========================================
Mode      SS setup SS hold  FF hold  Worst path
========= ======== ======== ======== ===========================================
func      +25.93   +36.04   +9.98    setup u_lane2 table-B BIST element to
                                     test_scan_out[20]; hold at FF inside
                                     each lane, u_intake.window_sum_buf1[18]
                                     to u_setup.count_shifted[14]
mbist     +25.93   +36.04   +9.98    as func
shift     +526.38  +36.04   +9.98    as func for hold
========= ======== ======== ======== ===========================================

No session has a negative slack. The FF hold slack inside the lanes is
+9.98 ps flat against +9.5 ps in the lane's own sign-off run, so the top's
tree does not eat into the lanes' hold margin. The timer found 161 drivers
without parasitics in each session (tie cells and unloaded outputs), which
it times with no wire.

The damaged-input tests were run on the same final databases, at commit
49a6a27 with two threads a session, by
``make power-ratios-test vt-leakage-test flat-timing-test PT_THREADS=2``
(4 minutes 28 seconds). Each damaged copy failed on its item.

================= ========================================== ==============================
Target            Damaged copy (final databases)             Result
================= ========================================== ==============================
power-ratios-test lane netlist with every clock gate's       idle 68.8%, quarter 76.6%,
                  enable tied high                           both MISS
vt-leakage-test   lane database with every second RVT cell   lane SLVT 45.5%, block 38.0%,
                  swapped to SLVT                            leakage 10.6%, all MISS
flat-timing-test  lane SPEF read with ten times the          setup -1,527.00 ps in func and
                  capacitance unit                           mbist, hold -210.06 ps, MISS
flat-timing-test  top SDC with 150 ps of hold uncertainty    hold -103.96 ps at SS and
                                                             -130.02 ps at FF, MISS
================= ========================================== ==============================

6. Hand-off reports
===================

The power and IR reports of both levels were written by ``make reports`` in
a clone at commit 3665946, on the final databases built there by ``make
final-lane final-top`` (layouts byte for byte those of the sign-off record).
The commands below were given in that order. Both sign-off runs ended in
SIGNOFF FAIL on the lock check alone (and the top's levels check, which
follows the lane's verdict), because the locked limits files now hold an
outline goal that the repository's copies lack. Their IR checks passed, and
the IR figures below are taken from them.

.. code-block:: sh

   make final-lane final-top
   signoff run signoff/mle_lane.toml -j 4
   signoff run signoff/mle_top.toml -j 4
   make power-ratios
   make reports
   make reports-test

6.1 Method
----------

Power is that of the power-ratio runs of section 5. The power session now
also splits every group by partition, putting each leaf cell in the group
that the power report gives it and in its lane instance or the top. In every
run the partitions add up to the design's groups, and the report checks
this. The lane report takes instance ``u_lane0`` in context, which is the
busy lane of the quarter run. The lane alone was not run.

The static drop is that of each level's sign-off run, read from its pin
voltages and checked against its own worst drop. The figures at 1.25 times
full load are scaled from the workload's power, because the static grid is
linear. The grid was not analysed again with scaled powers. Both runs count
each SRAM at its Liberty power plus 2.0 mW per 256x64 and 1.2 mW per 128x64,
and every lane instance of the top at the lane run's 18.701 mW. All SRAM
figures are estimates, and the reports mark them.

6.2 Power
---------

The standard-cell power of each partition, in mW at SS, is listed below.
SRAM power (typical-only Liberty, an estimate) is given apart.

=========== ========= ========= ========= ================
Partition   Workload  Idle      Quarter   SRAMs, workload
=========== ========= ========= ========= ================
u_lane0     6.644     0.214     7.332     9.359 (est.)
u_lane1     6.511     0.214     0.214     9.929 (est.)
u_lane2     7.520     0.214     0.214     10.573 (est.)
u_lane3     8.157     0.214     0.214     11.292 (est.)
top         1.874     1.114     1.445     8.463 (est.)
mle_top     30.705    1.969     9.418     49.617 (est.)
=========== ========= ========= ========= ================

The split of the block's standard-cell power by group is given below, in
mW. Clock, sequential and combinational are dynamic power, and leakage is
that of all three.

=============== ========= ========= =========
Group           Workload  Idle      Quarter
=============== ========= ========= =========
Clock network   6.848     0.696     2.363
Sequential      17.669    0.323     4.872
Combinational   5.221     0.008     1.249
Leakage         0.967     0.943     0.934
=============== ========= ========= =========

The ratios are 6.4% idle and 30.7% quarter, against 15% and 40%, equal to the
power-ratio summary. The top's three SRAMs draw 2.82 mW each in every run,
idle included, while an idle lane's SRAMs draw only their leakage
(0.129 mW). Their power lies outside the ratios.

6.3 Static IR drop
------------------

The worst drop of each rail at the workload's power is listed below. The
lane run took 18.701 mW and the top run 91.148 mW, of which 89.283 mW in
macros and lane instances.

======== ====== ======== ======== ========================== =======
Level    Rail   Drop     Drop     Place (um)                 Share
======== ====== ======== ======== ========================== =======
mle_lane VDD    1.414 mV 0.224%   u_photon_buf1 SRAM,        0.6%
                                  (117.332, 64.224)
mle_lane VSS    1.408 mV 0.223%   same SRAM, (117.332,       0.6%
                                  63.840)
mle_top  VDD    7.745 mV 1.229%   u_lane3 supply pin,        1.8%
                                  (197.424, 37.077)
mle_top  VSS    8.472 mV 1.345%   u_lane0 supply pin,        1.8%
                                  (63.504, 166.887)
======== ====== ======== ======== ========================== =======

The drops of both levels add. Their sums are listed below against the limit
of 3% per rail at 1.25 times full load.

====== ====== ====== ====== ============ =====
Rail   Lane   Top    Sum    Sum x 1.25   Limit
====== ====== ====== ====== ============ =====
VDD    0.224% 1.229% 1.454% 1.817%       3%
VSS    0.223% 1.345% 1.568% 1.960%       3%
====== ====== ====== ====== ============ =====

The worst drop at a cell of the top's own is 0.771% (VDD) and 0.711% (VSS),
both at the burst buffer's second SRAM. The 20 bumps stand on a 5 by 4 grid
from (30.464, 26.790) um, with VDD where column and row add up to an even
number. The top report lists each bump with its feed points.

6.4 Failing inputs
------------------

``make reports-test`` gave all four reports from intact copies of the inputs
and failed each damaged copy on its item, as listed below.

=============================================== ======================================
Damaged copy                                    Result
=============================================== ======================================
top VSS pin voltages cut in the middle of a     IR report fails, cut voltage at line
line                                            113,484
lane VDD pin voltages without the worst lines   IR report fails, worst drop 1.242 mV
                                                against 1.410 mV in the run's log
top sign-off figures without ``ir_drop_mv``     IR report fails on the missing figure
workload run without u_lane2's clock group      power report fails on the group
idle run missing                                power report fails on the file
=============================================== ======================================


6.1 At release 1.0
------------------

The release run (``make release`` in a clean clone of commit d041c04,
runs/release.rst) rebuilt the reports on the release layouts, whose hold
repair and extraction changed (runs/hold_repair.rst). Standard-cell power at
SS was 30.126 mW at full load, 1.823 mW idle (6.05%) and 9.165 mW at a
quarter (30.42%). The static drop was 0.224% (VDD) and 0.223% (VSS) in the
lane and 1.227% and 1.342% in the top, 1.814% and 1.956% summed and scaled to
1.25 times full load, against 3%. The SRAM figures are estimates.

7. Open
=======

Sections 3 and 4 are estimates from placement; sections 5 and 6 are on the
final netlists. The items below are not covered.

* Glitches are not counted, because the netlists run with zero delay.
* The SRAMs' power is left out of the ratios by the specification's
  definition, and their timing views are typical only.
* The IR figures at 1.25 times full load are scaled, not analysed. The
  reports do not fail on a figure over its limit, which the sign-off runs
  and the power-ratio check judge.
