Runs 37 to 43: spare-pool
=========================

Release 1.4 gives ``gsp_125`` a pool of spare cells and carries out one change,
LAST_FRAME and the ID 0x47535003, as a metal-only ECO on it, ``gsp_125_meco``
(specification, Spare pool and Metal-only ECO). The RTL, patches, constraints
and bench of ``gsp_125`` are release 1.3's. Layout stages ran with six threads
and the ECO stage with four.

Run 37: first layout with spares
--------------------------------

The pool went in after the first global placement, before the scan stitch.
The first cover of every site outside the queue regions within 150 um took 52
clusters, and a search that moves clusters brought it to 41. The first
placement's cells move by a median of 39 um in the timing-driven placement that
follows, so the rule covers sites, not the cells of the first placement. The
layout routed with no overflow, the chains grew to 706 and 707 flops, and the
flow's timing gave +0.059 ns of setup and +0.016 ns of hold. No spare changed
between the placed and the final DEF.

Run 38: decode group, and the first whole sign-off
--------------------------------------------------

Before any cell was mapped, the change was synthesized onto the spare masters:
30 flops, a gate, 29 mux2 and about 25 nand2, nor2 and inverters for the two
address compares, which the register pool did not hold (review case M7). The
register pool gained a decode group (16 nand2, 16 nor2, 4 inverters, 2 a21oi,
2 o21ai), and the cover came to 39 clusters. The whole sign-off of that layout
failed one check::

    FAIL  constrained  17 of 19 items passed, 207 s
            fail endpoints/func: 59 endpoints are unconstrained: g_lane[0].u_lane.charge_s4[1]$_DFF_P_/SCD, ...
            fail endpoints/shift: 59 endpoints are unconstrained: ...

The spare gates had GATE tied low. The timer evaluates such a gate as closed in
both modes, test pin or not, so the spare flops are unclocked in its view and
the scan inputs that they drive have no check (case M11). The run was stopped
in its rule deck, since the layout had to change.

Run 39: first trials of the ECO stage
-------------------------------------

On the layout of run 38 the stage ran four times, each stopping on something
that the next fixed:

.. table::

   =====  ===============================================  ====================================
   trial  stop                                             fix
   =====  ===============================================  ====================================
   1      ``DRT-0073 No access point for                   the stage passes over a spare whose
          spare_register_buf_2_0/X``: a clock net's        pin the base's wiring shuts in, and
          Metal2 runs over the open output pin             binds again
   2      14 changed nets "unrouted"                       ties whose loads all moved keep a net
                                                           with their own pin alone, which needs
                                                           no wire
   3      ``NETS gives 33701 nets and holds 33687``        the splice ends such a net's entry
   4      hold -0.522 ns                                   the finishing session set the clock
                                                           as propagated only after reading the
                                                           constraints, so the clocks were ideal
   =====  ===============================================  ====================================

The fifth trial routed the 211 changed nets with 0 router and 0 antenna
violations, left every other net byte-identical and TopVia1 and TopMetal1 equal
in the DEF and the GDS, and met +0.069 ns of setup and +0.028 ns of hold by
the flow's timing.

Run 40: spare gates tied open
-----------------------------

With GATE tied high the spare flops are clocked in both modes, and the
sign-off's constraint and slack checks passed (``--only constrained,slack``,
+0.265 ns setup, +0.099 ns hold). The flops then take every core edge, and the
project's power check gave 48.4% for partial load against 46.0% in release
1.3, 1.4 mW more at partial load. The project's clock check also failed on the
39 spare gate enables that have no path to time, and now counts enables on tie
cells apart. The layout was rejected.

Run 41: spare gates on scan_en
------------------------------

Both GATE and SCE of each spare gate went onto ``scan_en``, which the
functional constraints leave free: the gates are closed in functional use and
the timer times them in both modes. On this layout the ECO stage stopped in its
own layer comparison::

    FAIL meco-layers: 3 held wiring elements of build/gsp_125/final/gsp.def are missing from build/gsp_125_meco/eco/route/gsp.def and 0 are new

