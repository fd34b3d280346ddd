# TINIAN-GSP

TINIAN-GSP is the ghost-state predictor of an e-paper display controller. On every panel refresh
frame it takes each pixel's 48-bit state record from the frame-buffer DMA, updates the reflectance
and remnant-charge estimates from a waveform table and a temperature-blended model table, and
writes the record back while it sends each pixel's drive code toward the source drivers. Four
lanes take one pixel each per cycle. The block is one flat hard macro in IHP SG13G2 with eight
SRAM macros. `gsp` runs at 115 MHz, and `gsp_eco` adds FRAME_STATUS to its routed layout.
`gsp_125` is the 125 MHz grade in the same outline, and `gsp_125_meco` adds LAST_FRAME to it in
the metal and via layers alone. `gsp_compact` is the function of `gsp_125_meco` at 115 MHz in 85%
of the die area, with the same ports and pin order.

![Routed layout of gsp_compact, the compact outline of release 1.5, with its spare cells highlighted (run 47)](runs/compact-outline.png)

See the [specification](doc/plan.rst), the [interface](doc/interface.rst), the
[review](doc/design_review.rst), the [integration notes](doc/integration.rst), the
[release notes](doc/release_notes.rst) and the [layout runs](runs/runs.rst).

## Targets and results

Figures come from [run 51](runs/release-1.6.rst), `make signoff` on a clean clone of commit
abd2dfb, release 1.6, which gave again the sign-off figures of runs 22, 27, 42, 43 and 48 in
`runs/signoff.csv` and every figure below. Timing is at the slow corner (1.08 V, 125 C) with 5%
OCV derates and extracted parasitics, and hold also at the typical and fast corners.

| target | specification | `gsp`, 115 MHz, release 1.1 | `gsp_eco`, frame status ECO, release 1.2 | `gsp_compact`, compact outline, release 1.5 | `gsp_125`, 125 MHz with spares, release 1.4 | `gsp_125_meco`, metal-only ECO, release 1.4 |
|---|---|---|---|---|---|---|
| core clock, setup | 8.695 ns / 8.0 ns, 260 ps uncertainty | +0.663 ns worst slack, 0 TNS | +0.663 ns worst slack, 0 TNS | +0.728 ns worst slack, 0 TNS | +0.269 ns worst slack, 0 TNS | +0.269 ns worst slack, 0 TNS |
| hold, every corner | 50 ps uncertainty | +0.093 ns (fast), +0.330 ns (slow) | +0.093 ns (fast), +0.328 ns (slow) | +0.097 ns (fast), +0.327 ns (slow) | +0.094 ns (fast), +0.339 ns (slow) | +0.100 ns (fast), +0.331 ns (slow) |
| register clock | 25 MHz, asynchronous | met, 88 crossings as listed | met, 88 crossings as listed | met, 88 crossings as listed | met, 88 crossings as listed | met, 88 crossings as listed |
| scan shift | 25 MHz on both clocks | +15.28 ns setup, +0.093 ns hold | +15.05 ns setup, +0.093 ns hold | +14.36 ns setup, +0.097 ns hold | +15.56 ns setup, +0.094 ns hold | +15.56 ns setup, +0.100 ns hold |
| port budgets | DMA 3.5 ns, drive link 4.5 ns, register port 20 ns | met in every mode and corner, port skew 0.190 ns | met in every mode and corner, port skew 0.309 ns | met in every mode and corner, port skew 0.215 ns | met in every mode and corner, port skew 0.219 ns | met in every mode and corner, port skew 0.223 ns |
| latency | at most 10 core cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| throughput | 460 Mpix/s / 500 Mpix/s | 460.03 Mpix/s | 460.03 Mpix/s | 460.03 Mpix/s | 500.00 Mpix/s | 500.00 Mpix/s |
| utilization | 54% at the start | 56.2% routed | 56.4% routed | 63.9% at the start, the compact's own requirement of 63% to 67% and not a pass of the 54% target; 68.5% routed | 57.8% routed | 57.8% routed |
| outline | die at most 2,264,735 um2; the compact at most 1,925,000 um2 | 1896.00 x 1194.48 um, 2,264,734 um2 | 1896.00 x 1194.48 um, 2,264,734 um2 | 1742.40 x 1103.76 um, 1,923,191 um2 (84.9%), with release 1.2's ports and pin order (frozen check) | the same outline, pins and pin order (frozen check against release 1.2) | the same cells, base layers, TopVia1 and TopMetal1 as `gsp_125` (frozen check) |
| routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | nothing on TopMetal2, TopMetal1 over the macros alone | nothing on TopMetal2, TopMetal1 over the macros alone | the change on Metal1 to Metal5 |
| static IR drop | at most 3% per rail | 0.036% on the worst rail | 0.037% on the worst rail | 0.070% on the worst rail | 0.044% on the worst rail | 0.044% on the worst rail |
| idle power | at most 15% of full load | 6.4% (1.72 of 26.82 mW) | 6.4% (1.74 of 27.04 mW) | 7.9% (2.27 of 28.90 mW) | 7.7% (2.33 of 30.15 mW) | 7.7% (2.33 of 30.21 mW) |
| partial-load power | at most 40% of full load | **45.9%** (12.32 of 26.82 mW), missed | **45.9%** (12.42 of 27.04 mW), missed | **46.4%** (13.42 of 28.90 mW), missed | **46.5%** (14.01 of 30.15 mW), missed | **46.4%** (14.03 of 30.21 mW), missed |
| gated flops | at least 85% | 98.9% (4,751 of 4,805) | 98.9% (4,787 of 4,841) | 98.9% (5,005 of 5,059, spares included) | 98.9% (4,975 of 5,029, spares included) | 98.9% (4,975 of 5,029) |
| clock-path slew | 0.38 ns, both modes | 0.177 ns worst (slow) | 0.177 ns worst (slow) | 0.191 ns worst (slow) | 0.157 ns worst (slow) | 0.157 ns worst (slow) |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 shapes | no TopMetal2 shapes | no TopMetal2 shapes | no TopMetal2 shapes | no TopMetal2 shapes |
| cells | about 31,000 placed, ceiling 62,000 | 31,020 placed, 24,498 synthesized | 31,251 placed, 24,750 synthesized | 33,217 placed (1,287 spares), 24,888 synthesized | 33,242 placed (1,287 spares), 24,799 synthesized | 33,242 placed, none added, 24,850 synthesized |
| DRC, LVS, antennas | clean | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| sign-off power, workload | none set | 70.917 mW | 71.231 mW | 73.117 mW | 78.152 mW | 78.224 mW |
| clock skew, insertion | none set | 0.399 ns between flops, 1.256 ns with the SRAMs; insertion 0.674 to 1.925 ns | 0.393 ns between flops, 1.251 ns with the SRAMs; insertion 0.679 to 2.175 ns | 0.423 ns between flops, 1.056 ns with the SRAMs; insertion 0.792 to 1.823 ns | 0.357 ns between flops; insertion 0.731 to 1.731 ns | 0.357 ns between flops; insertion 0.735 to 1.735 ns |

