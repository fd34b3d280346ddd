Runs 23 and 24: release-1.1
===========================

Release 1.1 is commit f9b7049, the commit marked as the release (388f5ae)
with two lines of the specification's power split corrected. Run 23 is ``make
signoff`` on a clean clone of that commit, placed beside the project's folder
so that the sign-off finds the locked limits, with an empty build folder. Run
24 is ``signoff run signoff/gsp.toml --release`` on the build that run 23 left.
``make handoff`` ran inside run 23, since ``make all`` builds the hand-off
views. A first clean clone of 388f5ae ran in a folder where the sign-off finds
no lock to compare (lock not applicable) and gave the same figures. It is not
counted.

Run 23 rebuilt every result from synthesis to GDS and the hand-off views and
ran the whole sign-off and the project's own checks in 24 minutes 6 seconds.
The sign-off gave SIGNOFF PASS, with ``lock`` passing against the locked
limits and ``record`` against the figures of run 22. The own checks passed
except the partial-load power limit, which ``signoff/pending`` lists, so
``make signoff`` ended with an error.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 100 s
   PASS  drc          3 of 3 items passed, 1116 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS
   XCHECK PASS: 7 control outputs known in 382 samples from reset on, 24 beats through
   PASS gating: 4751 of 4805 flops behind a clock gate, 98.9% (limit 85%), in build/gsp/final/gsp.v
   PASS tm2: no TopMetal2 lines closer than 5 um along a run over 50 um
   PASS power: test=idle / test=workload standard-cell power is 6.4%, limit 15%
   FAIL power: test=partial / test=workload standard-cell power is 45.9%, limit 40%
   QUEUE CHECKS PASS: 12 runs, 0 violations, 0 bench failures, 0 antecedents that never fired
   make: *** [Makefile:87: signoff] Error 1

Every figure of the README's tables was compared with run 23's report and own
check outputs, and each is equal to it: setup +0.663 ns (slow), hold +0.093 ns
(fast) and +0.330 ns (slow), scan shift +15.28 ns and +0.093 ns, port skew
0.190 ns, 88 crossings, latency 9 cycles, 460.03 Mpix/s, 56.2% routed
utilization, a die of 2,264,734 um2, worst drop 0.036%, 31,020 placed and
24,498 synthesized cells, DRC 0, clock skew 0.399 ns between flops and 1.256 ns
with the SRAMs, insertion 0.674 to 1.925 ns, the clock-path slew of 0.177 ns,
98.9% gated flops and the three power loads. The clock check, the reset run,
the same-edge probe and the power split also ran and passed.

Run 24 took 7 minutes 22 seconds and gave SIGNOFF PASS. The release bars
added the kit's checks for a release, and the DRC noted that the kit's extra
rules are not run for a release of over 10,000 cells and that density was not
checked. The sign-off judges only its own checks, and the pending row
``own-power`` has a key of the project's own, so the release verdict does not
show it. The block is therefore not signed off, because the project's own
power check fails.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 437 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS gsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views of run 23, each checked by ``make handoff``:

.. table::

   ==================  ============  ==================================================
   view                bytes         check
   ==================  ============  ==================================================
   gsp.gds             42,979,726    the merged GDS that the sign-off's DRC and LVS read
   gsp.lef             279,618       525 signal pins as in the netlist, VDD and VSS on
                                     TopMetal1, nothing on TopMetal2
   gsp.v               4,325,127     the final netlist
   gsp_slow.spef       44,923,458    read by every slow-corner constraint check
   gsp_fast.spef       44,923,456    read by every fast-corner constraint check
   gsp_func_slow.lib   1,768,850     reads, 525 ports, clock-to-output 2.690 ns
   gsp_func_fast.lib   1,745,223     reads, 525 ports, clock-to-output 1.122 ns
   gsp_shift_slow.lib  1,762,523     reads, 525 ports, clock-to-output 2.690 ns
   gsp_shift_fast.lib  1,738,838     reads, 525 ports, clock-to-output 1.122 ns
   gsp_func_slow.sdc   5,519         plain OpenSTA, no warning, port slacks within
                                     0.000 ns of sign-off's and none above
   gsp_func_fast.sdc   5,520         as above, within 0.000 ns
   gsp_shift_slow.sdc  4,043         as above, within 0.041 ns
   gsp_shift_fast.sdc  4,044         as above, within 0.018 ns
   ==================  ============  ==================================================

The constraint check also failed, as it must, on its three bad inputs: an
unmatched port, the flow's own constraints that reach outside the hand-off
views, and a stream input budget cut to 3.0 ns. The integration notes' power
table gives the three loads of run 21, which run 23 gave again.
