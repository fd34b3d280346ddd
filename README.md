# TINIAN-GSP

TINIAN-GSP is the ghost-state predictor of an e-paper display controller. On every panel refresh
frame it takes each pixel's 48-bit state record from the frame-buffer DMA, updates the reflectance
and remnant-charge estimates from a waveform table and a temperature-blended model table, and
writes the record back while it sends each pixel's drive code toward the source drivers. Four
lanes take one pixel each per cycle. The block is one flat hard macro, `gsp`, in IHP SG13G2 with
eight SRAM macros, at 115 MHz.

![Routed layout of gsp, run 17](runs/queue-placement.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Layout runs are recorded in [runs/](runs/runs.rst).

## Targets and results

Figures come from the whole sign-off run 18 on the layout of run 17, which also wrote
`runs/signoff.csv` ([runs/recorded-queue.rst](runs/recorded-queue.rst)), and from the project's own
checks (`make own`) on the same layout. The release run 19 gave the same figures. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
derates and extracted parasitics, and hold also at the typical and fast corners.

| target | specification | result | source |
|---|---|---|---|
| core clock, setup | 115 MHz (8.695 ns), 260 ps uncertainty | +0.528 ns worst slack, 0 TNS | run 18 |
| hold, every corner | 50 ps uncertainty | +0.098 ns (fast), +0.296 ns (slow) | run 18 |
| register clock | 25 MHz, asynchronous | met, 88 crossings as listed | run 18 |
| scan shift | 25 MHz on both clocks | +15.31 ns setup, +0.098 ns hold | run 18 |
| port budgets | DMA 3.5 ns, drive link 4.5 ns, register port 20 ns | met in every mode and corner, port skew 0.173 ns | run 18 |
| latency | at most 10 core cycles | 9 cycles | run 18, bench `workload` |
| throughput | 460 Mpix/s | 460.03 Mpix/s | run 18, bench `workload` |
| utilization | 54% at the start | 54.0% planned at RTL freeze, 56.4% routed | run 11, `own-utilization` |
| outline | die at most 2,264,735 um2 | 1896.00 x 1194.48 um, 2,264,734 um2 | run 18 |
| routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | run 18, `own-tm2` |
| static IR drop | at most 3% per rail | 0.037% on the worst rail, fed at the chip grid's crossings | run 18 |
| idle power | at most 15% of full load | 7.0% (1.93 of 27.50 mW) | `own-power`, run 17 layout |
| partial-load power | at most 40% of full load | **46.2%** (12.70 of 27.50 mW), missed | `own-power`, run 17 layout |
| gated flops | at least 85% | 98.9% (4,748 of 4,802) | `own-gating` |
| clock-path slew | 0.38 ns, both modes | 0.158 ns worst (slow), every pin of both trees | `own-clock-slew` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 shapes | `own-tm2` |
| cells | about 31,000 placed, ceiling 62,000 | 31,289 placed, 24,174 synthesized | run 18 |
| DRC, LVS, antennas | clean | 0, 0, 0 | run 18 |
| clock skew, insertion | none set | 0.270 ns skew, 1.80 ns insertion (slow) | run 18 |

Power is taken from each bench run's own activity on the final netlist, over the window that the
run prints, at the typical corner with the flow's own extraction (`make own`, layout of run 17).
SRAM power rests on the SRAMs' Liberty alone. All figures are estimates.

| load | bench run | window (us) | standard cells (mW) | SRAMs beside (mW) | share of full load |
|---|---|---|---|---|---|
| full | `+test=workload` | 371.3 to 407.0 | 27.50 | 39.56 | 100% |
| partial, a quarter of the pixels, 40,000 cycles | `+test=partial` | 371.3 to 719.2 | 12.70 | 10.15 | 46.2% |
| idle, clocks running, no beats | `+test=idle` | 371.4 to 414.9 | 1.93 | 0.29 | 7.0% |

## Status

Release 1.0 is commit 365a9de. `make signoff` on a clean clone of it (run 19) rebuilt every result
and gave every figure above, and `signoff run signoff/gsp.toml --release` on that build (run 20)
gave SIGNOFF PASS ([runs/release-1.0.rst](runs/release-1.0.rst)). Commits after it add these
records and rename one variable in the hand-off constraint writer, whose constraints come out the
same. The block is **not signed off**: the project's own power check fails, since partial load
draws more than 40% of full load, and the sign-off command does not judge that check.

Closed:

- the specification, the interface specification, the review table and the integration notes
  (`doc/`), with the record queue reviewed as the plan was (cases Q1 to Q7)
- the reference model and the self-checking testbench, twelve runs in the sign-off's list, with the
  same-edge walk of frame starts against register writes at the end of `settings`, the in-flight
  bound of eleven records in every run, coverage of 100% of lines and 99.4% of branches, and 29 of
  30 and 20 of 20 mutants caught (the survivor changes no output, review case F1)
- RTL freeze with the outline fixed at 1875.84 x 1171.80 um of core and 1896.00 x 1194.48 um of
  die ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)). The RTL changed once after it, for the
  partial-load limit ([runs/record-queue.rst](runs/record-queue.rst)), and the outline stayed
