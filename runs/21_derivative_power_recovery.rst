Derivative power and area recovery
==================================

Revision B of the two-evaluator derivative's layout is a second layout of the same synthesized
netlist (833bdfa28a7a), built beside the released one in ``build/n2b`` with its own settings
(``n2b/config.mk``), sign-off configuration (``signoff/track_fitter_n2b.toml``, which includes the
derivative's locked limits) and digest file. The released layout, revision A, stays the
derivative's (``track_fitter_n2``) and keeps its digests. This record gives the measurements of
revision A taken before any run, the levers chosen from them, each attempt, and revision B's
sign-off.

Power window
------------

The workload run first loads 2,560 table words over AHB with the track pipeline idle, which is
most of its 403 us. Sign-off's power and IR drop of every revision are now taken over the run's
traffic span, from the first track accepted to the last result taken (``[power]`` ``from_ns`` and
``to_ns``). ``scripts/traffic_span.py`` finds the span: it builds the locked bench as sign-off
does (the same simulator, options and seed) under a small top, ``scripts/traffic_span.sv``, which
samples the track and result handshakes on the falling clock edge and records the rising edges
that complete them. Its bench lines equal those of sign-off's own workload run, line for line and
time for time, so the span is that of the run that sign-off simulates. ``make
check-power-window`` repeats this for the four revisions and fails on a window that differs; its
case moves the derivative's end by one cycle and fails with the expected line.

=================== ======================== ============= ========== ==========
Revision            Window, ns               Whole run, mW Span, mW   IR, span
=================== ======================== ============= ========== ==========
Base                331,306.7 to 406,290.5   37.19         50.26      0.132%
ECO revision        331,306.7 to 774,603.5   36.60         39.19      0.132%
Derivative          331,306.7 to 402,669.5   37.28         51.79      0.263%
Derivative ECO      331,306.7 to 770,539.7   36.67         39.31      0.263%
=================== ======================== ============= ========== ==========

The span figures come from ``signoff run ... --only power,ir --record`` on each released layout
(runs 45 to 48). Over the whole run the base and the derivative differ by 0.2%; over the span the
derivative draws 1.5 mW (3%) more, with the same clock load and twice the track rate. The
difference is small because the span also holds the core reset and hand setup between the case
replay and the latency and burst phases, and because most of the power is clocking (below).

The ECO revisions' bench adds a second table load and case replay after the standard workload,
so their span, read as first track accepted to last result out, runs to 774.6 us and holds a
second idle table load of about 330 us. Their span figures are therefore close to their whole-run
figures and are not comparable with the base's and the derivative's. This is listed as a
weakness.

Revision A, measured first
--------------------------

Power over the traffic span (sign-off's groups, and ``power/instances.tsv`` summed by kind with
``scripts/power_by_kind.py``):

======================== ============ =============== ================ ===========
Kind                     Cells        Internal, mW    Switching, mW    Total, mW
======================== ============ =============== ================ ===========
Registers                8,814        27.23           1.70             28.94
Clock tree buffers       1,439        5.46            6.66             12.12
Logic of the netlist     60,041       1.63            2.69             4.32
Setup repair cells       8,737        0.28            2.69             2.97
SRAM macros              16           2.52            0.01             2.53
Port buffers             497          0.13            0.25             0.38
Design repair cells      2,643        0.06            0.26             0.32
Hold buffers             298          0.12            0.04             0.16
Clock gates              12           0.03            0.01             0.04
======================== ============ =============== ================ ===========

Sign-off's groups over the span: clock 12.16, sequential 28.94, combinational 8.15, macro 2.53,
leakage 0.017 mW; internal 37.48 and switching 14.29 mW (51.79 mW in all). Over the whole run:
clock 9.96, sequential 22.37, combinational 3.35, macro 1.60 mW (37.28 mW). By unit, the
pipeline takes 12.6 mW and each hit writer 2.9 mW; 20.4 mW sits in cells that the layout added or
that carry no unit's name, the clock tree among them.

The registers' share is the clock pin's own energy. ``sg13g2_sdfrbpq_1`` takes about 0.0107 pJ
on each clock edge at slews up to 0.33 ns, 3.0 uW at 140 MHz, and 8,814 registers take 26.8 mW
whether their data moves or not. 5,502 registers (62.4%) sit behind the 12 clock gates of the
netlist, and the gates are open through the traffic span. With the netlist held, no layout step
can reach this 56% of the power.

Cells and area by stage (``flow/stage_cells.tcl`` on each saved database, ``scripts/stage_cells.py``):

=================== ============ ============ ============ ============ ============
Kind, um2           Synthesis    Placed       Clock tree   Global route Final
=================== ============ ============ ============ ============ ============
Netlist cells       1,172,086    1,137,106    1,130,351    1,127,027    1,127,027
Setup repair        0            40,363       58,605       62,542       62,542
Design repair       0            19,024       12,804       20,125       20,125
Clock tree          0            0            26,416       26,416       26,416
Hold repair         0            376          2,678        3,395        3,395
Ties                15,967       17,825       17,825       17,825       17,825
Spares, ports, scan 0            7,736        7,768        7,928        7,928
All standard cells  1,188,423    1,222,800    1,256,818    1,265,842    1,265,983
=================== ============ ============ ============ ============ ============

The tree (``flow/clock_tree_figures.tcl``): 1,439 cells from the clock port to the registers,
1,000 ``sg13g2_buf_4``, 317 ``sg13g2_buf_8``, 81 ``sg13g2_buf_16``, 16 smaller buffers and the 12
gates, 12 or 13 cells deep (89 AHB registers at 5). Sign-off: insertion 2.011 / 1.286 / 0.877 ns
at slow / typical / fast, skew 0.160 ns, clock slew 67 ps.

Weak cells (``make weak-cells-n2``, ``flow/weak_cells.tcl`` with sign-off's slow extraction): 2
on 1 path below 1.0 ns of setup slack, ``rebuffer15457`` (``sg13g2_inv_2``, 151.7 fF) and
``_078357_`` (``sg13g2_inv_1``, 114.0 fF), both on the worst path (+0.995 ns). At 1.1 ns the count
is 4 on 9 paths, at 1.2 ns 10 on 27.

Levers
------

Chosen from the figures above, each with the saving expected of it before the first run:

- Repair margin. Revision A's margin of 1.0 ns made repair work on every path within 14% of the
  period: setup repair cells hold 62,542 um2 and 2.97 mW. The guard is 0.10 ns in sign-off
  terms: the change order cost revision A 0.000 ns of setup, and the guard keeps 0.1 ns (1.4% of
  the period) for its cost on revision B. The flow-to-sign-off gap on revision A is 0.064 ns
  (1.059 ns in the flow, 0.995 ns at sign-off), so the margin is 0.17 ns. Expected: half of the
  setup repair's area and power, about 30,000 um2 and 1.5 mW.
- Weak cells. A load limit of 80 fF on the outputs of drive-1 and drive-2 cells, in a file of
  the flow's generated constraints that the clock tree's hook reads before its repairs
  (``scripts/flow_sdc.py --weak-load-limit``); 20 fF is kept in hand for the difference between
  the flow's wire estimate and extraction. Expected: the count to 0, at a cost of some thousands of
  um2.
- Corridor. The scan chains run in strips up and back down, so both ends of each chain lie at
  the south edge beside the scan ports (``SCAN_CHAIN_SHAPE = strips``; chain lengths held at 969,
  969, 970, 969, 969, 970, 969, 970, 970 and 89). The coefficient address gets a buffer beside each
  far group of the muxes it drives (``BUFFER_AT_LOADS``). Expected: the corridor's overflow gone.
- Clock tree. The tree's own cells take 5.5 mW, and its leaves are drive-4 and drive-8 buffers
  that drive eight registers and a short wire. Leaves driven by ``sg13g2_buf_2`` (``CTS_ARGS``
  with ``-sink_clustering_buffer``). Expected: 2 to 3 mW. The gates already sit among their sinks
  (12 gates for 5,502 registers), so no saving is expected there.

Together these were expected to give about 5 mW (10%) at best, with nothing left for the
registers' 28.9 mW.

Attempts
--------

Each trial was judged after the clock tree or at global route, in its own folder, and the
power of the promising ones by ``signoff run signoff/track_fitter_n2b.toml --only power -D
layout=FOLDER``.

===== ======================================== ============= ========= ======== ==========
Trial Settings                                 Area, um2     Power, mW Overflow Flow setup
===== ======================================== ============= ========= ======== ==========
A     released                                 1,265,983     51.79     2 on 2   +1.059
1     margin, transition limit 0.30 ns, strips 1,445,438 (a) \-        \-       \-
b     margin alone                             1,249,194 (b) \-        \-       +0.679 (b)
c     margin, 80 fF limits from the floorplan  1,309,129 (b) \-        \-       +0.645 (b)
i     margin, 80 fF on every net, strips       1,306,393 (b) \-        \-       -0.955 (b)
j     limits after the tree, strips, buffers   1,285,138     52.30     1 on 1   +0.655
l     j with ``sg13g2_buf_2`` leaves           1,272,638     49.81     1 on 1   +0.863
n     l with 120 fF limits                     1,269,042     49.77     1 on 1   +0.753
o     l without limits                         1,246,288     49.46     1 on 1   +0.696
===== ======================================== ============= ========= ======== ==========

(a) after global placement, where the run was stopped. (b) after the clock tree.

- Trial 1: a transition limit of 0.30 ns on every net put 29,812 repair cells (255,000 um2) into
  placement. A drive-1 output passes 0.30 ns at about 45 fF, so the limit caught far more than the
  weak cells. Dropped.
- Trials c, e and g: load limits on the drive-1 and drive-2 pins, set in the flow's constraints
  from the start, named every cell of the netlist, and constrained cells were then neither removed
  nor rebuilt by the early repairs: the netlist's own area stayed at 1,164,000 um2 against
  1,134,000 without them. The limits were moved into a file that the tree's hook reads.
- Trial i: a design-wide load limit also split the clock nets (2,502 tree cells) and lost 1.6 ns of
  slack. Dropped.
- Trial j: the corridor's overflow is gone, and the global route ends 1 track over on one edge
  elsewhere, at (741.6, 324.0) um. Trials with 100 congestion iterations and with 5% more of Metal2
  and Metal3 left to the router also ended 1 track over, each on another edge. The limits'
  design repair took 38,750 um2 and 3.2 mW, more than the margin saved.
- Trial l: the tree's power fell from 12.12 to 10.26 mW with 1,813 cells (1,429 ``sg13g2_buf_2``
  leaves), 21,114 um2 against 26,416.
- Trials n and o: the load limits cost 26,000 um2 and 0.35 mW at 80 fF, and 23,000 um2 and 0.32 mW
  at 120 fF.

Revision B is trial l, the one that holds every lever.

Revision B
----------

``make n2b-signoff N2B_SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` built revision B (DEF
a801fb81adc7, the same as trial l's) and signed it off in 24 min 46 s (run 49):

.. code-block:: text

   SIGNOFF PASS track_fitter_n2b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The pass wrote ``n2b/signed_off.sha256`` (833bdfa28a7a, a801fb81adc7).

======================================= ================= =================
Figure                                  Revision A        Revision B
======================================= ================= =================
Setup, slow (sign-off)                  +0.995 ns         +0.781 ns
Hold, fast (sign-off)                   +0.067 ns         +0.088 ns
Port budgets, worst setup and hold      +1.061, +0.066 ns +0.783, +0.088 ns
Power, traffic span                     51.79 mW          49.81 mW (-3.8%)
Clock, sequential, combinational, macro 12.16, 28.94,     10.30, 27.85,
group, traffic span                     8.15, 2.53 mW     9.12, 2.53 mW
Internal, switching, traffic span       37.48, 14.29 mW   35.59, 14.20 mW
Standard-cell area                      1,265,983 um2     1,272,638 um2 (+0.5%)
Area added by the layout stages         77,560 um2        84,215 um2
Clock tree cells                        1,439             1,813
``clk`` insertion, slow / fast          2.011 / 0.877 ns  1.987 / 0.874 ns
Skew over all registers, slow           0.160 ns          0.147 ns
Clock slew                              67 ps             97 ps
Static IR drop, traffic span (VDD)      0.263%            0.132%
Global-route overflow                   2 on 2 edges      1 on 1 edge
Weak cells below 1.0 ns                 2 on 1 path       4 on 7 paths
======================================= ================= =================

The project checks of the derivative that read revision B's layout passed: ``make
n2b-check-floorplan`` (chains of 969 to 970 flops and 89, none ending on a synchronizer's first
stage), ``make n2b-check-scan`` (all 10 chains shift) and ``make n2b-check-targets`` (0 failed).
Four-state runs and the SRAM driver check read the synthesized netlist, which is the
derivative's. ``make n2b-equivalence`` proved revision B's placed netlist, chains stitched,
EQUIVALENT to the N = 2 RTL (exit 0, 7 min 12 s on 2 threads beside the release run). The
read-back of revision B's views and its current-density check were not run.

Revision B misses these aims:

- Power: 3.8% below revision A over the traffic span, against the aim of 10%, after the three
  attempts above (trials j, l and n; trial o without the limits reached 4.5%). What limits it is
  the registers' clock pins, 27.9 mW of 49.8 mW, which only clock gating in the RTL could reduce,
  and the tree's switching into those pins, 6.6 mW. The whole-run figure was not measured for
  revision B.
- Area: 0.5% above revision A. The repair margin saved 18,000 um2 of setup repair and the
  ``sg13g2_buf_2`` leaves 5,300 um2 of tree, but the weak cells' limits added 24,600 um2 of
  design repair.
- Weak cells: 4 remain on paths below 1.0 ns. Three are ``sg13g2_buf_1`` cells
  (``max_cap17876``, ``max_cap18171``, ``max_cap18074``, 113 to 157 fF) that the limits' own design
  repair put in, and one an ``sg13g2_buf_2`` (``rebuffer9154``, 136 fF) from the repair after global
  routing. The limits are set on the pins that exist when the file is read, so cells made later
  have none. The next step is to read the file again after each repair, before the global route's
  repair too.
- The flow's global route ends 1 track over on one edge, at (244.8, 1836.0) um beside the west
  SRAM column, with ``clknet_leaf_184_clk`` among its nets. The corridor at (244.8 to 259.2, 1584.0)
  um is clear.
- Drop-in: not a replacement (below).

Drop-in
-------

``make check-dropin`` compares revision B's views (``make handoff-n2b``) with release 1.2's from
the committed reference ``n2/release12_views.tsv`` (written by ``scripts/compare_views.py`` from
release 1.2's views after checking the layout's digests). The abstract's outline, pins and
obstructions are equal, and both SDC files equal release 1.2's apart from the register that counts
the budgets. The Liberty arcs fail at every corner: 2,177 of the table figures are worse at the
slow corner, 2,123 at typical and 1,887 at fast, the worst on ``track_valid`` (setup at ideal
edges 0.393 to 0.538 ns at typical). The tree's mean arrival moved by -24 / -8 / -3 ps on ``clk``
and by -138 / -73 / -38 ps on ``ahb_clk``. Timed with release 1.2's arrivals, every port budget
still holds (worst setup +0.756 ns on result, worst hold +0.092 ns on hit). ``make
check-dropin-case`` passes release 1.2's views against themselves and fails each changed copy
(the change order's views, a setup constraint 1 ps larger, an early clock-to-output 1 ps earlier,
a moved pin, a changed input budget, budgets from the layout's own mean and a negative budget).

Change order on revision B
--------------------------

``make n2b-eco`` ran the unchanged ``flow/eco.tcl`` on revision B's routed database, after
checking ``n2b/signed_off.sha256``:

.. code-block:: text

   eco: 202 new cells, 15 spare cells used, 354 nets touched
   eco: repair: 3 cells added fanout19962 max_cap19963 max_cap19964
   eco: cells of the base moved: 0
   eco: global route: 0 tracks over capacity on 0 gcell edges
   eco: corridor: (244.8, 1584.0) - (259.2, 1591.2) um, 0 rerouted nets cross it:
   eco: detailed route: 0 violations

So 205 cells were added and none moved, against the limit of 400. The flow's worst setup fell
from +0.863 to +0.725 ns. The worst path is the core reset's recovery check into
``u_slots.age_q[18]`` (+1.091 ns before), since the change order's eight flops join the reset net;
the change order's own endpoints keep +1.85 ns (``u_regs.response_data``) and +3.0 ns (the lanes'
``hit_q1``). The change order thus costs 0.138 ns of the flow's worst slack, more than the guard
of 0.10 ns that was set from revision A. With that cost the guard would be 0.15 ns and the margin
0.21 ns. Revision B's slack after the change order (+0.725 ns in the flow) is far above either.
``make n2b-eco-equivalence`` proved the ECO netlist EQUIVALENT to the patched N = 2 RTL (exit 0,
7 min 42 s on 3 threads beside the release run), and ``make n2b-eco-equivalence-base`` found
revision B's routed netlist NOT-EQUIVALENT to it (exit 1) at 9 named points, every one the change
order's own (``ahb_hrdata[0]`` and ``u_regs.response_data[7:0]``), with 945 left undecided and not
judged. The change order's sign-off on revision B (``signoff/track_fitter_n2b_eco.toml``) was
not run: revision B fails the drop-in comparison and the power aim, so it is not taken, and the
machine ran release 1.3 at the time.

Dry runs
--------

In release 1.2, ``make -n signoff`` ran a whole base sign-off: make runs every recipe line that
holds ``$(MAKE)``, so that the inner make can print its commands, and that target's lines also
held the sign-off runs and shell loops, while other rules called make through variables. Every
line that holds ``$(MAKE)`` now holds only that make call, the calls through variables are written
``$(MAKE) $(..._ARGS)``, and ``make signoff`` runs each revision and each step in a make of its own
that leaves a mark when it passes. ``make check-dry-run`` (``scripts/check_dry_run.py``) clones a
commit, lists every target and runs ``make -n`` on each, and fails if a file in the clone or its
build folder is created or changed, if a recipe line starts anything but make, or if a sign-off,
synthesis, layout, simulation or equivalence program starts at all. On the release 1.2 form
(773b3a4) it failed 79 of 166 targets. On 7bd8cde, the release 1.3 commit, it passed all 301
targets in 10 min 44 s. In a clean tree, ``make -n`` of a layout target now exits 2 at the first
stage, since the flow's configuration includes the outline that only a real floorplan run
writes; ``make -n -k -i`` prints the rest.

Outcome
-------

Revision B is not taken. It signs off and meets the guard, but it fails the drop-in comparison,
misses the power aim (3.8% against 10%) and the area aim (+0.5%), and leaves 4 weak cells. The
derivative stays revision A, with the digests of release 1.2, and ``n2/released.sha256`` is
unchanged. Revision B has since left the main build, and its folder, configurations and make
targets are no longer in the checkout. It builds at commit ac946c8, the last one that holds them:
``git worktree add ../track_fitter_n2b ac946c8``, then ``make n2b-final`` and ``make n2b-signoff``
in that tree (and the other ``n2b-`` targets and ``make check-dropin`` named above).
