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

The figures below come from commit `@FIGURES_COMMIT@`; each names the run that
gave it. Timing at placement is at SS (0.63 V, 100 C) with 5% derates,
uncertainty and scan flops, but ideal clocks, so it is not sign-off timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane, placed timing at SS | 1.0 ns, WNS within 5% | WNS +47.9 ps, TNS 0, hold +17.2 ps | lane placement, third run (runs/mle_lane_place.rst) |
| Core and fabric clocks, top, placed timing at SS | 1.0 ns and 2.5 ns | WNS +76.1 ps, TNS 0, hold +16.7 ps | top placement, third run (runs/mle_top_place.rst) |
| Lane time of a 512-photon pixel | at most 1,800 cycles | 1,792 cycles (last beat in to result out, spine included) | bench run workload, `bench_lane_pixel_cycles` |
| Mean interval between results, four lanes busy | at most 454 cycles (2.2 Mpixel/s) | 407 cycles | bench run workload, `bench_pixel_interval_cycles` |
| Turnaround between passes | at most 40 cycles | 32 cycles, asserted in the RTL on every bench run | lane RTL assertion `a_turnaround` |
| Range accuracy at MUL_WIDTH 14 | within 0.10 bin of the ML range, RMS at most 0.03 bin | 0.042 bin worst, RMS 0.015 | model accuracy run (runs/model_accuracy.rst) |
| Lane size | about 23,000 cells (ceiling 46,000) | 22,539 cells at MUL_WIDTH 18 | synthesis (runs/synthesis.rst) |
| Top's own size | about 15,000 cells (ceiling 30,000) | 15,750 cells | synthesis (runs/synthesis.rst) |
| Lane utilization | 56% when routed | 53.3% placed, sized for 56% routed | lane placement, third run |
| Channels between lanes | at most 10 um | 7.776 um | top placement |
| SLVT share | at most 35% of cells | lane 4.9%, top 4.7% | placement runs |
| Standard-cell leakage at SS | under about 6% of full load | lane 122.5 uW, top 137.8 uW | placement runs (report_power at SS) |
| No SRAM enabled without an access | every cycle | RTL assertions on all 19 SRAMs pass in every bench run; netlist check open | bench |
| Idle and quarter-load power ratios | at most 15% and 40% | not measured yet | open |
| Static IR drop | lane 0.6%, top 1.8% | not measured yet | open |
| Sign-off | SIGNOFF PASS at both levels in func, mbist and shift | not run whole yet | open |

## What is closed and what is open

Closed at the trial netlist:

- The specification, interface, lane arithmetic, integration notes and design
  review table are in `doc/`.
- The reference model in `model/` is bit-exact to the lane arithmetic at
  MUL_WIDTH 14, 16 and 18 and writes the bench's cases into `tests/cases/`.
- The whole RTL is at full size in `rtl/`, with MUL_WIDTH 18.
- The self-checking testbench `tb/mle_top_tb.sv` passes all twelve runs at both
  levels in `signoff run --only lock,design,bench` (the lane is tested where it
  stands, as `dut.u_lane0`). The lane's gate-level simulation (`signoff run
  --only gatesim`) passes on its synthesized and placed netlists.
- SDC for func, mbist and shift at both levels, and the flow SDC, in
  `constraints/`.
- The flow places both levels on their designed floorplans at 1.0 GHz, meets
  setup and hold at SS with ideal clocks, passes the floorplan check, proves
  the placed lane netlist equal to the RTL, and passes early sign-off at both
  levels.

Open:

- Mutant detection is below the bar at both levels (see `tb/pending`).
- Clock trees, routing, GDS, the lane's views per corner, the ECO stage and the
  whole sign-off of both levels in every mode.
- Power ratios, IR drop, the scan shift simulation, the four-state reset check,
  flat timing across the hierarchy and the netlist SRAM enable check.
- Coverage is not yet a bar in CI.
- The top's gate-level simulation fails from random start states, where the
  lanes' RTL assertions run before the lane reset has acted.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench` at both
levels, the lane's flow through placement with its floorplan check (and the
check's own test on damaged inputs), the equivalence of the placed lane with
the RTL, and `signoff run --early` at both levels. Other targets: `make
synth-lane synth-top`, `make place-lane place-top`, `make equiv-lane`, `make
early-lane early-top`. `build/` is a work folder and is never committed.

## Tools

The sign-off is the installed `signoff` command, which the project needs and
does not contain; only SIGNOFF PASS is signed off. Synthesis, layout,
simulation and equivalence run on installed tools named in `tools/`, whose
`README.rst` gives their versions and which tool runs each step. Verilator,
OpenROAD, Yosys and KLayout are the open tools used beside them.
