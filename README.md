# TINIAN-GSP

TINIAN-GSP is the ghost-state predictor of an e-paper display controller. On every panel refresh
frame it takes each pixel's 48-bit state record from the frame-buffer DMA, updates the reflectance
and remnant-charge estimates from a waveform table and a temperature-blended model table, and
writes the record back while it sends each pixel's drive code toward the source drivers. Four
lanes take one pixel each per cycle. The block is one flat hard macro, `gsp`, in IHP SG13G2 with
eight SRAM macros, at 115 MHz, and comes in a 125 MHz speed grade, `gsp_125`, with the same
function, outline and pins. From release 1.4 the speed grade carries spare cells, and
`gsp_125_meco` adds the register LAST_FRAME to it in the metal and via layers alone. Release 1.5
adds `gsp_compact`, the function of `gsp_125_meco` at 115 MHz in a die of 85% of release 1.2's,
with the same ports and pin order.

![Routed layout of gsp_compact, the compact outline of release 1.5, with its spare cells highlighted (run 47)](runs/compact-outline.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Layout runs are recorded in [runs/](runs/runs.rst).

## Targets and results

Release 1.2 (configuration `gsp_eco`, the frame status ECO on the layout of release 1.1) is the 115
MHz block, and release 1.5's `gsp_compact` is the same block with LAST_FRAME in a smaller outline.
Release 1.4 gives the 125 MHz grade `gsp_125` a spare pool, and `gsp_125_meco` is the metal-only
ECO on it. Figures come from the release run of release 1.5, run 49, which is `make signoff` on a
clean clone of commit 8bb2596: its whole sign-off of each configuration and the project's own
checks on each layout ([runs/release-1.5.rst](runs/release-1.5.rst)). They equal those of run 27
for release 1.2, of runs 42 and 43 for release 1.4 and of run 48 for release 1.5, which wrote
their rows of `runs/signoff.csv`. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV derates and
extracted parasitics, and hold also at the typical and fast corners.

| target | specification | 115 MHz, release 1.2 | compact, release 1.5 | 125 MHz with spares, release 1.4 | metal-only ECO, release 1.4 |
|---|---|---|---|---|---|
| core clock, setup | 8.695 ns / 8.0 ns, 260 ps uncertainty | +0.663 ns worst slack, 0 TNS | +0.728 ns worst slack, 0 TNS | +0.269 ns worst slack, 0 TNS | +0.269 ns worst slack, 0 TNS |
| hold, every corner | 50 ps uncertainty | +0.093 ns (fast), +0.328 ns (slow) | +0.097 ns (fast), +0.327 ns (slow) | +0.094 ns (fast), +0.339 ns (slow) | +0.100 ns (fast), +0.331 ns (slow) |
| register clock | 25 MHz, asynchronous | met, 88 crossings as listed | met, 88 crossings as listed | met, 88 crossings as listed | met, 88 crossings as listed |
| scan shift | 25 MHz on both clocks | +15.05 ns setup, +0.093 ns hold | +14.36 ns setup, +0.097 ns hold | +15.56 ns setup, +0.094 ns hold | +15.56 ns setup, +0.100 ns hold |
| port budgets | DMA 3.5 ns, drive link 4.5 ns, register port 20 ns | met in every mode and corner, port skew 0.309 ns | met in every mode and corner, port skew 0.215 ns | met in every mode and corner, port skew 0.219 ns | met in every mode and corner, port skew 0.223 ns |
| latency | at most 10 core cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| throughput | 460 Mpix/s / 500 Mpix/s | 460.03 Mpix/s | 460.03 Mpix/s | 500.00 Mpix/s | 500.00 Mpix/s |
| utilization | 54% at the start | 56.4% routed | 63.9% at the start, the compact's own requirement of 63% to 67% and not a pass of the 54% target; 68.5% routed | 57.8% routed | 57.8% routed |
| outline | die at most 2,264,735 um2; the compact at most 1,925,000 um2 | 1896.00 x 1194.48 um, 2,264,734 um2 | 1742.40 x 1103.76 um, 1,923,191 um2 (84.9%), with release 1.2's ports and pin order (frozen check) | the same outline, pins and pin order (frozen check against release 1.2) | the same cells, base layers, TopVia1 and TopMetal1 as `gsp_125` (frozen check) |
| routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2, TopMetal1 over the macros alone | nothing on TopMetal2, TopMetal1 over the macros alone | the change on Metal1 to Metal5 |
| static IR drop | at most 3% per rail | 0.037% on the worst rail | 0.070% on the worst rail | 0.044% on the worst rail | 0.044% on the worst rail |
| idle power | at most 15% of full load | 6.4% (1.74 of 27.04 mW) | 7.9% (2.27 of 28.90 mW) | 7.7% (2.33 of 30.15 mW) | 7.7% (2.33 of 30.21 mW) |
| partial-load power | at most 40% of full load | **45.9%** (12.42 of 27.04 mW), missed | **46.4%** (13.42 of 28.90 mW), missed | **46.5%** (14.01 of 30.15 mW), missed | **46.4%** (14.03 of 30.21 mW), missed |
| gated flops | at least 85% | 98.9% (4,787 of 4,841) | 98.9% (5,005 of 5,059, spares included) | 98.9% (4,975 of 5,029, spares included) | 98.9% (4,975 of 5,029) |
| clock-path slew | 0.38 ns, both modes | 0.177 ns worst (slow) | 0.191 ns worst (slow) | 0.157 ns worst (slow) | 0.157 ns worst (slow) |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 shapes | no TopMetal2 shapes | no TopMetal2 shapes | no TopMetal2 shapes |
| cells | about 31,000 placed, ceiling 62,000 | 31,251 placed, 24,750 synthesized | 33,217 placed (1,287 spares), 24,888 synthesized | 33,242 placed (1,287 spares), 24,799 synthesized | 33,242 placed, none added, 24,850 synthesized |
| DRC, LVS, antennas | clean | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| sign-off power, workload | none set | 71.231 mW | 73.117 mW | 78.152 mW | 78.224 mW |
| clock skew, insertion | none set | 0.393 ns between flops, 1.251 ns with the SRAMs; insertion 0.679 to 2.175 ns | 0.423 ns between flops, 1.056 ns with the SRAMs; insertion 0.792 to 1.823 ns | 0.357 ns between flops; insertion 0.731 to 1.731 ns | 0.357 ns between flops; insertion 0.735 to 1.735 ns |

Release 1.2 is also held to the bounds of its ECO, all met in run 27: no existing cell moved,
467 cells added (at most 950) and 1,135 nets rerouted (at most 1,528). `gsp_125_meco` is held to
its own: no cell added, removed, moved or resized, and 241 nets rerouted against an estimate of
211 and a bound of 422 (run 43), with 94 spares bound. Clock skew is taken over the launching and
capturing registers of every timed path, with the common part of the tree credited (`own-clocks`,
slow corner, core clock). The SRAMs are clocked early on purpose. The sign-off's own figure, the
spread of the flops' clock arrivals, is 0.501 ns for release 1.2, 0.298 ns for release 1.5 and
0.324 ns for both configurations of release 1.4. The compact's other figures against release
1.2's (wire length, overflow, the three loads) are in [runs/compact-outline.rst](runs/compact-outline.rst).

Power is taken from each bench run's own activity on the final netlist, over the window that the
run prints, at the typical corner with the flow's own extraction; the speed grade's bench runs
at 8.0 ns. SRAM power rests on the SRAMs' Liberty alone. All figures are estimates.

| load | bench run | standard cells, 115 MHz (mW) | compact (mW) | 125 MHz with spares (mW) | metal-only ECO (mW) | SRAMs beside, 125 MHz (mW) |
|---|---|---|---|---|---|---|
| full | `+test=workload` | 27.04 | 28.90 | 30.15 | 30.21 | 43.00 |
| partial, a quarter of the pixels, 40,000 cycles | `+test=partial` | 12.42 (45.9%) | 13.42 (46.4%) | 14.01 (46.5%) | 14.03 (46.4%) | 11.04 |
| idle, clocks running, no beats | `+test=idle` | 1.74 (6.4%) | 2.27 (7.9%) | 2.33 (7.7%) | 2.33 (7.7%) | 0.32 |

## Status

Release 1.5 adds `gsp_compact`: release 1.4's function (LAST_FRAME and the ID 0x47535003) at 115
MHz, synthesized afresh at 8.695 ns and laid out in a die of 1742.40 x 1103.76 um, 1,923,191 um2
against the goal of 1,925,000 um2, with its own spare pool of 1,287 cells. Its ports, their
edges and their order along each edge are release 1.2's; each lane's south pins stand as one
group inside its slice at 3.84 um, and the west row at 2.52 um. Its whole sign-off gave SIGNOFF
PASS (run 48), and the project's own checks on its layout pass but for partial-load power
([runs/compact-outline.rst](runs/compact-outline.rst)). Release 1.5 is commit 8bb2596. `make
signoff` on a clean clone of it (run 49) rebuilt all five layouts and every view and gave
SIGNOFF PASS for `gsp`, `gsp_eco`, `gsp_125`, `gsp_125_meco` and `gsp_compact`, each with
`record` passing, and every figure above; the final DEFs of the four earlier configurations
equal release 1.4's by checksum, and `signoff run --release` of `gsp_compact` on that build gave
SIGNOFF PASS ([runs/release-1.5.rst](runs/release-1.5.rst)). Commits after 8bb2596 add only
records and documents.

Release 1.4 is commit b27fdf8, release 1.3 commit 0a7deeb, release 1.2 commit 69690d8, release
1.1 commit f9b7049 and release 1.0 commit 365a9de. Each is rebuilt from its own commit in a clean
clone, with `git checkout b27fdf8 && make signoff`, and likewise with the others.
The block is **not signed off**: the project's own power check fails on all five layouts, since
partial load draws more than 40% of full load, and the sign-off command does not judge that
check.

Closed:

- the specification, the interface specification, the review table and the integration notes
  (`doc/`), with the record queue reviewed as the plan was (cases Q1 to Q7), its write groups in
  the same way (cases G1 to G5), the frame status register of release 1.2 (cases S1 to S4), the
  closure plan of the 125 MHz speed grade (cases T1 to T5), the spare pool and metal-only
  ECO of release 1.4 (cases M1 to M11), and the compact outline of release 1.5 (cases C1 to C9)
- the reference model and the self-checking testbench, twelve runs in the sign-off's list, with
  FRAME_STATUS read and checked against the model in every run, coverage of 100% of lines, and
  the mutants of the sign-off's draw caught but for two survivors (28 of 30 and 20 of 20, review
  cases F1 and F3). The speed grade passes the same twelve runs at 8.0 ns, and the bench of
  `gsp_125_meco` also reads LAST_FRAME and ID in every run, with the cases S1 and M2, reads at the
  load edge and after each reset, at 8.0 and 8.695 ns; the compact passes it at 8.695 ns, with its
  two bad inputs failing (`make compact-rtl`)
