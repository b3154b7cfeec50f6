Global route without overflow
=============================

The global route of the base layout (flow scripts of a037918) overflowed by 211 tracks after its
full route and still by 193 before detailed routing, against the rule of no overflow at that
point. Detailed routing ended clean all the same. The overflow sat in four places, read from the
router's congestion report, its route guides and the placed DEF:

=========================================================== ======== ==================================
Place                                                       Overflow Nets through it
=========================================================== ======== ==================================
bottom edge of lane 3's region, below the column's south    94       lane 3's registers and its logic
end (vertical edges)
lower coefficient pair's channel, 20 to 120 um in from its  83       read data of banks 0 and 1, write
west mouth (horizontal edges)                                        data, window unit, queue head
stack's west side beside bank 0 (vertical edges)            21       read and write data of the stack
corridor at the bottom edge of the DAQ stage-2 region       10       ``daq_out``, stage-2 flops, clock
=========================================================== ======== ==================================

Two of the report's entries, at the channel mouth and at the lane region::

   violation type: Horizontal congestion
   comment: capacity:19 usage:22 congestion:3
   bbox = (777.6000, 1749.6000) - (784.8000, 1756.8000) on Layer -
   violation type: Vertical congestion
   comment: capacity:15 usage:20 congestion:5
   bbox = (252.0000, 360.0000) - (259.2000, 367.2000) on Layer -

Cause
-----

The placer keeps every cell that is not a member out of a region, in global placement and in
legalization alike. The lane regions held only the lane registers, at 22% of their area, so all
the lanes' logic stood outside their edges and every register's wires crossed them. Lane 3's
logic packed in under its strip, and 94 tracks overflowed on that one edge. The hit writers were
pushed out past the strips, far from their own macros. The DAQ port buffers, made after the
regions, stood below the stage-2 region, so each bit ran from its flop out to its buffer and back
through the region to its pin.

The stack's channels had no density limit at all: the keep-out script skipped gaps over 80 um,
and the stack's channels had been widened to 100 um. The window unit, the queue head and the
pipeline's start registers had moved into the lower channel's west end, and their wires took
about 90 of the 283 tracks in use there. In bank 1's capture strip the global placer had left the
bits in no order, so read data ran up to 528 um along the channel to its capture flop, and repair
added buffers and rebuilt gates on those wires.

One tie-high cell drove 7,167 pins, and placement held it with a tree of 1,134 buffers across the
die, which took 3% of the global routes. Once all this was mended, what was left stood beside the
lower pair's west side, where the channels' read and write data turn south. The TopMetal1 straps'
via stacks down to the Metal1 rails there cut the vertical tracks of a strap's gcell column from
17 to 5 to 8.

Fix
---

In the flow scripts of 0907b91:

- the lanes get no region, and placement puts the hit writers next to their macros and the lanes
  east of them (``regions.tcl``);
- global placement puts no cells between the capture strips of a stack channel, by a soft
  blockage that is lifted for legalization (``keepouts.tcl``, ``legalize.tcl``);
- after global placement, each capture flop and the gates between it and its data pin are moved
  to the x of that pin (``global_placed.tcl``);
- a strip of the corridor's width and height on the lower pair's west side holds no cells, and
  rows are cut under every hard placement blockage, which takes the rails and their via stacks
  out of the corridor and that strip (``keepouts.tcl``, ``rows.tcl``);
- each tie cell drives at most eight pins (``ties.tcl``), and a tie whose pins all lie in one
  region joins it;
- the pass-through's port buffers join their stage regions and are put at their pins before
  legalization (``legalize.tcl``).

The floorplan document describes the result.

Results
-------

Both columns are runs of ``make final`` on 6 threads from the synthesized netlist of
``build/synth``. Setup and hold are the flow's final report (slow and fast corners), area and
cells are the standard cells without fillers, and the times are those of the global and
detailed routing steps.

======================================== ================= =================
Figure                                   Base, a037918     0907b91
======================================== ================= =================
Overflow after the full global route     211               0
Overflow before detailed routing         193               0
Global-route wire length                 6,061,368 um      5,518,883 um
Setup, slow                              +0.464 ns         +0.749 ns
Hold, fast                               +0.047 ns         +0.071 ns
DRC after detailed routing               0                 0
Area                                     1,092,719 um2     1,090,583 um2
Cells                                    72,364            71,904
Global routing, detailed routing         13.4 s, 13.4 s    12.2 s, 12.9 s
======================================== ================= =================

