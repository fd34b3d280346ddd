# TINIAN-GSP

TINIAN-GSP is the ghost-state predictor of an e-paper display controller. On every panel refresh
frame it takes each pixel's 48-bit state record from the frame-buffer DMA, updates the reflectance
and remnant-charge estimates from a waveform table and a temperature-blended model table, and
writes the record back while it sends each pixel's drive code toward the source drivers. Four
lanes take one pixel each per cycle. The block is one flat hard macro, `gsp`, in IHP SG13G2 with
eight SRAM macros, at 115 MHz.

![Routed layout of gsp, run 21](runs/queue-groups.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Layout runs are recorded in [runs/](runs/runs.rst).

## Targets and results

Figures come from the whole sign-off run 22 on the layout of run 21, which also wrote
`runs/signoff.csv` ([runs/queue-isolation.rst](runs/queue-isolation.rst)), and from the project's
own checks (`make own`) on the same layout. The release run 23 of commit f9b7049 gave the same
figures. Timing is at the slow corner (1.08 V, 125 C) with 5%
OCV derates and extracted parasitics, and hold also at the typical and fast corners.

| target | specification | result | source |
|---|---|---|---|
| core clock, setup | 115 MHz (8.695 ns), 260 ps uncertainty | +0.663 ns worst slack, 0 TNS | run 22 |
| hold, every corner | 50 ps uncertainty | +0.093 ns (fast), +0.330 ns (slow) | run 22 |
| register clock | 25 MHz, asynchronous | met, 88 crossings as listed | run 22 |
| scan shift | 25 MHz on both clocks | +15.28 ns setup, +0.093 ns hold | run 22 |
| port budgets | DMA 3.5 ns, drive link 4.5 ns, register port 20 ns | met in every mode and corner, port skew 0.190 ns | run 22 |
| latency | at most 10 core cycles | 9 cycles | run 22, bench `workload` |
| throughput | 460 Mpix/s | 460.03 Mpix/s | run 22, bench `workload` |
| utilization | 54% at the start | 54.0% planned at RTL freeze, 56.2% routed | run 11, `own-utilization` |
| outline | die at most 2,264,735 um2 | 1896.00 x 1194.48 um, 2,264,734 um2 | run 22 |
| routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | run 22, `own-tm2` |
| static IR drop | at most 3% per rail | 0.036% on the worst rail, fed at the chip grid's crossings | run 22 |
| idle power | at most 15% of full load | 6.4% (1.72 of 26.82 mW) | `own-power`, run 21 layout |
| partial-load power | at most 40% of full load | **45.9%** (12.32 of 26.82 mW), missed | `own-power`, run 21 layout |
| gated flops | at least 85% | 98.9% (4,751 of 4,805) | `own-gating` |
| clock-path slew | 0.38 ns, both modes | 0.177 ns worst (slow), every pin of both trees | `own-clock-slew` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 shapes | `own-tm2` |
| cells | about 31,000 placed, ceiling 62,000 | 31,020 placed, 24,498 synthesized | run 22 |
| DRC, LVS, antennas | clean | 0, 0, 0 | run 22 |
| clock skew, insertion | none set | 0.399 ns between flops, 1.256 ns with the SRAMs, which are clocked early on purpose; insertion 0.674 to 1.925 ns (slow, core clock) | `own-clocks` |

Clock skew is taken over the launching and capturing registers of every timed path, with the
common part of the tree credited (`own-clocks`). The sign-off's own figure, the spread of the
flops' clock arrivals, is 0.270 ns. The clock gates' enable checks are listed apart, and the
worst has +1.349 ns for setup and +0.435 ns for hold at the slow corner.

Power is taken from each bench run's own activity on the final netlist, over the window that the
run prints, at the typical corner with the flow's own extraction (`make own`, layout of run 21).
SRAM power rests on the SRAMs' Liberty alone. All figures are estimates.

| load | bench run | window (us) | standard cells (mW) | SRAMs beside (mW) | share of full load |
|---|---|---|---|---|---|
| full | `+test=workload` | 371.3 to 407.0 | 26.82 | 39.56 | 100% |
| partial, a quarter of the pixels, 40,000 cycles | `+test=partial` | 371.3 to 719.2 | 12.32 | 10.15 | 45.9% |
| idle, clocks running, no beats | `+test=idle` | 371.4 to 414.9 | 1.72 | 0.29 | 6.4% |

## Status

Release 1.1 is commit f9b7049, a power recovery after release 1.0 (commit 365a9de). `make signoff`
on a clean clone of it (run 23) rebuilt every result and gave every figure above, and `signoff run
signoff/gsp.toml --release` on that build (run 24) gave SIGNOFF PASS
([runs/release-1.1.rst](runs/release-1.1.rst)). Commits after it add only these records and the README lines that name them. The record
queue's entries now stand in groups of four, so a record bit reaches three group gates and the
open group's four entry gates instead of all eleven entry gates of its lane. Partial load fell
from 46.2% to 45.9% of full load. The function, the interface, the outline and every other
target are those of release 1.0. A clock gate at the root of each lane's pipeline and entries
that hold their value were measured and not kept ([runs/queue-isolation.rst](runs/queue-isolation.rst)).
The block is **not signed off**: the project's own power check fails, since partial load draws
more than 40% of full load, and the sign-off command does not judge that check. Release 1.0 is
rebuilt from its own commit with `git checkout 365a9de && make signoff`.

Closed:

- the specification, the interface specification, the review table and the integration notes
  (`doc/`), with the record queue reviewed as the plan was (cases Q1 to Q7) and its write groups
  in the same way (cases G1 to G5)
- the reference model and the self-checking testbench, twelve runs in the sign-off's list, with the
  same-edge walk of frame starts against register writes at the end of `settings`, the in-flight
  bound of eleven records in every run, coverage of 100% of lines, and the mutants of the
  sign-off's draw caught but for two survivors (28 of 30 and 20 of 20, review cases F1 and F3)
- a bound checker of the queue's write groups over all twelve runs (`make own-queue-checks`), and
  a four-state reset run on the RTL that answers the second surviving mutant (`make own-reset`)
- RTL freeze with the outline fixed at 1875.84 x 1171.80 um of core and 1896.00 x 1194.48 um of
  die ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)). The RTL changed twice after it, for the
  partial-load limit ([runs/record-queue.rst](runs/record-queue.rst),
  [runs/queue-isolation.rst](runs/queue-isolation.rst)), and the outline stayed
