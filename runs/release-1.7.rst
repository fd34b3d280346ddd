Run 53: release-1.7
===================

Release 1.7 is commit 06e556f. Run 53 is ``make signoff`` on a clean clone of
that commit, placed beside the project's folder so that the sign-off finds the
locked limits, with an empty build folder and an empty home folder. Release 1.7
carries the register port's reset mend in all five configurations, lays out
``gsp``, ``gsp_125`` and ``gsp_compact`` afresh and makes the two ECOs again
on them (run 52), and corrects the interface and the specification in six
places.

Run 53
------

Run 53 rebuilt every result in 2 hours 4 minutes: the five layouts, every hand-off view
with its checks, and the slot figures of the integration notes, which ``make
handoff`` compared with the five final DEFs and on its bad input. The five
final DEFs equal those of run 52 by sha256 (7d61fba0 for ``gsp``, cd2b911c for
``gsp_eco``, b628eed9 for ``gsp_125``, 2b1aedbf for ``gsp_125_meco`` and
17910e43 for ``gsp_compact``). It then ran the whole sign-off of the five
configurations, the project's own checks on the five layouts with the bad
inputs of those on ``gsp``, the memory test on the RTL of the three functions
and on the compact's final netlist, and the host's branch. All five sign-off
runs gave SIGNOFF PASS, with ``lock`` passing against the locked limits and
``record`` against the figures of run 52. The own checks passed on all five
layouts except partial-load power on each, and the queue checks and three of
the 34 seeded runs of ``gsp_125``, all of which ``signoff/pending`` lists, so
``make signoff`` ended with an error.

.. code-block:: text

   SIGNOFF PASS gsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 45.8%, limit 40%
   SIGNOFF PASS gsp_eco: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 45.8%, limit 40%
   SIGNOFF PASS gsp_125: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 46.1%, limit 40%
   FAIL queue-checks: 12 runs, 0 violations, 1 bench failures, 0 antecedents that never fired
   FAIL phases: 3 of 34 seeded runs failed
   SIGNOFF PASS gsp_125_meco: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 46.1%, limit 40%
   SIGNOFF PASS gsp_compact: 31 passed; not applicable: rebuilt, levels, faults
   FAIL power: test=partial / test=workload standard-cell power is 46.6%, limit 40%
   PASS memory-test: 9 runs, 0 failed, 25 s wall
   PASS memory-test-netlist: 6 runs, 0 failed, 30 s wall
   PASS host-branch last_frame +id=47535003 +branch=last_frame
   make: *** [Makefile:134: signoff] Error 1

The reset run's register test passed on the RTL of every configuration and on
each final netlist (``make own-register-reset``), and its bad input, the RTL
with the mend taken out, failed on ``reg_ack`` rising during the reset. Every
other bad input of the run failed its check as in run 51.

``make ci`` on a clean clone of the same commit, beside run 53, took 14
minutes 46 seconds and passed.

``signoff run --release`` of ``gsp_compact`` on the layout of run 52, whose
final DEF equals run 53's, gave SIGNOFF PASS in 7 minutes 46 seconds.

Not checked in this run: the interface's register access figures at 125 MHz.
