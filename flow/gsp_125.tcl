# Settings of the 125 MHz speed grade, gsp_125, read after flow/settings.tcl. Each one that differs
# from gsp has its reason in the specification's closure plan for the speed grade.

# placement
# The top row of each record queue region is where the entries' nets turn upwards, and at 8.0 ns
# the placement's repair leaves that row fuller than at 8.695 ns: with the entries at 80% of their
# regions, global routing left one edge of lane 3's first region a track over its capacity. At 75%
# the regions are one or two rows taller and keep more Metal2 free for the cells' pins.
set queue_fill 0.75
