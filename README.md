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

## Release 1.1

This is release 1.1, commit b0a82d8. It holds every memory-BIST engine's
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

`rtl/` holds the 1.1 RTL, the one RTL of record for the bench, coverage,
mutants and sign-off. Release 1.0 is still built bit for bit: `make base`
exports its commit (d041c04) from the clone's history into `build/base` and
runs that tree's own make file, so the base is built by release 1.0's own
scripts and settings, and `make base-check` compares both GDS files with the
SHA-256 of release 1.0's hand-off manifests. A clone without that commit
(a shallow one) stops with an error. This keeps one RTL in the tree and makes
the base exactly what was released, with nothing of 1.0 copied.

`make release` builds the base, the ECO of both levels, runs the sign-off
command at both levels with the release bars, every own check and every
damaged-input test, and the hand-off. The figures below come from
`make release SIGNOFF_JOBS=10` in a clean clone of commit b0a82d8 with an
empty build folder, in 79 minutes (runs/eco_1.1.rst, section 6). `make
signoff` on the same layouts gave the same figures, and its `--record`
wrote runs/signoff.csv (runs/signoff_runs.rst, section 8).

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
must meet, and section 6.3 lists what changed in each view from release
1.0; the LEF pins are unchanged. The SRAM figures in the power and IR
reports are estimates.

## RTL freeze

The RTL was frozen at commit cf7fef1. Its one change since is release 1.1's
(commit ed1b325), for the BIST defect that the bench's reset rule shows, and
it reached the layouts as an ECO. The outlines fixed at the freeze are
listed below and are unchanged.

| Level | Width (um) | Height (um) | Area (um2) | Utilization |
|---|---|---|---|---|
| mle_lane | 126.144 | 75.600 | 9,536.5 | 55.4% routed (specification's definition) |
| mle_top (die) | 260.928 | 203.580 | 53,119.7 | |

## What is closed and what is open

Closed:

- The specification, interface, lane arithmetic, integration notes and design
  review table are in `doc/`; every review finding names the run that covers
  it.
- The reference model in `model/` is bit-exact to the lane arithmetic at
  MUL_WIDTH 14, 16 and 18 and writes the bench's cases into `tests/cases/`.
- The whole RTL is at full size in `rtl/`, with MUL_WIDTH 18.
- The self-checking testbench passes its twelve sign-off runs at both levels
  and the RTL and netlist runs of `make bench` and the netlist checks. Its
  memory BIST runs judge every SRAM edge by edge: no enable while a reset is
  held, every access the next March C- operation from w0, and exactly 5N
  writes and 5N reads per SRAM. The 1.0 RTL fails them
  (runs/mbist_reset_test.rst).
- Release 1.1's functional ECO on the rebuilt 1.0 layouts of both levels, with
  sign-off's frozen check passing (runs/eco_1.1.rst), and the 1.0 base built
  bit for bit from its own commit.
- SDC for func, mbist and shift at both levels in `constraints/`.
- The flow from RTL to GDS with scan, clock trees, routing and a scripted
  timing ECO (stages up to `7_eco`) is kept, built release 1.0 and runs
  through placement in CI on the 1.1 RTL. Its timing ECO times every mode at
  SS and FF on the routed layout's extraction and plain constraints; hold
  repair pads only ends that miss (runs/hold_repair.rst, with the
  congestion map).
- Whole sign-off of release 1.1: SIGNOFF PASS at the lane and at the top, in
  func, mbist and shift, at SS and FF, the outline goals and the frozen check
  included. The pending list `tb/pending` holds only the SRAM clock check
  and its test, listed under Open.
- The project's own checks on the final netlists, each seen to fail on a
  damaged input: floorplan, scan shift through every chain of both levels,
  four-state reset, power ratios, SLVT share and leakage, flat timing across
  both levels, the SRAM enable check with March C-'s exact counts, memory
  BIST in netlist simulation, the power and IR reports and the hand-off
  timing session. `make signoff` and `make release` run them all.
- The hand-off views of both levels with their manifests (`make handoff`),
  and the changes from release 1.0 view by view (integration notes, section
  6.3).

Open:

- The ECO's setup slack at SS reads about 12 ps below sign-off's, because the
  router's timer gives the full adders' carry arcs about 8 ps more delay than
  the open timer does; hold agrees. The difference is pessimistic and lies
  inside the tool (tools/README.rst).
- The lane's input registers are clocked up to 48 ps after the lane's mean
  arrival at SS, which costs 351 hold buffers in each lane. The tree was not
  changed.
- Release 1.1's top scan chains run across clock gates, where 54 of its 60
  scan hops that miss before repair lie. The flow now stitches each top chain
  one clock gate at a time, with a lock-up latch between gates, which took
  the top's scan-hop hold buffers from 333 to 4 in a routed top of the 1.1
  RTL (runs/scan_lockup.rst).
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
- Mutants that survive sign-off's draw, which changes from run to run. In
  the release run's draw: at the lane, four of 30 (a reset term inside the
  minimum reset, a consistent permutation of an SRAM address bit, padding
  records that add zero, the window sign register loading every cycle) and
  two control mutants, the BIST phase bit's hold branch, which no engine
  reads while `test_mbist_en` is static, and the setup handing over its
  pixel one cycle early, which the specification's cycle counts leave free;
  at the top, four of 30, as in release 1.0. None changes what a port sees
  in the bench's runs (tb/README.rst).
