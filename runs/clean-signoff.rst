Run 12: clean-signoff
=====================

``make signoff`` was run on a fresh clone of commit 7e579af, with an empty
build folder, so that every result was rebuilt from committed files:
synthesis, floorplan, placement with scan, clock tree, routing, the ECO stage,
finishing and the GDS merge, then the whole sign-off and the project's own
checks. It took 17 minutes 46 seconds. The layout is the frozen design of
run 11, and its figures equal run 9's.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 928 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS
   XCHECK PASS: 7 control outputs known in 382 samples from reset on, 24 beats through
   PASS gating: 4629 of 4683 flops behind a clock gate, 98.8% (limit 85%), in build/gsp/final/gsp.v
   PASS tm2: no TopMetal2 lines closer than 5 um along a run over 50 um
   PASS power: test=idle / test=workload standard-cell power is 9.2%, limit 15%
   FAIL power: test=partial / test=workload standard-cell power is 55.6%, limit 40%

The target fails, and the design is not signed off, because of the
partial-load power alone. Every sign-off check passed, and so did every own
check that has a limit, but for the power ratio. The sign-off's power and drop
in this run still came from the whole workload run, table loads included
(10.27 mW). Run 13 takes them over the streaming window.
