Run 6: first-signoff
====================

The first whole sign-off run, on the layout of runs 3 and 5 (``make
signoff-run``, about 17 minutes of checks). Its verdict is SIGNOFF FAIL: 24
checks passed, 6 failed, and frozen, rebuilt, levels and faults do not apply.
The report is ``build/signoff/gsp/report.json``.

.. code-block:: text

   FAIL  bench        0 of 1 items passed
           fail run/test=workload: BENCH FAIL, after: model unit checks: 53 run, 0 failed
   FAIL  gatesim      1 of 2 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL
   ERROR goals        0 of 2 items passed
           error bench_mpix_per_s: this run measured no figure bench_mpix_per_s
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for gsp: run once with --record, and commit it
   SIGNOFF FAIL gsp (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals, record

.. table::

   ===========  ======  ===================================================================
   check        result  figure or cause
   ===========  ======  ===================================================================
   bench        FAIL    the workload run ends in BENCH FAIL with 1,038 mismatches, all of
                        the form "reg_ack rose without a request"
   coverage     ERROR   not measured, because the workload run fails
   mutants      ERROR   not drawn, because the workload run fails on the RTL
   gatesim      FAIL    fails on the synthesized netlist from every start, passes on the
                        final netlist from every start
   goals        ERROR   bench_mpix_per_s and bench_latency_cycles are not taken from a
                        failing run (the run prints 460.03 and 9)
   record       ERROR   runs/signoff.csv does not exist yet
   ===========  ======  ===================================================================

All layout, timing and deck checks passed:

.. table::

   ============================================  ==================
   figure                                        value
   ============================================  ==================
   setup slack, func, slow corner (ns)           +0.729
   hold slack, func, fast corner (ns)            +0.068
   hold slack, shift, fast corner (ns)           +0.081
   clock skew (ns)                               0.159
   port register skew, core_clk, slow (ns)       0.086
   clock slew at typical (ps)                    56.6
   router violations, DRC markers, LVS faults    0, 0, 0
   antenna violations                            0
   static drop, VDD and VSS (%)                  0.027, 0.019
   power, workload at typical (mW)               11.26
   cell area (um2)                               551,930
   utilization (%)                               55.9
   wire length (um)                              1,840,934
   ============================================  ==================

The worst setup path is the joined ready term from rec_in_tvalid to tgt_tready,
and the worst hold end is A_DIN[11] of lane 0's model table, as in the flow's
own extraction of run 3. Sign-off reads 0.2 ns more setup slack and 0.016 ns
more hold slack than the flow.

The failures all come from the testbench's workload run, and none from the
layout. The power and drop figures rest on that failing run's activity, and the
drop is fed over all 32 TopMetal1 straps of each rail. The DRC deck ran without
the density rules, and the SRAMs are checked at their edges only. No
runs/signoff.csv was recorded, since its figures should come from a run whose
bench passes.
