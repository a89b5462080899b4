# Kungsbacka-MLE

Kungsbacka-MLE is the photon-timestamp maximum-likelihood range estimator of a
SPAD scanning lidar SoC, in ASAP7 at 1.0 GHz. It takes 16-bit photon records on
a 64-bit AXI4-Stream, forms a coarse histogram of each pixel, refines the
pixel's range by three Newton iterations on the Poisson log-likelihood of
arrival time in one of four identical hardened lanes (`mle_lane`), and returns
one 64-bit result word per pixel on a second stream. Registers are reached over
AHB-Lite on a 400 MHz fabric clock. The top (`mle_top`) holds the spine (ingest,
histogram, burst buffer, dispatcher, result reorder ring, register block,
memory BIST) and the four lanes, with 19 SRAMs in all.

<img src="runs/mle_top_route.png" width="480" alt="Routed top: two lanes above and two below the spine, each lane drawn as its abstract">

## Release 1.5

Release 1.5 lays both levels out again from RTL that holds release 1.4's two
functions (result word bit 49 SUSPECT, ID 0x4D4C4502) and mends four
defects of release 1.4: a lane's EMPTY result could overwrite its result
slot and stop the result stream, a pixel could be taken one cycle after RUN
was cleared with the new copy's dead time, a fabric reset just after a
table request could write cleared data into entry 0, and a stream beat
could be taken after `test_mbist_en` rose with the clocks stopped. Each
defect has a bench test that fails on release 1.4's RTL and passes on
release 1.5's. The spare clusters stay as in release 1.3. The record is
runs/rtl_mends_1.5.rst. Release 1.4's metal ECO, its patches in `eco/` and
`flow/metal_eco.tcl` stay in the tree, outside the build and CI; `make
release` at commit 9bbd8d2 runs them.

Release 1.5 was made by `make release SIGNOFF_JOBS=8` in a clean clone of
commit 7d44717 with an empty build folder. It laid both levels out from the
RTL, built release 1.2 from its commit (both GDS files equal to its
manifests) and release 1.0's base, gave SIGNOFF PASS with `--release` at
`mle_lane` (30 checks) and `mle_top` (31 checks) in func, mbist and shift
at SS and FF, passed every own check and damaged-input test, and built the
hand-off with manifests that name that commit clean (lane GDS
ff14f15d..., top GDS 3a55d004...). runs/signoff.csv was recorded from
trial layouts of the same flow, which the release run equals figure for
figure. A first release run at commit 4becb81 failed the SRAM enable
check, because the BIST-pin test then closed run mbist (record, section 4).
Two targets are missed and listed under Open: flat setup in the project's
flat timing check, and block leakage. Release 1.3's figures are in
brackets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS, `--release` | SIGNOFF PASS, 30 checks, frozen against release 1.2 rebuilt, record within 2% of runs/signoff.csv, mutants 27 of 30 | release run |
| Lane setup at SS, hold at FF | +45.6 ps, +5 ps | +55.07 ps, +8.74 ps (+51.43, +6.50) | lane sign-off |
| Top sign-off | SIGNOFF PASS, `--release` | SIGNOFF PASS, 31 checks, frozen against release 1.2 rebuilt, mutants 27 of 30 | release run |
| Top setup at SS, hold at FF, port skew | +45.3 ps, +5 ps, 50 ps | +55.17 ps, +6.05 ps, 25.7 ps (+55.10, +8.55, 34.7) | top sign-off |
| Power, IR, lane and top | IR 0.6%, 1.8% | 13.270 mW, 0.24%; 61.998 mW, 0.95% | both sign-offs |
| Flat setup at SS, hold at FF | +33.0 ps, +5 ps | +22.06 ps (missed, see Open), +6.07 ps | `make flat-timing` |
| Lane utilization | at most 56% | 55.6% with the spares | floorplan check |
| Spares, lane and top | about 1%, within the pitch | 264 (1.05%) and 264 (1.06%); farthest cell 14.1 and 18.0 um | floorplan check |
| Hold buffers, lane and top | | 378 and 146 (432 and 240) | final netlists |
| Block leakage at SS | at most 0.372 mW plus the spares' 1.7 uW | 0.378 mW: missed by 4 uW, see Open | `make vt-leakage` |
| SLVT share, lane, top, block | at most 35% | 1.8%, 0.2%, 1.5% | `make vt-leakage` |
| Idle and quarter ratios | 15%, 40% | 4.9%, 29.6% | `make power-ratios` |
| Lane time, pixel interval | 1,800 and 454 cycles | 1,792 and 407 (unchanged) | bench run workload, both sign-offs |
| Defect tests | fail on 1.4's RTL, pass on 1.5's | runs edge, mbist_reset, config and fabric_reset fail on release 1.4's RTL (commit a51edb7) and pass on 1.5's; all twelve sign-off runs and the fourteen of `make bench` pass | `tb/run.sh`, `make bench` |
| Outline, ports, pins, pin order | as released | unchanged (frozen check); both LEF files equal to release 1.2's | both sign-offs, hand-off |

