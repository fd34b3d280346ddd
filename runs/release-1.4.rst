Run 44: release-1.4
===================

Release 1.4 is commit b27fdf8. Run 44 is ``make signoff`` on a clean clone of
that commit, placed beside the project's folder so that the sign-off finds the
locked limits, with an empty build folder, and ``signoff run --release`` of
``gsp_125`` and ``gsp_125_meco`` on the build that it made. The hand-off views
of all four configurations were written inside the run, since ``make`` builds
them.

Two earlier starts
------------------

Two starts on earlier commits stopped in make before any sign-off. On 1cc87ba,
``make handoff`` reached the ECO's mapping before ``meco-all`` had
synthesized the patched copy, and make found no rule for
``build/gsp_125_meco/synth/gsp.v``. On be448fb, the rule added for that file
also stood inside the ECO's own synthesis sub-make, where it replaced the
flow's synthesis rule and called the sub-make again without end; the start was
stopped at a make depth of 218. b27fdf8 keeps the rule outside that sub-make.

Run 44
------

Run 44 rebuilt every result in 91 minutes 18 seconds: the layout of release
1.1 from synthesis to GDS, the frame status ECO of release 1.2 on it, the speed
grade with its spare pool from its synthesis at 8.0 ns to GDS, the metal-only
ECO on it, and the hand-off views of all four with their checks and LEF
comparisons. It then ran the whole sign-off of the four configurations and the
project's own checks on the four layouts. All four sign-off runs gave SIGNOFF
PASS, with ``lock`` passing against the locked limits and ``record`` against
the figures of run 22 (``gsp``), run 27 (``gsp_eco``), run 42 (``gsp_125``)
and run 43 (``gsp_125_meco``). The own checks passed on all four layouts except
partial-load power on each, the queue checks and three of the 34 seeded runs
of ``gsp_125``, all of which ``signoff/pending`` lists, so ``make signoff``
ended with an error.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1050 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 45.9%, limit 40%
   PASS  frozen       7 of 7 items passed, 141 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp_eco: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 45.9%, limit 40%
   PASS  frozen       4 of 4 items passed, 164 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp_125: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 46.5%, limit 40%
   FAIL queue-checks: 12 runs, 0 violations, 1 bench failures, 0 antecedents that never fired
   FAIL phases: 3 of 34 seeded runs failed
   PASS  frozen       9 of 9 items passed, 154 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp_125_meco: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 46.4%, limit 40%
   QUEUE CHECKS PASS: 12 runs, 0 violations, 0 bench failures, 0 antecedents that never fired
   meco-bench PASS: every run of build/gsp_125_meco/design.json at 8.0 ns
   phases PASS: 34 seeded runs passed
   PASS frame-status proof: gsp_frame_status equals the reference counter register by register
   make: *** [Makefile:100: signoff] Error 1

Every bad input of the run failed its check: the chain trace of release 1.2,
the three RTL checks at 8.0 ns for both grades, the floorplan check's spare
cases (an untied input, a dropped spare), the ECO's cell check (an added delay
cell, a resized mux2), its layer, splice and route checks on the routing trial,
the proof with LAST_FRAME (an early load, a renamed register) and its bench (an
early load, the gate without its reset term).

Every README figure of ``gsp_125`` and ``gsp_125_meco`` was compared with this
run's reports and own checks and is equal: setup +0.269 ns, hold +0.094 and
+0.100 ns, port skew 0.219 and 0.223 ns, clock skew 0.324 ns, clock slew
98.3 ps, sign-off power 78.152 and 78.224 mW, 33,242 cells, static drop 0.044%,
241 rerouted nets and no cell added, and standard-cell power of 30.15, 14.01
and 2.33 mW (``gsp_125``) and 30.21, 14.03 and 2.33 mW (``gsp_125_meco``) at
full, partial and idle load.

A second make
-------------

``make`` again on the finished build of run 44 redid no stage and no check. It
took 10 s and printed only the sub-makes of releases 1.2 to 1.4 entering and
leaving, with make's "up to date" and "Nothing to be done" lines.

Layouts
-------

The final DEFs of run 44 equal, by sha256, those of release 1.3 for ``gsp`` and
``gsp_eco``, and those of runs 42 and 43 for the two configurations of release
1.4:

.. table::

   =======================================  ===================  ==================
   final DEF                                earlier build         run 44
   =======================================  ===================  ==================
   ``build/gsp/final/gsp.def``              baf4723e3884ae4a     baf4723e3884ae4a
                                            (release 1.3)
   ``build/gsp_eco/final/gsp.def``          2cf7657590449b59     2cf7657590449b59
                                            (release 1.3)
   ``build/gsp_125/final/gsp.def``          6fd8efbd0ba5697f     6fd8efbd0ba5697f
                                            (run 42)
   ``build/gsp_125_meco/final/gsp.def``     06e359cb25ec76f5     06e359cb25ec76f5
                                            (run 43)
   =======================================  ===================  ==================

The first 16 hex digits of each sum are shown; the full sums are equal. The
ECO stage of run 44 bound the same 94 spares in one trial, as run 43 did.

Release sign-off
----------------

``signoff run --release`` on the build of run 44 gave SIGNOFF PASS for both
configurations of release 1.4, each in 9 minutes 40 seconds beside run 44::

    PASS  frozen       4 of 4 items passed, 224 s
    PASS  drc          3 of 3 items passed, 569 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gsp_125: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 228 s
    PASS  drc          3 of 3 items passed, 576 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gsp_125_meco: 31 passed; not applicable: rebuilt, levels, faults

CI
--

``.ci/run`` (``make ci``) on a clean clone of ff51391, whose build inputs are
those of b27fdf8, with an empty home folder, passed in 6 minutes 48 seconds
while run 44 ran beside it. Release 1.3's CI took 4 minutes 10 seconds alone.
The bench, proof and bad inputs of ``gsp_125_meco`` were added.
