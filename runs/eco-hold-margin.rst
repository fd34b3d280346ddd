Run 4: eco-hold-margin
======================

The routed database of run 3 met hold at the fast corner by only 0.052 ns on
extracted parasitics, below the 0.1 ns that the clock tree and routing stages
repair to. A trial of the ECO stage therefore acted whenever hold fell below
0.1 ns, not only below zero. It found 61 ends under the margin, mostly SRAM
data and mask inputs and the register port's held words:

.. code-block:: text

   [INFO RSZ-0046] Found 61 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   0.052 |   0.000 | g_lane\[0\].u_lane.u_sram_model.u_macro/A_DIN[11]
           1 |       0 |     610 |            0 |    +0.4% |   0.047 |   0.000 | g_lane\[0\].u_lane.u_sram_model.u_macro/A_DIN[11]
           3 |       0 |     918 |            0 |    +0.5% |   0.106 |   0.000 | g_lane\[0\].u_lane.u_sram_model.u_macro/A_DIN[6]
       final |       0 |    1087 |            0 |    +0.6% |   0.116 |   0.000 | rec_in_tready
   [WARNING GRT-1347] This repair removed the detailed wires of 1019 net(s) that it changed.

.. table::

   =====================  ===========  ===========
   figure                 before       after
   =====================  ===========  ===========
   setup WNS (ns)         +0.530       +0.530
   hold WNS (ns, fast)    +0.052       +0.116
   hold buffers added                  1,087
   cell area (um2)        551,929      559,835
   DRC count              0            0
   antenna violations     0            0
   =====================  ===========  ===========

The round routed clean and kept setup, but it spent 1,087 buffers on 61 ends.
Each repaired net loses its extracted wires and goes back to an estimate, so
the first pass of repair saw hold get worse and padded widely. The sign-off
timing checks on run 3's layout then read +0.068 ns of hold at the fast corner
with no ECO at all.

The ECO stage was set to act only on negative slack or a broken electrical
limit, and to repair hold to 0.1 ns once it acts. On run 3's layout it now
reports that nothing needs repair. This trial's database was not signed off.
