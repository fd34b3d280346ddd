Run 1: tree-clusters
====================

The first clock trees were built on the placed design (20,454 cells, placed
setup slack +0.908 ns with ideal clocks) to choose how the leaf clusters are
bounded. Four trees were built from the same placement and timed before any
repair, with placement estimates at the slow and fast corners. All four kept
the leaves at 8 sinks, as the kit's fanout limit asks.

.. table::

   ==============================  =========  ============  =========  =========  ===========
   leaf clusters                   buffers    core latency  setup WNS  hold WNS   cell area
                                   core_clk   (ns, slow)    (ns)       (ns)       (um2)
   ==============================  =========  ============  =========  =========  ===========
   at most 60 um across            2,283      0.97 to 1.59  +0.024     -0.029     549,494
   no bound on the span            979        1.42 to 2.01  -0.413     -0.060     538,265
   at most 120 um across           1,450      1.15 to 1.77  -0.173     -0.022     543,100
   60 um, skew bounded to 0.2 ns   2,296      1.69 to 1.86  -0.243     -0.441     548,685
   ==============================  =========  ============  =========  =========  ===========

The worst setup path of every tree is scan_en into the register port's flops,
which the constraints bound by one core period from an input delay that counts
from the core clock's mean arrival. A later core tree therefore costs these
paths its whole insertion delay:

.. code-block:: text

   4.348    6.221 ^ input external delay
   0.135    6.356 ^ input8558/X (sg13g2_buf_16)
   ...
   0.266    8.540 ^ scan_enable_tree_1_329/X (sg13g2_buf_4)
            8.543   data arrival time
   8.695    8.695   max_delay
           -0.198   slack (VIOLATED)

That is the 120 um tree. The unbounded clusters saved 57% of the clock buffers
but made the tree about 0.4 ns later. The skew bound balanced the SRAMs with the
flops, which moved their clock pins later and broke hold into the model
tables by 0.44 ns (A_BM of lane 0), since the SRAM Liberty asks 0.37 ns of hold
at the fast corner.

Clusters of at most 60 um were kept, with no skew bound. The flops of core_clk
then lie within 0.10 ns of each other at the slow corner, and the SRAMs come
earlier. Repair was not run on these trees, and their parasitics are
placement estimates.
