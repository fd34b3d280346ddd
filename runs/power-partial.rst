Run 10: power-partial
=====================

The bench's partial run (a region of a quarter of the streamed pixels, 40,000
beats) drew 60.0% of the full-load standard-cell power, against the
specification's limit of 40%. Every figure below comes from the bench runs
``idle``, ``partial`` and ``workload`` simulated on the placed netlist and
analysed at the typical corner with placement parasitics (``make own-power
OWN_STAGE=place``), so all of them are estimates. The design was synthesized
and placed again after each change.

.. code-block:: text

   power test=workload: standard cells 24.164 mW, macros 39.615 mW beside them (typical corner, placement parasitics, an estimate)
   power test=partial: standard cells 14.501 mW, macros 10.175 mW beside them (typical corner, placement parasitics, an estimate)
   FAIL power: test=partial / test=workload standard-cell power is 60.0%, limit 40%

Cause
-----

The power of each instance was read with the same activity and summed by bank.
Flop internal power was split by analysing it again with the D pins held still,
and once more with the scan inputs (SCD) still as well. Combinational cells are
counted with the bank that takes most of their fanout.

.. table::

   ========================================  ========  =======  ========  =======
   bank (mW)                                 partial   partial  workload  workload
                                             before    after    before    after
   ========================================  ========  =======  ========  =======
   units and stages 2 to 7                   3.73      3.59     13.97     13.91
   record buffer entries and their gates     3.89      2.57     3.29      2.28
   record output slice and read mux          2.53      2.20     2.35      2.05
   input slice                               2.11      1.98     1.90      1.81
   stage 1 bank                              0.69      0.29     0.65      0.67
   buffer pointers, valid and active bits    0.57      0.54     0.57      0.55
   waveform SRAM address                     0.28      0.07     0.24      0.20
   host read capture                         0.18      0.18     0.59      0.60
   beat control, frame set, drive slice      0.23      0.24     0.32      0.32
   port buffers, register file and resets    0.27      0.27     0.28      0.27
   total                                     14.49     11.92    24.16     22.65
   ========================================  ========  =======  ========  =======

.. table::

   ========================================  ========  =======  ========  =======
   kind (mW)                                 partial   partial  workload  workload
                                             before    after    before    after
   ========================================  ========  =======  ========  =======
   flop internal, clock and Q                3.85      3.55     6.84      6.80
   flop internal, D pins                     3.51      1.40     3.87      2.25
   flop internal, scan inputs                1.13      1.03     1.90      1.90
   flop output nets                          0.93      0.96     1.92      1.97
   clock gates and gated clock nets          0.84      0.77     1.37      1.35
   combinational internal                    1.15      1.13     2.47      2.48
   combinational nets                        3.07      3.07     5.80      5.90
   ========================================  ========  =======  ========  =======

The record buffer drew more in the partial run than at full load, and 2.26 mW
of it was D-pin power. The start unit's record went to the D pins of all ten
entries on every beat, and in the kit's Liberty a D-pin transition costs about
0.02 pJ, close to a whole clock cycle of a flop (about 0.027 pJ). The stage 1
bank was gated on arm or A, and arm is set in every frame of the run, so it
loaded on every beat. The second entries of the input and record output slices
saw their inputs on every beat although they load only under a stall, and the
waveform SRAM's address followed the start unit on every beat.

Fix
---

.. table::

   ====================================================  =========  =========  =======
   change                                                partial    full load  ratio
                                                         (mW)       (mW)
   ====================================================  =========  =========  =======
   before                                                14.50      24.16      60.0%
   write data reaches only the entry under the pointer   13.43      23.41      57.3%
   stage 1 gated on the open decision                    12.82      23.29      55.0%
   waveform pixel address 0 without a pixel read         12.69      23.45      54.1%
   second slice entries see data only while held         12.26      23.02      53.2%
   record buffer cut from ten entries to eight           11.93      22.66      52.6%
   ====================================================  =========  =========  =======

The full-load figure rose by 0.17 mW at the third change although the address
logic's own share fell, because the placement moved. The bench passes all
twelve runs with seven entries and fails ten of them with six, which confirms
that at most seven entries are in use. Synthesis gave 20,399 cells and
1,087,481 um2 before and 23,451 cells after the isolation gates. With two
entries fewer it gives 21,890 cells and 1,081,220 um2, which is less area than
before.

.. table::

   ==========  ========  =======  ============  ===========
   run         before    after    ratio before  ratio after
               (mW)      (mW)
   ==========  ========  =======  ============  ===========
   idle        1.241     1.031    5.1%          4.6%
   partial     14.501    11.929   60.0%         52.6%
   workload    24.164    22.662
   ==========  ========  =======  ============  ===========

.. code-block:: text

   power test=workload: standard cells 22.662 mW, macros 39.610 mW beside them (typical corner, placement parasitics, an estimate)
   power test=idle: standard cells 1.031 mW, macros 0.293 mW beside them (typical corner, placement parasitics, an estimate)
   power test=partial: standard cells 11.929 mW, macros 10.164 mW beside them (typical corner, placement parasitics, an estimate)
   PASS power: test=idle / test=workload standard-cell power is 4.6%, limit 15%
   FAIL power: test=partial / test=workload standard-cell power is 52.6%, limit 40%

What remains
------------

The partial run still misses the limit. With a quarter of the pixels active in
it, the two figures give about 8.4 mW that every beat costs and 14.3 mW that
scales with the active pixels at full load. The limit holds only when the cost
of a beat falls to about 3.6 mW, idle power included. A resting beat passes
three 192-bit register stages (input slice, buffer entry, record output slice)
and the buffer's read multiplexer, which together draw 6.75 mW in the partial
run. The clock and output internal power of those 592 flops alone is about
1.8 mW. The scan inputs of all flops draw another 1.0 mW, because every flop's
output also drives the next flop's SCD pin in its chain. The limit therefore needs a stage taken off the resting
beat's path, for instance buffer entries that also serve as the record output
slice. That changes the pipeline and the timing of ``rec_out_tdata``, and an
estimate of 0.8 mW for it would still leave the ratio near 50%, so it was not
tried and is open for the design review.

The clock tree adds power that does not scale with the active pixels, so the
ratio is worse on a layout with a tree. The same runs on the clock tree
stage's netlist, still with placement parasitics, give the figures below. That
stage writes no netlist, so one was written from its database for these runs.
The stage met setup by 0.422 ns and hold by 0.100 ns after the changes (0.502
ns and 0.100 ns before).

.. table::

   ==========  ========  =======  ============  ===========
   run         before    after    ratio before  ratio after
               (mW)      (mW)
   ==========  ========  =======  ============  ===========
   idle        2.432     2.384    8.3%          8.5%
   partial     18.017    15.442   61.3%         55.3%
   workload    29.374    27.927
   ==========  ========  =======  ============  ===========

Not checked: the path from ``rec_out_tready`` to the second record entry was
timed on the placed netlist with ideal clocks only (2.19 ns of slack at the
slow corner). The stage 1 gate's enable has 2.58 ns of slack at the slow corner
after the clock tree, but neither path was timed after routing. The power
figures were not taken on a routed layout or with the sign-off's parasitics.
The placed netlist was proved equal to the RTL, the floorplan check passed and
98.8% of the flops are gated, but the floorplan figures in the specification
still rest on the netlist of 20,454 cells.
