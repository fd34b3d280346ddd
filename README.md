# TINIAN-GSP

TINIAN-GSP is the ghost-state predictor of an e-paper display controller. On every panel refresh
frame it takes each pixel's 48-bit state record from the frame-buffer DMA, updates the reflectance
and remnant-charge estimates from a waveform table and a temperature-blended model table, and
writes the record back while it sends each pixel's drive code toward the source drivers. Four
lanes take one pixel each per cycle. The block is one flat hard macro in IHP SG13G2 with eight
SRAM macros. `gsp` runs at 115 MHz, and `gsp_eco` adds FRAME_STATUS to its routed layout.
`gsp_125` is the 125 MHz grade in the same outline, and `gsp_125_meco` adds LAST_FRAME to it in
the metal and via layers alone. `gsp_compact` is the function of `gsp_125_meco` at 115 MHz in 85%
of the die area, with the same ports and pin order. Every configuration carries the register
port's reset mend of release 1.7, so `gsp`, `gsp_125` and `gsp_compact` are laid out afresh and
the two ECOs are made again on them.

![Routed layout of gsp_125, the 125 MHz speed grade, with the reset mend and no signal on TopMetal1 (run 52)](runs/speed-grade-mend.png)

See the [specification](doc/plan.rst), the [interface](doc/interface.rst), the
[review](doc/design_review.rst), the [integration notes](doc/integration.rst), the
[release notes](doc/release_notes.rst) and the [layout runs](runs/runs.rst).

## Targets and results

Figures come from [run 53](runs/release-1.7.rst), `make signoff` on a clean clone of commit
06e556f, release 1.7, which gave again the sign-off figures of run 52 in `runs/signoff.csv` and
every figure below. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV derates and extracted
parasitics, and hold also at the typical and fast corners.