- proofs of the frame status counter against a reference counter (`make eco-proof`) and of the
  counter with LAST_FRAME (`make meco-proof`), each failing on its bad inputs, a bound checker of
  the queue's write groups (`make own-queue-checks`) and a four-state reset run on the RTL (`make
  own-reset`), the last two and the same-edge probe also at 8.0 ns, and on the compact's
  patched copy at 8.695 ns
- RTL freeze with the outline fixed at 1875.84 x 1171.80 um of core and 1896.00 x 1194.48 um of
  die ([runs/rtl-freeze.rst](runs/rtl-freeze.rst))
- the flow from synthesis to GDS, with scan, the record queue placement, clock trees, routing,
  the ECO stage and the GDS merge, the frame status ECO on the routed database, the speed
  grade's flow at 8.0 ns with its record queue fill (75%) and its spare pool, which the
  floorplan check holds to the specification's table and rules, the metal-only ECO stage,
  which stops on any change of cells, TopVia1 or TopMetal1, and the compact's flow, whose
  outline, slices, channels, pins, queue regions and utilization window the floorplan check
  reads from the specification's table Compact floorplan
- the whole sign-off of all five configurations in both modes at the slow, typical and fast
  corners, with the static drop fed where the chip's assumed TopMetal2 grid crosses the straps
- the project's own checks on all five layouts: scan flush through all eight chains, the
  four-state run (which watches LAST_FRAME's flops where the ID is 0x47535003), gated flops,
  utilization, clock skew with the clock gates' enable checks,
  clock-path slew at every corner and mode, TopMetal2 spacing, power and the power split, and
  the same-edge probe, the queue checks and the reset run, each seen to fail on its bad input
  (`make own-test`, `make eco-test`, `make g125-rtl-test`, `make g125-floorplan-test`, `make
  meco-test`, `make meco-route-test`, `make compact-floorplan-test`, `make compact-rtl`)
- the hand-off views of all five (`make handoff`): GDS, LEF, Liberty of both modes at the slow
  and fast corners, SPEF, netlist, and stand-alone constraints of both modes at both corners,
  each checked against the design's ports and in a plain OpenSTA session; `gsp_125_meco`'s LEF
  equals `gsp_125`'s pin for pin, and the compact's pin file keeps release 1.2's order

Open, listed in `signoff/pending`:

- partial-load power, 45.9% of full load against 40% on the layout of release 1.2 (12.42 of
  27.04 mW), 46.5% on `gsp_125` with its spares (14.01 of 30.15 mW at 8.0 ns, 46.0% without
  them in release 1.3), 46.4% on `gsp_125_meco` and 46.4% on `gsp_compact` (13.42 of 28.90 mW). Four attempts have missed it: the gated record
  buffer of the plan, the five RTL changes of run 10, the record queue of runs 16 and 17, and the
  write groups of run 21. What limits it, by the power split of the specification's section
  Power: one write of a record into its entry, the entry's clock, the output multiplexer and the
  port buffers draw 3.38 mW of idle and streaming power, so the limit leaves 1.45 mW for the
  always-on clock tree, the write fan-out, the pointers and every other part, which draw 4.10 mW.
- three of the 34 seeded bench runs of `gsp_125` at 8.0 ns (`make g125-phases`). `settings` at
  seed 2 and `backpressure` at seed 4 wait, before they place an access at a chosen core edge,
  for a register edge more than 0.5 ns from every core edge, which never comes at their phases
  (0.5 and 7.9 ns), and `backpressure` at seed 6 stops on the bench's own precondition for its
  FRAME_STATUS write check. The bench of release 1.2 is locked with the speed grade's function.
  The LAST_FRAME bench of `gsp_125_meco` corrects the wait and the precondition, and its 34 runs
  pass (`make meco-phases`).
- the queue checks of `gsp_125` at 8.0 ns: no violation in twelve runs, but `backpressure` at
  seed 1 stops on the same precondition of the locked bench. They pass on `gsp_125_meco`.

Also open, not in the pending list:

- The speed grade's LEF equals release 1.2's in every line but comments and the pins' antenna
  figures (4,806 lines in release 1.4), not apart from its comment line alone: antenna figures
  follow each layout's own wiring, and the chip's antenna check needs the speed grade's own
  (review case T2).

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
- The bench places FRAME_STATUS and LAST_FRAME reads at the edges that count a beat and restart
  the count in the `backpressure` run alone. The proofs cover the counter unit alone, not its
  wiring to the record bits or the read multiplexer, which the bench covers.
- The release 1.4 host procedure on a configuration without LAST_FRAME (review case M8) is not
  simulated, since the bench of `gsp_125` is locked; the interface specification tells the host
  to read ID first.
- The metal-only ECO's change is written against the layout's nets and mapped onto spare masters;
  its registers are checked against the cones of the patched synthesis, and equivalence with the
  patched synthesis is the sign-off's proof of its function. A spare whose pin the base's wiring
  shuts in is passed over after the router stops on it.
- The flow times port paths against the reference register with about 0.19 ns of setup and
  0.09 ns of hold pessimism that sign-off removes (review case T5), so its own slack on the
  joined ready paths is the lower of the two.
- Flat timing across a hierarchy does not apply, since the block is one level.
- Both SPEF views come from the PDK's single extraction model, so the corners differ only in
  their Liberty, and the timing views leave out the bounds between the two clocks, which the
  integration notes tell the chip to apply.
- The hand-off constraint check allows 2 ps between the slacks of the router's session and
  those of the plain timer, which differ by 1.0 ps on the compact's reset ports in the shift
  mode at the fast corner. A copy looser than sign-off by less than 2 ps would pass.
- The four-state run finds LAST_FRAME's flops by their RTL net names. A netlist that renames them
  fails it, as its bad input shows, rather than being watched by another route.
- The compact's integration figures (slot, pin places, feed points) are read from its final DEF
  into the integration notes by hand; the hand-off checks the pin order, not the notes.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. The PDK is
ihp-sg13g2 under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the same-edge probe, the queue checks and the reset run on the RTL, the flow through placement with the floorplan check, equivalence of the placed netlist, the early sign-off run on the placed layout, for release 1.2 the patched copy's bench, the counter proof and the bad inputs of both, for release 1.3 the bench at 8.0 ns, the flow through placement with the floorplan check and the proof, and the early sign-off, for release 1.4 the bench of `gsp_125_meco` at 8.0 ns, the proof with LAST_FRAME and the bad inputs of both, and for release 1.5 the compact's bench, its flow through placement with the floorplan check and its bad inputs, the proof of the placed netlist and the early sign-off |
| `make` | every result of the five configurations, views included; a second `make` on a finished build redoes nothing |
| `make final` | every stage to the routed layout and GDS of release 1.1 under `build/gsp/final` |
| `make eco-layout` | the frame status ECO of release 1.2 on that layout, under `build/gsp_eco/final` |
| `make g125-flow` | the 125 MHz speed grade from synthesis to GDS at 8.0 ns, with its spare pool from release 1.4, under `build/gsp_125/final` |
| `make meco-layout` | the metal-only ECO of release 1.4 on that layout: the patched copy synthesized at 8.0 ns, the change mapped onto spare masters, bound, routed and compared, under `build/gsp_125_meco/final` |
| `make meco-pictures` | the pictures of `gsp_125` with its spares and of the ECO with its bound spares and rerouted nets |
| `make compact-flow` | the compact outline of release 1.5 from the patched copy's synthesis at 8.695 ns to GDS, with its floorplan check, spare check and equivalence proof, under `build/gsp_compact/final` (`make compact-pictures` for its pictures) |
| `make handoff` | the hand-off views of releases 1.1 to 1.5 under `build/gsp/handoff`, `build/gsp_eco/handoff`, `build/gsp_125/handoff`, `build/gsp_125_meco/handoff` and `build/gsp_compact/handoff` (one release alone: `make eco-handoff`, `make g125-handoff`, `make meco-handoff`, `make compact-handoff`): GDS, LEF, slow and fast Liberty, SPEF, netlist and constraints, each checked, each LEF of a release in the same slot compared with the release before, and the compact's pin file with release 1.2's order |
| `make signoff` | rebuilds every result, then runs the whole sign-off of `gsp`, `gsp_eco`, `gsp_125`, `gsp_125_meco` and `gsp_compact` and the project's own checks on the five layouts |
| `make own`, `make eco-own`, `make g125-own`, `make meco-own`, `make compact-own` | the project's own checks on the layout of `gsp`, `gsp_eco`, `gsp_125`, `gsp_125_meco` or `gsp_compact`, and for the first four the reset, collision and queue checks on its RTL, for `gsp_125` and `gsp_125_meco` at 8.0 ns |
| `make compact-rtl` | the compact's RTL-side checks at 8.695 ns: the LAST_FRAME bench's twelve runs, the reset, collision and queue checks, the proof and the four-state run on its synthesized netlist, each with its bad inputs |
| `make g125-phases`, `make meco-phases` | the 34 seeded bench runs at 8.0 ns, listed in `tests/speed_grade_runs.txt`, on the bench of release 1.2 or of `gsp_125_meco` |
| `make meco-bench`, `make meco-proof` | every run of `gsp_125_meco`'s bench at 8.0 ns, and the proof of the frame status unit with LAST_FRAME |
| `make timing-classes` | a layout's failing endpoints by class at 8.0 ns, with the sign-off's parasitics |
| `make own-test`, `make eco-test`, `make g125-rtl-test`, `make g125-floorplan-test`, `make meco-test`, `make meco-route-test`, `make meco-proof-test`, `make meco-bench-test`, `make compact-floorplan-test` | each own check on its bad input, which must fail: the RTL checks at 8.0 ns, the floorplan check's spare cases, the ECO's cell, layer and splice checks, the proof and bench with LAST_FRAME, and the floorplan check's compact cases and bad copies of its table |

The test command is `make ci`.
