First placement
===============

``make place`` at 605d6d6 on the synthesized netlist of 64,853 cells took 40 seconds on 8 threads: global placement 11 s, design and setup repair 10 s, detailed placement 4 s.

================================= ======================
Figure                            Value
================================= ======================
core                              1587.36 x 2222.64 um (3.53 mm2, height / width 1.400)
die                               1607.52 x 2245.32 um
placed instances (with macros)    71,114
utilization                       49.3%
setup WNS, slow corner            +0.837 ns
setup TNS                         0
================================= ======================

Timing is with the project's constraints (ideal clocks, 5% derates, 0.214 ns setup uncertainty) and scan flops in place, so the placed slack is well within the 5% of the period that the trial netlist allows. The worst paths are SRAM read captures, for example the coefficient bank 2 read data at 5.504 ns after the clock, arriving at 5.757 ns against 6.594 ns required. With the planned early macro clock applied for information, the worst paths move into the logic (window unit arc length, fit cot term) at +0.886 ns.

Two placement decisions made the difference. The capture flops, and the gates in front of their data pins, are held in the half channel next to their macro's pins; without that the worst slack was -1.6 ns. Each lane's registers are held east of its superlayer's macros, which cost about 7% in wirelength and gave +0.15 ns.

Not yet done at this stage: scan stitching, the clock trees, hold repair and routing.
