Runs 35 and 36: release-1.3
===========================

Release 1.3 is commit 0a7deeb. Run 35 is ``make signoff`` on a clean clone of
that commit, placed beside the project's folder so that the sign-off finds the
locked limits, with an empty build folder. Run 36 is ``signoff run
signoff/gsp_125.toml --release`` on the build that run 35 left. The hand-off
views of all three releases were written inside run 35, since ``make`` builds
them.

Run 35
------

Run 35 rebuilt every result in 59 minutes 22 seconds: the layout of release
1.1 from synthesis to GDS, the frame status ECO of release 1.2 on it, the speed
grade from its synthesis at 8.0 ns to GDS, and the hand-off views of all three
with their checks and LEF comparisons. It then ran the whole sign-off of the
three configurations and the project's own checks on the three layouts. All
three sign-off runs gave SIGNOFF PASS, with ``lock`` passing against the
locked limits and ``record`` against the figures of run 22 (``gsp``), run 27
(``gsp_eco``) and run 34 (``gsp_125``). The own checks passed on all three
layouts except partial-load power, and the speed grade's seeded runs failed
three of 34, both of which ``signoff/pending`` lists, so ``make signoff`` ended
with an error.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 915 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 45.9%, limit 40%
   PASS  frozen       7 of 7 items passed, 138 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp_eco: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 45.9%, limit 40%
   PASS  slack        39 of 39 items passed, 68 s
   PASS  frozen       4 of 4 items passed, 148 s
   PASS  drc          3 of 3 items passed, 940 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp_125: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 46.0%, limit 40%
   FAIL phases: 3 of 34 seeded runs failed
   make: *** [Makefile:97: signoff] Error 1

