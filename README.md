# TINIAN-GSP

TINIAN-GSP is the ghost-state predictor of an e-paper display controller. On every panel refresh
frame it takes each pixel's 48-bit state record from the frame-buffer DMA, updates the reflectance
and remnant-charge estimates from a waveform table and a temperature-blended model table, and
writes the record back while it sends each pixel's drive code toward the source drivers. Four
lanes take one pixel each per cycle. The block is one flat hard macro, `gsp`, in IHP SG13G2 with
eight SRAM macros, at 115 MHz.

![Routed layout of gsp, release 1.2: the frame status ECO on the layout of run 21](runs/frame-status-eco-layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Layout runs are recorded in [runs/](runs/runs.rst).

## Targets and results

Release 1.2 is the frame status ECO (configuration `gsp_eco`) on the routed layout of release 1.1.
Figures come from its whole sign-off run 27, which also wrote its rows of `runs/signoff.csv`
([runs/frame-status-eco.rst](runs/frame-status-eco.rst)), and from the project's own checks on the
same layout (`make eco-own`). Timing is at the slow corner (1.08 V, 125 C) with 5% OCV derates and
extracted parasitics, and hold also at the typical and fast corners.

| target | specification | result | source |
|---|---|---|---|
| core clock, setup | 115 MHz (8.695 ns), 260 ps uncertainty | +0.663 ns worst slack, 0 TNS | run 27 |
| hold, every corner | 50 ps uncertainty | +0.093 ns (fast), +0.328 ns (slow) | run 27 |
| register clock | 25 MHz, asynchronous | met, 88 crossings as listed | run 27 |
| scan shift | 25 MHz on both clocks | +15.05 ns setup, +0.093 ns hold | run 27 |
| port budgets | DMA 3.5 ns, drive link 4.5 ns, register port 20 ns | met in every mode and corner, port skew 0.309 ns | run 27 |
| latency | at most 10 core cycles | 9 cycles | run 27, bench `workload` |
| throughput | 460 Mpix/s | 460.03 Mpix/s | run 27, bench `workload` |
| utilization | 54% at the start | 54.0% planned at RTL freeze, 56.4% routed | run 11, `own-utilization` |
| outline | die at most 2,264,735 um2 | 1896.00 x 1194.48 um, 2,264,734 um2, as release 1.1 | run 27 |
| routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | run 27, `own-tm2` |
| static IR drop | at most 3% per rail | 0.037% on the worst rail, fed at the chip grid's crossings | run 27 |
| idle power | at most 15% of full load | 6.4% (1.74 of 27.04 mW) | `own-power` |
| partial-load power | at most 40% of full load | **45.9%** (12.42 of 27.04 mW), missed | `own-power` |
| gated flops | at least 85% | 98.9% (4,787 of 4,841) | `own-gating` |
| clock-path slew | 0.38 ns, both modes | 0.177 ns worst (slow), every pin of both trees | `own-clock-slew` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 shapes | `own-tm2` |
| cells | about 31,000 placed, ceiling 62,000 | 31,251 placed, 24,750 synthesized | run 27 |
| DRC, LVS, antennas | clean | 0, 0, 0 | run 27 |
| ECO: frozen layout | ports, pins, pin order, outline, placement and clock tree of release 1.1 | unchanged but for the 236 removed cells and 43 added clock tree cells that the frozen table lists | run 27 |
| ECO: cells moved | at most 0 | 0 | run 27 |
| ECO: cells added | at most 950, twice the estimate | 467 | run 27 |
| ECO: nets rerouted | at most 1,528, twice the estimate | 1,135 | run 27 |
| clock skew, insertion | none set | 0.393 ns between flops, 1.251 ns with the SRAMs, which are clocked early on purpose; insertion 0.679 to 2.175 ns (slow, core clock) | `own-clocks` |

Clock skew is taken over the launching and capturing registers of every timed path, with the
common part of the tree credited (`own-clocks`). The sign-off's own figure, the spread of the
flops' clock arrivals, is 0.501 ns. The clock gates' enable checks are listed apart, and the
worst has +1.374 ns for setup and +0.429 ns for hold at the slow corner.

Power is taken from each bench run's own activity on the final netlist, over the window that the
run prints, at the typical corner with the flow's own extraction (`make eco-own`, the layout of
release 1.2). SRAM power rests on the SRAMs' Liberty alone. All figures are estimates.

| load | bench run | window (us) | standard cells (mW) | SRAMs beside (mW) | share of full load |
|---|---|---|---|---|---|
| full | `+test=workload` | 371.3 to 407.0 | 27.04 | 39.57 | 100% |
| partial, a quarter of the pixels, 40,000 cycles | `+test=partial` | 371.3 to 719.2 | 12.42 | 10.16 | 45.9% |
| idle, clocks running, no beats | `+test=idle` | 371.7 to 415.2 | 1.74 | 0.29 | 6.4% |

## Status

