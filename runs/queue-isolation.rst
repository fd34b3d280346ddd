Run 21: queue-isolation
=======================

Release 1.0 fails the project's power check: partial load draws 46.2% of full
load against the specification's limit of 40% (12.70 of 27.50 mW, final layout
of run 17). This is the fourth attempt, a recovery made after the release. It
keeps the function, the interface, the outline and every other target.

Every power figure below comes from the bench runs ``idle``, ``partial`` and
``workload`` simulated on the netlist named, analysed at the typical corner by
``make own-power``, so all of them are estimates. The split by part comes from
``make own-power-split`` on the same activity.

Split before the change
-----------------------

With I the idle power, S the power that every streamed beat costs and A the
power that follows the active pixels at full load (specification, Power), the
final layout of release 1.0 (clean rebuild of run 19) splits as follows.

.. table::

   ================================  =======  =======  =======  =======
   part                              I (mW)   S (mW)   A (mW)   I + S
   ================================  =======  =======  =======  =======
   queue entry registers             0.002    1.512    -0.181   1.514
   queue entry gates                 0.000    0.192    -0.028   0.192
   queue write fan-out               0.114    0.622    -0.128   0.735
   fan-out into unwritten entries    0.000    0.331    -0.052   0.331
   queue entry clocks                0.077    0.375    -0.001   0.453
   output multiplexer                0.000    0.881    0.123    0.882
   port buffers                      0.177    0.165    -0.072   0.342
   always-on clock tree              1.265    0.000    0.000    1.265
   lane pipeline                     0.118    0.630    19.710   0.748
   beat control and pointers         0.091    0.746    0.247    0.837
   shared logic                      0.000    0.377    0.073    0.377
   register port and control         0.085    0.002    0.048    0.087
   total                             1.929    5.834    19.739   7.762
   ================================  =======  =======  =======  =======

I + S is 7.76 mW against A/4 of 4.93 mW. The negative A of the queue rows only
means that the workload's records change in fewer bits from beat to beat than
those of the partial run.