## Releases 1.3 and 1.4

Release 1.3 lays both levels out again from the release 1.2 RTL with spare
cells: 22 clusters of twelve RVT spares and a tie cell at each level, on a
grid of 20 um in the lane and 25 um at the top, placed and fixed after
placement and before the clock tree (specification, section 12; record
runs/spare_cells_1.3.rst). Release 1.4 makes result word bit 49 SUSPECT
and the ID 0x4D4C4502 on release 1.3's routed top with twelve of those
spares and wiring alone (record runs/metal_eco_1.4.rst).

Both were made by `make release SIGNOFF_JOBS=8` in a clean clone of commit
9bbd8d2 with an empty build folder. It built release 1.3 from the RTL,
release 1.4 by the metal ECO on release 1.3's routed top, release 1.2 from
its commit (both GDS files equal to its manifests) and release 1.0's base,
gave SIGNOFF PASS with `--release` at `mle_lane`, `mle_top` and
`mle_top_eco` in func, mbist and shift at SS and FF, passed every own check
and damaged-input test, and built both hand-offs with manifests that name
that commit clean (lane GDS 9e0a0592..., top GDS 71ba3b9f..., release 1.4's
top GDS bd9c53e3...). A first release run at commit a2c93e1 failed the IR
report, the hand-off that reads it, the report's test and the SLVT check's
damaged-input test at two scripts of the project, which commits 8820627 and
9bbd8d2 mend (release 1.3 record, section 4). Release 1.2's figures are in
brackets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS, `--release` | SIGNOFF PASS, 30 checks, frozen against release 1.2 rebuilt, mutants 28 of 30 | release run |
| Lane setup at SS, hold at FF | +45.6 ps, +5 ps | +51.43 ps, +6.50 ps (+51.17, +8.46) | lane sign-off |
| Lane utilization | at most 56% | 55.9% with the spares (55.4%) | floorplan check |
| Spares, lane and top | about 1%, every cell within the pitch of a cluster | 264 (1.04%) at 20 um, 264 (1.06%) at 25 um; farthest cell 14.0 and 17.9 um | floorplan check |
| Top sign-off | SIGNOFF PASS, `--release` | SIGNOFF PASS, 31 checks, frozen against release 1.2 rebuilt, mutants 27 of 30 | release run |
| Top setup at SS, hold at FF, port skew | +45.3 ps, +5 ps, 50 ps | +55.10 ps, +8.55 ps, 34.7 ps (+51.25, +8.76, 28.7) | top sign-off |
| Top power, IR | IR 1.8% | 61.799 mW, 0.94% (61.816 mW, 0.94%) | top sign-off |
| Flat setup at SS, hold at FF | +33.0 ps, +5 ps | +37.68 ps, +8.56 ps (+41.01, +6.03) | `make flat-timing` |
| Hold buffers, lane and top | within 10% of 404 and 350 | 432 (+6.9%) and 240 (fewer, more than 10% apart, see Open) | final netlists |
| Block leakage at SS | at most 0.372 mW plus the spares' 1.7 uW | 0.377 mW: missed by 3 uW, see Open | `make vt-leakage` |
| SLVT share, lane, top, block | at most 35% | 1.7%, 0.2%, 1.4% | `make vt-leakage` |
| Idle and quarter ratios | 15%, 40% | 5.0%, 29.7% | `make power-ratios` |
| Lane time, pixel interval | 1,800 and 454 cycles | 1,792 and 407 (unchanged) | bench run workload |
| 1.4 sign-off | SIGNOFF PASS, `--release` | SIGNOFF PASS, 31 checks; frozen base layers, ports, pins, pin order and outline against release 1.3 with cells added, removed, resized and moved all 0 and 30 nets rerouted | release run |
| 1.4 setup at SS, hold at FF | +45.3 ps, +5 ps | +55.10 ps, +8.55 ps; SRAM pin 49 +132.4 and +89.5 ps (+156.3, +84.1 before) | ECO sign-off |
| 1.4 bench | fails on 1.3, passes on 1.4 | fails on release 1.3's netlists at the ID read and the first SUSPECT pixel; passes on the patched RTL and the ECO's netlist | `make eco-bench eco-bench-before eco-bench-netlist` |
| 1.4 netlist checks, mask changes | ratios 15%, 40% | 5.0%, 29.7%; SRAM enables and clocks, BIST pass; 13 metal and via layers changed, none at or below V0; LEF equal to 1.3's | `make eco-netlist-checks handoff-1.4` |

