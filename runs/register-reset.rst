Run 52: register-reset
======================

Run 52 lays out the five configurations again with the register port's reset
mend, ``eco/register_reset_rtl.patch``, which every configuration's copy
applies first. An access that a core reset cut after the core had acknowledged
it was acknowledged during the reset with its read data from before it, and a
write acknowledged this way was lost. The mend clears the register side's
acknowledge and core-state synchronizers at once with the core reset and
completes an access only with the core out of reset.

The reset run's new test
------------------------

The reset bench cuts a WEIGHT read, a STEP write and, where ID is 0x47535003, a
LAST_FRAME read with a 160 ns core reset 1, 2 and 3 core cycles after the edge
that samples the register, at 5 phases between the clocks. It places the reset
from the port timing alone, so it also runs on a flat netlist.

.. table::

   ===================================  ==============  ==============
   RTL                                  115 MHz         8.0 ns
   ===================================  ==============  ==============
   release 1.1, unmended                18 of 30        30 of 30
                                        acknowledged    acknowledged
                                        in the reset    in the reset
   unmended with LAST_FRAME             27 of 45        45 of 45
   mended, the three functions          pass            pass
   mended, synthesized netlists         pass            pass
   ===================================  ==============  ==============

.. code-block:: text

   FAIL reset: WEIGHT read, reset 1 core cycle after sampling, phase 0 (0.870 ns): reg_ack rose during the core reset, 74.650 ns after it fell, with reg_rdata 0000005a at 14191.862 ns
   FAIL reset: STEP write, reset 1 core cycle after sampling, phase 0 (0.870 ns): reg_ack rose during the core reset, 74.650 ns after it fell at 14635.358 ns
   reset: 30 register accesses cut by a 160 ns core reset (ID 47535001, WEIGHT read and STEP write, ...), 18 with a reg_clk edge between that edge and the reset, 0 acknowledged during the reset, 0 failed

Accesses that no reset touches took the same time before and after the mend
(159 ns isolated and 199 ns back to back from ``reg_req`` to ``reg_ack`` in a
side probe), and the reset run's existing tests kept their figures.

Layouts
-------

``gsp`` and ``gsp_compact`` are laid out afresh from the mended copies with
the settings of release 1.6, and ``gsp_eco`` is the frame status ECO on the
new routed database of ``gsp``. All three routed at the first try. Their
sign-off files list the new crossing, the core reset's release into the two
register-side synchronizers, as a reset crossing; without it the crossings
check failed on 4 unlisted crossings.

``gsp_125`` stopped at global route. Two gcell edges at the top of queue
regions 1_1 and 3_1 stood a track over their capacity, one on Metal2 and one
on Metal4. Both lie under a TopMetal1 strap pair, whose via stacks, ten cuts
across each 4 um strap, block every Metal2 and Metal4 track under the 10 um
pair, half the vertical tracks of the 7.2 um gcells through which the entries'
nets leave the regions. Each attempt below went from synthesis to global route
on the mended copy at 8.0 ns:

.. table::

   =========================================  ===================================
   attempt                                    global route
   =========================================  ===================================
   settings of release 1.6                    2 edges over, queue regions 1_1
                                              and 3_1
   routability-driven timing placement        the same 2 edges, demand unchanged
   Metal2 and Metal3 derate 0.25              2 edges over on Metal4
   Metal4 and Metal5 derate 0.10              1 edge over, region 1_1
   both derates lowered                       1 edge over, region 1_1
   queue fill 72%                             2 edges over, region 0_3 and the
                                              middle of the die
   queue fill 70%                             stopped in the spare step, sites
                                              beyond the clusters' reach
   nor2 and nand2 padded by one site          stopped in the placement check
   two cuts across a strap                    2 edges over on Metal2 at
                                              y = 756 um
   four cuts across a strap                   no overflow
   =========================================  ===================================

With four cuts the layout routed, but the metal-only ECO of LAST_FRAME on it
then failed its own layer check:

