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

The ECO stage
-------------

``make eco-layout`` runs the stage on the routed database of release 1.1
(``build/gsp/eco/gsp.odb``, before filler) and then the flow's own finishing
script. The stage ran with six threads, as every layout stage does, and its
result repeats exactly.

The first trials placed the added cells at the mean of the pins they join and
then legalized them. Three faults showed before the first route:

- The active flags are taken from ``rec_out_tdata`` at the pins. The copied
  load on lane 3's output multiplexer gate (an ``sg13g2_o21ai_1``) pulled a
  long wire to the new flops, with a slew of 3.9 ns, and the port path missed
  by 1.053 ns. Every added load on a stream port's net now hangs behind a
  buffer beside the port buffer (7 taps).
- The address decode of 0x0008 and the read multiplexer, copied with the
  synthesis's own sizes, were legalized up to 88 um away where the rows near
  ``u_regs`` are full, and the read path missed by 0.557 ns. The stage now
  holds every kept cell and net and repairs the added logic alone, which left
  +0.422 ns at placement.
- The scan enable tree is built of inverter pairs, so the first tree search,
  which followed buffers only, hung the new flops' scan enables on the port
  buffer's net across 800 um, and hold failed by 0.194 ns after the route.
  The search now follows inverter pairs, and the scan enables join the tree's
  leaf nets through added buffers. The same search moved the copied inverter of
  the core reset from the reset root to a leaf net.

The first whole sign-off run then failed ``parasitics``, ``power`` and ``ir``:
86 nets of the added flops were only partly annotated, because the added cells
had plain brackets in their names where the database keeps the netlist's
escaped ones. The stage now escapes them.

Result against the estimate
---------------------------

.. table::

   ====================================  ============  =============================================
   item                                  estimate      result
   ====================================  ============  =============================================
   flops                                 36            36, all scan flops (``sg13g2_sdfrbpq_1``)
   clock gates                           2             2, on two leaf nets of the core clock tree
   cells added                           about 475     467 (``cells_added``): 450 from the cones,
                                                       7 port taps, 6 scan enable and 5 reset
                                                       buffers, 5 clock buffers under the two
                                                       gates and 1 scan link buffer, less the
                                                       synthesis buffers that repair took out
   cells removed                         about 240     236 (``cells_removed``), all in the old cone
                                                       of ``u_regs.core_rdata``
   cells resized, cells moved            0             0 and 0
   nets rerouted                         about 764     740 by the stage's count of nets whose pins
                                                       changed, 1,135 by sign-off's
                                                       ``nets_rerouted``, which also counts nets
                                                       whose wires the router moved
   scan                                  one chain     chain 5 grows from 674 to 710 flops, entered
                                         to 710        from ``u_frame.frame_step[5]`` through one
                                                       buffer
   setup of the new paths (slow)         above +0.447  the block's worst path is unchanged
   hold of the new paths (fast)          0.1 ns        +0.100 at placement
   ====================================  ============  =============================================

The goals hold: ``cells_moved`` 0 (at most 0), ``cells_added`` 467 (at most
950), ``nets_rerouted`` 1,135 (at most 1,528).

Timing, before and after
------------------------

.. table::

   ===================================  ===============  ===============
   figure                               release 1.1      release 1.2
   ===================================  ===============  ===============
   flow's own extraction, setup (slow)  +0.447 ns        +0.448 ns
   flow's own extraction, hold          +0.080 ns        +0.074 ns
   sign-off, setup (slow)               +0.663 ns        +0.663 ns
   sign-off, hold (fast)                +0.093 ns        +0.093 ns
   clock insertion (slow, core clock)   0.674 to 1.925   0.679 to 2.175
   sign-off port skew (slow)            0.190 ns         0.309 ns
   sign-off clock slew (typical)        \-               99.3 ps
   cells placed                         31,020           31,251
   cell area (um2)                      543,021          547,167
   power, whole run (mW)                70.917           71.231
   ===================================  ===============  ===============

