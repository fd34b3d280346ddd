Layout runs
===========

Each run that decided something has a record of its own. Slacks are in ns,
with setup at the slow corner and hold at the fast corner. Cell area counts the
standard cells without filler, in um2.

.. table::

   ===  ================  ==========================  =======  =====  =======  ========  =====  =======
   run  name              stage reached               WNS      TNS    hold     overflow  DRC    cell
                                                                      WNS                count  area
   ===  ================  ==========================  =======  =====  =======  ========  =====  =======
   1    tree-clusters     clock tree, before repair   +0.024   0      -0.029   \-        \-     549,494
   2    sram-clock-lift   clock tree, repaired        +0.505   0      +0.100   \-        \-     549,992
   3    first-route       routed, extracted, GDS      +0.530   0      +0.052   0         0      551,929
   4    eco-hold-margin   ECO trial, routed           +0.530   0      +0.116   0         0      559,835
   5    netlist-names     whole sign-off, stopped     +0.530   0      +0.052   0         0      551,929
   6    first-signoff     whole sign-off              +0.729   0      +0.068   0         0      551,930
   7    second-signoff    whole sign-off              +0.745   0      +0.071   3         0      552,644
   8    route-congestion  routed, extracted, GDS      +0.442   0      +0.078   0         0      533,813
   9    third-signoff     whole sign-off, PASS        +0.647   0      +0.090   0         0      533,813
   10   power-partial     placed, power runs          +0.976   0      \-       \-        \-     \-
   11   rtl-freeze        routed, extracted, GDS      +0.442   0      +0.078   0         0      533,813
   12   clean-signoff     make signoff, clean clone   +0.647   0      +0.090   0         0      533,813
   13   recorded-signoff  whole sign-off, PASS        +0.647   0      +0.090   0         0      533,813
   14   chip-grid-drop    drop check alone, PASS      \-       \-     \-       \-        \-     533,813
   15   clock-power       routed, timing sign-off     +0.631   0      +0.102   0         0      523,626
   16   record-queue      whole sign-off, FAIL        +0.671   0      +0.088   0         0      556,590
   17   queue-placement   routed, extracted, GDS      +0.468   0      +0.084   0         0      549,193
   18   recorded-queue    whole sign-off, PASS        +0.528   0      +0.098   0         0      549,193
   19   release-1.0       make signoff, clean clone   +0.528   0      +0.098   0         0      549,193
   20   release-1.0       release sign-off, PASS      +0.528   0      +0.098   0         0      549,193
   21   queue-isolation   whole sign-off, FAIL        +0.663   0      +0.093   0         0      543,021
   22   queue-isolation   whole sign-off, PASS        +0.663   0      +0.093   0         0      543,021
   23   release-1.1       make signoff, clean clone   +0.663   0      +0.093   0         0      543,021
   24   release-1.1       release sign-off, PASS      +0.663   0      +0.093   0         0      543,021
   25   frame-status-eco  ECO, whole sign-off, FAIL   +0.663   0      +0.093   0         0      547,134
   26   frame-status-eco  ECO, whole sign-off, PASS   +0.663   0      +0.093   0         0      547,134
   27   frame-status-eco  ECO, whole sign-off, PASS   +0.663   0      +0.093   0         0      547,167
   28   release-1.2       make signoff, clean clone   +0.663   0      +0.093   0         0      547,167
   29   release-1.2       release sign-off, PASS      +0.663   0      +0.093   0         0      547,167
   30   speed-grade-125   release 1.2 timed at 8.0    -0.032   -0.03  +0.093   0         0      547,167
   31   speed-grade-125   global route, stopped       +0.006   0      +0.034   1         \-     \-
   32   speed-grade-125   routed, extracted, GDS      +0.069   0      +0.026   0         0      \-
   33   speed-grade-125   whole sign-off, FAIL        +0.266   0      +0.054   0         0      547,541
   34   speed-grade-125   whole sign-off, PASS        +0.266   0      +0.054   0         0      547,541
   35   release-1.3       make signoff, clean clone   +0.266   0      +0.054   0         0      547,541
   36   release-1.3       release sign-off, PASS      +0.266   0      +0.054   0         0      547,541
   37   spare-pool        routed, extracted, GDS      +0.059   0      +0.016   0         0      \-
   38   spare-pool        whole sign-off, stopped     +0.069   0      +0.029   0         \-     \-
   39   spare-pool        ECO trials, routed          +0.069   0      +0.028   0         0      \-
   40   spare-pool        timing and power, rejected  +0.265   0      +0.099   0         \-     \-
   41   spare-pool        ECO stopped, TopMetal1      +0.072   0      +0.029   0         0      \-
   42   spare-pool        whole sign-off, PASS        +0.269   0      +0.094   0         0      578,284
   43   spare-pool        ECO whole sign-off, PASS    +0.269   0      +0.100   0         0      578,284
   44   release-1.4       make signoff, clean clone   +0.269   0      +0.094   0         0      578,284
   45   compact-outline   global route, 1 edge over   +0.331   0      \-       1         \-     \-
   46   compact-outline   routed, floorplan check     +0.429   0      +0.078   0         0      \-
   47   compact-outline   routed, extracted, GDS      +0.518   0      +0.085   0         0      583,244
   48   compact-outline   whole sign-off, PASS        +0.728   0      +0.097   0         0      583,244
   49   release-1.5       make signoff, clean clone   +0.728   0      +0.097   0         0      583,244
   50   memory-test       memory test, RTL, netlist   \-       \-     \-       \-        \-     \-
   51   release-1.6       make signoff, clean clone   +0.728   0      +0.097   0         0      583,244
   52   register-reset    g125 global route, 2 over   \-       \-     \-       2         \-     \-
   52   register-reset    g125 whole sign-off, PASS   +0.242   0      +0.103   0         0      578,971
   53   release-1.7       make signoff, clean clone   +0.242   0      +0.103   0         0      578,971
   ===  ================  ==========================  =======  =====  =======  ========  =====  =======

