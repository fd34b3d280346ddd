Run 15: clock-power
===================

On the final layout of run 11 the power check gave 2.68 mW of idle standard-cell
power, against 1.03 mW on the placed netlist of run 10, which has no clock
tree. The tree had 2,028 buffers on ``core_clk``. This run splits the clock
network's power into its parts, changes the tree so that less of it switches
on every cycle, and adds the clock-path slew limit to both modes.

The figures come from the bench runs ``idle``, ``partial`` and ``workload`` on
the clock tree stage's netlist, analysed at the typical corner with placement
parasitics, so all of them are estimates. That stage writes no netlist, so one
was written from its database with ``write_verilog`` and checked with ``make
own-power OWN_STAGE=cts OWN_SPEF=``. The power check now prints the clock
network in three parts, and these add up to report_power's Clock row:

- the always-on tree, every buffer between a clock port and the clock gates'
  CLK pins, the free-running flops and the SRAMs, with its nets
- the clock gates' own internal power
- the gated trees, every buffer behind a gate, with the gate's output net

Cause
-----

The always-on tree of run 11 had 126 buffers and drew 1.18 mW in every run,
more than half the idle figure. Its own nets took only 0.26 mW of that. The
rest was the buffers' internal power, which hardly depends on their load. At
the typical corner an sg13g2_buf_16 drew 16.8 uW at 115 MHz, an sg13g2_buf_8
8.4 uW and an sg13g2_buf_2 2.2 uW, and the tree had 29 of the first and 40 of
the second ahead of its gates.

.. code-block:: text

   clock test=idle: always-on tree 1.177 mW (126 buffers), clock gates 0.161 mW (93), gated trees 0.001 mW (1934 buffers)
   clock test=partial: always-on tree 1.177 mW (126 buffers), clock gates 0.218 mW (93), gated trees 2.626 mW (1934 buffers)

Counted by what each always-on buffer drives, the tree with the new slew
limit (the first row below) had 82 buffers that lead only to clock gates
(0.38 mW), 57 that lead only to free-running flops (0.21 mW) and 31 at the top
that serve both (0.44 mW, mostly sg13g2_buf_16). Most of the first group were
strings of sg13g2_buf_2 that each drive one gate alone. The tree builder
balances the short gated branches against the long ones with them, ahead of
the gate, so they switch on every cycle although the flops behind the gate
seldom do.

Fix
---

Each idea was judged at the clock tree stage, after its timing repair, from
the placement of run 11. The always-on figure does not depend on the bench's
activity.

.. table::

   ==============================================  ==========  =======  =======  ========  =======  =======
   tree                                            always-on   idle     partial  workload  partial  setup
                                                   (mW,        (mW)     (mW)     (mW)      ratio    WNS
                                                   buffers)                                         (ns)
   ==============================================  ==========  =======  =======  ========  =======  =======
   run 11, no slew limit                           1.18, 126   2.38     15.44    27.93     55.3%    +0.422
   slew limit of 0.38 ns                           1.02, 170   2.14     15.06    27.49     54.8%    +0.508
   gated trees first, trunk second                 0.72, 87    1.94     22.18    41.43     53.5%    +0.421
   no sg13g2_buf_16, strings moved behind gates    0.76, 113   1.91     14.77    27.07     54.6%    +0.515
   the same with clusters of 90 um                 0.75, 101   1.89     14.25    26.16     54.5%    +0.498
   ==============================================  ==========  =======  =======  ========  =======  =======

Building the gated trees first and the trunk in a second pass gave the
smallest trunk, but the second pass sized the gated trees up to
sg13g2_buf_16, which nearly quadrupled their power at full load, and the lifted SRAM
clock pins of lane 3 reached 0.40 ns of slew. Sizing every always-on buffer
down to the smallest one that kept its slew under 0.25 ns took the trunk to
0.41 mW, but the core flops' latency then spread over 0.68 ns at the slow
corner, and the SRAM clock pins reached 0.51 ns. Neither was kept.

The last row was adopted. The tree is built from sg13g2_buf_2, sg13g2_buf_4
and sg13g2_buf_8 with an sg13g2_buf_8 at the root, in clusters of at most 90
um. Each string of buffers that drives one clock gate alone is then moved
behind that gate and placed at it. The slew limit in the constraints changes
the placement, so the adopted flow was placed again before its tree was built.
It moved 38 buffers behind their gates.

