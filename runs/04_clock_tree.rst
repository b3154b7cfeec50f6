Clock tree and the early macro branch
=====================================

The 16 macros' clock pins are taken off ``clk`` before the tree is built, and hung after it on a branch of their own with a ``sg13g2_buf_8`` root beside the register tree's root. One delay cell in front of the earlier root then trims the branch's offset to about 1.0 ns at the slow corner. The constraints are read again with the tree built, so the port budgets follow the mean clock arrival, and setup and hold are repaired at both corners with a hold margin of 0.05 ns.

The first version of the trim alternated between the two roots and ended with three ``sg13g2_buf_2`` cells and an offset of 1.049 ns. It now places one cell of the best size (a ``sg13g2_buf_16``). Sign-off hold at the fast corner went from +0.011 to +0.030 ns and setup at the slow corner from +0.375 to +0.567 ns.

================================== =========== ===========
Figure (routed, 9e0ea09)           Slow        Fast
================================== =========== ===========
macro branch ahead of registers    0.995 ns    0.411 ns
worst hold at a macro input        0.318 ns    0.118 ns
================================== =========== ===========

The worst macro input is the track queue's ``A_DIN``. All 814 timed macro inputs meet hold after the tree with no padding: no hold cell was placed at a macro input, which answers review finding 7. Hold repair added 104 cells at the tree stage and 93 at global route, all on port and DAQ paths. The fast-corner offset of 0.41 ns is below the planned 0.47 ns because the two branches scale differently with the corner. It is still enough, as the table shows.

The register tree has 1,238 clock buffers and 22 inverters. Sign-off (``--only slack,electrical,clocks``) reads 2.00 ns of latency, 0.227 ns of skew at the registers, 0.084 ns at the port registers and 62 ps of clock-pin slew at the typical corner.
