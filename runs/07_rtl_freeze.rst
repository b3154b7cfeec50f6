RTL freeze and the outline
==========================

The RTL is frozen at 900debd, the last change to rtl/. The whole sign-off runs after it asked for no RTL change: their failures were answered in the layout scripts and the sign-off configuration (Whole sign-off runs). The bench reaches 99.5% of lines and 99.1% of branches, and catches 27 of 30 mutants over all modules and 19 of 20 in control logic.

The outline follows from the synthesized netlist of the freeze (64,826 cells, 1.026 mm2) and the 16 macros (0.668 mm2) at 48% starting utilization and a height of 1.4 times the width.

================================= ===================
Figure                            Value
================================= ===================
core width (east-west)            1588.32 um
core height (north-south)         2226.42 um
core area                         3.536 mm2
height over width                 1.402
die width                         1608.48 um
die height                        2249.10 um
starting utilization              47.93%
utilization of the routed layout  49.79%
================================= ===================

The figures are from sign-off run 3 (011e6b2) and ``make check-targets`` on the same layout.
