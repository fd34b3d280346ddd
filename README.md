# TINIAN-GSP

TINIAN-GSP is the ghost-state predictor of an e-paper display controller. On every panel refresh
frame it takes each pixel's 48-bit state record from the frame-buffer DMA, updates the reflectance
and remnant-charge estimates from a waveform table and a temperature-blended model table, and
writes the record back while it sends each pixel's drive code toward the source drivers. Four
lanes take one pixel each per cycle. The block is one flat hard macro, `gsp`, in IHP SG13G2 with
eight SRAM macros, at 115 MHz, and comes in a 125 MHz speed grade, `gsp_125`, with the same
function, outline and pins.

![Routed layout of gsp_125, the 125 MHz speed grade of release 1.3 (run 34)](runs/speed-grade-125.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Layout runs are recorded in [runs/](runs/runs.rst).

## Targets and results

Release 1.2 (configuration `gsp_eco`, the frame status ECO on the layout of release 1.1) is the 115
MHz block. Release 1.3 adds `gsp_125`, the same function synthesized and laid out afresh at 8.0 ns.
Figures come from the release run of release 1.3, run 35, which is `make signoff` on a clean clone
of commit 0a7deeb: its whole sign-off of each configuration and the project's own checks on each
layout ([runs/release-1.3.rst](runs/release-1.3.rst)). They equal those of run 27 for release 1.2
and run 34 for release 1.3, which wrote their rows of `runs/signoff.csv`. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV derates and extracted parasitics, and hold also at the typical
and fast corners.

| target | specification | 115 MHz, release 1.2 | 125 MHz, release 1.3 |
|---|---|---|---|
| core clock, setup | 8.695 ns / 8.0 ns, 260 ps uncertainty | +0.663 ns worst slack, 0 TNS | +0.266 ns worst slack, 0 TNS |
| hold, every corner | 50 ps uncertainty | +0.093 ns (fast), +0.328 ns (slow) | +0.054 ns (fast), +0.219 ns (slow) |
| register clock | 25 MHz, asynchronous | met, 88 crossings as listed | met, 88 crossings as listed |
| scan shift | 25 MHz on both clocks | +15.05 ns setup, +0.093 ns hold | +15.83 ns setup, +0.093 ns hold |
| port budgets | DMA 3.5 ns, drive link 4.5 ns, register port 20 ns | met in every mode and corner, port skew 0.309 ns | met in every mode and corner, port skew 0.173 ns |
| latency | at most 10 core cycles | 9 cycles | 9 cycles |
| throughput | 460 Mpix/s / 500 Mpix/s | 460.03 Mpix/s | 500.00 Mpix/s |
| utilization | 54% at the start | 56.4% routed | 56.4% routed |
| outline | die at most 2,264,735 um2 | 1896.00 x 1194.48 um, 2,264,734 um2 | the same outline, pins and pin order (frozen check against release 1.2) |
| routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 |
| static IR drop | at most 3% per rail | 0.037% on the worst rail | 0.043% on the worst rail |
| idle power | at most 15% of full load | 6.4% (1.74 of 27.04 mW) | 6.8% (2.02 of 29.64 mW) |
| partial-load power | at most 40% of full load | **45.9%** (12.42 of 27.04 mW), missed | **46.0%** (13.63 of 29.64 mW), missed |
| gated flops | at least 85% | 98.9% (4,787 of 4,841) | 98.9% (4,787 of 4,841) |
| clock-path slew | 0.38 ns, both modes | 0.177 ns worst (slow) | 0.165 ns worst (slow) |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 shapes | no TopMetal2 shapes |
| cells | about 31,000 placed, ceiling 62,000 | 31,251 placed, 24,750 synthesized | 31,364 placed, 24,799 synthesized |
| DRC, LVS, antennas | clean | 0, 0, 0 | 0, 0, 0 |
| sign-off power, workload | none set | 71.231 mW | 77.653 mW |
| clock skew, insertion | none set | 0.393 ns between flops, 1.251 ns with the SRAMs; insertion 0.679 to 2.175 ns | 0.322 ns between flops, 0.904 ns with the SRAMs; insertion 0.822 to 1.742 ns |

Release 1.2 is also held to the bounds of its ECO, all met in run 27: no existing cell moved,
467 cells added (at most 950) and 1,135 nets rerouted (at most 1,528), with the frozen table's
removed and added cells listed. Clock skew is taken over the launching and capturing registers of
every timed path, with the common part of the tree credited (`own-clocks`, slow corner, core
clock). The SRAMs are clocked early on purpose. The sign-off's own figure, the spread of the
flops' clock arrivals, is 0.501 ns for release 1.2 and 0.256 ns for release 1.3. Every clock
gate enable meets its setup and hold check (worst +1.374 / +0.429 ns in release 1.2, +0.763 /
+0.568 ns in release 1.3, slow corner).

Power is taken from each bench run's own activity on the final netlist, over the window that the
run prints, at the typical corner with the flow's own extraction; the speed grade's bench runs
at 8.0 ns. SRAM power rests on the SRAMs' Liberty alone. All figures are estimates.

| load | bench run | standard cells, 115 MHz (mW) | SRAMs beside (mW) | standard cells, 125 MHz (mW) | SRAMs beside (mW) |
|---|---|---|---|---|---|
| full | `+test=workload` | 27.04 | 39.57 | 29.64 | 43.01 |
| partial, a quarter of the pixels, 40,000 cycles | `+test=partial` | 12.42 (45.9%) | 10.16 | 13.63 (46.0%) | 11.04 |
| idle, clocks running, no beats | `+test=idle` | 1.74 (6.4%) | 0.29 | 2.02 (6.8%) | 0.32 |

## Status

Release 1.3 is commit 0a7deeb. It adds `gsp_125`, the function of release 1.2 (the RTL of release
1.1 with the patches in `eco/`, ID 0x47535002) synthesized at 8.0 ns and laid out afresh by the same
floorplan, pin, macro, power grid, scan and clock tree scripts in the outline and pins of release
1.2 ([runs/speed-grade-125.rst](runs/speed-grade-125.rst)). The constraints take the core period
from `CORE_PERIOD_NS` and default to 8.695 ns. `make signoff` on a clean clone of 0a7deeb (run 35)
rebuilt all three layouts and every view and gave SIGNOFF PASS for `gsp`, `gsp_eco` and `gsp_125`,
each with `record` passing, and every figure above; the final DEFs of `gsp` and `gsp_eco` equal by
checksum those built from the release 1.2 commit, and their hand-off views are byte for byte release
1.2's. `signoff run signoff/gsp_125.toml --release` on that build (run 36) gave SIGNOFF PASS.
Commits after 0a7deeb add only these records and the README lines that name them.
The block is **not signed off**: the project's own power check fails on all three layouts, since
partial load draws more than 40% of full load, and the sign-off command does not judge that
check.

Release 1.2 (commit 69690d8), release 1.1 (commit f9b7049) and release 1.0 (commit 365a9de) are
rebuilt from their own commits, each in a clean clone, with `git checkout 69690d8 && make
signoff`, and likewise with f9b7049 and 365a9de.

Closed:

- the specification, the interface specification, the review table and the integration notes
  (`doc/`), with the record queue reviewed as the plan was (cases Q1 to Q7), its write groups in
  the same way (cases G1 to G5), the frame status register of release 1.2 (cases S1 to S4) and
  the closure plan of the 125 MHz speed grade (cases T1 to T5)
- the reference model and the self-checking testbench, twelve runs in the sign-off's list, with
  FRAME_STATUS read and checked against the model in every run, coverage of 100% of lines, and
  the mutants of the sign-off's draw caught but for two survivors (28 of 30 and 20 of 20, review
  cases F1 and F3). The speed grade passes the same twelve runs at 8.0 ns