| target | specification | `gsp`, 115 MHz | `gsp_eco`, frame status ECO | `gsp_compact`, compact outline | `gsp_125`, 125 MHz with spares | `gsp_125_meco`, metal-only ECO |
|---|---|---|---|---|---|---|
| core clock, setup | 8.695 ns / 8.0 ns, 260 ps uncertainty | +0.484 ns worst slack, 0 TNS | +0.482 ns worst slack, 0 TNS | +0.702 ns worst slack, 0 TNS | +0.242 ns worst slack, 0 TNS | +0.242 ns worst slack, 0 TNS |
| hold, every corner | 50 ps uncertainty | +0.087 ns (fast), +0.313 ns (slow) | +0.083 ns (fast), +0.303 ns (slow) | +0.099 ns (fast), +0.324 ns (slow) | +0.103 ns (fast), +0.294 ns (slow) | +0.100 ns (fast), +0.293 ns (slow) |
| register clock | 25 MHz, asynchronous | met, 92 crossings as listed | met, 92 crossings as listed | met, 92 crossings as listed | met, 92 crossings as listed | met, 92 crossings as listed |
| scan shift | 25 MHz on both clocks | +13.95 ns setup, +0.087 ns hold | +13.90 ns setup, +0.087 ns hold | +14.03 ns setup, +0.099 ns hold | +14.51 ns setup, +0.103 ns hold | +14.43 ns setup, +0.103 ns hold |
| port budgets | DMA 3.5 ns, drive link 4.5 ns, register port 20 ns | met in every mode and corner, port skew 0.140 ns | met in every mode and corner, port skew 0.371 ns | met in every mode and corner, port skew 0.206 ns | met in every mode and corner, port skew 0.188 ns | met in every mode and corner, port skew 0.190 ns |
| latency | at most 10 core cycles | 9 cycles, 10 for a beat held back by a table access's bubble | 9 cycles, 10 for a beat held back by a bubble | 9 cycles, 10 for a beat held back by a bubble | 9 cycles, 10 for a beat held back by a bubble | 9 cycles, 10 for a beat held back by a bubble |
| throughput | 460 Mpix/s / 500 Mpix/s | 460.03 Mpix/s | 460.03 Mpix/s | 460.03 Mpix/s | 500.00 Mpix/s | 500.00 Mpix/s |
| utilization | 54% at the start | 56.5% routed | 56.7% routed | 63.8% at the start, the compact's own requirement of 63% to 67% and not a pass of the 54% target; 68.6% routed | 57.8% routed | 57.8% routed |
| outline | die at most 2,264,735 um2; the compact at most 1,925,000 um2 | 1896.00 x 1194.48 um, 2,264,734 um2 | 1896.00 x 1194.48 um, 2,264,734 um2 | 1742.40 x 1103.76 um, 1,923,191 um2 (84.9%), with release 1.2's ports and pin order (frozen check) | the same outline, pins and pin order (frozen check against `gsp_eco`) | the same cells, base layers, TopVia1 and TopMetal1 as `gsp_125` (frozen check) |
| routing layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | nothing on TopMetal2, TopMetal1 kept to the macros in global routing (14,023 um of signal wire on it) | nothing on TopMetal2, no signal on TopMetal1 | the change on Metal1 to Metal5 |
| static IR drop | at most 3% per rail | 0.053% on the worst rail | 0.053% on the worst rail | 0.066% on the worst rail | 0.074% on the worst rail | 0.074% on the worst rail |
| idle power | at most 15% of full load | 6.8% (1.91 of 27.91 mW) | 6.8% (1.92 of 28.14 mW) | 8.0% (2.34 of 29.23 mW) | 6.9% (2.06 of 29.88 mW) | 6.9% (2.07 of 29.94 mW) |
| partial-load power | at most 40% of full load | **45.8%** (12.79 of 27.91 mW), missed | **45.8%** (12.88 of 28.14 mW), missed | **46.6%** (13.62 of 29.23 mW), missed | **46.1%** (13.79 of 29.88 mW), missed | **46.1%** (13.81 of 29.94 mW), missed |
| gated flops | at least 85% | 98.9% (4,751 of 4,805) | 98.9% (4,787 of 4,841) | 98.9% (5,001 of 5,055, spares included) | 98.9% (4,987 of 5,041, spares included) | 98.9% (4,987 of 5,041) |
| clock-path slew | 0.38 ns, both modes | 0.210 ns worst (slow) | 0.210 ns worst (slow) | 0.156 ns worst (slow) | 0.229 ns worst (slow) | 0.230 ns worst (slow) |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 shapes | no TopMetal2 shapes | no TopMetal2 shapes | no TopMetal2 shapes | no TopMetal2 shapes |
| cells | about 31,000 placed, ceiling 62,000 | 31,660 placed, 24,513 synthesized | 31,897 placed, 24,697 synthesized | 33,623 placed (1,258 spares), 24,758 synthesized | 33,283 placed (1,374 spares), 25,038 synthesized | 33,283 placed, none added, 24,857 synthesized |
| DRC, LVS, antennas | clean | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| sign-off power, workload | none set | 71.997 mW | 72.308 mW | 73.438 mW | 77.927 mW | 77.989 mW |
| clock skew, insertion | none set | 0.364 ns between flops, 1.111 ns with the SRAMs; insertion 0.994 to 2.036 ns | 0.587 ns between flops, 1.114 ns with the SRAMs; insertion 0.997 to 2.048 ns | 0.442 ns between flops, 0.974 ns with the SRAMs; insertion 0.903 to 1.984 ns | 0.318 ns between flops, 0.918 ns with the SRAMs; insertion 0.789 to 1.790 ns | 0.331 ns between flops, 0.917 ns with the SRAMs; insertion 0.788 to 1.804 ns |

The nine cycles of latency are the bench's, with no table access during the stream, and the ten
beside a table access's bubble are the specification's (Pipeline section). Clock skew is taken
between the registers of each timed path, common tree credited, and the SRAMs are clocked early on
purpose. Insertion runs from the first to the last register at the slow corner. Power comes from
each bench run's activity on the final netlist at the typical corner (the speed grade at 8.0 ns,
the SRAMs from their Liberty) and is an estimate.

