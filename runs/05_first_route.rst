First route
===========

The first global route overflowed by 231 tracks, mostly on vertical edges where the east corridor passes the south-east corner of the coefficient stack. Of the 316 nets crossing there, 133 belonged to evaluator logic that placement had put in the corridor and 96 were the DAQ bus. Forcing the DAQ nets onto Metal4 made it worse (251 to 261), so that was dropped.

We kept cells out of the corridor from 100 um below the stack up to the top of the lower coefficient pair. Overflow fell to 178, and the congestion moved to the west mouth of that pair's channel. Later runs read 204 to 264 as the placement shifts with each change, all on edges whose capacity the layer adjustments had reduced, with no area above 100% of what detailed routing can fill. Detailed routing then ends with no violation, and the antenna repair (374 jumpers and 118 diodes) leaves none.

=============================== ======== ======== ======== =========
Run                             GR       DRC      Setup    Hold fast
                                overflow          slow     (ns)
=============================== ======== ======== ======== =========
first route                     231      \-       \-       \-
corridor keep-out, 9e0ea09      204      0        +0.567   +0.030
scan input buffers, d47887a     264      0        +0.648   +0.082
=============================== ======== ======== ======== =========

Setup and hold are sign-off's for 9e0ea09 and the flow's final report for d47887a. The overflow is still above the rule of no overflow before detailed routing, and the lower pair's channel mouth is the next place to work on.

The scan inputs needed buffers of their own: the stitching runs after the flow buffers the ports, so five scan inputs met their first flop directly and failed sign-off's port-buffer item. The stitching now adds a buffer at each scan input pin.