- the flow from synthesis to GDS, with scan, the record queue placement, clock trees, routing, the
  ECO stage and the GDS merge
- the whole sign-off in both modes at the slow, typical and fast corners (run 18), with the static
  drop fed where the chip's assumed TopMetal2 grid crosses the straps
- the project's own checks: scan flush through all eight chains, the four-state run, gated flops,
  utilization, clock skew and insertion, clock-path slew at every corner and mode, TopMetal2
  spacing and the same-edge probe, each seen to fail on its bad input (`make own-test`)
- the hand-off views (`make handoff`): GDS, LEF, Liberty of both modes at the slow and fast
  corners, SPEF, netlist, and stand-alone constraints of both modes at both corners, each checked
  against the design's ports and in a plain OpenSTA session

Open, listed in `signoff/pending`:

- partial-load power, 46.2% of full load against 40%. Three attempts have missed it: the gated
  record buffer of the plan, the five RTL changes of run 10, and the record queue of runs 16 and
  17, which writes each record once from the port and drives the output pins from its entry. What
  limits it is the cost of one 192-bit record a cycle through the block with the bench's data,
  whose bits change in about half their places from beat to beat: the queue write, the output
  multiplexer and the port drivers draw 4.16 mW at partial load, more than the 3.00 mW that the
  limit leaves beside idle power ([runs/queue-placement.rst](runs/queue-placement.rst), specification
  section Power).

Not checked, or checked only in part:

- The power figures are taken at the typical corner and rest on the bench's own activity. They
  are estimates until the chip's real traffic is known.
- The static drop is fed at ideal points on TopMetal1 under the assumed chip grid, so the TopVia2
  arrays and the chip grid's own resistance are not counted.
- The DRC deck ran without the density rules, and the SRAMs are checked only at their edges.
- The race of a reset close to a table-write edge (review cases R8 and D2) cannot show in
  simulation, because the SRAM model has no timing checks. The wrapper's structure is its check.
- The same-edge meetings of a frame start and a register write are aimed at from the ports with
  the write's edge that the interface specification states. The RTL probe that confirms them
  (`make own-collision`) reads internal signals of the frame control and the register file.
- Flat timing across a hierarchy does not apply, since the block is one level.
- Both SPEF views come from the PDK's single extraction model, so the corners differ only in
  their Liberty, and the timing views leave out the bounds between the two clocks, which the
  integration notes tell the chip to apply.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. The PDK is
ihp-sg13g2 under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the same-edge probe on the RTL, the flow through placement with the floorplan check, equivalence of the placed netlist, and the early sign-off run on the placed layout |
| `make final` | every stage to the routed layout and GDS under `build/gsp/final` |
| `make handoff` | the hand-off views under `build/gsp/handoff`: GDS, LEF, slow and fast Liberty, SPEF, netlist and constraints |
| `make signoff` | rebuilds every result, then runs the whole sign-off and the project's own checks |
| `make own` | the project's own checks on the last layout |
| `make own-test` | each own check on its bad input, which must fail |

The test command is `make ci`.
