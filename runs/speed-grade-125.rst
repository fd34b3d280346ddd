Runs 30 to 34: speed-grade-125
==============================

Release 1.3 adds ``gsp_125``, the function of release 1.2 synthesized and laid
out afresh at an 8.0 ns core period in the outline and pins of release 1.2
(specification, 125 MHz speed grade). Every run below was made at commit
b6d0d14 or later on the same inputs, with six threads for every layout stage.

Run 30: release 1.2 at 8.0 ns
-----------------------------

``make timing-classes`` timed the final layout of release 1.2
(``build/gsp_eco/final/gsp.def``) with the parasitics of its own whole sign-off
and the Liberty that the sign-off reads, at an 8.0 ns core period, in both
modes at the slow and fast corners. At 8.695 ns the same session gave the
sign-off's figures exactly (+0.663 ns setup at the slow corner, +0.093 ns hold
at the fast corner), which is the check that it times as the sign-off does.
The functional mode at the slow corner::

    setup worst -0.032 ns failing endpoints 1 total -0.032 ns classes 1
      setup class from port:rec_in_tvalid to port:tgt_tready (output): 1 endpoints, worst -0.032, total -0.032, worst path rec_in_tvalid -> tgt_tready, cells 99% wires 1%
    kind setup register to register: worst 0.144 ns, u_frame_status.handed_active[2]$_DFF_PN0_/Q -> u_frame_status.active_count[13]$_DFF_PN0_/D
    kind setup input to register: worst 0.783 ns, rec_in_tvalid -> g_lane[2].u_lane.g_entry[9].data[41]$_DFF_P_/D
    kind setup register to output: worst 0.445 ns, u_stream_out.output_pointer[10]$_DFFE_PN0P_/Q -> rec_out_tdata[28]
    joined setup rec_in_tvalid -> tgt_tready slack -0.032 ns, data 0.772 ns (cells 0.763, wires 0.009)
    joined setup tgt_tvalid -> rec_in_tready slack 0.036 ns, data 0.704 ns (cells 0.697, wires 0.007)

One endpoint fails, the joined ready path. Its 0.772 ns are the input buffer
(0.095 ns), the and2 gate (0.138 ns), a repair buffer (0.107 ns), the output
buffer (0.095 ns) and three hold buffers (0.330 ns). Hold is +0.093 ns at the
fast corner and +0.328 ns at the slow one, and the shift mode keeps +15.05 ns
of setup, none of which depends on the core period. The four reports are kept
under ``build/gsp_125/classes/release-1.2/``. The closure plan in the
specification takes its classes from this run.

Run 31: first layout, stopped at global route
---------------------------------------------

Synthesis at 8.0 ns gave 24,807 cells, 49 more than at 8.695 ns, and met its
own layout estimate with 0.10 ns to spare. The flow's own timing (the kit's
Liberty, which is 3 to 5% slower than the sign-off's) gave +0.212 ns after
placement and +0.006 ns after the clock tree. Global routing then left one
gcell edge a track over its adjusted capacity, and the route stage stopped, as
it must before detailed routing::

    violation type: Vertical congestion
        srcs: net:_07235_ net:clknet_leaf_0__00451_ net:clknet_leaf_0__00453_ net:g_lane\[3\].u_lane.g_entry\[10\].data\[4\] ...
        comment: capacity:9 usage:10 congestion:1
        bbox = (1454.4000, 129.6000) - (1461.6000, 136.8000) on Layer -

