Run 8: route-congestion
=======================

The global route of run 7 ended with three gcell edges over their adjusted
capacity, one track each, which the router accepted because the edges still
had free tracks:

.. code-block:: text

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   Total          1300307        258435           19.87%             0 /  2 /  3
   comment: capacity:18 usage:19 congestion:1
   bbox = (720.0000, 763.2000) - (727.2000, 770.4000) on Layer -
   comment: capacity:2 usage:3 congestion:1
   bbox = (1267.2000, 763.2000) - (1274.4000, 770.4000) on Layer -

The routing stage now reads the router's congestion list after the first global
route and after repair, and stops before detailed routing on any entry. Two
places overflowed. The first is the mouth of lane 1's channel, just below its
waveform table, where vertical routes enter the channel on Metal2 and Metal4.
The second is at the foot of lane 2's waveform table, between two straps, where
TopMetal1 is the only vertical layer over the macro and has two tracks for
three nets, one of them a clock leaf net. The same routing stage was run on the
clock tree database of run 7 with these capacities held back:

.. table::

   ================================================  ============================  =========
   held back                                         congested places left         routed
   ================================================  ============================  =========
   Metal2 65%, Metal3 50%, above 15% (run 7)         3 (lane 1 channel, lane 2)    stopped
   Metal2 60%, Metal3 50%, above 15%                 2 (lane 1 channel, lane 2)    stopped
   30% on every layer                                1 (lane 2, TopMetal1)         stopped
   Metal2 and Metal3 30%, above 15%                  1 (lane 2, TopMetal1)         stopped
   Metal2 and Metal3 30%, Metal4 and Metal5 15%,     none                          0 DRC
   TopMetal1 none
   ================================================  ============================  =========

The last setting was kept. Detailed routing on these layers takes seconds, so
the larger shares on Metal2 and Metal3 bought nothing. On run 7's clock tree it
gave +0.547 ns of setup and +0.056 ns of hold after extraction.

Another new netlist (21,890 cells, 4,683 flops) then came in, and the whole
flow was run again on it with the new setting:

.. table::

   ==========================  ===========  ===========
   figure                      flow         sign-off
   ==========================  ===========  ===========
   placed setup WNS (ns)       +0.976
   clock tree setup WNS (ns)   +0.422
   clock tree hold WNS (ns)    +0.100
   routed setup WNS (ns)       +0.442       +0.647
   routed setup TNS (ns)       0            0
   routed hold WNS (ns)        +0.078       +0.090
   overflow                    0
   DRC count                   0            0
   cell area (um2)             533,813
   ==========================  ===========  ===========

The sign-off column comes from the slack, electrical, clocks, routing and
antenna checks alone, which all passed. The whole sign-off was not run on this
layout. The picture is ``route-congestion.png``.