| load | bench run | `gsp` (mW) | `gsp_eco` (mW) | `gsp_compact` (mW) | `gsp_125` (mW) | `gsp_125_meco` (mW) | SRAMs beside, 125 MHz (mW) |
|---|---|---|---|---|---|---|---|
| full | `+test=workload` | 27.91 | 28.14 | 29.23 | 29.88 | 29.94 | 43.02 |
| partial, a quarter of the pixels, 40,000 cycles | `+test=partial` | 12.79 (45.8%) | 12.88 (45.8%) | 13.62 (46.6%) | 13.79 (46.1%) | 13.81 (46.1%) | 11.05 |
| idle, clocks running, no beats | `+test=idle` | 1.91 (6.8%) | 1.92 (6.8%) | 2.34 (8.0%) | 2.06 (6.9%) | 2.07 (6.9%) | 0.32 |

## Status

The block is **not signed off**. Release 1.7 is commit 06e556f. Its release run, run 53, gave
SIGNOFF PASS for all five configurations, and the own checks and the memory test passed on all
five layouts but for the rows of `signoff/pending`, which stay open:

- `own-power`: partial load draws 45.8% to 46.6% of full load on every layout against 40%, because
  a record's entry write, entry clock, output multiplexer and port buffers draw 3.38 mW, so the
  limit leaves 1.45 mW for the rest of the block, which draws 4.10 mW (the power split of the
  specification's Power section, from release 1.2's layout).
- `own-phases`: three of the 34 seeded runs of `gsp_125` at 8.0 ns fail on release 1.2's locked
  bench, two waiting for a register edge that never comes at their phase and one stopping on a
  precondition of the bench.
- `own-queue-checks`: the queue checks of `gsp_125` count no violation at 8.0 ns, but one run
  stops on the same precondition. Both checks pass on `gsp_125_meco`, whose bench corrects the
  wait and the precondition.

The speed grade's LEF antenna figures also stay open (review case T2).

Closed are the specification and its documents, the bench with its coverage and mutants, the
flow to GDS of all five configurations with their sign-off and hand-off views, the memory test
and the project's own checks, each seen to fail on its bad input. Release 1.7 mends the register
port: an access that a core reset cuts is carried out after the reset, with `reg_ack` at 0 while
the core is in reset, where before it could be acknowledged during the reset with its old read
data, or lost as a write. The reset run's new test fails on the earlier RTL and passes on the
mended RTL of the three functions and on every final netlist ([run 52](runs/register-reset.rst)).
The interface and the specification are corrected in six places. The
[release notes](doc/release_notes.rst) give what each release closed, left open and did not check.

## Building

The project needs the installed `signoff` command, which is its sign-off. A configuration is
signed off only by its SIGNOFF PASS, with the project's own checks passing beside it. Synthesis,
the router, the simulator and the equivalence checker, with their versions and the steps that
each runs, are described in [tools/](tools/README.rst). The PDK is ihp-sg13g2 under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants, the RTL checks with the reset run's bad inputs, the patched copies' benches and proofs with their bad inputs, for `gsp`, `gsp_125` and `gsp_compact` the flow through placement with the floorplan check, equivalence and the early sign-off, a short memory test with its bad inputs and the host's branch on the ID |
| `make` | every result of the five configurations, views included, and a second `make` redoes nothing |
| `make signoff` | rebuilds every result, then runs the whole sign-off of the five configurations, the project's own checks on their layouts and the whole memory test |
| `make handoff` | the hand-off views of all five (GDS, LEF, Liberty, SPEF, netlist and constraints), each checked, and the integration notes' slot figures compared with the final DEFs |
| `make memory-test`, `make memory-test-netlist`, `make memory-test-ci` | March C- on both tables of every lane through the register port, with both backgrounds, the stall case and injected faults, on the RTL of the three functions, on the compact's final netlist, or shortened on the RTL |

The test command is `make ci`. The other targets are listed in the
[release notes](doc/release_notes.rst).