The edge lies in the top row of lane 3's first record queue region, which ends
at y = 136.08 um, where the entries' nets turn upwards to the read
multiplexers. The same rows were the tightest place of ``gsp`` too (96% at the
top of lane 2's regions). The fix gives the regions more room for pin access:
the speed grade fills them to 75% in place of 80%, so each is two rows taller
(to y = 143.64 um, 151.20 um for byte 3).

Run 32: routed at 8.0 ns
------------------------

With the regions at 75%, global routing left no edge over capacity and the
flow ran to GDS in 72 s. The chains were stitched with the 36 frame status
flops in them from the start: seven core chains of 678 and 679 flops and the
register chain of 89.

.. table::

   =========================  ============  ============  =========
   stage (flow's timing)      setup (ns)    hold (ns)     overflow
   =========================  ============  ============  =========
   placement                  +0.184        \-            \-
   clock tree, repaired       +0.037        +0.030        \-
   global route               +0.048        +0.030        0
   global route, repaired     +0.063        +0.023        0
   routed, extracted          +0.069        +0.026        \-
   =========================  ============  ============  =========

The ECO stage had nothing to repair. Timed as the sign-off times, on the flow's
own extraction, the layout gave +0.267 ns of setup and +0.074 ns of hold, so
the whole sign-off was started on it.

Runs 33 and 34: whole sign-off
------------------------------

Run 33, the first whole sign-off of ``gsp_125``, passed every check but
``record``, since ``runs/signoff.csv`` had no row for the configuration yet.
Run 34 repeated it with ``--record`` on the same layout::

    PASS  frozen       4 of 4 items passed, 153 s
    PASS  slack        39 of 39 items passed, 98 s
    PASS  clocks       16 of 16 items passed, 174 s
    PASS  power        4 of 4 items passed, 266 s
    PASS  drc          3 of 3 items passed, 958 s
    PASS  goals        3 of 3 items passed, 0 s
            note: the design's goal.claimed (500.0) is not judged; this run gives 500
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... bench_mpix_per_s=500 bench_latency_cycles=9 synth_cells=24799 ... cell_area_um2=5.4754e+05 ... power_mw=77.653 period_ns=8 setup_slack_ns=0.26554 hold_slack_ns=0.054327 ...
    SIGNOFF PASS gsp_125: 30 passed; not applicable: rebuilt, levels, faults, record

Its other figures: clock skew 0.256 ns, port skew 0.173 ns, clock slew 101.4
ps at the typical corner, static drop 0.043%. The frozen check holds the
ports, pins, pin order and outline to release 1.2's final DEF.

The worst setup path is still the joined ready path from ``rec_in_tvalid`` to
``tgt_tready``. Its 0.474 ns (sign-off
extraction, ``make timing-classes`` on this layout) are an sg13g2_buf_8 at the
input (0.106 ns), one hold buffer (0.090 ns), the and2 gate (0.131 ns) and an
sg13g2_buf_2 at the output (0.132 ns), against 0.772 ns on release 1.2. The
other joined path has +0.282 ns. Register to register has +0.455 ns (an SRAM
read into the host read register), input to register +0.773 ns and register
to output +0.760 ns. The worst hold, +0.054 ns at the fast corner, is a write
data register into a waveform SRAM's data pin, the kind of path for which the
flow repairs hold to 0.1 ns.

Before and after
----------------

.. table::

   ==============================  ============================  ============================
   figure at 8.0 ns                release 1.2 (run 30)          ``gsp_125`` (run 34)
   ==============================  ============================  ============================
   setup WNS, slow                 -0.032 ns                     +0.266 ns
   setup TNS, slow                 -0.032 ns                     0
   failing setup endpoints         1                             0
   hold WNS, fast                  +0.093 ns                     +0.054 ns
   global route overflow           0                             0
   cells (synthesized / placed)    24,750 / 31,251               24,799 / 31,364
   cell area (um2)                 547,167                       547,541
   utilization                     56.4%                         56.4%
   power, whole run (mW)           not timed at 8.0 ns           77.653
   ==============================  ============================  ============================

Release 1.2's power of 71.231 mW is its sign-off figure at 8.695 ns. The
cell counts are the sign-off's, which leave out filler.

The project's own checks on the layout (``make g125-own``) pass but for
partial-load power: every chain flushes, the four-state run knows its seven
control outputs from reset on, 4,787 of 4,841 flops (98.9%) are gated,
utilization is 56.4%, every clock gate enable meets its setup (+0.763 ns) and
hold (+0.568 ns) check, clock-path slew is at most 0.165 ns at every corner and
mode against 0.38 ns, and nothing lies on TopMetal2. With every bench run at
8.0 ns, the standard cells draw 29.64 mW at full load, 13.63 mW at partial load
(46.0%, against the limit of 40%) and 2.02 mW idle (6.8%). The partial-load
miss is that of release 1.2, and stays in ``signoff/pending``.

Seeded runs
-----------

``make g125-phases`` runs the 34 seeded runs of ``tests/speed_grade_runs.txt``
on the patched RTL at 8.0 ns. 31 pass. The three that fail stay in the list
and in ``signoff/pending``::

    FAIL +test=settings +seed=2         phase  0.5 ns  BENCH MISMATCH at 3000000.000 ns, core cycle 375000: watchdog: run did not finish
    FAIL +test=backpressure +seed=4     phase  7.9 ns  BENCH MISMATCH at 3000000.000 ns, core cycle 375000: watchdog: run did not finish
    FAIL +test=backpressure +seed=6     phase  7.3 ns  BENCH MISMATCH at 474227.300 ns, core cycle 59278: bench: FRAME_STATUS has a field at 0 before its write and its neighbours

The first two wait for a register edge more than 0.5 ns from every core edge
before they place an access at a chosen core edge, which never comes at these
phases. The third stops on the bench's own precondition for its write check.
The same two runs first failed in a bench-only sign-off of a list that put the
seeded runs into the design file, which the sign-off refused besides (34 runs,
at most 12), so the seeded runs became the project's own check.

Hand-off views
--------------

``make handoff`` writes the speed grade's views under
``build/gsp_125/handoff/`` and passes every view check; the LEF comparison
with release 1.2's gives::

    lef_compare PASS: build/gsp_125/handoff/gsp.lef equals build/gsp_eco/handoff/gsp.lef apart from comment lines and antenna figures
    lef_compare: 4886 antenna lines differ, the pins' own figures of each layout
    lef_compare fails on the bad input build/gsp_125/handoff/bad/shifted.lef

The first hand-off constraints of the speed grade copied the switch that takes
the core period from the environment, so they read 8.695 ns in a chip's
session (review case T1). The copies now carry ``set core_period 8.0``, and a
copy with the switch put back fails the constraint check. The views of ``gsp``
and ``gsp_eco`` that the same run rewrote equal those of release 1.2 byte for
byte.

Not checked
-----------

The project's reset, collision and queue checks run on the RTL at 8.695 ns
alone. Both SPEF corners come from one extraction model, and DRC ran without
density rules, as for ``gsp``.

.. image:: speed-grade-125.png
   :width: 100%

The picture shows the final layout of run 32, on which runs 33 and 34 ran, drawn
by ``flow/picture.tcl`` and scaled to 1000 pixels wide with 64 colours.