Runs 1 to 5, 8, 10, 11 and 17 give the flow's own timing, on placement estimates before
routing and on its own extraction after it. Runs 6, 7, 9, 12, 13, 15, 16 and 18 to 24 give the
sign-off's timing, run 15 from its slack, electrical, clocks and sdc checks alone. Run 21
failed only the comparison with the record of run 18, and run 22 recorded its figures. Runs 23
and 24 are the release runs of release 1.1. Runs 25 to 27 are whole sign-off runs of ``gsp_eco``,
the frame status ECO of release 1.2 on the layout of runs 21 to 24. Run 25 failed on the names of
the added cells, run 26 passed with a clock slew 0.2 ps inside its limit, and run 27, after a
buffer under the sample gate, passed and recorded its figures. Runs 28 and 29 are the release
runs of release 1.2, with the figures of ``gsp_eco``; their ``gsp`` runs gave those of run 22.
Runs 30 to 34 are those of ``gsp_125``, the 125 MHz speed grade of release 1.3, all at an 8.0
ns core period. Run 30 times the layout of release 1.2 with its sign-off's parasitics, runs 31
and 32 give the flow's own timing (run 31 after the clock tree, where it stopped at global
route), and runs 33 and 34 are whole sign-off runs, of which run 33 failed only for want of a
recorded row and run 34 recorded its figures. Runs 35 and 36 are the release runs of release 1.3,
with the figures of ``gsp_125``; their ``gsp`` and ``gsp_eco`` runs gave those of runs 22 and 27.
Run 14 checks the static drop alone on the layout of runs 11 to 13, fed at the
crossings of the chip grid given in the integration notes.
The overflow of run 7 counts the gcell edges that its global route left
over their adjusted capacity. The RTL changed while these runs were made, so
runs 1 to 6 are built from a synthesized netlist of 20,454 cells, run 7 from
one of 20,399 cells, runs 8 to 15 from one of 21,890 cells and run 16 from one
of 24,182 cells, with the record queue, and runs 17 to 20 from the same netlist.
Runs 21 to 24 are built from one of 24,498 cells, with the queue's write
groups, and runs 25 to 27 from that layout and the patched copy's netlist of 24,750 cells.
Runs 31 to 34 are built from the patched copy synthesized at 8.0 ns, 24,799 cells.
Runs 37 to 42 are built from the same netlist with the spare pool, and run 43 binds the
LAST_FRAME change, the patched copy of release 1.4 synthesized at 8.0 ns in 24,850 cells, to
the spares of run 42.
Runs 45 to 48 are those of ``gsp_compact``, the compact outline of release 1.5, built from the
patched copy of release 1.4 synthesized at 8.695 ns in 24,888 cells. Runs 45 to 47 give the
flow's own timing (run 45 at placement, where its global route stopped) and run 48 the
sign-off's. Run 49 is the release run of release 1.5, with the figures of ``gsp_compact``; its
runs of the four earlier configurations gave those of runs 22, 27, 42 and 43. Run 50 simulates the
memory test of release 1.6 on the RTL and on the compact's final netlist of run 49, and
changes no layout. Run 51 is the release run of release 1.6, whose five final DEFs equal
release 1.5's, with the figures of ``gsp_compact``. Run 52 lays out the five configurations again
with the register port's reset mend, from the mended copies synthesized in 24,513 cells for ``gsp``,
24,697 for ``gsp_eco``, 25,038 for ``gsp_125`` at 8.0 ns, 24,857 for ``gsp_125_meco`` and 24,758
for ``gsp_compact``. Its rows give ``gsp_125``'s figures, at its first global route and after its
whole sign-off, and run 53, the release run of release 1.7, gave the figures of run 52 again. ``signoff.csv`` holds the main figures of run 52 for all five
configurations, written by the sign-off command's ``--record``. ``spare-pool.png`` and ``metal-only-eco.png`` show the layouts of runs 42 and 43 with
the spares, and the bound spares and rerouted nets, highlighted by ``flow/highlight_picture.tcl``,
``compact-outline.png`` the layout of run 47 with its spares highlighted, and
``speed-grade-mend.png`` the final layout of ``gsp_125`` in run 52.

The pictures ``sram-clock-lift.png``, ``first-route.png``,
``eco-hold-margin.png``, ``route-congestion.png``, ``rtl-freeze.png``,
``queue-placement.png``, ``queue-groups.png``, ``frame-status-eco-layout.png`` and
``speed-grade-125.png`` show the layouts of runs 2, 3, 4, 8, 11, 17 (the layout of run 18),
21 (the layout of run 22), 27 and 32 (the layout of runs 33 and 34). They are drawn from each run's DEF by ``flow/picture.tcl``, and
``frame-status-eco.png``, the part of the layout of run 27 with the added cells
highlighted, by ``flow/eco_picture.tcl``. Each is scaled to 1000 pixels wide with
64 colours by ImageMagick (``convert -resize 1000x -colors 64``).
