Run 51: release-1.6
===================

Release 1.6 is commit abd2dfb. Run 51 is ``make signoff`` on a clean clone of
that commit, placed beside the project's folder so that the sign-off finds the
locked limits, with an empty build folder and an empty home folder. Release 1.6
changes no RTL, patch, constraint, layout script or setting. It adds the memory
test, the host's branch on the ID, the generated slot figures, the own checks'
bad inputs on the layout of ``gsp`` in ``make signoff``, and documents.

An earlier start on 7f56a1f was stopped after 13 minutes, while it built the
layouts, to add the memory test's bad input on the top address bit
(abd2dfb). Nothing of it was kept.

Run 51
------

Run 51 rebuilt every result in 2 hours 22 minutes: the five layouts, every
hand-off view with its checks, and the slot figures of the integration notes,
which ``make handoff`` compared with the five final DEFs and on its bad input.
It then ran the whole sign-off of the five configurations, the project's own
checks on the five layouts with the bad inputs of those on ``gsp`` (``make
own-test``, new in the release run), the memory test on the RTL of the three
functions and on the compact's final netlist, and the host's branch. All five
sign-off runs gave SIGNOFF PASS, with ``lock`` passing against the locked
limits and ``record`` against the figures of runs 22, 27, 42, 43 and 48. The
own checks passed on all five layouts except partial-load power on each, and
the queue checks and three of the 34 seeded runs of ``gsp_125``, all of which
``signoff/pending`` lists, so ``make signoff`` ended with an error.

.. code-block:: text

   SIGNOFF PASS gsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 45.9%, limit 40%
   SIGNOFF PASS gsp_eco: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 45.9%, limit 40%
   SIGNOFF PASS gsp_125: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 46.5%, limit 40%
   FAIL queue-checks: 12 runs, 0 violations, 1 bench failures, 0 antecedents that never fired
   FAIL phases: 3 of 34 seeded runs failed
   SIGNOFF PASS gsp_125_meco: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 46.4%, limit 40%
   SIGNOFF PASS gsp_compact: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 46.4%, limit 40%
   PASS memory-test: 9 runs, 0 failed, 33 s wall
   PASS memory-test-netlist: 6 runs, 0 failed, 36 s wall
   PASS host-branch last_frame +id=47535003 +branch=last_frame
   make: *** [Makefile:108: signoff] Error 1

Every bad input of the run failed its check, those of release 1.5 as in run 49,
the fourteen of ``make own-test`` on the layout of ``gsp`` (a stuck scan input,
a reset tied off, bypassed clock gates, removed rows, weakened tree buffers, a
feed point off its strap, nets left out of the activity and the others), and
the new ones: the five faults of the memory test on the RTL and on the
netlist, the checker's case with the wrong lane, the stall released early, the
host's branch under the wrong ID, and the slot figures on a DEF with one pin
moved.

Memory test
-----------

The whole march took 18.432 ms of simulated time, 460,799 ``reg_clk`` cycles,
on the RTL of each function and on the compact's final netlist, and every
access took 9 cycles back to back with the acknowledge after 7, as in run 50::

    PASS memory-test rtl/last_frame: 51200 accesses in 460799 reg_clk cycles, 18.432 ms at 25 MHz (derived 18.432 ms), period wave 9 ack 7, model 9 ack 7, 12 s
    PASS memory-test netlist/march: 51200 accesses in 460799 reg_clk cycles, 18.432 ms at 25 MHz (derived 18.432 ms), period wave 9 ack 7, model 9 ack 7, 35 s
    PASS memory-test rtl/addr1_wave_top: addr1 fails first at lane 0 wave word 256 bits 0-31 in up(r0,w1), solid, 2048 mismatches as modelled, 18 s
    PASS memory-test netlist/addr1_wave_top: addr1 fails first at lane 0 wave word 256 bits 0-31 in up(r0,w1), solid, 2048 mismatches as modelled, 30 s

