Run 25: frame-status-eco
========================

Release 1.2 adds the read-only register FRAME_STATUS (interface specification,
Register map) as a functional ECO on the routed database of release 1.1. The
RTL of release 1.1 is unchanged. ``eco/frame_status_rtl.patch`` adds the unit
``gsp_frame_status``, its read multiplexer input and the new ID to a copy, and
the ECO stage copies the changed registers' fan-in cones from the synthesis of
that copy into the routed database.

Estimate
--------

The estimate was made from the cone listing of the patched synthesis
(``scripts/eco_cones.py``) and the routed database of release 1.1. The ECO
stage had already been tried to placement and routing while it was written, so
the estimate was not committed before the first trial.

.. table::

   =============================  ==========================================================
   item                           estimate
   =============================  ==========================================================
   flops                          36: handshake, tuser and four active flags (6), active
                                  count (22), frame count (8)
   clock gates                    2: sample gate and count gate, each a new sink on a leaf
                                  net of the core clock tree
   cells added                    450 from the cones (the 36 flops, the 2 gates, 412 gates
                                  of the counter, the address 0x0008 decode and the whole
                                  read multiplexer of ``u_regs.core_rdata``), and about 25
                                  buffers for fanout, port taps and the clock under the
                                  count gate: about 475
   cells removed                  the old read multiplexer cone of ``u_regs.core_rdata``,
                                  about 240 gates and repair buffers
   nets rerouted                  about 475 new nets, 257 nets at the cones' edges and 32
                                  read data inputs: about 764
   scan                           the 36 flops join one core chain at the link nearest to
                                  them, which grows from 674 to 710 flops
   new paths, setup (slow)        the counts reach ``core_rdata`` through the read
                                  multiplexer in about 3 ns of the 8.695 ns period, and
                                  ``rec_out_tready`` meets one AND gate and a flop. Neither
                                  is expected to come near the block's worst slack of
                                  +0.447 ns
   new paths, hold (fast)         at least the flow's hold margin of 0.1 ns after repair of
                                  the added logic
   =============================  ==========================================================

The configuration's own bounds are twice these figures: at most 950 cells
added and 1,528 nets rerouted, and no existing cell moved.
