Run 16: record-queue
====================

The project's power check failed on the layout of run 11: partial load drew
55.6% of full load against the specification's limit of 40%. Two attempts had
been made, the gated record buffer of the plan and the five RTL changes of run
10. This run is the third, a change of structure, and it still misses the
limit.

Every power figure below comes from the bench runs ``idle``, ``partial`` and
``workload`` simulated on the netlist named, analysed at the typical corner by
``make own-power``, so all of them are estimates. Placed figures use placement
parasitics and final figures the flow's own extraction.

Cause
-----

With I the idle power, S the power that every streamed beat costs whatever its
pixels do and A the power that follows the active pixels at full load, partial
load is within 40% only when I + S is at most A/4 (specification, Power). On
the layout of run 11, I + S was 11.89 mW against A/4 of 4.32 mW. At
placement, the input slice, the record buffer entries, the record output slice
with its read multiplexer and the buffer pointers drew 1.98, 2.57, 2.20 and
0.54 mW at partial load (run 10), 7.29 mW together, which is all of S there.
A resting beat passed three 192-bit register stages.

Estimate before the change
--------------------------

The record queue writes each record once, from the port, and drives the
output pins from the entry under a registered pointer, so two of the three
stages leave the record's path. From the tables of run 10 the estimate was S
of about 4.7 mW at placement (one entry write 2.6, an output multiplexer 1.0,
a multiplexer for the start unit 0.5, pointers and the narrow input slice
0.6), and about 0.7 mW for the gated clock branches of 250 flops a beat in
place of 600. With the clock tree stage's idle figure of run 10 (2.38 mW) and
its A (16.65 mW) that gives I + S of about 7.8 mW against A/4 of 4.2 mW, or a
ratio near 49%. The change was therefore expected to miss the limit, and was
made to take the largest part of S that the structure allows.

Change
------

- Each lane writes every record, with the resting dwell count applied, from
  ``rec_in_tdata`` into an eleven-entry record queue. The entry's clock gate
  takes the handshake, and only the entry under the write pointer sees the
  port data, which pass on only with a handshake.
- The start unit reads the entry under the take pointer. Stage 1 keeps the
  active pixel's entry, and stage 2 reads R and Q from it.
- ``rec_out_tdata`` is driven from the entry under the output pointer. An
  active pixel's R, Q, P and A come from one of two result slots a lane, and
  an opened update's G and W from the target, which travels with the active
  stages.
- The input slice keeps only the target beat and the frame flags.

With ten entries the ``backpressure``, ``tables``, ``core_reset`` and
``reg_reset`` runs fail, and with eleven all runs pass.

.. table::

   ==========================================  ======  =======  ========  ======
   netlist                                     idle    partial  full      ratio
                                               (mW)    (mW)     (mW)
   ==========================================  ======  =======  ========  ======
   run 10, placed, record buffer               1.031   11.929   22.662    52.6%
   placed, twelve entries                      1.943   11.200   23.805    47.0%
   placed, eleven entries, port data gated     0.714   11.180   23.814    46.9%
   placed, stage 2 reads R and Q               1.040   11.493   24.278    47.3%
   run 11, final, record buffer                2.680   16.209   29.176    55.6%
   final, record queue, tree of run 11         2.650   15.414   31.733    48.6%
   run 15, final, record buffer, new tree      2.407   15.362   27.886    55.1%
   run 16, final, record queue, new tree       2.338   14.552   30.072    48.4%
   run 10, clock tree stage, record buffer     2.384   15.442   27.927    55.3%
   run 17, clock tree stage, queue regions     1.534   12.011   26.339    45.6%
   run 17, final, queue regions                1.929   12.698   27.501    46.2%
   ==========================================  ======  =======  ========  ======

The clock tree stage writes no netlist, so for its rows one was written from
the stage's database with ``write_verilog`` and analysed by ``make own-power
OWN_STAGE=cts OWN_SPEF=``, with placement parasitics. Run 17 holds each lane's
queue over its pins (``queue-placement.rst``) and is the best figure.