- The SRAMs' timing views are typical only, so paths through them are
  estimates in every timing figure, held with a 10% cell derate on the
  macros at both corners (constraints/); their power is the Liberty's alone
  in the power reports, and the Liberty's plus the fixed figures in IR. The
  top's three SRAMs draw 2.8 mW each in the idle run by their Liberty, where
  an idle lane's draw leakage only, because their clock pins rise on every
  core_clk edge while a lane's stop behind the lane's clock gate.
- The SRAM clock check (`make sram-clocks`) fails on release 1.1, whose
  SRAMs are clocked whenever their unit's clock runs: all 19 SRAMs see clock
  edges without an access in each of the runs workload, idle, quarter, mbist
  and scan shift (Power recovery of release 1.2, section 3.2). Its
  damaged-input test (`make sram-clocks-test`) needs a netlist with an SRAM
  clock gate, which 1.1 has none of. Both stand in `tb/pending`.
- The congestion map counts no blockages off the tracks; the router's own
  report is the measure of overflow.
- No locked limit was found to misstate the requirements.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the fourteen bench runs on the RTL in the project's simulator
(`make bench`: sign-off's twelve, mbist_fault and mbist_reset without a
fault), the lane's flow from the 1.1 RTL through placement with its floorplan check (and the
check's own test on damaged inputs), the equivalence of the placed lane with
the RTL, the scan shift and four-state reset checks with their tests, and
`signoff run --early` at both levels, the top with the placed lane's
timing views. `make signoff` builds release 1.0's base from its commit and
release 1.1's ECO of both levels (`make final-lane final-top`), checks the
base's GDS against release 1.0's, runs the sign-off command at both levels
with `--record`, and the project's own checks on the
final netlists with each one's damaged-input test (`make check-floorplan
scan-shift-lane scan-shift-top reset-x power-ratios vt-leakage flat-timing
sram-enables sram-clocks mbist-netlist reports handoff handoff-timing`, and the same
names with `-test` where one exists); it runs outside CI. The floorplan
check and its test read the final layouts there (`FLOORPLAN_STAGE=8_eco`),
so that no level is built again from the RTL. `make release` runs the same steps with the release bars in place
of `--record`, and compares the figures with runs/signoff.csv. Other targets: `make
synth-lane synth-top`, `make place-lane place-top`, `make equiv-lane`, `make
early-lane early-top`, `make base base-check`, `make func-eco-lane
func-eco-top` (the ECO and its report). `make handoff` writes the hand-off views of both
levels with their manifests into `build/handoff/` (integration notes,
section 6), and `make signoff` builds them too. `make handoff-timing` times
them in a fresh session against the sign-off figures. `make hold-report`
lists the hold ends on the final layouts by class. `make power-recovery`
gives each SRAM's clock edges, accesses and Liberty power in each run's
power window, the block's standard-cell and SRAM power, and the hold
buffers of both final netlists by class (Power recovery of release 1.2,
section 2). `build/` is a work folder and is never committed.

## Tools

The sign-off is the installed `signoff` command (version 1.6d in every run
recorded), which the project needs and does not contain; only SIGNOFF PASS
is signed off. Synthesis, layout,
simulation and equivalence run on installed tools named in `tools/`, whose
`README.rst` gives their versions and which tool runs each step. Verilator,
OpenROAD, Yosys and KLayout are the open tools used beside them.