The four faults of run 50 named the same lanes, tables, words and bits, and the
fault on the top address bit, new in abd2dfb, failed first at word 256 of lane
0's waveform table on all 32 bits on the RTL and on the netlist alike. The stall
case held its first access for the 200 cycles of the stall and completed it 6
cycles later.

Figures
-------

Every figure of the README's targets and power tables was compared with this
run's sign-off reports and own checks and is equal, for all five
configurations, ``gsp``'s column included, whose figures beside
``runs/signoff.csv`` the README had taken from run 23:

.. table::

   ===========================  ======  =======  =======  ============  ===========
   figure                       gsp     gsp_eco  gsp_125  gsp_125_meco  gsp_compact
   ===========================  ======  =======  =======  ============  ===========
   setup slack (ns)             +0.663  +0.663   +0.269   +0.269        +0.728
   hold slack, fast (ns)        +0.093  +0.093   +0.094   +0.100        +0.097
   hold slack, slow (ns)        +0.330  +0.328   +0.339   +0.331        +0.327
   scan shift setup (ns)        +15.28  +15.05   +15.56   +15.56        +14.36
   port skew (ns)               0.190   0.309    0.219    0.223         0.215
   static drop (%)              0.036   0.037    0.044    0.044         0.070
   sign-off power (mW)          70.917  71.231   78.152   78.224        73.117
   placed cells                 31,020  31,251   33,242   33,242        33,217
   synthesized cells            24,498  24,750   24,799   24,850        24,888
   routed utilization (%)       56.2    56.4     57.8     57.8          68.5
   own skew between flops (ns)  0.399   0.393    0.357    0.357         0.423
   clock-path slew (ns)         0.177   0.177    0.157    0.157         0.191
   gated flops                  4,751   4,787    4,975    4,975         5,005
   flops                        4,805   4,841    5,029    5,029         5,059
   full load (mW)               26.82   27.04    30.15    30.21         28.90
   partial load (mW)            12.32   12.42    14.01    14.03         13.42
   idle (mW)                    1.72    1.74     2.33     2.33          2.27
   ===========================  ======  =======  =======  ============  ===========

A second make
-------------

``make`` again on the finished build of run 51 took 26 s and redid no stage.
The slot-figure comparison and its bad input, which are checks without a file
of their own, ran again, and the speed grade's sub-make was entered for its
final layout, whose top rule reads the design file's date, and found every
stage up to date.

Layouts
-------

The final DEFs of run 51 equal those of release 1.5 by sha256:

.. table::

   =======================================  ==================  ==================
   final DEF                                release 1.5         run 51
   =======================================  ==================  ==================
   ``build/gsp/final/gsp.def``              baf4723e3884ae4a    baf4723e3884ae4a
   ``build/gsp_eco/final/gsp.def``          2cf7657590449b59    2cf7657590449b59
   ``build/gsp_125/final/gsp.def``          6fd8efbd0ba5697f    6fd8efbd0ba5697f
   ``build/gsp_125_meco/final/gsp.def``     06e359cb25ec76f5    06e359cb25ec76f5
   ``build/gsp_compact/final/gsp.def``      d5171ec1a13243bb    d5171ec1a13243bb
   =======================================  ==================  ==================

The first 16 hex digits of each sum are shown; the full sums are equal. The
layout is therefore that of ``runs/compact-outline.png`` and the earlier
pictures.

Release sign-off
----------------

``signoff run --release`` of ``gsp_compact`` on the build of run 51 gave
SIGNOFF PASS in 8 minutes 30 seconds::

    PASS  frozen       2 of 2 items passed, 167 s
    PASS  drc          3 of 3 items passed, 503 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gsp_compact: 31 passed; not applicable: rebuilt, levels, faults

CI
--

``.ci/run`` (``make ci``) on a clean clone of abd2dfb with an empty home
folder passed in 15 minutes 58 seconds while run 51 ran beside it, against
15 minutes 20 seconds for release 1.5's. The short memory test, with its five
bad inputs and the checker's own, and the host's branch add about 20 seconds.