## Release 1.2

Release 1.2 is the block's power recovery: every one of the 19 SRAMs takes
its clock through a clock gate of its own, open only on the cycles on which
that SRAM is accessed and closed in scan shift, and both levels are laid out
again from the RTL at release 1.1's outline, ports, pins and pin order. The
hold repair was cut at its causes where that worked: the top's scan chains
run one clock gate's flops at a time with lock-up latches, and the top's
port registers behind a late clock gate are clocked nearer the mean. The
leakage that the new layouts' repairs had added was taken back at its
causes, and a final stage swaps cells to a higher threshold where slack
allows. The bench judges the time and address of every SRAM access from the
models' access counts. The record is runs/power_recovery_1.2.rst (Power
recovery of release 1.2), section 8 for the leakage, section 9 for the
bench checks and the top's hold buffers, and section 10 for the top's hold
and flat timing margins and the release run.

The figures below come from `make release SIGNOFF_JOBS=8` in a clean clone of
commit 1e7810f with an empty build folder (record, sections 10.4 and 10.5):
its sign-off runs of both levels with `--release`, which gave SIGNOFF PASS
at `mle_lane` and `mle_top` in func, mbist and shift at SS and FF, and its
own checks on the same layouts, `make power-recovery` for the SRAM and block
power and the hold buffers by class among them. The run passed every own
check and every damaged-input test, and built the hand-off, so release 1.2
is released at commit 1e7810f. runs/signoff.csv was recorded by sign-off
runs with `--record` on the same layouts. That commit brought the top's hold
and flat timing back over their floors at their causes (record, section
10): the timing ECO brings every hold end into an SRAM pin to 6 ps by a
slower threshold or another drive of the cells on its path, and the ECO and
threshold recovery time the top's core_clk output ports 35 ps tighter, the
amount by which flat timing reads their budget tighter than the top. The
targets that the table marks as missed are listed under Open. Release 1.1's
figures are in brackets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| SRAM clock edges | only on accesses, none in shift | all 19 SRAMs in workload, idle, quarter, mbist and scan shift at both levels | `make sram-clocks`, `make power-recovery` |
| Spine SRAMs idle | leakage only | 0.387 mW for the three (8.457 mW) | `make power-recovery` |
| SRAM power, workload, idle, quarter, mbist | | 12.594, 2.449, 5.008, 42.798 mW (49.617, 10.519, 20.929, 53.715) | `make power-recovery` |
| Block power, standard cells and SRAMs | | 42.340 mW at full load (79.747), 3.933 idle (12.342), 13.829 at a quarter (30.096) | `make power-recovery` |
| Standard-cell power, full load | | 29.746 mW (30.130) | `make power-ratios` |
| Idle and quarter-load ratios | at most 15% and 40% | 5.0% and 29.7% (6.05%, 30.42%) | `make power-ratios` |
| Leakage at SS | at most release 1.1's | 0.372 mW, 1.2% of full load (0.595 mW, 2.0%) | `make vt-leakage` |
| SLVT share | at most 35% | lane 1.9%, top 0.2%, block 1.5% (4.4%, 3.4%, 4.2%) | `make vt-leakage` |
| Lane setup at SS | at least +45.6 ps | +51.17 ps (+55.6) | lane sign-off |
| Top setup at SS | at least +45.3 ps | +51.25 ps (+55.3) | top sign-off |
| Flat setup at SS | at least +33.0 ps | +41.01 ps (+43.0) | `make flat-timing` |
| Hold at FF, lane, top, flat | at least +5 ps | +8.46, +8.76, +6.03 ps (+5.7, +5.8, +5.8) | both sign-offs, `make flat-timing` |
| Hold buffers, lane | at most 222 | 404 (445): missed, see Open | final netlist, `make power-recovery` |
| Hold buffers, top | at most 324 | 350 (648): missed after three attempts, see Open | final netlist, `make power-recovery` |
| Outline, ports, pins, pin order | as released | unchanged: sign-off's frozen check against the rebuilt 1.0 layouts; both LEF files equal release 1.1's byte for byte | both sign-offs, `make views-change` |
| Lane utilization | 56% | 55.4% (55.4%) | floorplan check on the final layout |
| Cell area | | lane 3,703.7 um2 (3,701.0), top 3,242.2 um2 (3,227.8) | both sign-offs |
| Static IR drop | lane 0.6%, top 1.8% | lane 0.23% (0.22%); top 0.94% on the worse rail (1.23% VDD, 1.34% VSS), the lanes charged with their own sign-off power | both sign-offs |
| Lane time of a pixel, interval | 1,800 and 454 cycles | 1,792 and 407 (unchanged) | bench run workload |
| Sign-off | SIGNOFF PASS at both levels, `--release` | lane SIGNOFF PASS (30 checks, mutants 27 of 30), top SIGNOFF PASS (31 checks, mutants 27 of 30, its levels and record checks among them) | release run |

