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
