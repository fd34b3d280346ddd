Run 49: release-1.5
===================

Release 1.5 is commit 8bb2596. Run 49 is ``make signoff`` on a clean clone of
that commit, placed beside the project's folder so that the sign-off finds the
locked limits, with an empty build folder and an empty home folder, and
``signoff run --release`` of ``gsp_compact`` on the build that it made. The
hand-off views of all five configurations were written inside the run, since
``make`` builds them.

An earlier start
----------------

A start on a28f4d4 stopped in make after 13 minutes, before any sign-off. The
top's ``make handoff``, which ``make`` reaches through the flow's targets,
now also asks for the compact's views, and it reached them before
``compact-all`` had laid the compact out::

    make: *** No rule to make target 'build/gsp_compact/final/gsp.gds', needed by 'compact-handoff-views'.  Stop.

By then the layouts of the four earlier configurations were built, and their
final DEFs equalled release 1.4's. 8bb2596 gives the compact's layout files a
rule outside its own sub-make, as release 1.4 did for the ECO's netlist.

Run 49
------

Run 49 rebuilt every result in 139 minutes 42 seconds: the layout of release
1.1 from synthesis to GDS, the frame status ECO of release 1.2 on it, the speed
grade with its spare pool from its synthesis at 8.0 ns to GDS, the metal-only
ECO on it, the compact from its synthesis at 8.695 ns to GDS, and the hand-off
views of all five with their checks, LEF comparisons and the compact's pin
order. It then ran the whole sign-off of the five configurations and the
project's own checks on the five layouts. All five sign-off runs gave SIGNOFF
PASS, with ``lock`` passing against the locked limits and ``record`` against
the figures of runs 22, 27, 42, 43 and 48. The own checks passed on all five
layouts except partial-load power on each, and the queue checks and three of
the 34 seeded runs of ``gsp_125``, all of which ``signoff/pending`` lists, so
``make signoff`` ended with an error.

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
   PASS  frozen       2 of 2 items passed, 169 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp_compact: 31 passed; not applicable: rebuilt, levels, faults
   XCHECK PASS: 7 control outputs known in 710 samples from reset on, 24 beats through, ID 0x47535003, LAST_FRAME reads 0x00000000 and 0x00000000, its 30 flop outputs known in 284 samples
   FAIL power: test=partial / test=workload standard-cell power is 46.4%, limit 40%
   compact-bench PASS: every run of build/gsp_compact/design.json at 8.695 ns
   QUEUE CHECKS PASS: 12 runs, 0 violations, 0 bench failures, 0 antecedents that never fired
   reset: 115 beats in, 95 records and 105 drive words checked, 20 and 10 lost in resets, 148 pixels opened, 0 failures
   PASS frame-status proof: gsp_frame_status equals the reference counter register by register
   make: *** [Makefile:102: signoff] Error 1

Every bad input of the run failed its check, those of release 1.4 as in run 44
and the compact's own: the floorplan check's seven compact cases (a mirrored
macro, two exchanged pins, an untied spare input, a dropped spare, a
floorplan at 56.7% outside the window, a pin in the next slice, exchanged queue
flops) and its five bad copies of the table, the bench's early load and
unreset copies at 8.695 ns, the three RTL checks, the proof's three, and the
four-state run's reset break, LAST_FRAME gate tied shut and renamed nets.

Every README figure of ``gsp_compact`` was compared with this run's reports and
own checks and is equal: setup +0.728 ns, hold +0.097 ns (fast) and +0.327 ns
(slow), scan shift +14.36 ns, port skew 0.215 ns, sign-off clock skew 0.298 ns,
own skew 0.423 ns between flops with insertion 0.792 to 1.823 ns, clock-path
slew 0.191 ns, sign-off power 73.117 mW, static drop 0.070%, 33,217 cells and
583,244 um2, 68.5% of the core, 1,923,191 um2 of die, 5,005 of 5,059 flops
gated, and standard-cell power of 28.90, 13.42 and 2.27 mW at full, partial
and idle load. The figures of the four earlier configurations equal run 44's.

A second make
-------------

``make`` again on the finished build of run 49 redid no stage and no check. It
took 13 s and printed only the sub-makes entering and leaving, with make's
"up to date" and "Nothing to be done" lines and its known warnings about the
ECO's overriding rules.

Layouts
-------

The final DEFs of run 49 equal, by sha256, those of release 1.4 for the four
earlier configurations, and that of run 47 for the compact:

.. table::

   =======================================  ===================  ==================
   final DEF                                earlier build         run 49
   =======================================  ===================  ==================
   ``build/gsp/final/gsp.def``              baf4723e3884ae4a     baf4723e3884ae4a
                                            (release 1.4)
   ``build/gsp_eco/final/gsp.def``          2cf7657590449b59     2cf7657590449b59
                                            (release 1.4)
   ``build/gsp_125/final/gsp.def``          6fd8efbd0ba5697f     6fd8efbd0ba5697f
                                            (release 1.4)
   ``build/gsp_125_meco/final/gsp.def``     06e359cb25ec76f5     06e359cb25ec76f5
                                            (release 1.4)
   ``build/gsp_compact/final/gsp.def``      d5171ec1a13243bb     d5171ec1a13243bb
                                            (run 47)
   =======================================  ===================  ==================

The first 16 hex digits of each sum are shown; the full sums are equal.

Release sign-off
----------------

``signoff run --release`` of ``gsp_compact`` on the build of run 49 gave
SIGNOFF PASS in 9 minutes 16 seconds, beside run 49::

    PASS  frozen       2 of 2 items passed, 205 s
    PASS  drc          3 of 3 items passed, 550 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gsp_compact: 31 passed; not applicable: rebuilt, levels, faults

CI
--

``.ci/run`` (``make ci``) on a clean clone of 8bb2596 with an empty home folder
passed in 15 minutes 20 seconds while run 49 ran beside it, against 6 minutes
48 seconds for release 1.4's. The compact's part moved it: the bench of its
patched copy, its synthesis, floorplan and placement, the floorplan check with
its thirteen bad inputs (about 4 minutes), the equivalence proof of the placed
netlist and the early sign-off.
