Run 14: chip-grid-drop
======================

The sign-off's static drop was fed over the full length of all 32 TopMetal1
straps of each rail, because ``[power]`` named no sources and the check then
feeds a net over its block pins. The chip will feed the block only where its
TopMetal2 grid crosses the straps, so the old figure left out the drop along
the straps between those crossings.

The feed points are now written by ``make chip-sources`` at the crossings of
the chip grid assumed under Chip power grid in the integration notes (10 um
straps, each rail at a 150 um pitch, VDD at 75 um and VSS at 150 um above the
south die edge) with the straps of the final DEF. That gives 256 points on VDD
and 224 on VSS, 8 and 7 on each strap, and the sign-off configuration includes
the written file. The drop check was run alone on the final layout of runs 11
and 13, once before the change and once after it::

   signoff run signoff/gsp.toml -j 3 --only ir --out build/signoff/ir-straps
   signoff run signoff/gsp.toml -j 3 --only ir --out build/signoff/ir

.. code-block:: text

   PASS  ir           2 of 2 items passed, 216 s
           pass drop/VDD: 0.049667 % (at most 3), 0.596 mV at _18429_ (738.718, 823.62)
           pass drop/VSS: 0.0385 % (at most 3), 0.462 mV at _18209_ (1566.76, 419.425)
           note: static, with ideal supplies: VDD at the 256 points of power.sources; VSS at the 224 points of power.sources

.. table::

   ===========================================  ============  ==============
   figure                                       fed over the  fed at the chip
                                                whole straps  grid crossings
   ===========================================  ============  ==============
   worst drop, VDD (%)                          0.049667      0.049667
   worst drop, VDD (mV)                         0.596         0.596
   worst drop, VSS (%)                          0.036583      0.0385
   worst drop, VSS (mV)                         0.439         0.462
   mean drop at cell pins, VDD (mV)             0.086         0.098
   mean drop at cell pins, VSS (mV)             0.086         0.103
   largest TopMetal1 segment current, VDD (mA)  0.000         0.24
   ===========================================  ============  ==============

Both rails stay far below the limit of 3%, so the block's grid was left as it
is and the flow was not run again. The worst drop lies in the Metal1 rails
between straps, at the same cell in both runs, and the straps themselves add
little at this pitch. The mean drops and the strap current were read from the
check's ``VDD`` and ``VSS`` voltage and current files, not from its report.

The feed points are ideal sources on TopMetal1, so the TopVia2 arrays and the
chip's own TopMetal2 straps are not counted, and the chip's drop down to the
straps adds to these figures. Only the one grid offset was run. A chip grid
shifted against the block was not tried.