The first queue passed the bench's random data, which the DMA may drive
between beats, to all eleven entries' isolation gates, and idle rose by 0.9
mW. Gating the port data with the handshake took it back below the record
buffer's figure. Reading R and Q at stage 2 took 0.41 mW off the stage banks at
partial load, but the placement of the port buffers' loads moved and took 0.64
mW back, so the third placed row is within the placement's noise of the
second.

Breakdown
---------

The power of each instance was read with the run's activity and summed by
bank. Combinational cells go with the bank that takes most of their fanout,
followed through other combinational cells. Port buffers and the output
multiplexer are counted as ports.

.. table::

   ==============================================  ========  =======  ========  =======
   bank (mW), final layout                         partial   partial  full      full
                                                   run 11    run 16   run 11    run 16
   ==============================================  ========  =======  ========  =======
   clock tree buffers                              4.92      3.80     7.93      7.39
   stage banks and units                           4.00      4.29     14.32     15.40
   record buffer or queue entries                  2.38      2.90     2.13      2.62
   output slice, or output multiplexer and pins    2.33      1.67     2.20      1.78
   input slice and input port buffers              1.90      0.70     1.69      0.63
   result slots                                    \-        0.35     \-        1.13
   pointers                                        0.32      0.17     0.32      0.17
   SRAM address and enable logic                   0.11      0.44     0.27      0.69
   frame control, register file and resets         0.26      0.24     0.29      0.27
   total                                           16.21     14.55    29.18     30.07
   ==============================================  ========  =======  ========  =======

.. table::

   ===========================  ========  =======  ========  =======
   kind (mW), final layout      partial   partial  full      full
                                run 11    run 16   run 11    run 16
   ===========================  ========  =======  ========  =======
   flops                        6.79      4.71     12.63     11.74
   clock gates                  0.28      0.33     0.38      0.43
   combinational cells          4.22      5.71     8.23      10.51
   clock tree buffers           4.92      3.80     7.93      7.39
   ===========================  ========  =======  ========  =======

What remains
------------

On the final layout of run 16, I is 2.34 mW, S 7.04 mW and A 20.69 mW, so
I + S is 9.38 mW against A/4 of 5.17 mW. At partial load the queue entries
draw 2.90 mW, the output multiplexer and the port drivers 1.59 mW and the
input port buffers 0.53 mW. Those 5.02 mW are what one 192-bit record a cycle
costs on its way through the block with the bench's data, whose bits change in
about half their places from beat to beat, and they alone exceed A/4 less the
idle power (2.84 mW). No structure that moves each record once can meet the
limit with such data. The clock tree's always-on part draws 1.36 mW of the
idle figure (run 15).

Full load rose by 2.2 mW against run 15. The result slots, the target copies
and the start unit's multiplexer are paid for active pixels, and the input
port nets are longer, because the placer put lane 0's queue in slice 1 and
swapped the queues of lanes 2 and 3. About half of the fall of the ratio from
55.1% to 48.4% therefore comes from the larger full-load figure.

Sign-off
--------

``make signoff`` on this layout ran the whole sign-off and the project's own
checks. Every check of the sign-off passed except ``record``, because
``runs/signoff.csv`` still held the figures of run 13, before the change. The
own checks passed except the power limit.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 68 s
   PASS  drc          3 of 3 items passed, 855 s
   PASS  lvs          11 of 11 items passed, 346 s
   FAIL  record       14 of 19 items passed, 0 s
           fail synth_cells: 24174, recorded as 21882 (within 438)
           fail wire_length_um: 2.4468e+06, recorded as 1.8634e+06 (within 3.73e+04)
   figures: ... synth_cells=24174 cell_area_um2=5.5659e+05 wire_length_um=2.4468e+06 power_mw=74.149 setup_slack_ns=0.67119 hold_slack_ns=0.088355 ...
   PASS power: test=idle / test=workload standard-cell power is 7.8%, limit 15%
   FAIL power: test=partial / test=workload standard-cell power is 48.4%, limit 40%

The wire length rose by 31%, in part from the queues that sit away from their
pins. The placed cells grew from 30,429 to 32,297 and the synthesized cells
from 21,882 to 24,174 (the sign-off's count).

Not checked here: the power figures with the sign-off's own parasitics, and
any activity other than the bench's.