Release 1.0 is still built by `make base` from its commit (d041c04), and
`make base-check` compares its GDS with release 1.0's hand-off. Release
1.1's layouts are built from commit b0a82d8 by that tree's own make file
(`make release-1.1-check`), which the release run ran and which gave both GDS
files equal to release 1.1's manifests (lane df380a89..., top 76300f3d...).

## Release 1.1

Release 1.1 is commit b0a82d8. It holds every memory-BIST engine's
SRAM enable and write enable low while the engine's reset is held. In
release 1.0 the engines enabled their SRAMs and wrote word 0 while a reset
was held with `test_mbist_en` high, the spine's three on every held cycle. The fix is one term in
the engine's RTL (`rtl/common/mle_mbist_engine.sv`), and it was carried into
release 1.0's routed layouts as an ECO, not by a new layout: one OA21 gate at
each BIST engine's SRAM enable and write-enable pin, eight in each lane and
six at the spine, placed beside the pins in free sites, with every other cell
locked and the changed nets routed again (stage `8_eco`, `flow/func_eco.tcl`,
record in runs/eco_1.1.rst). Sign-off's frozen check passes at both levels
against the rebuilt 1.0 layouts: no base cell moved or went, and ports, pins,
pin order, outline, placement and clock tree are unchanged.

