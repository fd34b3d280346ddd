Run 13: recorded-signoff
========================

The whole sign-off was run again on the layout of runs 11 and 12, after its
power and drop were set to the workload's steady streaming window that the
bench prints (``activity_start_ns`` to ``activity_end_ns``, 35.7 us of full
load), and its figures were written to ``runs/signoff.csv`` with
``--record``. Before, the window was the whole workload run, whose first
371 us only load the tables.

.. code-block:: text

   PASS  power        4 of 4 items passed, 223 s
   PASS  ir           2 of 2 items passed, 279 s
   PASS  lvs          11 of 11 items passed, 406 s
   SIGNOFF PASS gsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table::

   ==================================  ===========  ===========
   figure                              run 12       run 13
   ==================================  ===========  ===========
   power window (us)                   407.4        35.7
   power, typical corner (mW)          10.27        73.53
   of which SRAM macros (mW)           4.28         39.53
   of which clock network (mW)         2.26         8.15
   static drop, VDD (%)                0.038        0.050
   setup slack, slow (ns)              +0.647       +0.647
   hold slack, fast (ns)               +0.090       +0.090
   ==================================  ===========  ===========

The sign-off's standard-cell power in the window (34.0 mW) reads above the
project's own figure for the same run (29.18 mW). When the own power check was
written, one free-running flop at 115 MHz read 5.09 uW in the open power
analysis and 2.56 uW in the router, against 2.47 uW from the typical Liberty,
so the own check runs its analysis in the router. The ratios in the README come
from the own check. The record check was not compared in this run, since the
run wrote the file.