Clock skew is taken between the registers of each timed path, common tree credited, and the SRAMs
are clocked early on purpose. Power comes from each bench run's activity on the final netlist at
the typical corner (the speed grade at 8.0 ns, the SRAMs from their Liberty) and is an estimate.

| load | bench run | `gsp` (mW) | `gsp_eco` (mW) | `gsp_compact` (mW) | `gsp_125` (mW) | `gsp_125_meco` (mW) | SRAMs beside, 125 MHz (mW) |
|---|---|---|---|---|---|---|---|
| full | `+test=workload` | 26.82 | 27.04 | 28.90 | 30.15 | 30.21 | 43.00 |
| partial, a quarter of the pixels, 40,000 cycles | `+test=partial` | 12.32 (45.9%) | 12.42 (45.9%) | 13.42 (46.4%) | 14.01 (46.5%) | 14.03 (46.4%) | 11.04 |
| idle, clocks running, no beats | `+test=idle` | 1.72 (6.4%) | 1.74 (6.4%) | 2.27 (7.9%) | 2.33 (7.7%) | 2.33 (7.7%) | 0.32 |

## Status

The block is **not signed off**. Release 1.6 is commit abd2dfb. Its release run, run 51, gave
SIGNOFF PASS for all five configurations, and the own checks and the memory test passed on all
five layouts but for the rows of `signoff/pending`, which stay open:

- `own-power`: partial load draws 45.9% to 46.5% of full load on every layout against 40%, because
  a record's entry write, entry clock, output multiplexer and port buffers draw 3.38 mW, so the
  limit leaves 1.45 mW for the rest of the block, which draws 4.10 mW.
- `own-phases`: three of the 34 seeded runs of `gsp_125` at 8.0 ns fail on release 1.2's locked
  bench, two waiting for a register edge that never comes at their phase and one stopping on a
  precondition of the bench.
- `own-queue-checks`: the queue checks of `gsp_125` count no violation at 8.0 ns, but one run
  stops on the same precondition. Both checks pass on `gsp_125_meco`, whose bench corrects the
  wait and the precondition.

The speed grade's LEF antenna figures also stay open (review case T2).

Closed are the specification and its documents, the bench with its coverage and mutants, the
flow to GDS of all five configurations with their sign-off and hand-off views, and the project's
own checks, each seen to fail on its bad input. Release 1.6 adds the memory
test of the eight SRAM tables through the register port, whose whole March C- passed in 18.432 ms
of simulated time on the RTL of the three functions and on the compact's final netlist, with every
injected fault named exactly ([run 50](runs/memory-test.rst)), slot figures generated from the
final DEFs and a simulation of review case M8. It changes no RTL or layout. The
[release notes](doc/release_notes.rst) give what each release closed, left open and did not check.

## Building

The project needs the installed `signoff` command, which is its sign-off. A configuration is
signed off only by its SIGNOFF PASS, with the project's own checks passing beside it. Synthesis,
the router, the simulator and the equivalence checker, with their versions and the steps that
each runs, are described in [tools/](tools/README.rst). The PDK is ihp-sg13g2 under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants, the RTL checks, the patched copies' benches and proofs with their bad inputs, for `gsp`, `gsp_125` and `gsp_compact` the flow through placement with the floorplan check, equivalence and the early sign-off, a short memory test with its bad inputs and the host's branch on the ID |
| `make` | every result of the five configurations, views included, and a second `make` redoes nothing |
| `make signoff` | rebuilds every result, then runs the whole sign-off of the five configurations, the project's own checks on their layouts and the whole memory test |
| `make handoff` | the hand-off views of all five (GDS, LEF, Liberty, SPEF, netlist and constraints), each checked, and the integration notes' slot figures compared with the final DEFs |
| `make memory-test`, `make memory-test-netlist`, `make memory-test-ci` | March C- on both tables of every lane through the register port, with both backgrounds, the stall case and injected faults, on the RTL of the three functions, on the compact's final netlist, or shortened on the RTL |

The test command is `make ci`. The other targets are listed in the
[release notes](doc/release_notes.rst).
