.. ============================================================================
.. design_review.rst  Review findings on the plan and their cover
.. ============================================================================

==========================================
Kungsbacka-MLE design review
==========================================

1. Findings
===========

The plan was reviewed from the requirements and the plan alone, first before
design work and then a second time. Each finding below was shown with a
concrete failing case. Findings R1 to R12 come from the first review and R13
to R16 from the second. R17 was found by the model accuracy run. R18 to R23
come from the review of the spare cells and the release 1.4 change
(specification, section 12). Bench runs
are runs of the top-level testbench, named by their run. The status column
reads "planned" until the covering test or run has passed, and it is updated
as they land.

The model accuracy run (``python3 model/accuracy.py`` at commit 568c5de) was
made on the reference model that follows the lane arithmetic as it now
stands. From the window start, the G and H of the R3 fix converge on every
pile-up pixel of the study, and the range-accuracy target of R12 holds at
MUL_WIDTH 14 (largest error 0.042 bin, RMS at most 0.015 bin) and at every
width up to 18 (largest error 0.050 bin), as the specification, section 5.5,
gives. The RTL was not part of that run.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 20 6

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Serious
     - After reset every lane is idle and its root clock gate is closed.
       With ``test_mbist_en`` high the lane BIST engines and 16 of the 19
       SRAMs get no clock, so ``test_mbist_done`` never rises. A table load
       into idle lanes writes nothing but is answered OKAY.
     - The gate enable is also set while the lane is in reset, while
       ``test_mbist_en`` is high and while a dispatch or table write is
       announced two cycles ahead. The enable flop resets to open.
     - Bench runs tables, mbist (RTL and netlists) and reset_random, and the
       four-state reset check.
     - passed: bench runs tables and mbist (commit 463265f), gate-level runs of the lane and of the top's synthesized netlist (commit cf7fef1), four-state reset check (commit 6411ced)
   * - R2
     - Serious
     - Empty shots sent as records use buffer space and cycles. 512 photons
       over 600 shots make 150 words against a 128-word buffer and 1,948
       cycles against 1,800. Empty shots coded as bin 4095 outweigh the true
       peak in coarse bin 63.
     - A no-detection flag (bit 14). Ingest counts the shot and drops the
       record, the header carries the shot count, a pixel keeps at most 512
       photons (OVERFLOW), and a pixel without photons gives an EMPTY result.
     - Bench run edge.
     - passed: bench run edge (commit 463265f)
   * - R3
     - Serious
     - The boundary sums as first defined leave out the dead-time term s
       times the sum of h' at the photons. For a Gaussian pulse (sigma 4
       bins, D 40 bins, 5 photons a shot) H is -22.5 instead of -40.4 and the
       range ends 0.97 bins off. At 10 photons a shot the iterates swing by
       about 4 bins.
     - The boundary accumulators hold the A minus B differences of h, h' and
       h'', and G and H are stated in full (lane arithmetic, section 4.2).
     - Model accuracy run on the pile-up cases against a double-precision
       solution, and bench run pileup (RTL equal to the model).
     - passed: model run and bench run pileup (commit 463265f)
   * - R4
     - Serious
     - A core reset that asserts 0.3 ns into a cycle leaves
       ``s_axis_tready`` high at the next edge. The front end counts the beat
       as sent while ingest resets, and the beat is lost.
     - The stream handshake outputs are gated by the asynchronously asserted
       reset synchronizer output. In fabric reset the pin forces
       ``ahb_hreadyout`` high and ``ahb_hresp`` low through gates alone.
     - Bench runs core_reset and fabric_reset, with resets at several phases
       in traffic and an access in the first cycle after release.
     - passed: bench runs core_reset and fabric_reset (commit 463265f)
   * - R5
     - Serious
     - With LVT as default and 35% SLVT, leakage is 3.4 to 4.4 mW against
       about 30 mW at full load, and ungated spine flops add 2.2 mW in idle.
       Idle comes to 18 to 23% against 15%, and one lane at a quarter of the
       input to 38 to 42% against 40%.
     - A clock gate for each spine unit, RVT as default with LVT and SLVT
       only where slack needs them, and leakage under about 6% of full load.
     - Power-ratio script on the final netlists (bench runs idle, quarter and
       workload), and the SLVT share and leakage from the first placed
       netlist on.
     - passed on the final netlists of release 1.2 (release run at commit 1e7810f, sign-off's extraction, propagated clocks): idle 5.0%, quarter 29.7%, SLVT 1.5% of cells, leakage 1.2% of full load at SS (Power recovery of release 1.2, section 10.4); release 1.0 (commit d041c04): idle 6.05%, quarter 30.42%, SLVT 4.2% of cells, leakage 2.0% of full load at SS (release record); earlier at commit 707982b idle 6.4%, quarter 30.7% (power and timing record, section 5)
   * - R6
     - Moderate
     - Table-write acceptance was judged on an idle snapshot taken before a
       pixel started on lane 0, so the word lands while the lane reads its
       tables. During BIST a write was accepted while the BIST multiplexer
       held the port.
     - The core decides on arrival and its acknowledge carries the answer
       while the data phase waits. ERROR while running, while a lane is busy
       and while ``test_mbist_en`` is high.
     - Bench run tables (race at every offset) and bench run mbist (write
       during BIST).
     - passed: bench runs tables and mbist (commit 463265f)
   * - R7
     - Moderate
     - SRAM enables come from scan flops, and the clock gates are open in
       shift, so shifting enables the macros at random and writes into the
       tables.
     - Every SRAM wrapper holds its enable low while ``test_scan_en`` is
       high.
     - Scan shift simulation, which also checks that no SRAM enable rises.
     - passed on the final netlists: scan shift check of both levels, 40 chains with all 19 SRAM enables low (release 1.2's release run at commit 1e7810f; earlier commit 1dbd929, final checks record)
   * - R8
     - Moderate
     - A core reset alone returns the core's copy of RUN and D to the
       defaults while the registers still read RUN set. Nothing sends the
       configuration again, so ingest fills and stalls.
     - The register block sends every configuration register again when the
       core leaves a reset of its own, before ingest is enabled.
     - Bench run core_reset (the following pixels use the configured D).
     - passed: bench run core_reset (commit 463265f)
   * - R9
     - Moderate
     - At a quarter of the peak input a pixel arrives every 1,818 cycles and
       takes 1,684 in a lane, so round-robin dispatch wakes all four lanes in
       turn and the one-lane power case never occurs.
     - The dispatcher picks the lowest-numbered lane with a free buffer.
     - Bench run quarter (one lane works, activity for the 40% ratio).
     - passed: bench run quarter (lane 0 only); quarter-load ratio 29.7% on the final netlists of release 1.2 (release run at commit 1e7810f), 30.42% on those of release 1.0 (commit d041c04)
   * - R10
     - Moderate
     - The turnaround count left out the three cycles from the last word read
       to the last photon and the f multiplications of the boundary sums. It
       is 32 to 36 cycles, not 27.
     - The turnaround table counts 32 cycles against 40 (specification,
       section 5.2).
     - Turnaround assertion in every bench run, and lane_pixel_cycles from
       bench run workload.
     - passed: turnaround assertion in every bench run, 32 cycles (commit 463265f)
   * - R11
     - Not taken
     - Spine clock latency of 390 to 545 ps was said to consume the 500 ps
       result port budget.
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion delay is outside them. Kept: the top's tree reaches each
       lane's clock pin early by the lane's insertion delay, and the
       integration notes state the convention.
     - Sign-off timing and the flat timing script.
     - passed: flat timing on the final netlists of release 1.2 with propagated clocks, worst +41.01 ps setup at SS and +6.03 ps hold at FF in every mode (release run at commit 1e7810f); release 1.0: +43.01 ps and +5.83 ps (commit d041c04); port budgets in the lane's whole sign-off run
   * - R12
     - Not taken
     - Setting MUL_WIDTH by cell count was said to add logic only to reach a
       size.
     - MUL_WIDTH (14 to 18) is the sizing parameter that the requirements
       name, and every width widens the real datapath. Kept: the range
       accuracy target must hold at 14 bits.
     - Model accuracy run at MUL_WIDTH 14, 16 and 18.
     - passed
   * - R13
     - Serious
     - A pixel without a target (flat background) gives a signal level of
       zero or below, and the setup and the rate term then divide by a zero
       or negative value.
     - Floors on S_q, rho and q in the arithmetic (lane arithmetic, sections
       3 and 4.1), and the LOW_SIGNAL flag.
     - Case sky in bench run pileup, and the model's assertions.
     - passed: bench run pileup, case sky (commit 463265f)
   * - R14
     - Moderate
     - After a fabric reset alone the registers read their reset values while
       the core keeps running on the settings it held before.
     - The configuration is sent after a fabric reset too, and every pixel
       carries its configuration in its header.
     - Bench run fabric_reset.
     - passed: bench run fabric_reset (commit 463265f)
   * - R15
     - Serious
     - An AHB write in the first cycle after a fabric reset falls into the
       synchronizer's release. It is answered OKAY and lost.
     - The address phase is captured during the release, and the data phase
       is held low until the register block leaves reset.
     - Bench run fabric_reset.
     - passed: bench run fabric_reset (commit 463265f)
   * - R16
     - Serious
     - A core reset returns the core's acknowledge toggle to its reset value.
       If the fabric side sees that change before the reset, it reports an
       unwritten table word as written.
     - Toggle synchronizers have four stages against the other domain's
       two-stage reset synchronizer, and the reset route is bounded by
       ``set_max_delay``, so the reset is always seen first. The minimum
       reset length covers the flush (specification, section 3.5).
     - Bench run reset_random and the crossing constraints. Zero-delay
       simulation cannot show the race itself, so the structural and timing
       argument (specification, section 3.2) carries it.
     - passed in zero-delay simulation: bench run reset_random (commit 463265f); the race itself rests on the synchronizer depths and the reset bound
   * - R17
     - Serious
     - The start range at the coarse centroid of the three histogram bins
       lay up to 27 bins from the pulse, beyond the reach of the pulse
       table's derivatives. Three passes with an 8-bin step limit then
       missed the maximum-likelihood range by up to 46 bins.
     - The start range is the background-corrected centroid of the window's
       photons, formed as the photon buffer fills, and the per-photon terms
       are rounded (lane arithmetic, sections 3 and 4.1).
     - Model accuracy run, and the exact comparison of RTL and model in
       every bench run.
     - passed: model run and every bench run's exact comparison (commit 463265f)
   * - R18
     - Serious
     - With the grid's first point a whole pitch in from the core's edge
       and the bound equal to the pitch, a lane cell at the bottom edge lay
       20.0 um from its nearest cluster against 18 um, and cells beside an
       SRAM column 19 to 24 um. At the top, a point blocked by an SRAM left
       the cells beside it over 40 um from a cluster.
     - Squares of one pitch start at the core's corner, and a blocked
       square's cluster takes the usable place nearest its centre (the lane
       at 20 um, the top at 25 um). No logic cell of the top lies in a
       channel. The floorplan check prints the farthest cell and fails past
       the bound.
     - Floorplan check (spare_distance) on the placed and the routed
       layouts, and its damaged-input test (bound of 5 um).
     - passed in the release run of commit 9bbd8d2 (lane 14.0 um, top
       17.9 um; runs/spare_cells_1.3.rst, section 4)
   * - R19
     - Minor
     - The plan's 18 um lane grid left about 16 usable points, 0.8% of the
       cells against the planned 1%.
     - The counts are derived from the grid as built: 22 clusters, 264
       spares (1.04% of the routed lane's cells), and 22 at the top
       (1.07%).
     - Spare stage report and floorplan check (spare_count).
     - passed in the release run of commit 9bbd8d2 (264 spares at each
       level, 1.04% and 1.06%)
   * - R20
     - Minor
     - The lane's 6,738 um2 is the area that cells may use, not their area,
       and at 55.4% the spares left about 12 um2 below the 56% ceiling for
       everything else that a new layout changes, with no way to recover it
       after release 1.3.
     - The figure is relabelled and the headroom stated (specification,
       section 12.2). If the routed lane exceeds 56%, the spare flop leaves
       the mix of both levels.
     - Floorplan check (utilization) on the routed lane.
     - passed in the release run of commit 9bbd8d2 at 55.9%
   * - R21
     - Minor
     - One TIELOx1 drives 24 do-not-touch pins, and no repair can split it
       if a fanout or capacitance limit applies.
     - Neither the constraints nor the tie cell's Liberty view sets a
       fanout or capacitance limit, so sign-off's electrical check has none
       to apply. This is stated in the specification, section 12.3.
     - Sign-off electrical check on both levels.
     - passed in the release run of commit 9bbd8d2 (sign-off's electrical
       check at both levels)
   * - R22
     - Minor
     - A select decoded from the four index registers reads 2 at an
       unlisted address that decodes to index 0, or on an ERROR reply, if
       the read data depends on more than those registers.
     - The read data is a function of the four data-phase index registers
       alone, which hold 15 for any address from 0x040 up, and the RTL
       drives the same read data whatever the size or the response. Their
       decode of 0 is therefore exactly the RTL's ID term (specification,
       section 12.5).
     - Sign-off equivalence of the release 1.4 layout with the patched RTL,
       and bench run idle (unlisted addresses, wrong sizes) on the release
       1.4 netlist.
     - passed in the release run of commit 9bbd8d2: sign-off's equiv and
       rtl checks, and the patched bench on the ECO's netlist
       (runs/metal_eco_1.4.rst, section 6)
   * - R23
     - Minor
     - The slacks quoted for the change were release 1.2's, while the ECO
       is made on release 1.3's new layout.
     - The release 1.4 record gives the changed paths on release 1.3's
       layout before and after the ECO.
     - Release 1.4 record, section 3.
     - done (runs/metal_eco_1.4.rst, section 3); the release run's
       layouts equal the trial's