The latest clock now reaches the count flops, through their gate and a buffer,
0.31 ns after the mean of the port registers, against the sign-off's bound of
0.5 ns.

Sign-off runs
-------------

Run 25, the first whole sign-off of ``gsp_eco``, failed ``parasitics`` (86 of
31,910 loaded nets only partly annotated, the added flops' pins among them),
``power`` and ``ir`` (``the parasitics do not fit the layout (net
u_frame_status.active_count\[1\]$_DFF_PN0_ not found)``) and ``record`` (no row
yet). Everything else passed, DRC and LVS included.

Run 26, with escaped names, passed every check and recorded its figures, but
the clock slew at the six sample flops, driven by their clock gate alone, was
149.8 ps at the typical corner against 150 ps. Every added gate now drives its
flops through a buffer, as the tree's own gates do.

Run 27 passed and recorded its figures in ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 192 s
            note: placement: frozen.except allows 236 changes
            note: clock_tree: frozen.except allows 43 changes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed, 518 s
    goals | cells_moved | 0 (at most 0)
    goals | cells_added | 467 (at most 950)
    goals | nets_rerouted | 1135 (at most 1528)
    clocks | port_skew/func/slow_1p08V_125C/core_clk | 0.30905 ns (at most 0.5),
        u_frame_status.active_count[7]$_DFF_PN0_/CLK at 2.123, mean 1.814
    clocks | slew/func/typ_1p20V_25C | 99.328 ps (at most 150)
    SIGNOFF PASS gsp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen table (``signoff/gsp_eco_frozen.toml``, written by
``scripts/eco_frozen.py`` from the start and final DEF) lists the 236 removed
cells and the 43 cells added to the clock tree (36 flops, 2 gates, 5 buffers).

Own checks on the ECO's layout
------------------------------

``make eco-own`` passes every check but the power limit, which stays in
``signoff/pending``: scan flush through all eight chains (chain 5 at 710
flops), the four-state run, 98.9% of flops gated (4,787 of 4,841), 56.4%
utilization, clock skew 0.393 ns between flops with the clock gates' enable
checks at +1.374 ns setup and +0.429 ns hold, clock-path slew 0.177 ns, no
TopMetal2 shapes, the same-edge probe, the queue checks, the reset run and the
power split. Power (typical corner, estimates) is 27.04 mW at full load, 12.42
mW at partial load (45.9%) and 1.74 mW at idle (6.4%). ``make eco-test`` shows
the chain trace failing on the layout with one added flop off its chain.

The patched bench passes all twelve runs with FRAME_STATUS checked in each,
lines 100% and branches 98.8% (the saturation branch, which the proof covers,
and one branch of ``gsp_lane``), and the mutants 28 of 30 and 20 of 20, with the
survivors of release 1.1 (review cases F1 and F3).

Files outside the stage scripts
-------------------------------

The release 1.1 RTL, constraints, bench, model, ``flow/`` scripts and synthesis
script are unchanged. Three files that they share were extended, and the
release run's ``record`` check on ``gsp`` shows that release 1.1 still rebuilds
with its recorded figures:

- ``Makefile``: the ECO's make include, and ``make signoff``, ``all`` and
  ``ci`` cover the ECO.
- ``signoff/own.mk``: the reset run takes its model from ``OWN_MODEL``, so the
  ECO's own checks read the patched model.
- ``tools/tools.mk``: the proof's command. A change to it redoes every stage,
  and the rebuilt release 1.1 layout equalled the old one.

The flow's ECO stage of release 1.1 copies its SPEF with the old date, so
``make`` runs that stage again each time. It passes its database on unchanged,
and the frame status stage starts from its content.

Not checked
-----------

- The proof covers the counter unit alone. The wiring of the active flags and
  the read multiplexer are covered by the bench only.
- The bench places reads at the counting and restart edges in the
  ``backpressure`` run alone, one of each.
- The density rules of the DRC deck were not run, as for release 1.1.
