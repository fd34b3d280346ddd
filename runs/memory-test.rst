Run 50: memory-test
===================

Run 50 is ``make memory-test memory-test-netlist memory-test-ci host-branch
host-branch-test slot-figures-check slot-figures-test`` at commit 73fe0df, on
a build whose five final DEFs are those of release 1.5 (run 49). It simulates
the memory test of the integration notes (Test) on the RTL of the three
functions and on the final netlist of ``gsp_compact``, with the kit's macro
models, and it checks the host's branch on the ID and the generated slot
figures. The whole run took 71 s of wall time, at most four simulator processes
at a time.

March
-----

Every march passed. Each of the 51,200 accesses of the whole march was timed
from its request to the next one, with the host answering at the next
``reg_clk`` edge, and every access took the same count in every run::

    PASS memory-test rtl/release_1.1: 51200 accesses in 460799 reg_clk cycles, 18.432 ms at 25 MHz (derived 18.432 ms), period wave 9 ack 7, model 9 ack 7, 17 s
    PASS memory-test netlist/march: 51200 accesses in 460799 reg_clk cycles, 18.432 ms at 25 MHz (derived 18.432 ms), period wave 9 ack 7, model 9 ack 7, 29 s

.. table::

   ==========================  ========  ===============  ===============  ==========
   run                         words     simulated time   derived time     wall time
                                         (ms)             (ms)             (s)
   ==========================  ========  ===============  ===============  ==========
   release 1.1 RTL             all       18.432           18.432           17
   frame status RTL            all       18.432           18.432           12
   LAST_FRAME RTL              all       18.432           18.432           12
   stall, LAST_FRAME RTL       all       18.440           18.432           15
   ``gsp_compact`` netlist     all       18.432           18.432           29
   CI march, LAST_FRAME RTL    64        2.304            2.304            2
   CI stall, LAST_FRAME RTL    16        0.584            0.576            1
   ==========================  ========  ===============  ===============  ==========

The simulated time falls one cycle short of 9 x 51,200 because the first access
after the reset is accepted a cycle earlier, as the interface specification
gives. The stall run adds the 200 cycles of its held stall. The whole march on
the netlist needed no shortening, since it ran in under a minute.

In the stall case six beats enter with ``drv_ready`` at 0 and stay in flight.
The first write of the march is not acknowledged in the 200 cycles of the
stall, and it completes 6 cycles after ``drv_ready`` rises. The case's own bad
input releases the stall after 20 cycles and fails::

    MEMTEST FAIL: the first access was acknowledged 23 reg_clk cycles after its request, within the 200-cycle stall

Bad inputs
----------

Each fault is forced inside one macro's simulation model from the start, and
each run marches the first 32 words of each table, carrying on past the first
mismatch. The checker models the march under the fault and requires every
mismatch that the bench names to be one that the model gives, in the injected
lane and table alone. The RTL runs are on the LAST_FRAME copy. RTL and netlist
named the same.

.. table::

   ===============  =====================================  ==============================================  ==========
   case             fault                                  first mismatch named                            mismatches
   ===============  =====================================  ==============================================  ==========
   ``read0_wave``   read data bit 13 stuck at 0, lane 1,   lane 1, wave, word 0, bit 13, up(r1,w0), solid  144
                    waveform
   ``read1_model``  read data bit 37 stuck at 1, lane 3,   lane 3, model, word 1, bit 5, up(r0,w1), solid  88
                    model (bit 5 of half 1)
   ``addr0_wave``   address bit 3 stuck at 0, lane 2,      lane 2, wave, word 8, bits 0 to 31, up(r0,w1),  128
                    waveform                               solid
   ``mask1_model``  bit-mask bit 40 stuck at 1, lane 2,    lane 2, model, word 1, bit 8, up(r0,w1), solid  64
                    model
   ===============  =====================================  ==============================================  ==========

The checker's own bad input takes the case file of ``mask1_model`` with lane 1
in place of lane 2 and fails on the run's log::

    FAIL memory-test wrong_lane: names lanes 2, expected only lane 1

Host's branch and slot figures
------------------------------

``make host-branch`` read ID 0x47535001, 0x47535002 and 0x47535003 on the three
RTLs. The first two took the FRAME_STATUS branch and read 0x0009 as 0; the
LAST_FRAME copy read LAST_FRAME as 0x0200000a, frame 2 with its 10 active
records, where FRAME_STATUS was one frame ahead. Its bad input, the LAST_FRAME
copy under the frame status copy's expectation, failed on the ID.

``make slot-figures-check`` found the figures in ``doc/slots`` equal to the
five final DEFs, and those of ``gsp``, ``gsp_125`` and ``gsp_125_meco`` equal to
release 1.2's. On a copy of release 1.2's DEF with ``rec_in_tdata[0]`` moved
4.32 um west it failed::

    FAIL slot-figures: doc/slots/gsp_eco_pins.csv line 2 reads 'rec_in_tdata[0],south,Metal2,64.32,0.36', build/slots/bad/gsp_eco_pins.csv 'rec_in_tdata[0],south,Metal2,60.00,0.36'

Every figure that the integration notes had typed by hand equalled the
generated one.

Not checked
-----------

- The bad inputs march 32 words and the CI march 64, so they reach address bits
  0 to 4 and 0 to 5 of the register port's word address alone. Only the whole
  march reaches all nine, and no address fault above bit 5 is injected.
- Faults are held from the start of the run. Transition and coupling faults
  are not injected, and the unknown-bit handling of the checker was tried only
  outside make.
- The checkerboard alternates over the macros' logical map, since the cells'
  physical order is not known to the block.
- The host samples ``reg_ack`` at the ``reg_clk`` edge, as the other benches
  do, and one phase between the clocks (the register clock 5.3 ns behind) was
  run. The phase drifts by about 0.4 core cycles from one access to the next,
  so the march passes through every phase.
- The stall case holds ``drv_ready`` alone, with six beats in flight. A stall of
  ``rec_out_tready``, or one with the input full, was not run.
