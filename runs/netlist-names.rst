Run 5: netlist-names
====================

The first whole sign-off run on the layout of run 3 stopped within a minute in
every check that reads the final netlist, which sign-off writes from the final
DEF:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 8 s
           error run: yosys exited with 1: .../layout/final.v:123614: ERROR: Cannot add cell
           `\scan_enable_tree_1_128' because a signal with the same name was already created
           at .../layout/final.v:28002.7-28002.29!

The same error stopped structure, equiv and crossings. The placement stage named
each buffer of the scan enable tree and the net it drives alike, which the
database allows but a Verilog module does not. The buffers are now named
``scan_enable_tree_LEVEL_INDEX_buffer`` and keep their nets' names. The run was
stopped by hand, and its other checks were not read.

Placement, clock tree and routing were then run again from the same netlist.
The figures are those of run 3: placed setup slack +0.908 ns, +0.505 ns and
+0.100 ns of hold after the tree, +0.530 ns and +0.052 ns routed and
extracted, no overflow and no routing violation. The final netlist now has no
cell and net of one name and is read without error.
