Runs 28 and 29: release-1.2
===========================

Release 1.2 is commit 69690d8. Run 28 is ``make signoff`` on a clean clone of
that commit, placed beside the project's folder so that the sign-off finds the
locked limits, with an empty build folder. Run 29 is ``signoff run
signoff/gsp_eco.toml --release`` and ``signoff run signoff/gsp.toml
--release`` on the build that run 28 left. The hand-off views of both releases
were written inside run 28, since ``make all`` builds them.

Run 28 rebuilt every result in 49 minutes 57 seconds: the release 1.1 layout
from synthesis to GDS and its hand-off views, the patched copy and its
synthesis, the ECO stage, its finishing, the frozen table and the ECO's
hand-off views with the LEF comparison. It then ran the whole sign-off of both
configurations and the project's own checks on both layouts. Both sign-off
runs gave SIGNOFF PASS, with ``lock`` passing against the locked limits and
``record`` against the figures of run 22 (``gsp``) and run 27 (``gsp_eco``).
The own checks passed on both layouts except the partial-load power limit,
which ``signoff/pending`` lists, so ``make signoff`` ended with an error.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 106 s
   PASS  drc          3 of 3 items passed, 1186 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        39 of 39 items passed, 111 s
   PASS  frozen       7 of 7 items passed, 175 s
   PASS  drc          3 of 3 items passed, 1158 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp_eco: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 45.9%, limit 40%
   make: *** [Makefile:89: signoff] Error 1

The power line stands twice, once for each layout. ``make eco-test`` also
printed the chain trace failing on its bad input, as it must.

Every figure of the README's tables was compared with run 28's report of
``gsp_eco`` and the own check outputs on the ECO's layout, and each is equal
to it: setup +0.663 ns (slow), hold +0.093 ns (fast) and +0.328 ns (slow), scan
shift +15.05 ns and +0.093 ns, port skew 0.309 ns, 88 crossings, latency 9
cycles, 460.03 Mpix/s, 56.4% routed utilization, a die of 2,264,734 um2, worst
drop 0.037%, 31,251 placed and 24,750 synthesized cells, DRC 0, 0 cells moved,
467 added, 1,135 nets rerouted, the sign-off's clock skew of 0.501 ns, clock
skew 0.393 ns between flops and 1.251 ns with the SRAMs, insertion 0.679 to
2.175 ns, the gate enable checks at +1.374 ns and +0.429 ns, the clock-path
slew of 0.177 ns, 98.9% gated flops (4,787 of 4,841) and the three power loads
(27.04, 12.42 and 1.74 mW).

Run 29 gave SIGNOFF PASS for both configurations on that build. The release
bars added the kit's checks for a release, and the DRC noted that the kit's
extra rules are not run for a release of over 10,000 cells and that density
was not checked. The sign-off judges only its own checks, and the pending row
``own-power`` has a key of the project's own, so the release verdicts do not
show it. The block is therefore not signed off, because the project's own
power check fails.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 223 s
   PASS  drc          3 of 3 items passed, 559 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 509 s
   SIGNOFF PASS gsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views of release 1.2 from run 28, each checked by ``make
eco-handoff``:

.. table::

   ==================  ============  ==================================================
   view                bytes         check
   ==================  ============  ==================================================
   gsp.gds             43,541,224    the merged GDS that the sign-off's DRC and LVS read
   gsp.lef             279,618       525 signal pins as in the netlist, VDD and VSS on
                                     TopMetal1, nothing on TopMetal2, and equal to the
                                     LEF of release 1.1 apart from its comment line
   gsp.v               4,370,805     the final netlist
   gsp_slow.spef       45,903,671    read by every slow-corner constraint check
   gsp_fast.spef       45,903,669    read by every fast-corner constraint check
   gsp_func_slow.lib   1,768,556     reads, 525 ports, clock-to-output 2.755 ns
   gsp_func_fast.lib   1,744,797     reads, 525 ports, clock-to-output 1.150 ns
   gsp_shift_slow.lib  1,762,342     reads, 525 ports, clock-to-output 2.755 ns
   gsp_shift_fast.lib  1,738,398     reads, 525 ports, clock-to-output 1.150 ns
   gsp_func_slow.sdc   5,514         plain OpenSTA, no warning, port slacks within
                                     0.000 ns of sign-off's
   gsp_func_fast.sdc   5,519         the same, within 0.000 ns
   gsp_shift_slow.sdc  4,038         the same, within 0.041 ns
   gsp_shift_fast.sdc  4,043         the same, within 0.018 ns
   ==================  ============  ==================================================

The constraint check failed on each of its three bad inputs, and the LEF
comparison on a copy with one pin rectangle shifted. The views of release 1.1
were written beside them in ``build/gsp/handoff`` and passed the same checks.
