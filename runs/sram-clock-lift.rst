Run 2: sram-clock-lift
======================

The clock tree stage with repair was run with the 60 um clusters of run 1. The
tree gave each SRAM its own string of single-load buffers to balance it against
the flops, so the SRAMs were clocked close to the flops that capture their read
data, and lane 1's waveform table 17 ps after the earliest of them:

.. code-block:: text

   slow g_lane[1].u_lane.u_sram_wave.u_macro clock 1.601 earliest capture 1.585 lead -0.017
   fast g_lane[1].u_lane.u_sram_wave.u_macro clock 0.750 earliest capture 0.741 lead -0.009

The specification asks that no SRAM is clocked after its capture flops, since
the waveform read path (6.38 ns access) is the tightest of the block. The stage
now takes out the buffers that drive one SRAM alone and hangs the SRAM's clock
pin on the branch above them (1 to 3 buffers for each SRAM). The branch keeps
its load count, so the fanout limit still holds.

.. table::

   ========================  ==============  ==============
   SRAM lead at slow (ns)    before          after
   ========================  ==============  ==============
   lane 0 model              0.604           0.674
   lane 0 waveform           0.105           0.321
   lane 1 model              0.111           0.331
   lane 1 waveform           -0.017          0.084
   lane 2 model              0.058           0.269
   lane 2 waveform           0.014           0.359
   lane 3 model              0.150           0.363
   lane 3 waveform           0.046           0.375
   setup WNS                 +0.447          +0.505
   hold WNS (fast)           +0.100          +0.100
   ========================  ==============  ==============

The before column counts only the flops on the SRAM's output nets. The after
column counts every flop behind up to four gates (64 for a waveform table, 96
for a model table), which is how the stage reports it now. At the fast corner
every lead is between 0.028 and 0.291 ns. The flops of core_clk lie within
0.103 ns of each other at the slow corner (1.567 to 1.670 ns) and within
0.086 ns at the fast corner, and those of reg_clk within 0.017 ns.

Repair added 773 setup buffers, 132 buffers for slew and load and 1,083 hold
buffers, and resized 2,783 cells. Its parasitics are placement estimates, and
nothing was routed in this run.
