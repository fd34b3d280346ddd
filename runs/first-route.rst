Run 3: first-route
==================

The first run through routing, the ECO stage and finishing, on the clock tree
of run 2. Global routing with 65% of Metal2, 50% of Metal3 and 15% of the upper
layers held back ended without overflow after five extra rounds:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 2280 tracks on 1531 gcell edges, 78 edges short of tracks.
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Total          1302954        254060           19.50%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (619.2, 892.8) (648.0, 921.6) um: 84% of what detailed routing can fill

The tightest place is lane 1's channel beside the pins of its model table. The
picture shows no other crowding, and the east end of lane 3's south band holds
mostly filler. No antenna violation was left on the global routes. Detailed
routing reached zero violations in its sixth pass and cured 65 antenna
violations with 71 jumpers.

.. table::

   ========================  ================  ================  ================
   figure                    global route      after repair on   routed and
                                               global route      extracted
   ========================  ================  ================  ================
   setup WNS (ns)            +0.515            +0.526            +0.530
   setup TNS (ns)            0                 0                 0
   hold WNS (ns, fast)       +0.029            +0.100            +0.052
   overflow                  0                 0                 0
   DRC count                 not routed        not routed        0
   wire length (um)          not kept          1,805,656         1,850,989
   ========================  ================  ================  ================

Repair on the global routes added 142 buffers for slew and load and 189 hold
buffers. The worst setup path is the joined ready term from rec_in_tvalid to
tgt_tready, which has 1.4 ns between the two port budgets. Three hold buffers
on it cost about 0.33 ns of that:

.. code-block:: text

   3.500    5.027 ^ input external delay
   0.149    5.282 ^ _15744_/X (sg13g2_and2_1)
   0.125    5.408 ^ hold11433/X (sg13g2_buf_2)
   0.104    5.512 ^ hold11434/X (sg13g2_buf_2)
   0.106    5.618 ^ hold11435/X (sg13g2_buf_2)
  -3.500    6.272   output external delay
            0.530   slack (MET)

The worst hold ends after extraction are the data and mask inputs of the SRAMs
(0.052 ns at A_DIN[11] of lane 0's model table, whose Liberty asks 0.373 ns of
hold). The ECO stage found nothing below zero and passed the database on. The
GDS merge found a drawn layout for every placed cell and no pin shape off the
drawn metal.

Both of the stages' own stops were seen to fail once on a bad input. With the
setup floor raised to 1.0 ns, the routing stage stopped before detailed
routing ("setup slack on global routes is 0.538 ns, below 1.0 ns") and wrote
no database. With the waveform table's GDS left out, the merge stopped ("cells
without a drawn layout: RM_IHPSG13_1P_512x32_c2_bm_bist") and wrote no GDS. The
copy of bare pin shapes onto drawn metal has not yet had a pin to copy.

A run of the sign-off timing checks alone (slack, electrical and clocks) on
this layout gave a setup slack of +0.729 ns and a hold slack of +0.068 ns and
passed all three. The rest of the sign-off was not run on this layout.
