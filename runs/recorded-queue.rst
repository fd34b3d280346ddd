Run 18: recorded-queue
======================

The whole sign-off ran with ``--record`` on the final layout of run 17, the
record queue with its placement regions, and wrote ``runs/signoff.csv``. The
record of run 13 no longer matched the design after the record queue (run 16
failed ``record`` alone), so the figures were recorded again once the layout
was settled. The project's own checks ran on the same layout with ``make -k
own`` and passed except the partial-load power limit.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 71 s
   PASS  ir           2 of 2 items passed, 270 s
   PASS  lvs          11 of 11 items passed, 324 s
   PASS  drc          3 of 3 items passed, 811 s
   SIGNOFF PASS gsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=24174 cell_area_um2=5.4919e+05 wire_length_um=2.1419e+06 power_mw=71.597 setup_slack_ns=0.5275 hold_slack_ns=0.09774 ...
   clock-slew func at slow: 7690 clock network pins (7551 of core_clk, 139 of reg_clk), worst 0.158 ns at clkbuf_0__00428_/A, limit 0.380 ns
   PASS power: test=idle / test=workload standard-cell power is 7.0%, limit 15%
   FAIL power: test=partial / test=workload standard-cell power is 46.2%, limit 40%

.. table::

   ==========================  ==========  ==========
   figure                      run 16      run 18
   ==========================  ==========  ==========
   setup slack, slow (ns)      +0.671      +0.528
   hold slack, fast (ns)       +0.088      +0.098
   placed cells                32,297      31,289
   cell area (um2)             556,587     549,193
   wire length (um)            2,446,766   2,141,931
   worst static drop           0.051%      0.037%
   partial / full load         48.4%       46.2%
   ==========================  ==========  ==========

The setup slack fell by 0.14 ns against run 16, and the worst path still ends
inside the core clock's budget with 0.53 ns to spare. The picture of this
layout is ``queue-placement.png``.

Not checked here: the figures of a clean checkout, which the release run
gives.
