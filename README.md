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

## Release 1.0

This is release 1.0, commit d041c04. `make release` (the steps of `make
signoff` with the sign-off command's release bars) ran in a clean clone of
it with an empty build folder and gave SIGNOFF PASS with `--release` at the
lane (29 checks) and the top (30 checks), passed every own check and every
check's damaged-input test, and built the hand-off, in 49 minutes
(runs/release.rst). The figures below come from that run; they equal those
of `make signoff` at commit 09525ea, whose `--record` wrote
runs/signoff.csv, on the same layouts byte for byte.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, func, mbist and shift, SS and FF | no negative slack | setup +55.7 ps, hold +5.7 ps | lane sign-off, release run |
| Top timing, every mode, SS and FF | no negative slack | setup +55.3 ps, hold +5.8 ps | top sign-off, release run |
| Flat timing across both levels, every mode | no negative slack | setup +43.0 ps at SS, hold +5.8 ps at FF | flat timing script on the final netlists |
| Hand-off views timed alone | within 2 ps of sign-off | all 36 figures within 0.001 ps | `make handoff-timing` (runs/final_checks.rst, section 5) |
| Lane time of a 512-photon pixel | at most 1,800 cycles | 1,792 cycles (last beat in to result out, spine included) | bench run workload, `bench_lane_pixel_cycles` |
| Mean interval between results, four lanes busy | at most 454 cycles (2.2 Mpixel/s) | 407 cycles | bench run workload, `bench_pixel_interval_cycles` |
| Turnaround between passes | at most 40 cycles | 32 cycles, asserted in the RTL on every bench run | lane RTL assertion `a_turnaround` |
| Range accuracy at MUL_WIDTH 14 | within 0.10 bin of the ML range, RMS at most 0.03 bin | 0.042 bin worst, RMS 0.015 | model accuracy run (runs/model_accuracy.rst) |
| Lane size | about 23,000 cells (ceiling 46,000) | 22,535 cells at MUL_WIDTH 18 | lane sign-off, `synth_cells` |
| Top's own size | about 15,000 cells (ceiling 30,000) | 15,728 cells | top sign-off, `synth_cells` |
| Outlines fixed at RTL freeze | lane 9,536.5 um2, die 53,119.7 um2 | equal | both sign-offs, `die_area_um2` goal |
| Lane utilization | 56% | 55.4% routed (cells with taps over the free core area) | runs/hold_repair.rst, section 2.4 |
| Channels between lanes | at most 10 um | 7.78 um | floorplan check on the final build |
| SLVT share | at most 35% of cells | lane 4.4%, top 3.4%, whole block 4.2% | SLVT script on the final databases |
| Leakage at SS | under 6% of full load | 0.595 mW, 2.0% | same run |
| Idle and quarter-load power ratios | at most 15% and 40% | 6.05% and 30.42% | power-ratio script on the final netlists, sign-off's extraction, propagated clocks |
| Static IR drop | lane 0.6%, top 1.8%; 3% per rail at 1.25 times full load | lane 0.22%; top 1.23% VDD, 1.34% VSS; 1.96% at 1.25 times | lane and top sign-off, IR reports (`make reports`) |
| No SRAM enabled without an access | every cycle | 19 SRAMs enabled on the same edges as in the RTL in runs workload, idle, quarter and mbist; none enabled in scan shift | SRAM enable check and scan shift check on the final netlists |
| Memory BIST | passes in netlist simulation | runs mbist and mbist_fault pass on the final netlists | netlist BIST check |
| Sign-off | SIGNOFF PASS at both levels in func, mbist and shift | lane SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks), with `--release` | release run at d041c04 |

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
must meet. The SRAM figures in the power and IR reports are estimates.

## RTL freeze

The RTL is frozen as it stands since commit cf7fef1, its last change. From
now on an RTL change needs a reason from a report, a review or a failing
test. The outlines fixed with it are listed below.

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
- The whole RTL is at full size in `rtl/`, with MUL_WIDTH 18, and frozen.
- The self-checking testbench passes all twelve runs at both levels, with line
  and branch coverage of 97.3% and 95.8% at the lane and 98.5% and 97.3% at
  the top, and catches 26 of 30 mutants at each level.
- SDC for func, mbist and shift at both levels in `constraints/`.
- Both levels go from RTL to GDS with scan, clock trees, routing and a
  scripted ECO stage (`make final-lane final-top`), and the rebuild from a
  clean clone is bit for bit the same.
