Layout runs
===========

Each run that decided something has a record of its own. Slacks are in ns, with setup at the slow corner and hold at
the fast corner. Cell area counts the standard cells without filler, in um2.

.. table::

   ===  ================  ==========================  =======  =====  =======  ========  =====  =======
   run  name              stage reached               WNS      TNS    hold     overflow  DRC    cell
                                                                      WNS                count  area
   ===  ================  ==========================  =======  =====  =======  ========  =====  =======
   1    tree-clusters     clock tree, before repair   +0.024   0      -0.029   \-        \-     549,494
   2    sram-clock-lift   clock tree, repaired        +0.505   0      +0.100   \-        \-     549,992
   3    first-route       routed, extracted, GDS      +0.530   0      +0.052   0         0      551,929
   4    eco-hold-margin   ECO trial, routed           +0.530   0      +0.116   0         0      559,835
   5    netlist-names     whole sign-off, stopped     +0.530   0      +0.052   0         0      551,929
   6    first-signoff     whole sign-off              +0.729   0      +0.068   0         0      551,930
   ===  ================  ==========================  =======  =====  =======  ========  =====  =======

Runs 1 to 5 give the flow's own timing, on placement estimates before routing
and on its own extraction after it. Run 6 gives the sign-off's timing.

The pictures ``sram-clock-lift.png``, ``first-route.png`` and
``eco-hold-margin.png`` show the layouts of runs 2 to 4. They are drawn from
each run's DEF by ``flow/picture.tcl`` and scaled to 1000 pixels wide with 64
colours by ImageMagick (``convert -resize 1000x -colors 64``).
