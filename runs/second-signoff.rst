Run 7: second-signoff
=====================

A new synthesized netlist (20,399 cells, 5,083 flops) came in after the RTL
began to clock the gated banks during reset. Floorplan, placement and all later
stages were run again on it, unchanged, and the whole sign-off was run on the
result (``make signoff-run``). Every check passed but one:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed, 877 s
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for gsp: run once with --record, and commit it
   SIGNOFF FAIL gsp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. table::

   ============================================  ==============  ==============
   figure                                        run 6           run 7
   ============================================  ==============  ==============
   setup slack, func, slow corner (ns)           +0.729          +0.745
   hold slack, func, fast corner (ns)            +0.068          +0.071
   hold slack, shift, fast corner (ns)           +0.081          +0.097
   clock skew (ns)                               0.159           0.173
   clock slew at typical (ps)                    56.6            60.4
   router violations, DRC markers                0, 0            0, 0
   static drop, VDD (%)                          0.027           0.021
   power, workload at typical (mW)               11.26           10.84
   clock power (mW)                              2.41            2.04
   cell area (um2)                               551,930         552,644
   wire length (um)                              1,840,934       1,865,305
   throughput (Mpix/s), latency (cycles)         not measured    460.03, 9
   ============================================  ==============  ==============

The testbench, coverage (100% of lines, 99.3% of branches), mutants (29 of 30
and 20 of 20 caught) and the gate simulations of both netlists pass on this
RTL. The worst setup path is again rec_in_tvalid to tgt_tready, and the worst
hold end an SRAM data input (A_DIN[14] of lane 1's model table). The report is
``build/signoff/gsp/report.json``.

The record check fails because runs/signoff.csv has not been written. It was
left unrecorded, because the RTL changed again during the run and the figures
would not have stood. The global route of this layout also left 3 gcell edges
over their adjusted capacity, which the routing stage did not stop on then
(run 8). The detailed router routed them clean. The DRC deck ran without the
density rules, the SRAMs are checked only at their edges, and the drop is fed
over all 32 TopMetal1 straps of each rail.
