# TINIAN-GSP

TINIAN-GSP is the ghost-state predictor of an e-paper display controller. On every panel refresh
frame it takes each pixel's 48-bit state record from the frame-buffer DMA, updates the reflectance
and remnant-charge estimates from a waveform table and a temperature-blended model table, and
writes the record back while it sends each pixel's drive code toward the source drivers. Four
lanes take one pixel each per cycle. The block is one flat hard macro, `gsp`, in IHP SG13G2 with
eight SRAM macros, at 115 MHz.

![Routed layout of gsp, run 11](runs/rtl-freeze.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Layout runs are recorded in [runs/](runs/runs.rst).

## Targets and results

Figures come from the whole sign-off runs 9 and 13 ([runs/third-signoff.rst](runs/third-signoff.rst),
[runs/recorded-signoff.rst](runs/recorded-signoff.rst), `runs/signoff.csv`) and from `make signoff` on a
clean clone of commit 7e579af, run 12 ([runs/clean-signoff.rst](runs/clean-signoff.rst)), which rebuilt
the same layout and ran the project's own checks on it. The RTL is frozen at commit 3c4c9e9 (run 11,
[runs/rtl-freeze.rst](runs/rtl-freeze.rst)). Commits after 7e579af change only the sign-off's power
window, the hand-off views and documents.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV derates and extracted parasitics, and hold
also at the fast corner.

| target | specification | result | source |
|---|---|---|---|
| core clock, setup | 115 MHz (8.695 ns), 260 ps uncertainty | +0.647 ns worst slack, 0 TNS | run 9 |
| hold, slow and fast corners | 50 ps uncertainty | +0.090 ns (fast), +0.332 ns (slow) | run 9 |
| register clock | 25 MHz, asynchronous | met, 88 crossings as listed | run 9 |
| scan shift | 25 MHz on both clocks | +14.29 ns setup, +0.090 ns hold | run 9 |
| port budgets | DMA 3.5 ns, drive link 4.5 ns, register port 20 ns | met in every mode and corner | run 9 |
| latency | at most 10 core cycles | 9 cycles | run 9, bench `workload` |
| throughput | 460 Mpix/s | 460.03 Mpix/s | run 9, bench `workload` |
| utilization | 54% at the start | 54.0% planned, 54.3% placed, 55.7% routed | run 11, run 9 |
| routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | run 9, `own-tm2` |
| static IR drop | at most 3% per rail | 0.050% on the worst rail, at full-load streaming | run 13 |
| idle power | at most 15% of full load | 9.2% (2.68 of 29.18 mW) | `own-power`, run 11 layout |
| partial-load power | at most 40% of full load | **55.6%** (16.21 of 29.18 mW), missed | `own-power`, run 11 layout |
| gated flops | at least 85% | 98.8% (4,629 of 4,683) | `own-gating` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 shapes | `own-tm2` |
| cells | about 31,000 placed, ceiling 62,000 | 30,429 placed, 21,882 synthesized | run 9 |
| DRC, LVS, antennas | clean | 0, 0, 0 | run 9 |
| clock skew, insertion | none set | 0.116 ns skew, 1.54 ns insertion (slow) | run 9 |

Power is taken from each bench run's own activity on the final netlist, over the window that the
run prints, at the typical corner with the final parasitics (`make own`, layout of run 11). The
figures are estimates.

| load | bench run | window (us) | standard cells (mW) | SRAMs beside (mW) | share of full load |
|---|---|---|---|---|---|
| full | `+test=workload` | 371.3 to 407.0 | 29.18 | 39.54 | 100% |
| partial, a quarter of the pixels, 40,000 cycles | `+test=partial` | 371.3 to 719.2 | 16.21 | 10.15 | 55.6% |
| idle, clocks running, no beats | `+test=idle` | 371.4 to 414.9 | 2.68 | 0.29 | 9.2% |

## Status

The block is **not signed off**. The whole sign-off gives SIGNOFF PASS on the routed layout (runs 9,
12 and 13), but the project's own power check fails: partial load draws more than 40% of full load.

Closed:

- the specification, the interface specification, the review table and the integration notes
  (`doc/`)
- the reference model and the self-checking testbench, twelve runs, with coverage of 100% of lines
  and 99.3% of branches, and 29 of 30 and 20 of 20 mutants caught
- RTL freeze, with the outline fixed at 1875.84 x 1171.80 um of core and 1896.00 x 1194.48 um of
  die ([runs/rtl-freeze.rst](runs/rtl-freeze.rst))
- the flow from synthesis to GDS, with scan, clock trees, routing, the ECO stage and the GDS merge
- the whole sign-off run in both modes at the slow, typical and fast corners (run 9)
- the project's own checks: scan flush through all eight chains, the four-state run, gated flops,
  utilization, clock skew and insertion, and TopMetal2 spacing
- the hand-off views (`make handoff`): GDS, LEF, slow and fast Liberty, SPEF, netlist and
  constraints, each checked against the design's ports

Open, each listed in `signoff/pending`:

- partial-load power, 55.6% of full load against 40%. A resting beat still passes the input
  slice, a record buffer entry and the output slice, which cost most of what every beat pays
  ([runs/power-partial.rst](runs/power-partial.rst)). Two attempts have been made, the gated
  record buffer of the plan and the five RTL changes of run 10. From the three figures, every
  streamed beat costs about 11.9 mW whatever the region, 2.7 mW of it in idle clocking, and the
  limit needs that below about 4.3 mW with the bench's uncorrelated record data.

Not checked, or checked only in part:

- The power figures are taken at the typical corner and rest on the bench's own activity. They
  are estimates until the chip's real traffic is known.
- The static drop is fed over all 32 TopMetal1 straps of each rail, not from the chip's grid.
- The DRC deck ran without the density rules, and the SRAMs are checked only at their edges.
- The race of a reset close to a table-write edge (review cases R8 and D2) cannot show in
  simulation, because the SRAM model has no timing checks. The wrapper's structure is its check.
- A frame start and a staging or COMMIT write in the same edge cannot be aimed at from the ports,
  so the bench covers only the ordered cases.
- Flat timing across a hierarchy does not apply, since the block is one level.
- Both SPEF views come from the PDK's single extraction model, so the corners differ only in
  their Liberty, and the timing views leave out the exceptions between the two clocks.
- The clock-path slew limit of 0.38 ns was first checked on the layout of run 15
  ([runs/clock-power.rst](runs/clock-power.rst)), not on the signed-off layout of run 11.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. The PDK is
ihp-sg13g2 under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through placement with the floorplan check, equivalence of the placed netlist, and the early sign-off run on the placed layout |
| `make final` | every stage to the routed layout and GDS under `build/gsp/final` |
| `make handoff` | the hand-off views under `build/gsp/handoff`: GDS, LEF, slow and fast Liberty, SPEF, netlist and constraints |
| `make signoff` | rebuilds every result, then runs the whole sign-off and the project's own checks |
| `make own` | the project's own checks on the last layout |

The test command is `make ci`.
