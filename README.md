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

![Placed top: two lanes above and two below the spine](runs/mle_top_place.png)

## Targets and results

The figures below name the run that gave each. Sign-off figures of the lane
come from its whole `signoff run --record` at commit 1700f56 (runs/signoff.csv);
bench figures from the same run. Figures marked "estimate" rest on placed
netlists, on parasitics estimated from placement or on the typical-only SRAM
views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, func, mbist and shift, SS and FF | no negative slack | setup +37.6 ps, hold +9.5 ps | lane sign-off, commit 1700f56 |
| Top timing, every mode, SS and FF | no negative slack | setup +63.1 ps, hold +9.6 ps | restricted top sign-off run on the final build (runs/mle_top_route.rst) |
| Lane time of a 512-photon pixel | at most 1,800 cycles | 1,792 cycles (last beat in to result out, spine included) | bench run workload, `bench_lane_pixel_cycles` |
| Mean interval between results, four lanes busy | at most 454 cycles (2.2 Mpixel/s) | 407 cycles | bench run workload, `bench_pixel_interval_cycles` |
| Turnaround between passes | at most 40 cycles | 32 cycles, asserted in the RTL on every bench run | lane RTL assertion `a_turnaround` |
| Range accuracy at MUL_WIDTH 14 | within 0.10 bin of the ML range, RMS at most 0.03 bin | 0.042 bin worst, RMS 0.015 | model accuracy run (runs/model_accuracy.rst) |
| Lane size | about 23,000 cells (ceiling 46,000) | 22,539 cells at MUL_WIDTH 18 | synthesis (runs/synthesis.rst) |
| Top's own size | about 15,000 cells (ceiling 30,000) | 15,750 cells | synthesis (runs/synthesis.rst) |
| Lane utilization | 56% | 55.9% routed | lane route record, outline run |
| Channels between lanes | at most 10 um | 7.776 um | top placement |
| SLVT share | at most 35% of cells | lane 4.8%, whole block 4.8% | lane route record, power record (estimate for the top) |
| Idle and quarter-load power ratios | at most 15% and 40% | 4.8% and 29.4% (estimate: routed lane, placed top, ideal top clock) | power record (runs/power_timing.rst) |
| Static IR drop | lane 0.6%, top 1.8% | lane 0.22%; top 1.23% VDD, 1.34% VSS | lane route record; top restricted sign-off run on the grid of commit e76c301 |
| No SRAM enabled without an access | every cycle | RTL assertions on all 19 SRAMs hold in every bench run; no enable in scan shift | bench; scan shift check |
| Sign-off | SIGNOFF PASS at both levels in func, mbist and shift | lane SIGNOFF OPEN (mutants only); top SIGNOFF FAIL (structure, crossings, record; mutants and levels open) | lane sign-off, commit 1700f56; third whole top run |

## RTL freeze

The RTL is frozen as it stands since commit cf7fef1, its last change. From
now on an RTL change needs a reason from a report, a review or a failing
test. The outlines fixed with it are listed below.

| Level | Width (um) | Height (um) | Area (um2) | Utilization |
|---|---|---|---|---|
| mle_lane | 126.144 | 75.600 | 9,536.5 | 55.9% routed (specification's definition) |
| mle_top (die) | 260.928 | 203.580 | 53,120.7 | |

## What is closed and what is open

Closed:

- The specification, interface, lane arithmetic, integration notes and design
  review table are in `doc/`.
- The reference model in `model/` is bit-exact to the lane arithmetic at
  MUL_WIDTH 14, 16 and 18 and writes the bench's cases into `tests/cases/`.
- The whole RTL is at full size in `rtl/`, with MUL_WIDTH 18.
- The self-checking testbench passes all twelve runs at both levels, with line
  and branch coverage over 90% (lane and top).
- SDC for func, mbist and shift at both levels in `constraints/`.
- Both levels go from RTL to GDS with clock trees, routing and a scripted ECO
  stage (`make final-lane final-top`). The lane's whole sign-off passes every
  check but mutants (SIGNOFF OPEN).
- The project's own checks: floorplan, scan shift through every chain of both
  levels, the four-state reset check, power ratios, SLVT share and leakage, and
  flat timing across both levels.

Open:

- Mutants: the lane's draw is not repeatable (26 then 25 of 30 on one commit,
  a `tool:` row), the top catches 25 of 30 against 26; the survivors are
  analysed in `tb/pending`.
- The top's whole sign-off fails structure (a tied output and seven unread
  inputs need `[[allow]]` entries), crossings (the register block's
  crossings need `[[crossing]]` entries) and record (no recorded top run);
  the top configuration does not yet name the final layout and the lane's
  routed views. Each stands in `tb/pending`.
- Power ratios and flat timing still read the top's placed netlist with an
  ideal clock; they must be repeated on the routed top.
- Not signed off: no level has SIGNOFF PASS yet.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the lane's flow through placement with its floorplan check (and the
check's own test on damaged inputs), the equivalence of the placed lane with
the RTL, the scan shift and four-state reset checks with their tests, and
`signoff run --early` at both levels. `make signoff` rebuilds both levels to
GDS, runs the sign-off command at both levels with `--record` and the
project's own checks; it runs outside CI. Other targets: `make
synth-lane synth-top`, `make place-lane place-top`, `make equiv-lane`, `make
early-lane early-top`. `build/` is a work folder and is never committed.

## Tools

The sign-off is the installed `signoff` command, which the project needs and
does not contain; only SIGNOFF PASS is signed off. Synthesis, layout,
simulation and equivalence run on installed tools named in `tools/`, whose
`README.rst` gives their versions and which tool runs each step. Verilator,
OpenROAD, Yosys and KLayout are the open tools used beside them.
