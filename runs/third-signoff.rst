Run 9: third-signoff
====================

The whole sign-off was run on the layout of run 8 (netlist of 21,890 cells),
with ``--record`` so that the main figures are kept in ``runs/signoff.csv``,
which the sign-off command wrote. Every check that applies passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 921 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table::

   ============================================  ==============  ==============
   figure                                        run 7           run 9
   ============================================  ==============  ==============
   setup slack, func, slow corner (ns)           +0.745          +0.647
   hold slack, fast corner (ns)                  +0.071          +0.090
   clock skew (ns)                               0.173           0.116
   port register skew (ns)                       0.088           0.063
   clock slew at typical (ps)                    60.4            64.3
   router violations, DRC markers                0, 0            0, 0
   static drop, VDD and VSS (%)                  0.021, 0.018    0.038, 0.028
   power, workload at typical (mW)               10.84           10.27
   clock power (mW)                              2.04            2.26
   cell area (um2)                               552,644         533,813
   utilization (%)                               56.0            55.7
   wire length (um)                              1,865,305       1,863,398
   throughput (Mpix/s), latency (cycles)         460.03, 9       460.03, 9
   ============================================  ==============  ==============

The worst setup path is still the joined ready term from rec_in_tvalid to
tgt_tready. The worst hold end has moved from the SRAM inputs to the register
port's held address (reg_addr[10] to u_host_port.hold_addr[10]), at both modes.
Coverage reached 100% of lines and 99.3% of branches, and 29 of 30 and 20 of
20 mutants were caught.

Not covered by this run: the density rules of the DRC deck, the inside of the
SRAMs (checked at their edges), a drop fed from the chip's own grid (the run
feeds each rail over all 32 TopMetal1 straps), and the project's own sign-off
scripts, which were not run here. The record check compares nothing on the run
that writes it, so it counts from the next run on.