- The ECO times every mode at SS and FF on the routed layout's extraction and
  plain constraints, both made as sign-off makes them; its hold slack equals
  sign-off's within 0.1 ps. Hold repair pads only ends that miss, and the
  test-mode pins, constant in every mode, take no hold repair: 445 hold
  buffers in each lane instead of 903, 648 at the top instead of 2,166, and
  the top's global route ends with no overflow (runs/hold_repair.rst, with
  the congestion map).
- Whole sign-off: SIGNOFF PASS at the lane and at the top, in func, mbist and
  shift, at SS and FF, the outline goals included. The pending list
  `tb/pending` is empty.
- The project's own checks on the final netlists, each seen to fail on a
  damaged input: floorplan, scan shift through every chain of both levels,
  four-state reset, power ratios, SLVT share and leakage, flat timing across
  both levels, the SRAM enable check, memory BIST in netlist simulation, the
  power and IR reports and the hand-off timing session. `make signoff` runs
  them all.
- The hand-off views of both levels with their manifests (`make handoff`).

Open:

- The ECO's setup slack at SS reads 5.6 to 12.7 ps below sign-off's, because
  the router's timer gives the full adders' carry arcs about 8 ps more delay
  than the open timer does; hold agrees. The difference is pessimistic and
  lies inside the tool (tools/README.rst).
- The lane's input registers are clocked up to 48 ps after the lane's mean
  arrival at SS, which costs 351 hold buffers in each lane, and the top's
  scan chains run across clock gates, where 54 of its 60 scan hops that miss
  before repair lie. Neither the tree nor the stitching order was changed.
- lane_pixel_cycles is 1,792 against 1,800 cycles, a margin of 8 cycles; the
  figure includes the spine's latency.
- Known weaknesses, all listed with their evidence: the BIST engines write
  word 0 on every cycle of a reset held with `test_mbist_en` high; random
  open-sky pixels whose noise peak gives a signal above one count are mostly
  not flagged LOW_SIGNAL (a detection threshold is a system decision); the
  burst-bank rule of the bench bounds reads by writes over a run, not beat by
  beat (tb/README.rst, known weaknesses; design review R13).
- Four mutants survive at each level; each changes nothing that a port sees
  (the consistent permutations of an SRAM address bit, a reset term inside the
  minimum reset, padding records that add zero). They are not yet caught.
- The SRAMs' timing views are typical only, so paths through them are
  estimates in every timing figure, held with a 10% cell derate on the
  macros at both corners (constraints/); their power is the Liberty's alone
  in the power reports, and the Liberty's plus the fixed figures in IR. The
  top's three SRAMs draw 2.8 mW each in the idle run by their Liberty, where
  an idle lane's draw leakage only; this was not looked into.
- The congestion map counts no blockages off the tracks; the router's own
  report is the measure of overflow.
- No locked limit was found to misstate the requirements.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the twelve bench runs on the RTL in the project's simulator
(`make bench`), the lane's flow through placement with its floorplan check (and the
check's own test on damaged inputs), the equivalence of the placed lane with
the RTL, the scan shift and four-state reset checks with their tests, and
`signoff run --early` at both levels, the top with the placed lane's
timing views. `make signoff` rebuilds both levels to GDS, runs the sign-off
command at both levels with `--record`, and the project's own checks on the
final netlists with each one's damaged-input test (`make check-floorplan
scan-shift-lane scan-shift-top reset-x power-ratios vt-leakage flat-timing
sram-enables mbist-netlist reports handoff handoff-timing`, and the same
names with `-test` where one exists); it runs outside CI and took about 50
minutes. `make release` runs the same steps with the release bars in place
of `--record`, and compares the figures with runs/signoff.csv. Other targets: `make
synth-lane synth-top`, `make place-lane place-top`, `make equiv-lane`, `make
early-lane early-top`. `make handoff` writes the hand-off views of both
levels with their manifests into `build/handoff/` (integration notes,
section 6), and `make signoff` builds them too. `make handoff-timing` times
them in a fresh session against the sign-off figures. `make hold-report`
lists the hold ends on the final layouts by class. `build/` is a work
folder and is never committed.

## Tools

The sign-off is the installed `signoff` command (version 1.6d in every run
recorded), which the project needs and does not contain; only SIGNOFF PASS
is signed off. Synthesis, layout,
simulation and equivalence run on installed tools named in `tools/`, whose
`README.rst` gives their versions and which tool runs each step. Verilator,
OpenROAD, Yosys and KLayout are the open tools used beside them.