.. table::

   ===============================  ========  ========  =========  =========
   part (mW)                        idle      idle      partial    partial
                                    before    after     before     after
   ===============================  ========  ========  =========  =========
   always-on tree                   1.177     0.898     1.177      0.898
   clock gates                      0.161     0.161     0.218      0.217
   gated trees                      0.001     0.001     2.626      2.106
   clock network                    1.339     1.060     4.021      3.221
   standard cells                   2.384     2.077     15.442     14.595
   ===============================  ========  ========  =========  =========

The always-on tree has 139 buffers after the change against 126, but none is
an sg13g2_buf_16. The gated trees have 1,556 buffers against 1,934, and at
full load they draw 4.06 mW against 4.99, so the workload run fell from
27.93 to 26.65 mW.

.. code-block:: text

   clock test=idle: always-on tree 0.898 mW (139 buffers), clock gates 0.161 mW (93), gated trees 0.001 mW (1556 buffers)
   clock test=partial: always-on tree 0.898 mW (139 buffers), clock gates 0.217 mW (93), gated trees 2.106 mW (1556 buffers)
   power test=partial: standard cells 14.595 mW, macros 10.158 mW beside them (typical corner, placement parasitics, an estimate)
   FAIL power: test=partial / test=workload standard-cell power is 54.8%, limit 40%

Final layout
------------

The whole flow then ran to the GDS. Global routing met setup by 0.409 ns and
hold by 0.063 ns before repair, the routed layout had no DRC or antenna
violation, and the ECO stage found nothing to repair. The sign-off command
ran its slack, electrical, clocks and sdc checks (``signoff run
signoff/gsp.toml --only slack,electrical,clocks,sdc``), and all four passed.

.. table::

   ==============================  ===========  ==========
   figure                          run 13       run 15
   ==============================  ===========  ==========
   setup WNS, sign-off (ns)        +0.647       +0.631
   hold WNS, sign-off (ns)         +0.090       +0.102
   clock skew, sign-off (ns)       \-           0.175
   port skew, sign-off (ns)        \-           0.102
   clock-pin slew, typical (ps)    \-           95
   idle power (mW)                 2.680        2.407
   partial power (mW)              16.209       15.362
   workload power (mW)             29.176       27.886
   partial ratio                   55.6%        55.1%
   cell area (um2)                 533,813      523,626
   ==============================  ===========  ==========

The power figures on both layouts come from ``make own-power`` with the flow's
extraction, and those of run 13 are the ones recorded on the layout of run 11.
On the final layout the always-on tree draws 1.289 mW, more than the
placement estimate, and the gated trees draw 2.899 mW in the partial run.

The clock-slew check read 8,267 pins (8,130 on ``core_clk`` and 137 on
``reg_clk``) at every corner in both modes. Both modes give the same slews,
since the shift mode only opens the gates.

.. table::

   ========  ===========  ===========  ======================================
   corner    func (ns)    shift (ns)   worst pin
   ========  ===========  ===========  ======================================
   slow      0.153        0.153        ``g_lane[1].u_lane.host_rdata[13]``
                                       flop CLK
   typical   0.102        0.102        the same
   fast      0.068        0.068        the same
   ========  ===========  ===========  ======================================

The check was seen to fail on a copy of the final DEF whose 468 tree buffers
of drive 4 and 8 were swapped for sg13g2_buf_1 (``break_inputs.tcl weak``,
then ``scripts/clock_slew.tcl`` with the final SPEF at the slow corner):

.. code-block:: text

   broken: 468 clock tree buffers weakened to sg13g2_buf_1
   clock-slew func at slow: 8267 clock network pins (8130 of core_clk, 137 of reg_clk), worst 0.908 ns at g_lane[1].u_lane.u_sram_wave.u_macro/A_CLK, limit 0.380 ns
   FAIL clock-slew: func at slow: 225 of 8267 clock pins over 0.380 ns

What remains
------------

Partial load stays above the limit of 40%, because the clock network is only
a fifth of the partial run's power. The always-on tree still holds 73
buffers that lead only to free-running flops (0.25 mW at the tree stage),
where the balancing has no gate to hide behind. The whole sign-off, the other
project checks' bad inputs and the power figures with the sign-off's own
parasitics were not run on this layout. ``make own-test`` stopped at its
reset case, whose broken netlist passed the four-state simulation on both the
placed and the final netlist of this run, so the clock-slew case was run by
hand with the same commands.
