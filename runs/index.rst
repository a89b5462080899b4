.. ============================================================================
.. index.rst  Table of the layout and model runs
.. ============================================================================

==========================================
Kungsbacka-MLE runs
==========================================

1. Layout runs
==============

Every run that decided something is listed below, failed ones too. Slacks
are at SS (0.63 V, 100 C) with 5% derates, 30 ps setup and 10 ps hold
uncertainty on core_clk, ideal clocks and wires estimated from placement.
Area is the standard-cell area with scan flops and taps over the free core
area, as the specification defines utilization. Rows at sign-off are the
whole sign-off run's figures, with the tree built and wires extracted, and
their hold is the worse of SS and FF. DRC is the count of the router's
violations.

=========== ============ ============ ========== ========= ========= ========== ===== ======================= ====================
Level       Run          Stage        WNS (ps)   TNS (ps)  Hold (ps) Overflow   DRC   Area                    Record
=========== ============ ============ ========== ========= ========= ========== ===== ======================= ====================
mle_lane    first        placement    +11.4      0         +6.4      none       --    3,001 um2, 51.4%        mle_lane_place.rst
mle_lane    second       placement    -26.0      -51.1     +6.4      not run    --    3,667 um2, 51.3%        mle_lane_place.rst
mle_lane    third        global route +47.9      0         +17.2     none       --    3,667 um2, 53.3%        mle_lane_place.rst
mle_lane    first route  sign-off     +53.2      0         +9.2      none       0     3,746 um2 without taps  mle_lane_route.rst
mle_lane    final route  sign-off     +46.0      0         +12.9     none       0     3,775 um2, 54.9%        mle_lane_route.rst
mle_top     first        placement    -409.1     -1,621    +31.0     1 track    --    spine 34.2%             mle_top_place.rst
mle_top     second       global route -179.4     -179.4    +17.4     none       --    spine 29.8%             mle_top_place.rst
mle_top     third        placement    +76.1      0         +16.7     not run    --    spine 29.8%             mle_top_place.rst
mle_lane    outline      sign-off     +56.5      0         +9.5      none       0     3,767 um2, 55.9%        mle_lane_route.rst
mle_top     first route  sign-off     +80.2      0         +11.2     1 track    0     spine 33.7%             mle_top_route.rst
mle_top     final route  sign-off     +63.1      0         +9.6      4 tracks   0     spine 33.7%             mle_top_route.rst
mle_lane    closure      sign-off     +55.7      0         +5.7      none       0     3,730 um2, 55.4%        hold_repair.rst
mle_top     closure      sign-off     +55.3      0         +5.8      none       0     3,227 um2 cells         hold_repair.rst
mle_lane    1.1 ECO      sign-off     +55.6      0         +5.7      none       0     3,731 um2, 55.4%        eco_1.1.rst
mle_top     1.1 ECO      sign-off     +55.3      0         +5.8      none       0     3,228 um2 cells         eco_1.1.rst
mle_top     scan before  route        +60.7      0         +5.5      none       0     3,212 um2 cells         scan_lockup.rst
mle_top     scan groups  route        +61.0      0         +9.4      none       0     3,204 um2 cells         scan_lockup.rst
mle_lane    1.2 layout   sign-off     +51.2      0         +7.0      none       0     3,716 um2, 55.6%        power_recovery_1.2.rst
mle_top     1.2 first    sign-off     +39.3      0         +8.4      none       0     3,171 um2 cells         power_recovery_1.2.rst
mle_top     1.2 wired    sign-off     +100.3     0         +8.2      none       0     3,214 um2 cells         power_recovery_1.2.rst
mle_top     1.2 final    sign-off     +100.3     0         +8.2      none       0     3,214 um2 cells          power_recovery_1.2.rst
mle_top     1.2 ECO      timing       +51.3      0         +8.8      none       --    3,242 um2 cells         power_recovery_1.2.rst
mle_lane    1.2 release  sign-off     +51.2      0         +8.5      none       0     3,704 um2 cells         power_recovery_1.2.rst
mle_top     1.2 release  sign-off     +51.3      0         +8.8      none       0     3,242 um2 cells         power_recovery_1.2.rst
mle_lane    1.3 trial    sign-off     +51.4      0         +6.5      none       0     3,736 um2 cells         spare_cells_1.3.rst
mle_top     1.3 trial 1  sign-off     +55.1      0         +8.3      none       0     3,256 um2 cells         spare_cells_1.3.rst
mle_top     1.3 trial 2  sign-off     +55.1      0         +8.6      none       0     3,288 um2 cells         spare_cells_1.3.rst
mle_lane    1.3 release  sign-off     +51.4      0         +6.5      none       0     3,736 um2, 55.9%        spare_cells_1.3.rst
mle_top     1.3 release  sign-off     +55.1      0         +8.6      none       0     3,288 um2 cells         spare_cells_1.3.rst
mle_top     1.4 release  sign-off     +55.1      0         +8.6      none       0     3,288 um2 cells         metal_eco_1.4.rst
mle_lane    1.5 trial    sign-off     +55.1      0         +8.7      none       0     3,716 um2, 55.6%        rtl_mends_1.5.rst
mle_top     1.5 trial    sign-off     +55.2      0         +6.1      none       0     3,298 um2 cells         rtl_mends_1.5.rst
=========== ============ ============ ========== ========= ========= ========== ===== ======================= ====================