The present input net of ``u_regs.core_rdata[10]``, which the change must
reroute to a mux2, held a 1.7 um TopMetal1 jog, and a route on Metal2 to Metal5
cannot give it back. In the base layout 106 nets held TopMetal1 in the standard
cell area outside the macros as well. The speed grade now keeps TopMetal1 over
the macros alone: the route stage takes TopMetal1's whole capacity away in 142
regions of the core that no macro covers (``topmetal_over_macros_only`` in
``flow/gsp_125.tcl``).

Run 42: the base with spares, signed off
----------------------------------------

Global routing left no overflow (tightest gcell 102%), and the flow's timing
gave +0.073 ns of setup and +0.030 ns of hold. 106 nets still use TopMetal1, all
of them over the macros. The whole sign-off passed every check but ``record``,
whose rows were those of release 1.3 (cell area 578,284 um2 against 547,541).
Repeated with ``--record``::

    PASS  slack        39 of 39 items passed, 159 s
    PASS  frozen       4 of 4 items passed, 219 s
    PASS  drc          3 of 3 items passed, 1211 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=5.7828e+05 wire_length_um=2.234e+06 power_mw=78.152 period_ns=8 setup_slack_ns=0.26948 hold_slack_ns=0.094048 ...
    SIGNOFF PASS gsp_125: 30 passed; not applicable: rebuilt, levels, faults, record

Its other figures: clock skew 0.324 ns, port skew 0.219 ns, clock slew 98.3
ps, shift setup +15.56 ns, static drop 0.044%, 88 crossings, 500 Mpix/s. The
frozen check holds the ports, pins, pin order and outline to release 1.2's
final DEF, and the LEF equals release 1.2's but for comments and 4,806 antenna
lines.

Run 43: the metal-only ECO, signed off
--------------------------------------

The stage bound the change to 94 spares and routed 211 nets in one trial, with
no spare shut in::

    meco-plan: bound 1 sg13g2_a21oi_1, 4 sg13g2_buf_2, 3 sg13g2_inv_1, 29 sg13g2_mux2_1, 11 sg13g2_nand2_1, 11 sg13g2_nor2_1, 1 sg13g2_o21ai_1, 30 sg13g2_sdfrbpq_1, 4 sg13g2_slgcp_1
    meco-bind: 94 spares bound, 60 nets created, 268 pins connected, 211 nets to route, no cell added, removed, moved or resized
    changed nets 211, unrouted 0, with one pin and no wire 12
    router violations 0
    antenna violations 0
    meco-splice others: 32965 other nets and 112088 lines outside the nets are byte-identical
    meco-layers def: 9267 wiring elements with 9040 vias through TopVia1 or TopMetal1, 2 pins, 0 blockages and 2 via definitions on them are the same
    meco-cells PASS: 108326 cells, none added, removed, moved or resized; die, rows and pins equal
    meco-layers gds: 44466 merged shapes on 4 GDS layers of TopVia1 and TopMetal1 are the same

The whole sign-off's ``frozen`` check passed all nine items against the final
DEF of ``gsp_125``, and its goals gave 0 cells added, removed, moved and
resized and 241 rerouted nets against the estimate of 211 and the goal of 422.
Its first run failed only ``record``, which had no row for the configuration.
Repeated with ``--record``::

    PASS  frozen       9 of 9 items passed, 235 s
    PASS  drc          3 of 3 items passed, 1210 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=24850 ... cell_area_um2=5.7828e+05 wire_length_um=2.2616e+06 power_mw=78.224 period_ns=8 setup_slack_ns=0.26948 hold_slack_ns=0.10039 ...
    SIGNOFF PASS gsp_125_meco: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence check proved the layout's netlist against the patched copy
synthesized at 8.0 ns (24,850 cells), and the bench passed its twelve runs at
8.0 ns.

