Run 11: rtl-freeze
==================

The RTL is frozen at the power changes of run 10 (the last RTL commit is
3c4c9e9, "Cut the record buffer from ten entries to eight"). Its synthesized
netlist has 21,890 cells and 4,683 flops, of which 4,629 (98.8%) are behind
clock gates. The floorplan stage computed the outline from it at 54%
utilization and 1.6 to 1, and that outline is now fixed in the flow's
settings (``core_size``), so later netlists keep it.

.. table::

   ==============================  ==========================
   figure                          value
   ==============================  ==========================
   core (um)                       1875.84 x 1171.80
   core area (um2)                 2,198,109
   die (um)                        1896.00 x 1194.48
   die area (um2)                  2,264,734
   slice width (um)                468.96
   utilization at the floorplan    52.3% (54.0% planned)
   utilization after placement     54.3%
   ==============================  ==========================

The whole flow was run again from the floorplan with the frozen outline
(``make final``, 33 s at six threads). Its final DEF is byte for byte the DEF
that run 9 signed off, so run 9's verdict and ``runs/signoff.csv`` stand for
the frozen design:

.. code-block:: text

   worst slack max 0.442
   tns max 0.000
   worst slack min 0.078
   tns min 0.000

After freeze an RTL change needs a reason from a report, a review or a failing
test. The partial-load power miss of run 10 is such a report, and it is still
open.