- a proof of the frame status counter against a reference counter (`make eco-proof`), a bound
  checker of the queue's write groups (`make own-queue-checks`) and a four-state reset run on
  the RTL (`make own-reset`)
- RTL freeze with the outline fixed at 1875.84 x 1171.80 um of core and 1896.00 x 1194.48 um of
  die ([runs/rtl-freeze.rst](runs/rtl-freeze.rst))
- the flow from synthesis to GDS, with scan, the record queue placement, clock trees, routing,
  the ECO stage and the GDS merge, the frame status ECO on the routed database, and the speed
  grade's flow at 8.0 ns with its own record queue fill (75%, one global route edge over at 80%)
- the whole sign-off of all three configurations in both modes at the slow, typical and fast
  corners, with the static drop fed where the chip's assumed TopMetal2 grid crosses the straps
- the project's own checks on all three layouts: scan flush through all eight chains, the
  four-state run, gated flops, utilization, clock skew with the clock gates' enable checks,
  clock-path slew at every corner and mode, TopMetal2 spacing and power, and on the first two
  also the same-edge probe, the queue checks, the reset run and the power split, each seen to
  fail on its bad input (`make own-test`, and `make eco-test` for the ECO's chain trace)
- the hand-off views of all three (`make handoff`):
  GDS, LEF, Liberty of both modes at the slow and fast corners, SPEF, netlist, and stand-alone
  constraints of both modes at both corners, each checked against the design's ports and in a
  plain OpenSTA session; the constraints carry the core period as a number

Open, listed in `signoff/pending`:

- partial-load power, 45.9% of full load against 40% on the layout of release 1.2 (12.42 of
  27.04 mW), 46.0% on that of release 1.3 (13.63 of 29.64 mW at 8.0 ns), as on release 1.1.
  Four attempts have missed it: the gated record buffer of the plan, the five RTL changes of
  run 10, the record queue of runs 16 and 17, and the write groups of run 21. What limits it, by
  the power split of the specification's section Power: one write of a record into its entry,
  the entry's clock, the output multiplexer and the port buffers draw 3.38 mW of idle and
  streaming power, so the limit leaves 1.45 mW for the always-on clock tree, the write fan-out,
  the pointers and every other part, which draw 4.10 mW.
- three of the 34 seeded bench runs of the speed grade at 8.0 ns (`make g125-phases`). The
  sign-off's bench takes twelve runs at most, so the runs that spread the phase between the two
  clocks over the core period are the project's own check. `settings` at seed 2 and
  `backpressure` at seed 4 wait, before they place an access at a chosen core edge, for a
  register edge more than 0.5 ns from every core edge, which never comes at their phases (0.5
  and 7.9 ns), and `backpressure` at seed 6 stops on the bench's own precondition for its
  FRAME_STATUS write check. The bench is locked with the function, so register accesses placed
  at a chosen core edge within 0.5 ns of the register edge stay uncovered at 8.0 ns.

Also open, not in the pending list:

- The speed grade's LEF equals release 1.2's in every line but comments and the pins' antenna
  figures (4,886 lines), not apart from its comment line alone as release 1.3 asked: antenna
  figures follow each layout's own wiring, and the chip's antenna check needs the speed grade's
  own. Pins, their shapes and order, the outline and the obstructions are equal (review case T2).

Not checked, or checked only in part:

- The power figures are taken at the typical corner and rest on the bench's own activity. They
  are estimates until the chip's real traffic is known.
- The static drop is fed at ideal points on TopMetal1 under the assumed chip grid, so the TopVia2
  arrays and the chip grid's own resistance are not counted.
- The DRC deck ran without the density rules, and the SRAMs are checked only at their edges.
- The race of a reset close to a table-write edge (review cases R8 and D2) cannot show in
  simulation, because the SRAM model has no timing checks. The wrapper's structure is its check.
- The same-edge meetings of a frame start and a register write are aimed at from the ports. The
  RTL probe that confirms them (`make own-collision`) reads internal signals. It, the queue
  checks and the reset run go on the RTL at 8.695 ns, and for the speed grade at 8.0 ns with the
  register clock 4.8 ns after a core edge (seed 1) alone. No meeting is placed with the register
  edge within 0.5 ns of a core edge at either period.
- The bench places FRAME_STATUS reads at the edge that counts a beat and at the edge that
  restarts the count in the `backpressure` run alone. The proof covers the counter unit alone,
  not its wiring to the record bits or the read multiplexer, which the bench covers.
- The flow times port paths against the reference register with about 0.19 ns of setup and
  0.09 ns of hold pessimism that sign-off removes (review case T5), so its own slack on the
  joined ready paths is the lower of the two.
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
| `make ci` | the test command: bench, coverage and mutants, the same-edge probe, the queue checks and the reset run on the RTL, the flow through placement with the floorplan check, equivalence of the placed netlist, the early sign-off run on the placed layout, for release 1.2 the patched copy's bench, the counter proof and the bad inputs of both, and for release 1.3 the bench at 8.0 ns, the flow through placement with the floorplan check and the proof, and the early sign-off |
| `make` | every result of the three configurations, views included; a second `make` on a finished build redoes nothing |
| `make final` | every stage to the routed layout and GDS of release 1.1 under `build/gsp/final` |
| `make eco-layout` | the frame status ECO of release 1.2 on that layout, under `build/gsp_eco/final` |
| `make g125-flow` | the 125 MHz speed grade of release 1.3 from synthesis to GDS at 8.0 ns, under `build/gsp_125/final` |
| `make handoff` | the hand-off views of releases 1.1, 1.2 and 1.3 under `build/gsp/handoff`, `build/gsp_eco/handoff` and `build/gsp_125/handoff` (one release alone: `make eco-handoff`, `make g125-handoff`): GDS, LEF, slow and fast Liberty, SPEF, netlist and constraints, each checked, and each LEF compared with the release before |
| `make signoff` | rebuilds every result, then runs the whole sign-off of `gsp`, `gsp_eco` and `gsp_125` and the project's own checks on the three layouts |
| `make own`, `make eco-own`, `make g125-own` | the project's own checks on the layout of release 1.1, 1.2 or 1.3, and the reset, collision and queue checks on its RTL, for release 1.3 at 8.0 ns |
| `make g125-phases` | the speed grade's 34 seeded bench runs at 8.0 ns, listed in `tests/speed_grade_runs.txt` |
| `make timing-classes` | a layout's failing endpoints by class at 8.0 ns, with the sign-off's parasitics |
| `make own-test`, `make eco-test`, `make g125-rtl-test` | each own check on its bad input, which must fail, and for release 1.3 the three RTL checks at 8.0 ns |

The test command is `make ci`.