The first lane run placed the first RTL at MUL_WIDTH 16. The second placed
the current RTL (MUL_WIDTH 18, window start) on the old flow and missed in
the accumulator loops. The third added setup repair after legalization and
RVT port buffers. The first top run failed on the fabric reset's bound to
the AHB outputs, which the top RTL then removed. The second failed only on
the memory BIST enable's port-to-port path in the flow SDC, and the third
left that path to the modes. The first lane route failed sign-off's
structure check on a dead buffer left behind each tied scan output, which the
scan stitch now removes. The final route passed every layout, timing and
deck check, and its verdict failed only on the mutant score and the missing
record row. The outline run sized the lane for 4.5% of growth (126.144 x
75.600 um) and passed every check but the mutant score. The first top
route, on the routed lane views, failed sign-off's static drop at 3.1%
against 1.8%. The final route widened the top's M8 and M9 straps and halved
the pitch of its M7 straps. The closure runs timed the ECO as sign-off
does, repaired hold only where it misses, and took the test-mode pins out of
the flow's hold repair, which removed 458 hold buffers from each lane and
1,518 from the top and left the top's global route without overflow. The
1.1 ECO runs patched the closure layouts, as rebuilt from release 1.0's
commit, with one OA21 at each BIST engine's SRAM enable and write enable,
eight in the lane and six at the top, and moved no base cell. The scan runs
built the top from the 1.1 RTL through routing, before and after its chains
were stitched one clock gate at a time with lock-up latches, and were timed
by sign-off's slack and clocks checks alone. The 1.2 runs laid out both
levels again from the release 1.2 RTL at the released outline and pins. The
lane's sign-off failed only on its mutant bar, which is open. The first 1.2
top ran on lane views without wires and had no setup margin in its ECO; the
wired run is the top laid out again on lane views written with their wires,
and the final run is the same layout judged with the lane's power stated in
the top's configuration and the lane's open item listed. The 1.2 ECO run
ran the top's timing ECO and threshold recovery again on the routed top of
the release run at commit f4fe5c8, with hold into SRAM pins brought to 6 ps
and the core_clk output ports timed 35 ps tighter, and was judged by
sign-off's timing and clocks checks alone; flat timing read +41.01 ps setup
and +6.03 ps hold on it. The 1.2 release runs are the release run at commit
1e7810f, which built the same layout. The 1.3 trials laid both levels out
again with spare cells from release 1.2's netlists; top trial 1 failed
sign-off's port skew (74.8 ps) and trial 2, with the port registers' leaf
aimed for the routed wires, passed. The 1.3 and 1.4 release rows are the
release run at commit 9bbd8d2, whose layouts equal the trials'. The 1.5
trials laid both levels out from the mended RTL; their release run gave
the same figures (runs/rtl_mends_1.5.rst). The top's DRC column counts the
router's violations.

2. Other runs
=============

The runs below decided the design outside the layout.

=================================== ===========================================
Record                              Decided
=================================== ===========================================
spare_cells_1.3.rst                 release 1.3: the spare clusters' mix, grid
                                    and amount, the floorplan check's spare
                                    items, the trial layouts of both levels,
                                    and the port registers' leaf aimed for
                                    the routed wires
metal_eco_1.4.rst                   release 1.4: SUSPECT and the new ID by a
                                    metal-only ECO with twelve spares, the
                                    patched bench failing release 1.3 and
                                    passing 1.4, and the changed paths
rtl_mends_1.5.rst                   release 1.5: four RTL defects of release
                                    1.4 at their causes and mends, the bench
                                    tests that fail on 1.4 and pass on 1.5,
                                    and the new layouts of both levels
model_accuracy.rst                  the window start and rounded per-photon
                                    terms of the lane arithmetic, and the
                                    range-accuracy target
synthesis.rst                       MUL_WIDTH 18, and the cell counts of both
                                    levels against the plan
own_checks.rst                      scan shift through every chain with no
                                    SRAM enabled (R7), and no unknown control
                                    output after reset (R1)
power_timing.rst                    power ratios, SLVT share and leakage, and
                                    flat timing across both levels: estimates
                                    from placement, then on the final netlists
                                    (section 5), and the hand-off power and IR
                                    reports (section 6)
final_checks.rst                    scan shift, reset, floorplan, SRAM enable
                                    and netlist BIST checks on the final
                                    netlists, with their damaged-input tests,
                                    and the hand-off views timed against
                                    sign-off (section 5)
signoff_runs.rst                    every whole sign-off run of both levels,
                                    with the report's verdict lines
hold_repair.rst                     hold repair by class, the ECO's timing
                                    against sign-off's, and the top's
                                    congestion
release.rst                         release 1.0: the release run's verdicts,
                                    own checks and hand-off
eco_1.1.rst                         release 1.1: the BIST engines' reset term
                                    as an ECO on the 1.0 layouts, its
                                    figures, timing before and after, and the
                                    release run
mbist_reset_test.rst                the bench's memory BIST reset rule on
                                    releases 1.0 and 1.1, and its power-up
                                    window on the lane's netlists (section 5)
power_recovery_1.2.rst              release 1.2: release 1.1's SRAM clock
                                    edges, SRAM and block power and hold
                                    buffers by class, the SRAM clock gates and
                                    hold repair causes, the timing views'
                                    missing wires, every figure before and
                                    after, and the leakage work: where the
                                    SLVT cells came from, the fixes, the
                                    threshold recovery stage and the release
                                    run (section 8), and the bench's SRAM
                                    access time and address order checks,
                                    the top's hold buffers at their cause
                                    with three attempts, and the release
                                    run (section 9), and the top's hold and
                                    flat timing margins at their causes and
                                    the release run at commit 1e7810f
                                    (section 10)
=================================== ===========================================