The trials on the way, each a full run of a working copy of the scripts:

====================================================================== ============ ======== ======
Change                                                                 Overflow     Setup    Hold
                                                                       full, final  (ns)     (ns)
====================================================================== ============ ======== ======
lane strips with their logic, port buffers in their regions, hard      8,467, 7,787 -1.109   +0.021
blockage between the stack's capture strips
the same blockage soft, capture cells at their pins                    13, 10       +0.610   +0.049
hit writer and lane of a superlayer in one strip, 283 um wide          71, 69       +0.702   +0.021
lane strips sized to the lane alone, 158 um                            20, 19       +0.729   +0.052
no lane regions                                                        0, 4         +0.618   +0.082
ties of eight pins                                                     8, 9         +0.649   +0.073
ties in the regions of their pins, port buffers at their pins, 50 um   1, 2         +0.847   +0.047
soft strip beside the lower pair
strip as wide as the corridor                                          1, 1         +0.618   +0.063
strip hard, no rows under hard blockages (0907b91)                     0, 0         +0.749   +0.071
====================================================================== ============ ======== ======

The hard blockage of the first trial left the buffers of the capture nets no site in the
channels, so they stood outside and their wires ran out of the channel mouths and back. The
wider strips of the third and fourth trials narrowed, or filled, the space between the column
and the stack that the north-south wires of the west half need.

What remains
------------

The repair steps after the global route reroute their changes with a few passes only, and after
design repair one edge at bank 0's south-west corner, next to the macro's edge where two tracks
are left, is over by one track. The last reroute clears it. The strip beside the lower pair then
uses about 95% of its vertical tracks, the corridor 74%.

Sign-off was not run on this layout: its configuration reads ``build/flow/final.def``, and setup
and hold above are the flow's own figures (on the base layout sign-off read 0.17 ns less setup
and 0.012 ns less hold than the flow). The placed netlist's equivalence, the scan shift and the
four-state runs were not repeated. ``make check-floorplan`` passed on the new placement. The
specification's table of cells by unit and the README's figures still describe the signed-off
layout of baf0a35.

Free tracks for the change order
--------------------------------

The change order routes new wires beside the hit-bank outputs, from the column into the four
candidate lanes, and from the register file. The figures below are of the layout of 0907b91.
Capacity is the router's tracks over each gcell edge after the layer adjustments, less those under
supply shapes and macros, recomputed from the DEF. It agrees with the capacity in the base
layout's congestion report on 243 of its 255 edges, and within three tracks on the rest. Usage is
the number of nets whose global-route guides cross the edge. Each figure is summed over the
edges along the line named, in tracks.

Across the column's east edge (x = 252 um), over the height of each superlayer's bank channel:

========== ============== ========================== ==========================
Superlayer Channel y (um) Metal3 capacity, used      Metal5 capacity, used
========== ============== ========================== ==========================
SL0        2054 to 2117   69, 32 (37 free)           100, 59 (41 free)
SL1        1427 to 1489   62, 32 (30 free)           92, 44 (48 free)
SL2        1113 to 1176   67, 31 (36 free)           104, 50 (54 free)
SL3        485 to 548     68, 32 (36 free)           103, 49 (54 free)
========== ============== ========================== ==========================

At x = 288 um the same channels have 32 to 46 free tracks on Metal3 and 58 to 84 on Metal5.
Along the column's east side (x = 247 to 465 um), the vertical tracks across a horizontal line are
least free at y = 1001 um, with 34 of 126 on Metal2 and 107 of 311 on Metal4. At the other heights
measured (374 to 2052 um) 55 to 78 are free on Metal2 and 147 to 220 on Metal4.

The register file's cells lie, the middle 80% of them, in x = 683 to 875 um and y = 831 to
1087 um, east of the lanes. Inside that box the router uses 57% of the Metal2 tracks, 35% of
Metal3, 49% of Metal4 and 22% of Metal5. Across its sides:

========== ======================== ========================
Side       Metal3 or Metal2         Metal5 or Metal4
========== ======================== ========================
west       Metal3: 285, 89 used     Metal5: 495, 99 used
east       Metal3: 285, 104 used    Metal5: 495, 96 used
south      Metal2: 116, 73 used     Metal4: 287, 113 used
north      Metal2: 116, 56 used     Metal4: 287, 135 used
========== ======================== ========================

On the way west to the column at the register file's height, the line x = 465 um has 220 free
tracks on Metal3 and 426 on Metal5.