.. code-block:: text

   only in base: NETS _07357_ ROUTED TopMetal1 ( 562520 490560 ) ( 565800 490560 )
   FAIL meco-layers: 4 held wiring elements of build/gsp_125/final/gsp.def are missing from build/gsp_125_meco/eco/route/gsp.def and 0 are new

Net ``_07357_`` is the input of ``u_regs.core_rdata[16]``, which the change
reroutes below TopMetal1. It crosses lane 1's model macro on Metal5, and the
detailed router had added a TopMetal1 jog of 3.3 um over the macro although
its global route stayed on Metal5. Keeping TopMetal1 over the macros alone, as
releases 1.4 to 1.6 did, therefore did not keep the nets that a change touches
off it. The speed grade now routes no signal on TopMetal1 (``max_routing_layer
Metal5``). Its global route has no overflow, the flow's final timing at the
slow corner is +0.027 ns setup and +0.018 ns hold, and the ECO bound 94 spares
and rerouted 209 nets with 0 router violations, leaving TopVia1 and TopMetal1
equal:

.. code-block:: text

   meco-bind: 94 spares bound, 60 nets created, 268 pins connected, 209 nets to route, no cell added, removed, moved or resized
   meco-layers def: 8792 wiring elements with 8728 vias through TopVia1 or TopMetal1, 2 pins, 0 blockages and 2 via definitions on them are the same in build/gsp_125_meco/eco/route/gsp.def
   meco-cells PASS: 108248 cells, none added, removed, moved or resized; die, rows and pins equal

``runs/speed-grade-mend.png`` shows the final layout of ``gsp_125``. The
other configurations keep ten cuts and TopMetal1 as before, and a second
``make`` after the setting was added gave their final DEFs again byte for
byte. The compact keeps TopMetal1 over the macros alone in global routing, and
its detailed route holds 14,023 um of signal wire on TopMetal1 on 119 nets, so
a later metal-only change on it must first find its nets free of TopMetal1
wire.

Sign-off
--------

Each configuration's whole sign-off ran with ``--record``, which wrote its
figures into ``runs/signoff.csv`` in place of those of runs 22, 27, 42, 43 and
48, and gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS gsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gsp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gsp_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gsp_125: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gsp_125_meco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  crossings    8 of 8 items passed, 107 s

.. table:: Release 1.6 (run 51) against run 52

   ========================  ===================  ===================  ===================
   figure                    ``gsp``              ``gsp_125``          ``gsp_compact``
   ========================  ===================  ===================  ===================
   synthesized cells         24,498 / 24,513      24,799 / 25,038      24,888 / 24,758
   placed cells              31,020 / 31,660      33,242 / 33,283      33,217 / 33,623
   spares                    \- / \-              1,287 / 1,374        1,287 / 1,258
   setup slack, slow         +0.663 / +0.484      +0.269 / +0.242      +0.728 / +0.702
   hold slack, fast          +0.093 / +0.087      +0.094 / +0.103      +0.097 / +0.099
   crossings                 88 / 92              88 / 92              88 / 92
   static drop, worst rail   0.036% / 0.053%      0.044% / 0.074%      0.070% / 0.066%
   sign-off power, mW        70.917 / 71.997      78.152 / 77.927      73.117 / 73.438
   partial load, own check   45.9% / 45.8%        46.5% / 46.1%        46.4% / 46.6%
   ========================  ===================  ===================  ===================

``gsp_eco`` gave +0.482 ns setup and +0.083 ns hold, and ``gsp_125_meco``
+0.242 ns and +0.100 ns, with no cell added, removed, moved or resized. The
speed grade's drop rose with the narrower via stacks and stays far inside the
3% limit. The own checks and the memory test were run on these layouts before
the release run: they failed only on the rows of ``signoff/pending`` once the
clock walks passed over the antenna diode on ``gsp_125``'s ``core_clk`` root
net, which the router's repair had added, and once the metal-only trial's bad
input moved a strap in place of a signal net's TopMetal1 segment, which the
speed grade no longer has.

Not checked in this run: the interface's register access figures at 125 MHz,
and resets later in an access than three core cycles after the register is
sampled, which a probe outside the project ran.