The D pins of the ten entries that are not written do not switch. Each entry
already has its own gate in front of its D pins (2,112 two-input NOR cells),
so the D-pin energy that the kit's Liberty gives for sg13g2_sdfrbpq_1 is paid
by the written entry alone. What the ten other entries cost is the part of the
write fan-out that carries every record bit to all eleven gates: the input
capacitance of their gates (0.32 mW at partial load, the row "fan-out into
unwritten entries", taken as 10/11 of each net's gate capacitance share) and
the buffers and wire that this fan-out needs (part of the 0.70 mW of "queue
write fan-out", of which 651 sg13g2_buf_1 draw 0.37 mW). Of "shared logic",
0.15 mW is the take pointer's fan-out to the start unit's multiplexer and
0.07 mW the output pointer's and the result selects'.

The always-on tree (117 buffers) is shared out by the owners of the gates and
registers below each buffer: free-running registers 0.29 mW, pipeline gates
of the lanes 0.39 mW (stage gates 0.21, result and host gates 0.18), queue
entry gates 0.18 mW, SRAM clocks 0.11 mW and the rest 0.30 mW. The lanes'
48 pipeline gates draw another 0.084 mW of their own at idle.

Estimate before the change
--------------------------

Write-data isolation. The eleven entries of a lane stand in three groups (4,
4 and 3). Each group's data pass an AND gate that opens only while the write
pointer is in the group, and each entry keeps its own gate behind it. A record
bit then reaches three group gates, and one group's net of four entry gates.
That net toggles about 1.25 times as often as the port bit, since it also
falls to 0 and rises again at each change of group. Taking the present bit net
as about 125 fF of switched capacitance a toggle (1.02 mW for 192 bits toggling
on half the beats) and the new ones as about 34 fF before the group gates and
35 fF after them, the fan-out drops by about 38%: 0.39 mW at partial load and
0.34 mW at full load.

Root gates of the lanes. A clock gate at the root of each lane's pipeline
subtree, enabled from registered state (an active pixel in stages 1 to 7, a
host bubble in flight, or a host read being captured), stops the buffers above
the stage, result and host gates and those gates' own clock pins while the lane
carries only resting pixels. In the partial run a region covers 25.0% of each
lane's beats in 313 runs of about 32 beats, so with the six extra stages of
each run the root stays open about 30% of the time. Of the 0.39 mW of tree, the
0.084 mW of gates and 0.03 mW of the twelve free-running host-read flops, about
0.33 mW is saved at partial load and 0.48 mW at idle. Full load keeps the
roots open.

.. table::

   ===================  ============  ============  ============  =========
   layout               idle (mW)     partial (mW)  full (mW)     ratio
   ===================  ============  ============  ============  =========
   release 1.0          1.93          12.70         27.50         46.2%
   estimate             1.45          11.98         27.16         44.1%
   ===================  ============  ============  ============  =========

The change is therefore expected to miss the limit. The queue entry registers,
their gates and clocks, the output multiplexer and the port buffers draw 3.38
mW of I + S, so the limit leaves 1.55 mW for idle power and every other part,
which draw 4.38 mW in release 1.0.

A third candidate came from the first variants at the clock tree stage. The
entry gates clear the D pins of an entry that is not written, so the written
entry's D pins rise and fall again for every 1 bit of its record. An entry
gate that holds the entry's own output instead (D is the group's data while
the write pointer is on the entry, else Q) lets a D pin move only where the
new record differs from the one that it replaces, about half as often. With
the D-pin activity of 60 entry registers set to that of their Q pins on the
clock tree stage's layout, their power fell by 15.8%, which is about 0.23 mW
at partial load and 0.21 mW at full load for the 2,112 entry registers, and
the entry gates' outputs switch half as often. The multiplexer cells that
replace the NOR gates are larger, and their cost is not estimated.

Variants at the clock tree stage
--------------------------------

Each variant ran through the flow to the clock tree stage and ``make
own-power`` on that netlist with placement parasitics, beside release 1.0
rebuilt the same way. The split of each run is in the build's
``own/power_split`` folder.

.. table::

   ============================================  =======  =======  =======  =======
   variant                                       idle     partial  full     ratio
                                                 (mW)     (mW)     (mW)
   ============================================  =======  =======  =======  =======
   release 1.0                                   1.533    12.010   26.340   45.6%
   groups with AND entry gates, root gates       1.252    11.814   26.463   44.6%
   groups with NOR entry gates                   1.722    11.830   26.091   45.3%
   the same with the gated port bus kept         1.339    11.613   25.637   45.3%
   the same with root gates                      1.147    11.561   26.022   44.4%
   the same with entries that hold their value   1.484    12.033   26.203   45.9%
   the kept bus without sg13g2_buf_8 in trees    1.450    11.778   25.903   45.5%
   ============================================  =======  =======  =======  =======

The queue write (entry gates, fan-out and the share into unwritten entries)
fell from 1.18 to 1.02 mW at partial load with the groups, 0.16 mW against the
0.39 mW estimated. The buffers on the port bus went from about 650 to about 400
sg13g2_buf_1 and the share into other entries' gates from 0.32 to 0.19 mW,
but the handshake's AND gate now drives three group gates across the byte's
region, and the group gates themselves draw 0.21 mW. AND gates as entry gates
drew 0.11 mW more than NOR gates, so the group data are held inverted. Without
the kept port bus, synthesis folded the handshake into the group gates, and the
port bits, which the bench changes between beats, reached all three gates at
idle (0.18 mW more in the port buffers there).

The root gates did not pay. The always-on tree still has to reach the SRAMs,
the queue, the stage 1 gates and the free-running flops in the same area, so
it lost only about 0.1 mW, and the subtree below each root added buffers that
switch whenever the root is open, always at full load. Against the same RTL
without them they saved 0.19 mW at idle and 0.05 mW at partial load and added
0.39 mW at full load, so their lower ratio came from the larger denominator.
They were dropped. Entries that hold their value cut the entry registers from
1.47 to 1.31 mW at partial load as estimated, but synthesis built each entry's
multiplexer from a NAND and an OAI gate, 2,112 cells more, whose cost was
larger than the gain. A clock tree without sg13g2_buf_8 took twice the
buffers in the always-on tree and drew more. The groups with the kept port bus
and NOR entry gates were taken on (commit 839d94f).

Final layout and sign-off
-------------------------

The adopted RTL went through the whole flow to GDS (setup +0.447 ns and hold
+0.080 ns in the flow's own timing, nothing left for the ECO stage), and the
whole sign-off ran on it. It failed only the comparison with the record of run
18, because the new write group registers add six excepted endpoints (1,674
against 1,668). Run 22 then ran the whole sign-off again with ``--record``,
gave SIGNOFF PASS and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 215 s
           note: survivor 6 (all): rtl/gsp_sram_wave.sv:15: g_lane[0].u_lane.u_sram_wave.write stuck at 0 ...
           note: survivor 10 (all): rtl/gsp_frame.sv:176: u_frame.first is never reset
   PASS  lvs          11 of 11 items passed, 388 s
   PASS  drc          3 of 3 items passed, 1015 s
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 1674, recorded as 1668 (within 0.02)
   figures: ... synth_cells=24498 cell_area_um2=5.4302e+05 power_mw=70.917 setup_slack_ns=0.66343 hold_slack_ns=0.092846 ...
   SIGNOFF FAIL gsp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Run 22, with ``--record``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 104 s
   PASS  lvs          11 of 11 items passed, 462 s
   PASS  drc          3 of 3 items passed, 1067 s
   SIGNOFF PASS gsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks ran on the same layout (``make -k own``) and passed
except the partial-load limit, and each failed on its bad input (``make
own-test``).

.. code-block:: text

   PASS power: test=idle / test=workload standard-cell power is 6.4%, limit 15%
   FAIL power: test=partial / test=workload standard-cell power is 45.9%, limit 40%
   QUEUE CHECKS PASS: 12 runs, 0 violations, 0 bench failures, 0 antecedents that never fired

.. table::

   ==========================  ============  ============
   figure                      release 1.0   run 21
   ==========================  ============  ============
   setup slack, slow (ns)      +0.528        +0.663
   hold slack, fast (ns)       +0.098        +0.093
   port skew (ns)              0.173         0.190
   synthesized cells           24,174        24,498
   placed cells                31,289        31,020
   routed utilization          56.4%         56.2%
   worst static drop           0.037%        0.036%
   idle power (mW)             1.93          1.72
   partial-load power (mW)     12.70         12.32
   full-load power (mW)        27.50         26.82
   partial / full              46.2%         45.9%
   ==========================  ============  ============

The synthesized netlist has 324 more cells, the 576 group gates and the three
write group flops less logic that synthesis no longer needs on the port bus,
and the placed layout 269 fewer, mostly buffers of that bus. Full load fell by
0.68 mW, of which about 0.13 mW is the queue write and the rest lies in the
lane pipeline and the clock trees, whose power moves by a few tenths of a mW
between placements of the same logic (see the variants above). The limit is
still missed. The split before and after is in the specification's Power
section, and ``signoff/pending`` keeps the row with the figure of this run, the
four attempts and what limits them.

A second mutant now survives the sign-off's draw, which changed with the RTL:
``u_frame.first`` without its reset. It is entered in the review table with
the test that answers it. The picture ``queue-groups.png`` shows the final
layout.