Release 1.1's tree, its ECO script included, is no longer in this tree: its
layouts are built from its own commit (`make release-1.1-check`). Its
figures, from `make release SIGNOFF_JOBS=10` in a clean clone of commit
b0a82d8 (runs/eco_1.1.rst, section 6), are listed below. The views of
releases 1.0 and 1.1 were written without wires (Power recovery of release
1.2, section 4.6), so their Liberty clock-to-output arcs are up to about 100
ps short at SS; flat timing, which reads the netlists, is not affected.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, func, mbist and shift, SS and FF | no negative slack | setup +55.6 ps, hold +5.7 ps (1.0: +55.7, +5.7) | lane sign-off |
| Top timing, every mode, SS and FF | no negative slack | setup +55.3 ps, hold +5.8 ps (as 1.0) | top sign-off |
| Flat timing across both levels, every mode | no negative slack | setup +43.0 ps at SS, hold +5.8 ps at FF | flat timing script on the final netlists |
| Hand-off views timed alone | within 2 ps of sign-off | all 36 figures within 0.001 ps | `make handoff-timing` |
| Layout unchanged outside the ECO | frozen check | 0 changes of ports, pins, pin order, outline, placement, clock tree; lane 8 cells added, 25 nets rerouted; top 6 and 22 | both sign-offs, `frozen` |
| Release 1.0 rebuilt bit for bit | SHA-256 of 1.0's manifests | both GDS equal | `make base-check` |
| No SRAM enabled while a BIST engine's reset is held | every judged edge | none, on the RTL and on the final netlists; 1.0's RTL fails | bench runs mbist and mbist_reset, sign-off gate simulation from random starts |
| SRAM accesses in a BIST run | exactly March C-'s | 1,280 writes and 1,280 reads per 256-word SRAM, 640 and 640 per 128-word one | SRAM enable check on the final netlists |
| Lane time of a 512-photon pixel | at most 1,800 cycles | 1,792 cycles (last beat in to result out, spine included) | bench run workload, `bench_lane_pixel_cycles` |
| Mean interval between results, four lanes busy | at most 454 cycles (2.2 Mpixel/s) | 407 cycles | bench run workload, `bench_pixel_interval_cycles` |
| Turnaround between passes | at most 40 cycles | 32 cycles, asserted in the RTL on every bench run | lane RTL assertion `a_turnaround` |
| Range accuracy at MUL_WIDTH 14 | within 0.10 bin of the ML range, RMS at most 0.03 bin | 0.042 bin worst, RMS 0.015 | model accuracy run (runs/model_accuracy.rst) |
| Lane size | about 23,000 cells (ceiling 46,000) | 22,765 cells in the 1.1 resynthesis (the layout keeps 1.0's netlist and 8 gates) | lane sign-off, `synth_cells` |
| Top's own size | about 15,000 cells (ceiling 30,000) | 15,749 cells in the 1.1 resynthesis | top sign-off, `synth_cells` |
| Outlines fixed at RTL freeze | lane 9,536.5 um2, die 53,119.7 um2 | equal | both sign-offs, `die_area_um2` goal |
| Lane utilization | 56% | 55.4% routed (cells with taps over the free core area) | runs/hold_repair.rst, section 2.4, plus 0.8 um2 of ECO gates |
| Channels between lanes | at most 10 um | 7.78 um | floorplan check on the final layouts |
| SLVT share | at most 35% of cells | lane 4.4%, top 3.4%, whole block 4.2% | SLVT script on the final databases |
| Leakage at SS | under 6% of full load | 0.595 mW, 2.0% | same run |
| Idle and quarter-load power ratios | at most 15% and 40% | 6.05% and 30.42% of 30.130 mW | power-ratio script on the final netlists, sign-off's extraction, propagated clocks |
| Static IR drop | lane 0.6%, top 1.8%; 3% per rail at 1.25 times full load | lane 0.22%; top 1.23% VDD, 1.34% VSS; 1.96% summed at 1.25 times | lane and top sign-off, IR reports (`make reports`) |
| No SRAM enabled without an access | every cycle | 19 SRAMs enabled on the same edges as in the RTL in runs workload, idle, quarter and mbist; none enabled in scan shift | SRAM enable check and scan shift check on the final netlists |
| Memory BIST | passes in netlist simulation | runs mbist, mbist_fault and mbist_reset pass on the final netlists | netlist BIST check |
| Sign-off | SIGNOFF PASS at both levels in func, mbist and shift | lane SIGNOFF PASS (30 checks), top SIGNOFF PASS (31 checks), with `--release` | release run at b0a82d8 |

## Release 1.0

Release 1.0 is commit d041c04, signed off with `make release` in a clean
clone (runs/release.rst). It is the base of release 1.1 and is built from its
own commit by `make base`.

## Hand-off

`make handoff` writes each level's views into `build/handoff/mle_lane` and
`build/handoff/mle_top`: the GDS (the top's with the four lanes merged), the
LEF abstract, Liberty at SS, TT and FF, the routed netlist with scan
stitched, the SPEF of the final layout, one SDC for each mode and corner
with every value a plain command, the power and IR reports, and a generated
`MANIFEST.txt` that lists each file with its view, corner or mode, SHA-256,
commit and the target that made it. `make signoff` and `make release` build
it, and `make handoff-timing` times it in a fresh session against the
sign-off figures. The integration notes (`doc/integration.rst`, section 6)
say what each view leaves out and which insertion delay the chip's tree
must meet, and sections 6.3 to 6.6 list what changed in each view in
releases 1.1 to 1.5; the LEF files of both levels are unchanged. The SRAM
figures in the power and IR reports are estimates. The hand-off of release
1.2 was built by the release run at commit 1e7810f. Its manifests name that
commit, clean, with lane GDS 6fdce96f... (the same lane layout as before) and
top GDS 46ac17db..., and its timing session equals sign-off's figures within
0.001 ps in all 36 figures (`make handoff-timing`). The hand-offs of
releases 1.3 and 1.4 were built by the release run at commit 9bbd8d2, and
release 1.5's by its release run (section Release 1.5). The layout run writes its pictures
under the build folder; `make pictures` copies them into runs/.

## RTL freeze

The RTL was frozen at commit cf7fef1. It changed since for release 1.1
(commit ed1b325), for the BIST defect that the bench's reset rule shows,
which reached the layouts as an ECO, for release 1.2 (commit cbff7d2),
the SRAM clock gates, with a new layout, and for release 1.5 (commits
a51edb7 to f27ef0a), release 1.4's two functions and the four mends, with a
new layout. The outlines fixed at the freeze
are listed below and are unchanged.

| Level | Width (um) | Height (um) | Area (um2) | Utilization |
|---|---|---|---|---|
| mle_lane | 126.144 | 75.600 | 9,536.5 | 55.6% routed in release 1.2 (specification's definition) |
| mle_top (die) | 260.928 | 203.580 | 53,119.7 | |

## What is closed and what is open

Closed:

- The specification, interface, lane arithmetic, integration notes and design
  review table are in `doc/`; every review finding names the run that covers
  it.
- The reference model in `model/` is bit-exact to the lane arithmetic at
  MUL_WIDTH 14, 16 and 18 and writes the bench's cases into `tests/cases/`.
- The whole RTL is at full size in `rtl/`, with MUL_WIDTH 18, release 1.2's
  SRAM clock gates (specification, section 8.3), release 1.4's SUSPECT bit
  and ID, and release 1.5's four mends.
- Releases 1.3 and 1.4 are released: `make release` in a clean clone of
  commit 9bbd8d2 (section Releases 1.3 and 1.4).
- Release 1.5 is released: `make release` in a clean clone of commit
  7d44717 (section Release 1.5).
- Top hold buffers: 146 in release 1.5, under the target of 324 that
  release 1.2 missed at 350 (Power recovery of release 1.2, section 9.2);
  the tree stage aims the port registers' leaf for the routed wires.
- The four defects of release 1.4 are mended in the RTL, each with a bench
  test that fails on release 1.4's RTL and passes on release 1.5's
  (runs/rtl_mends_1.5.rst); the interface specification and the
  specification say what the design does in the places that left a reader
  to guess.
- The self-checking testbench passes its twelve sign-off runs at both levels
  on the RTL, the synthesized netlists and the final netlists, and the RTL and
  netlist runs of `make bench`. Release 1.2 added to it, and removed nothing:
  every SRAM access must fall on a rising edge of `core_clk` (the count of
  the models' access record must not change between a quarter and three
  quarters of a period after the edge), and the photon buffers and pulse
  tables must follow the address order of the specification (section 5.7).
  These catch the SRAM gate's clock inversion and release 1.1's buffer and
  table address-bit survivors, and `make sram-time-bench-test` shows them
  failing on damaged RTL. Both levels meet their mutant bars (27 of 30 in
  the release run). `make sram-clock-bench` also sees a macro clock edge
  without an access, with a checker bound into the SRAM models.
- Release 1.2's layouts of both levels from the RTL at the released outline,
  ports, pins and pin order (sign-off's frozen check), with both LEF files
  equal to release 1.1's; release 1.0 rebuilt bit for bit by `make base`,
  and release 1.1 rebuilt bit for bit from its own commit by `make
  release-1.1-check`.
- SRAM clocks: every SRAM is clocked only on its accesses and never in
  shift (SRAM clock check on the final netlists), and the block's power falls
  by 47% at full load and 68% idle (Power recovery of release 1.2).
- Timing targets at each level in release 1.5: setup lane +55.07 ps and top
  +55.17 ps at SS, hold lane +8.74 ps, top +6.05 ps and flat +6.07 ps at FF
  (flat setup is open, below).
- Leakage at SS 0.372 mW in release 1.2, under release 1.1's 0.595 mW, at an SLVT share of
  1.5%: the flow constraints time the test-mode pins at the shift period,
  the repairs ahead of the ECO take no SLVT cell, and stage `8_leakage`
  swaps cells in place to a higher threshold where slack allows (Power
  recovery of release 1.2, section 8).
- Release 1.2 is released: `make release` in a clean clone of commit 1e7810f
  gave SIGNOFF PASS with `--release` at both levels in func, mbist and shift
  at SS and FF, the top's power and IR counting each lane's power from the
  lane's own passing run, passed every own check and damaged-input test, and
  built the hand-off with manifests that name that commit clean; `tb/pending`
  is empty.
- SDC for func, mbist and shift at both levels in `constraints/`. The port
  budgets still count from the mean clock arrival at the registers
  (integration notes, sections 2 and 6.4).
- The flow from RTL to GDS with scan (top chains by clock gate with lock-up
  latches), clock trees (SRAM gates beside their macros), routing, a
  scripted timing ECO (stage `7_eco`) and threshold recovery (stage
  `8_leakage`).
- The timing views are written on the open timer's extraction, which equals
  sign-off's; those of releases 1.0 and 1.1 had no wires (below).
- The project's own checks on the final netlists, each seen to fail on a
  damaged input: floorplan, scan shift through every chain of both levels,
  four-state reset, power ratios, SLVT share and leakage, flat timing across
  both levels, the SRAM enable check with March C-'s exact counts, the SRAM
  clock check at both levels' scan benches, the SRAM clock checker on the
  bench's runs, memory BIST in netlist simulation, the power and IR reports
  the hand-off timing session and threshold recovery's check that no cell
  moved (`make leakage-check-test`). `make signoff` and `make release` run
  them all, and build release 1.2 from its own commit alongside.
- The hand-off views of both levels with their manifests (`make handoff`),
  and the changes view by view (integration notes, sections 6.3 and 6.4).

Open:

- Flat setup of release 1.5 at SS: +22.06 ps in the project's flat timing
  check (laypnr's timer) against the target of +33.0 ps. The path lies inside
  lane 1's boundary accumulator (`u_acc_bd.sum[8]` to `sum[46]`, a chain of
  FAx1 carries); sign-off reads the lane at +55.07 ps, and OpenSTA on the
  same flat netlists and parasitics read +55.07 ps as the worst flat path in
  a run outside the flow (trial layout, equal to the release's). laypnr's
  timer gives FAx1 carry arcs more delay than OpenSTA (tools/README.rst,
  section 2); the cause of the 33 ps on this path was not traced further,
  and the check still runs in laypnr.
- Block leakage of release 1.5 at SS: 0.378 mW against 0.372 mW plus the
  spares' 1.7 uW, 4 uW over. Each lane leaks 77.5 uW (76.0 in release 1.3),
  with 1,909 LVT and 430 SLVT cells (1,866 and 422), and the top 68.0 uW
  (72.8); threshold recovery kept those cells for their slack.
- Top hold buffers of release 1.3: 240 against release 1.2's 350, more
  than 10% apart, fewer. In release 1.2 the port ends' worst hold at FF after
  global route was -16.9 ps and that stage added 144 buffers; with the port
  registers' leaf aimed for the routed wires it was +3.7 ps and the stage
  added 12 (release 1.3 record, section 4).
- Block leakage of release 1.3 at SS: 0.377 mW against release 1.2's 0.372
  mW plus the spares' 1.7 uW, 3 uW over. The top holds 1,232 LVT cells
  against 972 from its new tree and repairs, and threshold recovery kept
  them for their slack (release 1.3 record, section 4).
- Lane hold buffers: 378 in release 1.5 (404 in release 1.2) against the
  target of 222. The lane's minimum input delay of 0
  from its mean arrival asks for about 30 ps at each of its 232 input
  registers, and clocking them earlier moved the misses to the SRAM inputs
  and scan hops that they drive (Power recovery of release 1.2, section 4.2).
- Sign-off reads the result queue's write-data hold ends 6 to 7 ps above
  the flow and flat timing (for example +12.71 against +6.03 ps), where the
  address ends agree within 0.1 ps; the cause was not traced, and the flow
  repairs to its own, lower figure (record, section 10.1).
- The 35 ps by which the ECO and threshold recovery tighten the top's
  core_clk output ports is a figure measured on one path (34.54 ps at SS);
  the flow does not measure it again when the lanes' insertion delay or the
  top's mean arrival moves, and flat timing in `make signoff` and `make
  release` is the check (record, section 10.6).
- The flow constraints give the test-mode pins' setup paths ten core
  cycles and no hold check. The proof beside the constraint rests on the
  interface specification's rule for changing the pins (section 2) and the
  modes' case analysis; no bench assertion checks it.
- The views of releases 1.0 and 1.1 (and release 1.1's hand-off Liberty)
  were written without wires: their clock-to-output arcs are up to about 100
  ps short at SS (Power recovery of release 1.2, section 4.6).
- lane_pixel_cycles is 1,792 against 1,800 cycles, a margin of 8 cycles; the
  figure includes the spine's latency.
- Known weaknesses, all listed with their evidence in tb/README.rst: at
  power-up from an unknown state the BIST reset rule judges no SRAM before
  the reset has reached every register behind its enable (the spine's from
  edge 2, the photon buffers' from edge 4, the pulse tables' from edge 5); a
  `test_mbist_fail` that rises after a reset without a fault is seen only by
  `make bench`, since sign-off runs at most twelve runs; random
  open-sky pixels whose noise peak gives a signal above one count are mostly
  not flagged LOW_SIGNAL (a detection threshold is a system decision); the
  burst-bank rule of the bench bounds reads by writes over a run, not beat by
  beat (design review R13).
- The SRAMs' timing views are typical only, so paths through them are
  estimates in every timing figure, held with a 10% cell derate on the
  macros at both corners (constraints/); their power is the Liberty's alone
  in the power reports, and the Liberty's plus the fixed figures in IR.
- The congestion map counts no blockages off the tracks; the router's own
  report is the measure of overflow.
- No locked limit was found to misstate the requirements.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the fourteen bench runs on the RTL in the project's simulator
(`make bench`: sign-off's twelve, mbist_fault and mbist_reset without a
fault), the lane's flow from the RTL through placement and its spare cells
with its floorplan check (and the check's own test on damaged inputs), the
equivalence of the placed lane, spares included, with the RTL, the scan shift and four-state reset checks with
their tests, and `signoff run --early` at both levels, the top with the
placed lane's timing views.

`make signoff` lays out both levels from the RTL (`make final-lane
final-top`), builds release 1.2 from its commit and compares its GDS with
release 1.2's manifests (`make release-1.2-check`, the frozen reference of
both levels) and release 1.0's base with its outline and pins (`make
base-check`) alongside, runs the sign-off command at both levels with
`--record`, and runs the project's own
checks on the final netlists with each one's damaged-input test (`make
check-floorplan scan-shift-lane scan-shift-top reset-x power-ratios
vt-leakage vt-origin flat-timing sram-enables sram-clocks sram-clock-bench
mbist-netlist power-recovery reports handoff handoff-timing hold-report`,
and the same names with
`-test` where one exists, with `make sram-time-bench-test` for the bench's
SRAM checks and `make leakage-check-test` for threshold recovery's cell
check); it runs outside CI. Release 1.4's metal ECO (`eco/eco.mk`,
`eco/bench.mk`, `flow/metal_eco.tcl`, `signoff/mle_top_eco.toml`) is built
and signed off by `make release` at commit 9bbd8d2, whose make file
includes it; later commits hold its patches in the sources. `make release-1.1-check` still builds release 1.1 from its
commit, and is no longer part of the run. The floorplan check and its
test read the final layouts there (`FLOORPLAN_STAGE=8_leakage`). `make release` runs the same steps with the
release bars in place of `--record`, and compares the figures with
runs/signoff.csv. Other targets: `make synth-lane synth-top`, `make
place-lane place-top`, `make equiv-lane`, `make early-lane early-top`,
`make base base-check`, `make release-1.1-check` (release 1.1's layouts from
its commit, GDS against its manifests), `make views-change` (each level's
views against release 1.1's), `make view-arcs` (the lane's SS view against
the open timer's model of the same netlist). `make handoff` writes the
hand-off views of both levels with their manifests into `build/handoff/`
(integration notes, section 6). `make handoff-timing` times them in a fresh
session against the sign-off figures. `make hold-report` lists the hold ends
on the final layouts by class. `make power-recovery` gives each SRAM's clock
edges, accesses and Liberty power in each run's power window, the block's
standard-cell and SRAM power, and the hold buffers of both final netlists by
class (Power recovery of release 1.2). `make vt-origin` names the layout
stage that made each SLVT cell of the ECO's layout, with its slack, and
whether threshold recovery kept it. `make pictures` copies the layout
pictures, which the layout targets write under `build/pictures/`, into
runs/. `build/` is a work folder and is never committed.

## Tools

The sign-off is the installed `signoff` command (version 1.6d in every run
recorded), which the project needs and does not contain; only SIGNOFF PASS
is signed off. Synthesis, layout,
simulation and equivalence run on installed tools named in `tools/`, whose
`README.rst` gives their versions and which tool runs each step. Verilator,
OpenROAD, Yosys and KLayout are the open tools used beside them.