- the flow from synthesis to GDS, with scan, the record queue placement, clock trees, routing, the
  ECO stage and the GDS merge
- the whole sign-off in both modes at the slow, typical and fast corners (run 22), with the static
  drop fed where the chip's assumed TopMetal2 grid crosses the straps
- the project's own checks: scan flush through all eight chains, the four-state run, gated flops,
  utilization, clock skew between registers with the clock gates' enable checks, clock-path slew
  at every corner and mode, TopMetal2 spacing, the same-edge probe, the queue checks, the reset
  run and the power split, each seen to fail on its bad input (`make own-test`)
- the hand-off views (`make handoff`): GDS, LEF, Liberty of both modes at the slow and fast
  corners, SPEF, netlist, and stand-alone constraints of both modes at both corners, each checked
  against the design's ports and in a plain OpenSTA session

Open, listed in `signoff/pending`:

- partial-load power, 45.9% of full load against 40%. Four attempts have missed it: the gated
  record buffer of the plan, the five RTL changes of run 10, the record queue of runs 16 and 17,
  and the write groups of run 21. What limits it, by the power split of the specification's
  section Power: one write of a record into its entry, the entry's clock, the output multiplexer
  and the port buffers draw 3.38 mW of idle and streaming power, so the limit leaves 1.45 mW for
  the always-on clock tree, the write fan-out, the pointers and every other part, which draw
  4.10 mW.

Not checked, or checked only in part:

- The power figures are taken at the typical corner and rest on the bench's own activity. They
  are estimates until the chip's real traffic is known. Power moves by a few tenths of a mW
  between placements of the same logic.
- The static drop is fed at ideal points on TopMetal1 under the assumed chip grid, so the TopVia2
  arrays and the chip grid's own resistance are not counted.
- The DRC deck ran without the density rules, and the SRAMs are checked only at their edges.
- The race of a reset close to a table-write edge (review cases R8 and D2) cannot show in
  simulation, because the SRAM model has no timing checks. The wrapper's structure is its check.
- The same-edge meetings of a frame start and a register write are aimed at from the ports with
  the write's edge that the interface specification states. The RTL probe that confirms them
  (`make own-collision`) reads internal signals of the frame control and the register file, and
  the queue checks read the queue's internal nets.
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
| `make ci` | the test command: bench, coverage and mutants, the same-edge probe, the queue checks and the reset run on the RTL, the flow through placement with the floorplan check, equivalence of the placed netlist, and the early sign-off run on the placed layout |
| `make final` | every stage to the routed layout and GDS under `build/gsp/final` |
| `make handoff` | the hand-off views under `build/gsp/handoff`: GDS, LEF, slow and fast Liberty, SPEF, netlist and constraints |
| `make signoff` | rebuilds every result, then runs the whole sign-off and the project's own checks |
| `make own` | the project's own checks on the last layout |
| `make own-test` | each own check on its bad input, which must fail |

The test command is `make ci`.
