Run 17: queue-placement
=======================

Each lane writes every streamed record into one entry of its eleven-entry
record queue and drives ``rec_out_tdata`` from the entry under the output
pointer, so every beat crosses from the lane's south pins into the queue and
back. On the final layout of the main branch before this run, the placer had
put lane 0's queue under slice 1 and exchanged the queues of lanes 2 and 3,
and the partial run drew 48.4% of full-load standard-cell power against the
limit of 40%. This run holds each lane's queue over its own pins with
placement regions.

All power figures come from ``make own-power`` (bench runs ``idle``,
``partial`` and ``workload``, typical corner). Those of the placed stage use
placement parasitics and are estimates. Those of the final stage use the
flow's own extraction. Slacks are the flow's own, setup at the slow corner and
hold at the fast corner.

Cause
-----

Nothing in the flow tied the queue flops to the south pins of their lane.
Their other nets run across the lanes: the enables of entry i's four clock
gates are one net, and each write and output pointer bit reaches all four
lanes. The placer left three lanes' queues in the wrong slices.
Positions were read from the DEF of each stage by an odb script, and net
lengths are half-perimeters of the net behind each port buffer.

.. table::

   ====  ===========  ================  ================
   lane  slice        queue mean x,     queue mean x,
         centre (um)  before (um)       after (um)
   ====  ===========  ================  ================
   0     244.56       888               270
   1     713.52       681               685
   2     1182.48      1684              1211
   3     1651.44      1175              1627
   ====  ===========  ================  ================

On the old layout a bit's eleven entries lay 180 to 626 um in x from their
rec_in pin on average, by lane. The nets behind the rec_in port buffers
averaged 366 um, and the nets into the rec_out port buffers 275 um. The 539 queue cells of a lane (528 flops and
11 clock gates) also spread the gated clock trees of the entries over several
slices, and the final layout had 2,015 buffers in gated trees.

Fix
---

``flow/global_place.tcl`` now puts the queue into 24 inclusive regions before
the first placement, one for each byte of each lane, over the byte's rec_in
and rec_out pins. Each region is 57.00 um wide and as tall as its cells need
to fill 80% of it. The lane's clock gates join byte 3. The regions stay in the
database, so the timing-driven placement, the clock tree stage and the ECO
stage keep the flops in them. The specification's section on record queue
placement derives the sizes.

The variants were judged at placement, and three of them also through the later stages.

.. table::

   =======================================  ============  ============  ============
   regions                                  partial,      setup WNS,    final
                                            placed (mW)   placed (ns)   partial (mW)
   =======================================  ============  ============  ============
   none (main branch)                       11.495        +0.753        14.552
   one a lane, 20 um from the slice         11.418        +0.012        \-
   edges, 35% fill
   the same, 60% fill                       10.768        +0.496        \-
   the same, 80% fill                       10.446        +0.570        stopped
   one a byte, 80% fill, gates free         9.981         +0.799        \-
   one a byte, 70% fill, gates in byte 3    \-            +0.850        13.133
   one a byte, 80% fill, gates in byte 3    10.061        +0.614        12.698
   one a byte, 90% fill, gates in byte 3    failed        \-            \-
   =======================================  ============  ============  ============

A single region a lane left the bits in no order along the pins (lanes 2 and 3
still had their bits 170 um in x from their pins), and at 80% fill its global
route stopped with 347 congested places. With free clock gates, each gate
drifted towards the other lanes' gates of the same entry, which share its
enable, and one of lane 0's gates reached x = 916 um in slice 1. At 90% fill the
legaliser found no place for some queue flops, and at 70% the final partial
run drew 0.44 mW more than at 80%. The last row but one was adopted.

Results
-------

.. table::

   ==================================  ===========  ===========
   figure                              before       after
   ==================================  ===========  ===========
   idle, final (mW)                    2.338        1.929
   partial, final (mW)                 14.552       12.698
   workload, final (mW)                30.072       27.501
   partial / workload, final           48.4%        46.2%
   idle / workload, final              7.8%         7.0%
   idle, placed (mW)                   1.028        0.553
   partial, placed (mW)                11.495       10.061
   workload, placed (mW)               24.291       22.754
   partial / workload, placed          47.3%        44.2%
   setup WNS, placed (ns)              +0.753       +0.614
   setup WNS, final (ns)               +0.469       +0.468
   hold WNS, final (ns)                +0.077       +0.084
   gated tree buffers, final           2,015        1,204
   gated trees, final partial (mW)     2.490        1.796
   rec_in net behind port buffer (um)  366          47
   rec_out net into port buffer (um)   275          159
   cell area without filler (um2)      556,587      549,193
   ==================================  ===========  ===========

Global routing left no congested place, the routed layout had no DRC or
antenna violation, and the ECO stage found nothing to repair. Timing stayed
within a few picoseconds of the old layout at the final stage. ``make own
OWN_STAGE=final`` passed on the new layout but for the partial power limit:
the eight scan chains flush (673 or 674 flops in the core chains), the
four-state check passes, 98.9% of the flops are gated, the core is 56.4%
full, and the worst clock-path slew is 0.158 ns at the slow corner.

.. code-block:: text

   power test=idle: standard cells 1.929 mW, macros 0.293 mW beside them (typical corner, parasitics of build/gsp/final/gsp.spef)
   power test=partial: standard cells 12.698 mW, macros 10.150 mW beside them (typical corner, parasitics of build/gsp/final/gsp.spef)
   clock test=partial: always-on tree 1.265 mW (117 buffers), clock gates 0.281 mW (119), gated trees 1.796 mW (1204 buffers)
   FAIL power: test=partial / test=workload standard-cell power is 46.2%, limit 40%

The power of the cells between the ports and the queue was summed by instance
with the partial run's activity on the placed netlists: the write cone from
the rec_in ports to the queue's D pins, the read cone from the queue to the
rec_out ports, and the queue's flops and gates themselves.

.. table::

   ==================================  ===========  ===========
   cells, partial, placed (mW)         before       after
   ==================================  ===========  ===========
   write cone, port to D               1.549        0.889
   read cone, Q to port                1.799        1.173
   queue flops and gates               1.612        1.664
   ==================================  ===========  ===========

Floorplan check
---------------

The floorplan check gained a queue rule: every flop and clock gate of a
lane's queue must lie in its slice, below the model tables' keep-out. It
passes on the new placement, fails in all four lanes on the placed DEF of the
old layout, and fails on its bad input, a copy of the placed DEF with the
first queue flops of lanes 0 and 1 exchanged (``break_inputs.tcl queue``,
part of ``make check-floorplan-test``).

.. code-block:: text

   PASS queue: lane 0, 539 cells at mean x 269.64 um, 0 outside x 10.08 to 479.04 um below y 393.66 um
   PASS queue: lane 3, 539 cells at mean x 1627.37 um, 0 outside x 1416.96 to 1885.92 um below y 393.66 um
   FAIL queue: lane 2, 539 cells at mean x 1680.74 um, 539 outside x 948.00 to 1416.96 um below y 393.66 um (old layout)
   FAIL queue: lane 0, 539 cells at mean x 270.34 um, 1 outside x 10.08 to 479.04 um below y 393.66 um (bad input)

What remains
------------

Partial load still misses the limit of 40%. As the specification's power
section shows, one write of the 192 record bits into the queue, the output
multiplexer and the port drivers already cost more than A/4 less the idle
power on the bench's data. The nets into the rec_out port buffers are still
159 um long, because the output multiplexer also takes the two result slots
of each lane, which the placer puts above the queue regions, nearer the lane's
stages. The sign-off command was not run on this layout.
