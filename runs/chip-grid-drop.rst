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

   ===========================================  ==============  ==============  ==============
   figure                                       whole straps    chip grid       chip grid 75
                                                                crossings       um south
   ===========================================  ==============  ==============  ==============
   worst drop, VDD (%)                          0.049667        0.049667        0.052333
   worst drop, VDD (mV)                         0.596           0.596           0.628
   worst drop, VSS (%)                          0.036583        0.0385          0.039333
   worst drop, VSS (mV)                         0.439           0.462           0.472
   mean drop at cell pins, VDD (mV)             0.086           0.098           0.103
   mean drop at cell pins, VSS (mV)             0.086           0.103           0.098
   largest TopMetal1 segment current, VDD (mA)  0.000           0.24            0.29
   ===========================================  ==============  ==============  ==============

Both rails stay far below the limit of 3%, so the block's grid was left as it
is and the flow was not run again. The worst drop falls at the same cell in
every run and hardly moves with the feed points, so it comes almost wholly
from the rails and vias below the straps, and the straps add little at this
pitch. The mean drops and the strap current were read from the
check's ``VDD`` and ``VSS`` voltage and current files, not from its report.

To see how much the offsets matter, the check was run a third time with the
chip grid moved 75 um south (VDD at 0 um, VSS at 75 um), from copies of the
table and of the configuration under ``build/`` (``--out
build/signoff/ir-shift``). VDD then gets 7 points a strap and VSS 8, and the
worst drop on VDD rises by 0.032 mV.

The feed points are ideal sources on TopMetal1, so the TopVia2 arrays and the
chip's own TopMetal2 straps are not counted, and the chip's drop down to the
straps adds to these figures. Other pitches and widths were not tried.