Release 1.2 is commit 69690d8. It adds the read-only register FRAME_STATUS (0x0008), which
counts the active records of the frame being written back and the frames since the core reset, and
ID now reads 0x47535002. It is a functional ECO on the routed database of release 1.1: the RTL,
constraints, bench, model and stage scripts of release 1.1 are unchanged, the RTL and test changes
are patches in `eco/` that make applies to a copy, and the ECO stage copies the changed registers'
cones into the routed database with every existing cell in place
([runs/frame-status-eco.rst](runs/frame-status-eco.rst)). Both configurations give SIGNOFF PASS:
`gsp` on the rebuilt release 1.1 layout with its recorded figures, and `gsp_eco` on the ECO's.
`make signoff` on a clean clone of 69690d8 (run 28) rebuilt both layouts and every view and gave
every figure above, and `signoff run --release` of both configurations on that build (run 29) gave
SIGNOFF PASS ([runs/release-1.2.rst](runs/release-1.2.rst)). Commits after it add only these
records, the README lines that name them, and the names of the runs that cover review cases S1 to
S4.
The block is **not signed off**: the project's own power check fails on both layouts, since
partial load draws more than 40% of full load, and the sign-off command does not judge that check.
Release 1.1 (commit f9b7049) and release 1.0 (commit 365a9de) are rebuilt from their own commits
with `git checkout f9b7049 && make signoff` and `git checkout 365a9de && make signoff`.

Closed:

- the specification, the interface specification, the review table and the integration notes
  (`doc/`), with the record queue reviewed as the plan was (cases Q1 to Q7), its write groups in
  the same way (cases G1 to G5) and the frame status register of release 1.2 (cases S1 to S4)
- the reference model and the self-checking testbench, twelve runs in the sign-off's list, with the
  same-edge walk of frame starts against register writes at the end of `settings`, the in-flight
  bound of eleven records in every run, FRAME_STATUS read and checked against the model in every
  run (release 1.2), coverage of 100% of lines, and the mutants of the sign-off's draw caught but
  for two survivors (28 of 30 and 20 of 20, review cases F1 and F3)
- a proof of the frame status counter against a reference counter, which covers its saturation at
  0x3FFFFF (`make eco-proof`)
- a bound checker of the queue's write groups over all twelve runs (`make own-queue-checks`), and
  a four-state reset run on the RTL that answers the second surviving mutant (`make own-reset`)
- RTL freeze with the outline fixed at 1875.84 x 1171.80 um of core and 1896.00 x 1194.48 um of
  die ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)). The RTL changed twice after it, for the
  partial-load limit ([runs/record-queue.rst](runs/record-queue.rst),
  [runs/queue-isolation.rst](runs/queue-isolation.rst)), and the outline stayed
- the flow from synthesis to GDS, with scan, the record queue placement, clock trees, routing, the
  ECO stage and the GDS merge, and the frame status ECO on the routed database, with its frozen
  table (no existing cell moved, 236 removed and 467 added)
- the whole sign-off of both configurations in both modes at the slow, typical and fast corners,
  with the static drop fed where the chip's assumed TopMetal2 grid crosses the straps
- the project's own checks on both layouts: scan flush through all eight chains, the four-state
  run, gated flops, utilization, clock skew between registers with the clock gates' enable checks,
  clock-path slew at every corner and mode, TopMetal2 spacing, the same-edge probe, the queue
  checks, the reset run and the power split, each seen to fail on its bad input (`make own-test`,
  and `make eco-test` for the ECO's chain trace)
- the hand-off views of release 1.2 (`make handoff` and `make eco-handoff`): GDS, LEF, Liberty of
  both modes at the slow and fast corners, SPEF, netlist, and stand-alone constraints of both modes
  at both corners, each checked against the design's ports and in a plain OpenSTA session. The LEF
  of release 1.2 equals that of release 1.1 apart from its comment line

Open, listed in `signoff/pending`:

- partial-load power, 45.9% of full load against 40% on the layout of release 1.2 (12.42 of
  27.04 mW), as on release 1.1 (12.32 of 26.82 mW). Four attempts have missed it: the gated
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
- The bench places FRAME_STATUS reads at the edge that counts a beat and at the edge that restarts
  the count in the `backpressure` run alone, one of each. Within 200 ns of a reset edge a read is
  matched against any value between its request and its acknowledge, so the reset runs check the
  value after a reset less tightly. The proof covers the counter unit alone, not its wiring to the
  record bits or the read multiplexer, which the bench covers.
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
| `make ci` | the test command: bench, coverage and mutants, the same-edge probe, the queue checks and the reset run on the RTL, the flow through placement with the floorplan check, equivalence of the placed netlist, the early sign-off run on the placed layout, and for release 1.2 the patched copy's bench, the counter proof and the bad inputs of both |
| `make final` | every stage to the routed layout and GDS of release 1.1 under `build/gsp/final` |
| `make eco-layout` | the frame status ECO of release 1.2 on that layout, under `build/gsp_eco/final` |
| `make handoff`, `make eco-handoff` | the hand-off views of release 1.1 under `build/gsp/handoff` and of release 1.2 under `build/gsp_eco/handoff`: GDS, LEF, slow and fast Liberty, SPEF, netlist and constraints, and the two LEFs compared |
| `make signoff` | rebuilds every result, then runs the whole sign-off of `gsp` and `gsp_eco` and the project's own checks on both layouts |
| `make own`, `make eco-own` | the project's own checks on the layout of release 1.1 or 1.2 |
| `make own-test`, `make eco-test` | each own check on its bad input, which must fail |

The test command is `make ci`.
