.. ============================================================================
.. synthesis.rst  First synthesis, cell counts and MUL_WIDTH
.. ============================================================================

==========================================
First synthesis and sizing
==========================================

1. Runs
=======

Both levels were synthesized at the SS corner (0.63 V, 100 C) with RVT as the
default threshold and LVT and SLVT allowed where slack needs them, flops
mapped to cells with a scan twin, register policy "keep", and the functional
SDC of each level. The lane RTL is that of commit d2ce3d5 and the top RTL
that of commit 08380ca. The top is synthesized with the lanes as black
boxes, so its figures are its own logic alone.

.. code-block:: sh

   make synth-lane synth-top

The multiplier width was settled on the lane. The lane comes out below the
plan's 23,000 cells at every width of the allowed range, so the widest width,
18 bits, brings it nearest. The 14 and 16 bit counts come from the same make
target on a scratch copy of commit 9f36c9e with only the package parameter
changed (the current lane RTL).

================== ============ ============== ============================
MUL_WIDTH          Lane cells   Registers      Run
================== ============ ============== ============================
14                 19,918       3,948          scratch copy, width 14
16                 21,307       4,106          scratch copy, width 16
18                 22,539       4,264          commit d2ce3d5
================== ============ ============== ============================

MUL_WIDTH is set to 18 in the package. Neither level was padded or cut to
approach its estimate.

2. Lane
=======

The table below sets the lane's units against the plan's estimates. The
plan's groups do not map one to one onto the RTL's modules, so the module
counts are gathered into the nearest group.

=============================================== ========= ========= =====================================
Group                                           Plan      Measured  Modules
=============================================== ========= ========= =====================================
Six multipliers with their pipeline registers   11,000    8,400     u_photon_pipe (M1, M2, M4 to M6, the
                                                                    reciprocal with M3, pipeline stages)
Reciprocal unit, normalizers                    2,000     1,144     u_newton/u_norm_a, u_norm_b (the
                                                                    reciprocal is counted above)
Six accumulators                                2,500     1,555     u_acc_r, u_acc_sg, u_acc_sc, u_acc_bh,
                                                                    u_acc_bd, u_acc_bc
Newton step, range update, clamps               1,500     4,833     u_newton less its normalizers
Pixel setup (not in the plan's table)           0         2,916     u_setup with its four dividers
Photon buffer control, unpack, table addressing 1,800     1,343     u_intake, buffer and table wrappers
Dispatch and result ports, table write, config  1,500     1,464     mle_lane's own logic (port registers)
Memory BIST engine for the four SRAMs           1,000     587       u_bist_buf0, buf1, table_a, table_b
Control, pipeline valid bits, clock gating      1,700     297       u_control, u_clock_gate
Total                                           23,000    22,539    4,264 registers
=============================================== ========= ========= =====================================

The multipliers are radix-4 Booth arrays of about 730 to 810 cells each,
which is well under the plan's allowance. The Newton unit is three times its
estimate, because its alignment shifters and G and H are up to 96 and 64
bits wide. The pixel setup with its dividers, which forms the start range,
s and rho, was not in the plan's table. Thresholds: 85.4% RVT, 9.1% LVT,
5.6% SLVT of cells.

3. Top
======

The table below sets the top's units against the plan's estimates.

=============================================== ========= ========= =====================================
Unit                                            Plan      Measured  Modules
=============================================== ========= ========= =====================================
Ingest                                          1,200     1,255     u_ingest
Coarse histogram with snapshot bank             4,500     3,719     u_coarse_hist
Histogram finalize                              2,600     3,806     u_hist_finalize
Burst buffer                                    600       732       u_burst_buffer, u_pixel_queue,
                                                                    u_burst_bank0, u_burst_bank1
Dispatcher                                      900       1,003     u_dispatcher
Result queue                                    1,600     2,546     u_result_ring, u_result_queue
Register block                                  2,000     789       u_reg_fabric, u_reg_core
Memory BIST                                     1,000     497       u_spine_mbist
Reset and clock, top glue                       300       1,403     mle_top's own logic, both reset
                                                                    synchronizers, lane-facing registers
Total                                           15,000    15,750    3,890 registers
=============================================== ========= ========= =====================================

The finalize pipeline and the result ring are over their estimates: the
finalize keeps a four-way argmax over three stages and two neighbour stages
in flops, and the ring holds 256 presence bits, a per-lane result slot and
the skid buffer. The register block is under its estimate because the
fabric side is not clock gated and its registers are few. Thresholds: 94.1%
RVT, 4.4% LVT, 1.4% SLVT of cells.

4. What was not checked
=======================

These counts are from synthesis. Placement added about 2% of cell area at
the lane (the lane placement record), and scan flops, the clock tree, hold
buffers and routing repair will add more.
