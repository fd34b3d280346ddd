Runs 45 to 48: compact-outline
==============================

Release 1.5 lays out the function of release 1.4 afresh at 8.695 ns in a die of
at most 1,925,000 um2, ``gsp_compact`` (specification, Compact outline). The
netlist is the patched copy's synthesis at 8.695 ns, 24,896 cells and 4,871
flops, and the outline of 1742.40 x 1103.76 um was written into the
specification before the first placement. Layout stages ran with six threads.
The whole flow from synthesis to GDS takes a little over two minutes.

Run 45: regions of 38 rows
--------------------------

The regions were sized at 80% of three flops a row, 38 rows up to
y = 154.98 um. The spare step then stopped before any cluster was placed::

    Error: spares.tcl, 485 4 bins of sites are left without a free place for a cluster

The four bins lay at the feet of gaps between regions (x = 450, 571 and
1574 to 1583 um). A cluster standing right above a region has its centre
147.42 um above the first row, so it reaches a gap's foot only within 27.7 um
in x, and the 20 um grid of places offered no free place in reach (review case
C5). A 9.6 um grid left the sites at the east end of the core's foot beyond
150 um of every place, and a 4.8 um grid placed 41 clusters. The first global
route then left one Metal2 edge over capacity::

    violation type: Vertical congestion
        srcs: ... net:g_lane\[2\].u_lane.g_entry\[10\].data\[28\] ... net:spare_32_clock_0
        comment: capacity:7 usage:8 congestion:1
        bbox = (1123.2000, 151.2000) - (1130.4000, 158.4000) on Layer -

The edge lies on the top row of lane 2's byte 3 region, where the entries' nets
turn upwards, and cluster 32 stood on that row with its clock net. The regions
were cut to 36 rows (85% of the places, 78.6% of the area, as in ``gsp``), so
that the clusters could keep a row off them and still cover the gaps' feet
from above.

Run 46: regions of 36 rows
--------------------------

With 36 rows and the clusters a row off the regions (``spare_region_gap``),
38 clusters covered every site, global routing left no overflow and the layout
routed with no violation, at +0.429 ns of setup and +0.078 ns of hold by the
flow's timing. The floorplan check failed one rule::

    FAIL queue: 24 queue regions filled 78.6% to 80.4%, 4 above 80% {80.4% at 352.32 11.34 um} ...

Byte 5 of each lane holds one entry gate instead of two, so its rows came to
35 and its cells filled 80.4% of the area. Every region of a lane now takes the
rows of the lane's fullest byte.

Run 47: the compact's layout
----------------------------

Every region has 36 rows and fills 78.2% to 78.6%. The pool has 39 clusters
and the register pool, 1,287 cells, and the furthest cell outside the regions
lies 149.4 um from a cluster centre. The chains hold 710 flops each. Global
routing left no overflow (tightest area 102% at x = 460.8, y = 403.2 um, in
lane 1's south band), detailed routing no violation, and the flow's timing gave
+0.518 ns of setup and +0.085 ns of hold after finishing. The floorplan check
passed every rule, and its bad inputs failed each on its rule. The project's
own checks passed but one::

    XCHECK PASS: 7 control outputs known in 710 samples from reset on, 24 beats through, ID 0x47535003, LAST_FRAME reads 0x00000000 and 0x00000000, its 30 flop outputs known in 284 samples
    PASS gating: 5005 of 5059 flops behind a clock gate, 98.9% (limit 85%)
    utilization: 68.5% of the 1861879 um2 core ... (33225 cells, taps and macros, 1274846 um2)
    clock-slew func at slow: 8029 clock network pins ..., worst 0.191 ns at g_lane[2].u_lane.u_sram_wave.u_macro/A_CLK, limit 0.380 ns
    PASS power: test=idle / test=workload standard-cell power is 7.9%, limit 15%
    FAIL power: test=partial / test=workload standard-cell power is 46.4%, limit 40%

The partial-load miss is the pending row of every layout. The hand-off views
passed their checks once the constraint check allowed 2 ps between the two
timing sessions. Before that it failed on the reset ports' ``set_max_delay``
in the shift mode at the fast corner::

    FAIL sdc: gsp_shift_fast.sdc gives input_setup slack 17.7712 ns, above the sign-off SDC's 17.7702 ns

The line is the same in both constraint files, and the two sessions differ by
0.6 ps of slew at ``u_core_reset.u_rst_mux/X``, so the copy is not looser.

Run 48: the compact signed off
------------------------------

The whole sign-off of the layout of run 47 ran with ``--record``, since
``runs/signoff.csv`` had no rows for ``gsp_compact`` yet. A first run of the
same command without it was stopped after its LVS check, so that the figures
were written in one run. It took 16 minutes::

    PASS  equiv        6 of 6 items passed, 100 s
    PASS  slack        39 of 39 items passed, 100 s
    PASS  frozen       2 of 2 items passed, 165 s
    PASS  ir           2 of 2 items passed, 364 s
    PASS  drc          3 of 3 items passed, 962 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=24888 die_area_um2=1.9232e+06 core_area_um2=1.8619e+06 cell_area_um2=5.8324e+05 wire_length_um=2.2511e+06 power_mw=73.117 period_ns=8.695 setup_slack_ns=0.72751 hold_slack_ns=0.096854 ...
    SIGNOFF PASS gsp_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check holds the compact's ports and pin order to release 1.2's
final DEF, and the goal on die area passes at 1,923,191 um2.

.. table:: Compact against release 1.2

   ==================================  =========================  =========================
   figure                              release 1.2 (``gsp_eco``)  ``gsp_compact``
   ==================================  =========================  =========================
   die, um                             1896.00 x 1194.48          1742.40 x 1103.76
   die area, um2                       2,264,734                  1,923,191 (84.9%)
   core area, um2                      2,198,109                  1,861,879
   utilization at the floorplan        53.8% (release 1.1)        63.9%
   utilization routed                  56.4%                      68.5%
   placed cells                        31,251                     33,217 (1,287 spares)
   cell area, um2                      547,167                    583,244
   wire length, um                     2,149,128                  2,251,083
   overflow                            0                          0
   tightest gcell, global route        96% (release 1.1)          102%
   setup slack, slow                   +0.663 ns                  +0.728 ns
   hold slack, fast / slow             +0.093 / +0.328 ns         +0.097 / +0.327 ns
   clock skew, sign-off                0.501 ns                   0.298 ns
   clock skew between flops, own       0.393 ns                   0.423 ns
   insertion, slow                     0.679 to 2.175 ns          0.792 to 1.823 ns
   port skew                           0.309 ns                   0.215 ns
   power, full load (cells)            27.04 mW                   28.90 mW
   power, partial load (cells)         12.42 mW (45.9%)           13.42 mW (46.4%)
   power, idle (cells)                 1.74 mW (6.4%)             2.27 mW (7.9%)
   sign-off power, workload            71.231 mW                  73.117 mW
   static drop, worst rail             0.037%                     0.070%
   ==================================  =========================  =========================

Release 1.2's layout is the frame status ECO on that of release 1.1, so its
utilization at the floorplan and its tightest gcell are release 1.1's. The
compact holds 1,966 more cells than release 1.2, 1,287 of them spares, in 15%
less die, and its wire length is 4.7% longer. The spare clock gates, sinks of the always-on tree, raise the always-on tree's
power from 1.17 to 1.61 mW, so every load draws more than release 1.2's.
