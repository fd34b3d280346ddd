Runs 19 and 20: release-1.0
===========================

Release 1.0 is commit 365a9de. Run 19 is ``make signoff`` on a clean clone of
that commit, with an empty build folder, and run 20 is ``signoff run
signoff/gsp.toml --release`` on the build that run 19 left. ``make handoff``
ran inside run 19, since ``make all`` builds the hand-off views.

Run 19 rebuilt every result from synthesis to GDS and the hand-off views in
19 minutes 26 seconds, then ran the whole sign-off and the project's own
checks. The sign-off gave SIGNOFF PASS, with ``record`` passing against the
figures of run 18, and the own checks passed except the partial-load power
limit, so ``make signoff`` ended with an error.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   XCHECK PASS: 7 control outputs known in 382 samples from reset on, 24 beats through
   PASS gating: 4748 of 4802 flops behind a clock gate, 98.9% (limit 85%), in build/gsp/final/gsp.v
   PASS tm2: no TopMetal2 lines closer than 5 um along a run over 50 um
   PASS power: test=idle / test=workload standard-cell power is 7.0%, limit 15%
   FAIL power: test=partial / test=workload standard-cell power is 46.2%, limit 40%
   make: *** [Makefile:87: signoff] Error 1

Every figure of the README's tables was compared with run 19's report and own
check outputs, and each is equal to it: setup +0.528 ns (slow), hold +0.098 ns
(fast) and +0.296 ns (slow), scan shift +15.31 ns and +0.098 ns, port skew
0.173 ns, 88 crossings, latency 9 cycles, 460.03 Mpix/s, 56.4% routed
utilization, a die of 2,264,734 um2, worst drop 0.037%, 31,289 placed and
24,174 synthesized cells, DRC 0, clock skew 0.270 ns and insertion 1.80 ns,
the clock-path slew of 0.158 ns, 98.9% gated flops and the three power loads.
The GDS differs from run 18's in its bytes, but the sign-off's figures agree
to the last digit.

Run 20 took 6 minutes 29 seconds and gave SIGNOFF PASS. The release bars
added the kit's checks for a release, and the DRC noted that the kit's extra
rules are not run for a release of over 10,000 cells and that density was not
checked. The sign-off judges only its own checks, and the pending row
``own-power`` has a key of the project's own, so the release verdict does not
show it. The block is therefore not signed off, because the project's own
power check fails.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 386 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS gsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views of run 19, each checked by ``make handoff``:

.. table::

   ==================  ============  ==================================================
   view                bytes         check
   ==================  ============  ==================================================
   gsp.gds             43,162,228    the merged GDS that the sign-off's DRC and LVS read
   gsp.lef             285,416       525 signal pins as in the netlist, VDD and VSS on
                                     TopMetal1, nothing on TopMetal2
   gsp.v               4,270,279     the final netlist
   gsp_slow.spef       44,831,251    read by every slow-corner constraint check
   gsp_fast.spef       44,831,251    read by every fast-corner constraint check
   gsp_func_slow.lib   1,772,844     reads, 525 ports, clock-to-output 2.907 ns
   gsp_func_fast.lib   1,760,297     reads, 525 ports, clock-to-output 1.223 ns
   gsp_shift_slow.lib  1,769,751     reads, 525 ports, clock-to-output 2.907 ns
   gsp_shift_fast.lib  1,757,122     reads, 525 ports, clock-to-output 1.223 ns
   gsp_func_slow.sdc   5,517         plain OpenSTA, no warning, port slacks within
                                     0.007 ns of sign-off's and none above
   gsp_func_fast.sdc   5,519         as above, within 0.013 ns
   gsp_shift_slow.sdc  4,041         as above, within 0.059 ns
   gsp_shift_fast.sdc  4,043         as above, within 0.025 ns
   ==================  ============  ==================================================

The constraint check also failed, as it must, on its three bad inputs: an
unmatched port, the flow's own constraints that reach outside the hand-off
views, and a stream input budget cut to 3.0 ns.

Not checked here: ``make own-test`` ran on the layout of run 17 and not in
this clone.