Of the 94 bound spares, 72 are in the register pool: the 30 flops and their 4
gates, 27 of the 29 mux2, the 4 buffers and 7 of the decode gates. The other
22, most of the decode gates, came from clusters near the address registers at
x = 34 to 182 um, since their targets lie more than 150 um from the register
pool. The distance from each bound spare to the farthest pin that it drives
has a median of 160 um and a maximum of 638 um, a decode gate whose loads span
the address registers and the read data muxes. ``metal-only-eco-bindings.txt``, the stage's
list of run 43, gives every one. Two flops behind the fourth bound gate take LAST_FRAME's load
clock and leave the pool.

By the flow's timing at the slow corner, the read data inputs keep +0.77 ns of
setup and +0.64 ns of hold, and the LAST_FRAME flops +6.11 ns of setup and
+0.78 ns of hold.

The changed nets use Metal1 to Metal5 and Via1 to Via4, old wiring and new, and
every other net and every cell is unchanged, so these are the masks that
change. Metal1 changes only where the router's wiring reaches a pin. The base
layers, TopVia1, TopMetal1 and the layers above are those of ``gsp_125``.

Own checks
----------

``make g125-own`` and ``make meco-own`` on the final layouts, with each bench
run at 8.0 ns. The worst flop pair at the slow corner now ends at a spare flop
(``spare_24_sdfrbpq_1_0``).

.. table::

   ==========================  ================  ================  ================
   check                       release 1.3       ``gsp_125``       ``gsp_125_meco``
                                                 (run 42)          (run 43)
   ==========================  ================  ================  ================
   scan flush                  PASS              PASS              PASS
   four-state run              PASS              PASS              PASS
   gated-flop share            98.9%             98.9%             98.9%
   utilization                 56.4%             57.8%             57.8%
   flop skew, slow (ns)        0.322             0.357             0.357
   insertion, slow (ns)        0.822 to 1.742    0.731 to 1.731    0.735 to 1.735
   clock slew, slow (ns)       0.165             0.157             0.157
   power full / partial / idle 29.64 / 13.63 /   30.15 / 14.01 /   30.21 / 14.03 /
   (mW)                        2.02              2.33              2.33
   partial / full              46.0%, FAIL       46.5%, FAIL       46.4%, FAIL
   reset, collision checks     8.695 ns only     PASS at 8.0 ns    PASS at 8.0 ns
   queue checks                8.695 ns only     FAIL (pending)    PASS at 8.0 ns
   ==========================  ================  ================  ================

The queue checks of ``gsp_125`` count no violation, but ``backpressure`` stops
on the locked bench's own precondition at the fixed phase of seed 1, which
``signoff/pending`` lists (own-queue-checks). The bench of ``gsp_125_meco`` adds
short active frames until the condition holds, and passes.

Before and after
----------------

.. table::

   ==============================  ===================  ===================  ===================
   figure                          release 1.3          ``gsp_125``          ``gsp_125_meco``
   ==============================  ===================  ===================  ===================
   setup, slow (ns)                +0.266               +0.269              +0.269
   hold, fast (ns)                 +0.054               +0.094               +0.100
   global route overflow           0                    0                    0 (changed nets)
   placed cells                    31,364               33,242               33,242
   cell area (um2)                 547,541              578,284              578,284
   utilization, own check          56.4%                57.8%                57.8%
   clock skew, sign-off (ns)       0.256                0.324               0.324
   sign-off power (mW)             77.653               78.152              78.224
   ==============================  ===================  ===================  ===================

Not checked: DRC density was not run. Both SPEF corners come from one
extraction model. The four-state run does not watch LAST_FRAME, whose clearing
at power-up was seen only in the reset run's register reads.

.. image:: spare-pool.png

``spare-pool.png``: the final layout of run 42 with the 1,287 spare cells
highlighted. The register pool is the block left of centre, the clusters the
small marks spread over the standard-cell area. The record queue regions along
the south edge hold none.

.. image:: metal-only-eco.png

``metal-only-eco.png``: the final layout of run 43 with the 94 bound spares and
the 211 rerouted nets highlighted.