The three failing seeded runs are those of ``signoff/pending``: ``settings`` at
seed 2, ``backpressure`` at seed 4 (both at the watchdog) and ``backpressure``
at seed 6 (the bench's FRAME_STATUS precondition). ``make eco-test`` printed
the chain trace failing on its bad input, as it must.

Layouts of releases 1.1 and 1.2
-------------------------------

The final DEFs of ``gsp`` and ``gsp_eco`` from run 35 equal, by sha256, those
that ``make final eco-layout`` built in a clean clone of the release 1.2
commit, 69690d8, in the same session:

.. table::

   =================================  ==================  ==================
   final DEF                          release 1.2 build   run 35
   =================================  ==================  ==================
   ``build/gsp/final/gsp.def``        baf4723e3884ae4a    baf4723e3884ae4a
   ``build/gsp_eco/final/gsp.def``    2cf7657590449b59    2cf7657590449b59
   =================================  ==================  ==================

The first 16 hex digits of each sum are shown; the full sums are equal.

The final DEF of ``gsp_125`` from run 35 equals that of runs 33 and 34 (sha256
bd96dc80c39d9c50). The hand-off views of ``gsp`` and ``gsp_eco`` (LEF, the
four Liberty views, the four constraint copies and the netlist) equal byte for
byte those of release 1.2.

A second make
-------------

``make`` again on the finished build of run 35 redid no stage and no check. It
took 7 s, and printed only the sub-makes of releases 1.2 and 1.3 entering and
leaving (make's warnings about the ECO's overridden recipes left out):

.. code-block:: text

   make -o build/gsp_eco/final/gsp.odb ... handoff FINAL_DIR=build/gsp_eco/final HANDOFF_DIR=build/gsp_eco/handoff
   make build/gsp_eco/handoff/lef_compare.txt
   CORE_PERIOD_NS=8.0 FLOW_SETTINGS=flow/gsp_125.tcl ... make BUILD=build/gsp_125 ... handoff HANDOFF_DIR=build/gsp_125/handoff
   make build/gsp_125/handoff/lef_compare.txt
   make[1]: 'build/gsp_125/handoff/lef_compare.txt' is up to date.
   CORE_PERIOD_NS=8.0 FLOW_SETTINGS=flow/gsp_125.tcl ... make BUILD=build/gsp_125 ... synth place picture check-floorplan final equiv
   make[1]: Nothing to be done for 'picture'.
   make[1]: Nothing to be done for 'check-floorplan'.

Before release 1.3 the flow's ECO stage copied its SPEF with the input's date,
and every ``make`` ran the stage again and rewrote the frozen start DEF of
``gsp_eco``. A sign-off can now run beside ``make``.

README figures
--------------

Every figure of the README's tables was compared with run 35's reports of
``gsp_eco`` and ``gsp_125`` and the own check outputs on their layouts, and
each is equal to it. For ``gsp_125``: setup +0.266 ns (slow), hold +0.054 ns
(fast) and +0.219 ns (slow), scan shift +15.83 ns and +0.093 ns, port skew
0.173 ns, 88 crossings, latency 9 cycles, 500.00 Mpix/s, 56.4% utilization, a
die of 2,264,734 um2, worst drop 0.043%, 31,364 placed and 24,799 synthesized
cells, DRC 0, the sign-off's power of 77.653 mW and clock skew of 0.256 ns,
clock skew 0.322 ns between flops and 0.904 ns with the SRAMs, insertion 0.822
to 1.742 ns, the gate enable checks at +0.763 ns and +0.568 ns, clock-path slew
0.165 ns, 98.9% gated flops (4,787 of 4,841) and the three power loads (29.64,
13.63 and 2.02 mW, with 43.01, 11.04 and 0.32 mW in the SRAMs). For
``gsp_eco`` they are those of run 28, release 1.2's release run.

Run 36
------

Run 36 gave SIGNOFF PASS for ``gsp_125`` on that build in 6 minutes 53
seconds. The release bars added the kit's checks for a release, and the DRC
noted that the kit's extra rules are not run for a release of over 10,000 cells
and that density was not checked. The sign-off judges only its own checks, and
the pending rows ``own-power`` and ``own-phases`` have keys of the project's
own, so the release verdict does not show them. The block is therefore not
signed off, because the project's own power check fails.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 84 s
   PASS  frozen       4 of 4 items passed, 133 s
   PASS  drc          3 of 3 items passed, 408 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp_125: 31 passed; not applicable: rebuilt, levels, faults

The release sign-offs of ``gsp`` and ``gsp_eco`` were not run again. Their
layouts equal those of release 1.2's run 29, and run 35 gave both SIGNOFF PASS
with ``record`` passing on the changed constraints and configuration reasons.

Hand-off views
--------------

The hand-off views of release 1.3 from run 35, each checked by ``make
handoff``:

.. table::

   ==================  ============  ==================================================
   view                bytes         check
   ==================  ============  ==================================================
   gsp.gds             43,853,942    the merged GDS that the sign-off's DRC and LVS read
   gsp.lef             291,885       525 signal pins as in the netlist, VDD and VSS on
                                     TopMetal1, nothing on TopMetal2, and equal to the
                                     LEF of release 1.2 but for comments and 4,886
                                     lines of the pins' antenna figures
   gsp.v               4,369,130     the final netlist
   gsp_slow.spef       45,999,675    read by every slow-corner constraint check
   gsp_fast.spef       45,999,675    read by every fast-corner constraint check
   gsp_func_slow.lib   1,766,131     reads, 525 ports, clock-to-output 2.945 ns
   gsp_func_fast.lib   1,767,194     reads, 525 ports, clock-to-output 1.231 ns
   gsp_shift_slow.lib  1,759,717     reads, 525 ports, clock-to-output 2.945 ns
   gsp_shift_fast.lib  1,761,126     reads, 525 ports, clock-to-output 1.231 ns
   gsp_func_slow.sdc   5,522         plain OpenSTA without ``CORE_PERIOD_NS``, no
                                     warning, port slacks within 0.000 ns of sign-off's
   gsp_func_fast.sdc   5,519         the same, within 0.000 ns
   gsp_shift_slow.sdc  4,048         the same, within 0.040 ns
   gsp_shift_fast.sdc  4,045         the same, within 0.028 ns
   ==================  ============  ==================================================

The constraint check failed on each of its four bad inputs, the copy that
takes the core period from the environment among them, and the LEF comparison
on a copy with one pin rectangle shifted. The views of releases 1.1 and 1.2
were written beside them and passed the same checks.

CI
--

``make ci`` on a clean clone of 0a7deeb, with an empty home folder as the
landing check runs it, passed in 4 minutes 13 seconds, while run 35 built its
layouts beside it. Release 1.2's took 3 minutes 41 seconds. What moved it is
the speed grade's part: its bench at 8.0 ns, its synthesis, floorplan and
placement with the floorplan check and the equivalence proof, and the early
sign-off of its placement, which took 1 minute 19 seconds on a built tree
(``make g125-ci``). On a clean clone of the commit that records this release,
which changes only records, and with nothing beside it, ``make ci`` passed in 4
minutes 10 seconds, well inside 20 minutes.
