Track fitter integration notes
==============================

The track fitter is a hard block of 1608.48 by 2249.10 um for one quadrant's Level-1 trigger ASIC. It takes hits on its west edge, tracks on its north edge, returns results on its east edge, and carries the DAQ readout bus from its south edge to its north edge in two register stages. It runs on two clocks, ``clk`` at 140 MHz and ``ahb_clk`` at 100 MHz, and is configured over an AHB-Lite slave at its south edge. Its function, ports and registers are in *Track fitter specification* and *Track fitter interface*.

Unless a figure names another run, it belongs to the base revision and comes from one of two runs on its routed layout of 22c3cd4: sign-off run 6 (*Base closure*), or the read-back of the hand-off views built from that layout with the read-back scripts of 80cfe29 (*Hand-off views and their read-back*). The ECO revision's figures are in their own section below and come from ECO sign-off run 1 and the read-back of that revision's views.

Those layouts, and the derivative's below, hold the RTL before the mends of three port faults (*Track fitter specification*, sections "Crossings", "Queue and start" and "Scrubber"). The four revisions now in the build were laid out again from the mended RTL (runs/, "Port faults") with the same floorplan scripts, and the floorplan checks pass on them. The figures in these notes have not yet been taken again from those layouts. The block figures of the new layouts are in *Revisions and releases*.

Size and layers
---------------

================================ =======================================================
Figure                           Value
================================ =======================================================
Die (the LEF outline)            1608.48 x 2249.10 um, 3.618 mm2, origin at the south-west
                                 corner
Core (rows)                      1588.32 x 2226.42 um, 10.08 um in from the west and east
                                 edges, 11.34 um up from the south edge
Macros                           16 SRAMs, 0.668 mm2
Standard cells                   1.087 mm2, 71,526 instances in the hand-off netlist
Utilization of the core          49.6%
Power on the sustained workload  37.2 mW at the typical corner
================================ =======================================================

Signal routing inside the block uses Metal1 to Metal5, and the supply grid Metal5 and TopMetal1. The LEF abstract closes Metal1 to TopMetal1 over the whole outline, so the chip may route over the block on TopMetal2 only. The chip must not place its own TopMetal1 over the block, since the block's supply stripes take that layer across its full height.

Pins
----

Every signal pin is a 0.20 by 0.72 um shape at the die edge, two routing tracks from its neighbour: on Metal2 at the north and south edges and on Metal3 at the west and east edges. Coordinates below are pin centres in the block's own frame, from the LEF abstract as read back.

=============================================================== ======= ======= ==== ===============================
Ports                                                           Edge    Layer   Pins Place (um)
=============================================================== ======= ======= ==== ===============================
``hit0_valid``, ``hit0_data[23:0]``                             west    Metal3  25   y 1777.44 to 1797.60
``hit1_valid``, ``hit1_data[23:0]``                             west    Metal3  25   y 1746.36 to 1766.52
``hit2_valid``, ``hit2_data[23:0]``                             west    Metal3  25   y 836.22 to 856.38
``hit3_valid``, ``hit3_data[23:0]``                             west    Metal3  25   y 805.14 to 825.30
``track_valid``, ``track_data[63:0]``, ``track_ready``          north   Metal2  66   x 449.28 to 511.68
``daq_out[95:0]``                                               north   Metal2  96   x 1502.88 to 1594.08
``result_valid``, ``result_data[63:0]``, ``result_ready``       east    Metal3  66   y 874.86 to 929.46
``daq_in[95:0]``                                                south   Metal2  96   x 1502.88 to 1594.08
``test_mode``, ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]`` south   Metal2  22   x 223.68 to 243.84
``ahb_clk``, ``ahb_rst_n``                                      south   Metal2  2    x 633.12 and 634.08
``ahb_h*`` (97 bits)                                            south   Metal2  97   x 635.04 to 727.20
``rst_n``, ``clk``                                              south   Metal2  2    x 1051.68 and 1052.64
=============================================================== ======= ======= ==== ===============================

Bit n of ``daq_in`` lies at the x of bit n of ``daq_out``. The LEF marks ``clk`` and ``ahb_clk`` as signal pins. The Liberty views mark them as clocks.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins. Each is 21 TopMetal1 stripes, 4.0 um wide, running the full height of the block from y = 0 to 2249.10 um. The stripes alternate every 37.8 um, with ``VSS`` centred at x = 23.68 + 75.6 k um and ``VDD`` at x = 61.48 + 75.6 k um (k = 0 to 20). The cells' Metal1 rails reach the stripes by via stacks, and the SRAMs' supply pins by Metal5 straps under them.

The chip joins the stripes from its own TopMetal2 grid. Its TopMetal2 straps cross the block east to west, and a TopVia2 array is placed wherever a strap crosses a stripe of its own net, inside the stripe's 4.0 um. Every stripe must be joined, because the block's grid was analysed with all 21 stripes of each net as sources.

Static IR drop
~~~~~~~~~~~~~~

Sign-off run 6 took the static drop on the sustained workload's power (37.2 mW, typical corner) with every TopMetal1 stripe held at the supply along its whole length:

====== ============ ============================== ===========================================
Rail   Block's drop Worst point                    Left to the chip of the 3% limit
====== ============ ============================== ===========================================
VDD    0.117%       1.41 mV, the output buffer of  2.88% (34.6 mV at 1.2 V)
                    ``daq_out[14]`` at
                    (1514.4, 2230.4)
VSS    0.132%       1.58 mV, the output buffer of  2.87% (34.4 mV at 1.2 V)
                    ``daq_out[89]`` at
                    (1593.2, 2233.8)
====== ============ ============================== ===========================================

Both worst points sit in the row of ``daq_out`` buffers at the north edge. The drops of the two levels add. The 3% is shared as 1% for the block and 2% for the chip's grid from its pads to the block's stripes (section "Reading the views into a chip"). The drop along a stripe between two of the chip's TopVia2 rows is part of the chip's share. As an estimate from the same power and the technology LEF's 0.021 ohm per square for TopMetal1, each stripe carries about 1.5 mA, and with rows of TopVia2 every 200 um the drop along it stays below 0.02 mV. A stripe joined only at its two ends would add about 2.2 mV (0.18%).

Clocks
------

The core clock enters at ``clk`` and feeds one tree. The SRAMs' clock pins hang on a branch about 1.0 ns earlier than the register leaves at the slow corner, to cover the SRAMs' hold times (*Track fitter specification*, section "Memories"). The AHB clock has a small tree of its own. Both clocks are asynchronous to each other, and every path between them is bounded inside the block.

The views carry the insertion delay of each tree from the clock pin, at the smallest input slew and without on-chip variation. The minimum of ``clk`` is the SRAM branch, and the maximum the latest register. The last two columns are the clock's mean arrival at the registers on port paths, with on-chip variation, and the spread of those registers around it.

=========== =============== ============= ============= ============= =================
Clock       Corner          Views, min    Views, max    Port          Port registers
                            (ns)          (ns)          registers,    within (ns)
                                                        mean (ns)
=========== =============== ============= ============= ============= =================
``clk``     slow            0.806         1.938         1.973         0.071
``clk``     typical         0.506         1.202         1.253         0.045
``clk``     fast            0.343         0.796         0.846         0.041
``ahb_clk`` slow            0.595         0.613         0.797         0.010
``ahb_clk`` typical         0.376         0.385         0.504         0.004
``ahb_clk`` fast            0.254         0.259         0.336         0.006
=========== =============== ============= ============= ============= =================

The views are from the read-back, the last two columns from sign-off run 6. The views start the tree from an ideal edge at the pin. Sign-off times it with on-chip variation and with a ``sg13g2_buf_4`` driving the clock pin, as it drives every input, and its mean lies above the views' maximum on both clocks. Over all registers, ``clk`` spreads by 0.158 ns at the slow corner in sign-off run 6. The chip's tree should clock the registers that talk to the block's ports at the block's mean port-register arrival after the edge at the block's clock pin, which means the block's clock pin is a sink whose insertion is that mean. The port budgets below count from that mean.

The Liberty views count every arc from the clock pin, with the block's tree inside the arc. Time them with the chip's clocks propagated to the block's pins. With an ideal clock, OpenSTA takes the view's clock tree path off the required time once more, and in the read-back of sign-off run 5's views the hit streams' hold then read 0.266 ns at the slow corner instead of 0.017 ns.

Port budgets
------------

The block was closed to these budgets in both modes (``func`` and ``shift``). Each input budget is the latest time at which the input may settle, and each output budget the time that the chip's path after the port may take, both counted from the mean clock arrival at the block's port registers. The minimum delay is 0 ns everywhere, so an input must not change before that mean arrival, and an output is held until then. Every input is assumed driven by ``sg13g2_buf_4`` and every output loaded with 20 fF. The slack columns are the worst of each interface from ``make check-targets`` (its ``make port-budgets`` step) on sign-off run 6's netlist and parasitics, with that driver and load.

============================ ============ ======== ========== ======= ============ ============
Interface                    Clock        In (ns)  Out (ns)   Edge    Setup slack, Hold slack,
                                                                      slow (ns)    fast (ns)
============================ ============ ======== ========== ======= ============ ============
Hit streams                  ``clk``      3.2      \-         west    0.905        0.058
Track input                  ``clk``      2.9      2.9        north   0.878        0.243
Result                       ``clk``      3.6      3.6        east    0.732        0.162
``daq_in``                   ``clk``      3.9      \-         south   1.933        0.081
``daq_out``                  ``clk``      \-       3.9        north   2.196        0.169
AHB-Lite, ``ahb_h*``         ``ahb_clk``  4.5      4.5        south   3.165        0.207
``ahb_rst_n``                ``ahb_clk``  4.5      \-         south   \-           \-
Scan, chains 0 to 8          ``clk``      2.0      2.0        south   \-           \-
Scan, chain 9                ``ahb_clk``  2.0      2.0        south   \-           \-
============================ ============ ======== ========== ======= ============ ============

In scan shift the scan ports have 8.0 ns each way instead. ``rst_n`` is asynchronous. The block bounds its path from the pin to the reset synchronizer to one core period (7.142 ns) and has no hold check on it. The setup uncertainty is 3% of each period (0.214 ns on ``clk``, 0.300 ns on ``ahb_clk``, 0.600 ns in shift) and the hold uncertainty 50 ps, with 5% on-chip variation on cells and wires.

Resets
------

=============== ======= ======================================================= =========================
Reset           Domain  At the pin                                              Shortest low pulse
=============== ======= ======================================================= =========================
``rst_n``       core    asserts asynchronously, released through a two-flop     4 cycles of ``clk``
                        synchronizer on ``clk``
``ahb_rst_n``   AHB     released synchronously to ``ahb_clk`` by the chip's     2 cycles of ``ahb_clk``
                        AHB system, used without a synchronizer
=============== ======= ======================================================= =========================

The lengths are the specification's (*Track fitter specification*, sections "Core reset" and "AHB reset"). The chip must release ``ahb_rst_n`` on ``ahb_clk`` within the AHB budget, since the block times it by recovery and removal checks at 4.5 ns and the slave takes a transfer in the first cycle after the release. Each reset may be asserted alone. After ``rst_n`` rises the block clears its hit banks, and ``track_ready`` rises at most 262 ``clk`` cycles later. AHB transfers to the block end with ERROR until the core-ready flag has crossed, up to three AHB cycles after that.

Scan
----

Every flop is a scan flop, in ten chains stitched by placement. The lengths are those of the signed-off layout's chain list.

========= ============= ============= ===========
Chains    Clock         Flops each    Ports
========= ============= ============= ===========
0 to 7    ``clk``       859           ``scan_in[7:0]``, ``scan_out[7:0]``
8         ``clk``       860           ``scan_in[8]``, ``scan_out[8]``
9         ``ahb_clk``   89            ``scan_in[9]``, ``scan_out[9]``
========= ============= ============= ===========

For shift, ``test_mode`` and ``scan_en`` are both 1, and both clocks run at 50 MHz. ``test_mode`` takes both resets straight from their pins and lets ``scan_en`` open every clock gate, so ``rst_n`` and ``ahb_rst_n`` must be held high while the chains shift. The tester gets 8 ns of the 20 ns shift cycle at each side of a chain. In operation ``test_mode`` and ``scan_en`` are 0. Shift has been simulated through every chain of the placed netlist (``make check-scan``), but there is no capture test and no ATPG pattern set.

DAQ pass-through
----------------

The 96-bit DAQ readout bus enters at ``daq_in`` on the south edge and leaves at ``daq_out`` on the north edge two ``clk`` cycles later. Stage 1 sits at the south edge under ``daq_in`` and stage 2 at the north edge under ``daq_out``, and the bus between them runs in a corridor along the east edge that no SRAM enters. Bit n enters and leaves at the same x, so the chip's DAQ source should lie south of x = 1502.88 to 1594.08 um and its sink north of it. The stages have no reset, and ``daq_out`` is undefined for two cycles after power-up. Both ends have a 3.9 ns budget. The worst slacks are 1.933 ns on ``daq_in`` and 2.196 ns on ``daq_out`` at the slow corner, and 0.081 ns of hold on ``daq_in`` at the fast corner (``make check-targets`` on sign-off run 6's layout).

Views
-----

``make handoff`` writes the views of a revision into ``build/handoff/REVISION`` from that revision's routed database, and the SPEF from the final DEF written from it. All come from one layout, and ``make handoff-readback-base`` and ``make handoff-readback-eco`` read each of them back once.

============================================ =========================================================
View                                         Content
============================================ =========================================================
``track_fitter.gds``                         layout, SRAMs included, pin labels on the pins' layers
``track_fitter.lef``                         abstract: outline, pins with antenna data, obstruction of
                                             Metal1 to TopMetal1
``track_fitter.v``                           netlist with antenna diodes, without fill cells
``track_fitter_slow_1p08V_125C.spef``        parasitics, slow corner
``track_fitter_typ_1p20V_25C.spef``          parasitics, typical corner
``track_fitter_fast_1p32V_m40C.spef``        parasitics, fast corner
``track_fitter_slow_1p08V_125C.lib``         timing view, slow corner
``track_fitter_typ_1p20V_25C.lib``           timing view, typical corner
``track_fitter_fast_1p32V_m40C.lib``         timing view, fast corner
``track_fitter.sdc``                         the block's functional constraints as numbers
============================================ =========================================================

================= ============================== ============================ ==============
Corner            Cells                          SRAMs                        Wiring
================= ============================== ============================ ==============
slow_1p08V_125C   ``slow_1p08V_125C``            ``slow_1p08V_125C``          nominal x 1.12
typ_1p20V_25C     ``typ_1p20V_25C``              ``typ_1p20V_25C``            nominal
fast_1p32V_m40C   ``fast_1p32V_m40C``            ``fast_1p32V_m55C``          nominal x 0.88
================= ============================== ============================ ==============

The cell libraries are the flow's copies of the kit's, and the SRAM views the kit's. The kit has no SRAM view at -40 C, so the fast corner takes the one at -55 C, as the flow and sign-off do. Each Liberty view was written in a session that held only its own corner's libraries, and the read-back found clock-to-output and insertion falling from slow to fast.

The Liberty views and the SDC are of the functional mode, with ``scan_en`` and ``test_mode`` held at 0, except that the setup arc of ``rst_n`` also covers the scan shift mode (*On-chip variation in the Liberty views*). They were written from the constraints without driving cells, so the chip counts its own drivers. The read-back times them with a ``sg13g2_buf_4`` on every input, the driver that the port budgets were closed to (see Known limits). The written SDC gives the port budgets as numbers against reference registers inside the block, and serves for timing the block alone from its netlist and SPEF. It does not belong in the chip's constraints. The scan shift constraints are the project's ``constraints/shift.sdc``.

Extraction
~~~~~~~~~~

The hand-off SPEF is extracted by OpenROAD from the revision's final DEF, read with the technology LEF, the cell LEF and the three SRAM LEFs. It uses the rules that sign-off extracts with, the flow's nominal ``IHP_rcx_patterns.rules``, and counts each cut at the technology LEF's resistance: 22 ohm a contact, 20 ohm a via from Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2. ``flow/handoff_parasitics.tcl`` writes the LEF's figure onto each cut layer before it extracts, and stops if a cut layer has none. The slow and fast corners take the nominal capacitance times 1.12 and 0.88, written as the SPEF's capacitance unit, as sign-off does.

This is the extraction that sign-off runs, and the result is the same. At every corner of all four revisions the hand-off SPEF equals the revision's own sign-off SPEF line for line, apart from the date in the header and, at the typical corner, a capacitance unit written as ``1.00 PF`` for ``1 PF``. Net by net the difference in resistance and in capacitance is zero, as the largest and as the median, over the 71,989 nets of the base and the 85,786 of the derivative at the slow corner.

The router's own extractor is not used for this view. With the same rules and cut resistances its totals came within 0.4% of sign-off's resistance and 1.7% of its capacitance, but net by net its capacitance was 5.5% higher at the median, nine nets in ten lay between 2% below and 20% above, and some long port nets came out lower (``ahb_hrdata[11]`` had 0.176 pF at the slow corner against 0.188 pF). None of its extraction settings that were tried changed this. Views written on that SPEF were up to 0.053 ns optimistic in clock-to-output against flat timing on sign-off's SPEF. The router keeps the routed layout in a database that OpenROAD does not read, so the final DEF is the hand-off between the two.

The SPEF files are hand-off views, and they have changed twice. The first hand-off SPEF files counted each via at the routed database's figure, a tenth of the LEF's from Via1 up, and held about a quarter of sign-off's resistance. The second came from the router's extractor with the LEF's cuts. The SPEF and Liberty views of all four revisions were written again from OpenROAD's extraction. The GDS, LEF, netlist and SDC files are unchanged byte for byte. A chip that read earlier SPEF or Liberty files must read them again.

================================ ============ ============== =========== ================
Base, sums over every net        First        Router's       Hand-off    Sign-off run 6
                                 hand-off     extractor
================================ ============ ============== =========== ================
Resistance, MOhm                 2.95         12.49          12.54       12.54
Wiring, slow, pF                 716.1        716.1          704.1       704.1
Wiring, typical, pF              639.4        639.4          628.6       628.6
Wiring, fast, pF                 562.7        562.7          553.2       553.2
================================ ============ ============== =========== ================

The figures are the sums of the SPEF's resistors and net totals. The kit also has three corner rule files for the same extractor. On the layout of sign-off run 5 they gave about 2.6 times this capacitance, and views written from them showed a setup miss of 7.3 ns at the slow corner (*Hand-off views and their read-back*), so they are not used.

Slack read from the views
~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ========= ========= =========
Read-back of the base views         slow      typical   fast
=================================== ========= ========= =========
setup, netlist with SPEF (ns)       +0.671    +1.779    +2.336
hold, netlist with SPEF (ns)        +0.162    +0.066    +0.014
``clk`` minimum period, view (ns)   6.47      4.09      2.74
setup, sign-off run 6 (ns)          +0.671    +1.737    +2.301
hold, sign-off run 6 (ns)           +0.204    +0.104    +0.046
=================================== ========= ========= =========

Both readings drive every input with a ``sg13g2_buf_4``. The worst hold in both is an input, and with an ideal input edge the read-back finds ``hit2_data[16]`` at -0.014 ns at the fast corner (reported, not judged, for the base). At the slow corner the worst setup in both is the same evaluator path (into ``u_pipeline.u_evaluator[0].u_unit.term_q1[3][22]``), and at the other corners an input. The read-back is timed outside sign-off, from the hand-off SPEF and against the written SDC's reference registers. Its setup margin at the slow corner equals sign-off's, and its hold margins are the smaller ones.

On-chip variation in the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block was signed off with 5% derates, early and late, on cells and wires. The timing model writer keeps them in the input check arcs, since it builds each setup and hold arc from the derated data path and capture clock path, but it sets them aside in the clock-to-output and clock tree path arcs. ``make handoff`` therefore moves each arc of each Liberty view, for every revision and corner, to the figure that the block's own derates give, once. The session that writes a corner's model also times every port to or from its clock, and the tree's earliest and latest arrival at the register clock pins, twice, with the SDC's derates and without any. ``scripts/derate_view.py`` then shifts each arc by the derated figure less the model's own figure at the same conditions, so an arc that the model writer derated stays where it is and one that it wrote underated moves by the derate:

- The session times each port from a delay of 0 at the bare clock edge, with an ideal edge at the clock pin and the data pin, and each output with no load beyond its pin's own capacitance, which is where each model table starts. A setup or recovery figure is the data arrival less the capture clock's tree plus the check, a hold or removal figure the tree less the arrival plus the check, and a clock-to-output or clock tree figure the arrival itself. Recovery and removal of ``ahb_rst_n`` and ``rst_n`` are folded into the setup and hold arcs, as the model writes them.
- Away from those conditions each entry also gets the derate on the delay that the slew or the load adds, in the share of the derate that the model's figure left out: none for the check arcs, whose slopes the model writer derates too, and all of it for the clock-to-output and clock tree arcs, whose tables are then scaled by 5%. The late arcs (the groups without ``sdf_cond``) and ``max_clock_tree_path`` grow, the early arcs (with ``sdf_cond``) and ``min_clock_tree_path`` shrink.
- ``rst_n`` is bounded by a maximum delay without clock latency, which the model writer does not follow: it takes the block's tree off the arc all the same. Its setup arc is therefore set to the derated delay from the pin to a register's clear plus the recovery check, with no tree, so that a chip which applies the same bound reads the block's own slack. That figure is derated once, and its slopes take the share of the corner's other setup arcs.
- One view serves both modes, and ``rst_n`` reaches different registers in them. In the functional mode it reaches only the reset synchronizer, and in the scan shift mode ``test_mode`` takes it straight to every core register's clear. The session times ``rst_n`` once more with ``test_mode`` at 1, and the setup arc takes the longer of the two paths. At the slow corner of the base that is 5.997 ns (shift) against 1.451 ns (functional), where the model writer gave -0.340 ns. The arc is therefore pessimistic in the functional mode, by 4.5 to 4.8 ns at the slow corner, 2.8 to 3.0 ns at the typical and 1.8 to 1.9 ns at the fast one over the four revisions. A functional bound of one core period (7.142 ns) from the chip's ``rst_n`` port through a ``sg13g2_buf_4`` still leaves 0.99 ns at the slow corner for the base, and 0.31 ns for the derivative, whose arc is 6.712 ns. A Liberty ``when`` condition on ``test_mode`` would keep the two apart, but it was not used, since the model writer does not write one and case analysis on a condition was not tried in the timers that read the views.
- The script stops without a view where a port, edge or clock has no derated or underated figure, where ``rst_n`` has no shift-mode path, or where a table has an axis that the session does not time. Pulse width and minimum period arcs are left as written.

Shift of the arcs, median over all ports and the largest, at an ideal edge and the pin's own load, on the hand-off SPEF from OpenROAD. The ECO revision's figures equal the base's, and the derivative's ECO revision's the derivative's, to within 1 ps:

============ ======== ===================== ===================== ===================== =====================
Revision     Corner   Setup (ns)            Hold (ns)             Clock to output, late ``clk`` tree path,
                                                                  (early alike)         max / min (ns)
============ ======== ===================== ===================== ===================== =====================
Base, ECO    slow     0.000, -0.002         0.000, 0.000          +0.123, +0.203        +0.100 / -0.043
                      (``ahb_hsize[2]``)                          (``scan_out[8]``)
Base, ECO    typical  0.000, -0.003         0.000, 0.000          +0.078, +0.125        +0.064 / -0.028
                      (``ahb_hsel``)
Base, ECO    fast     0.000, 0.000          0.000, 0.000          +0.053, +0.083        +0.045 / -0.020
Derivative   slow     0.000, 0.000          0.000, 0.000          +0.122, +0.231        +0.102 / -0.047
                                                                  (``scan_out[8]``)
Derivative   typical  0.000, -0.001         0.000, 0.000          +0.078, +0.145        +0.066 / -0.032
                      (``ahb_hsize[1]``)
Derivative   fast     0.000, -0.001         0.000, 0.000          +0.053, +0.094        +0.046 / -0.023
============ ======== ===================== ===================== ===================== =====================

The setup and hold arcs move by at most 3 ps, the model writer's own figure against the session's. The clock-to-output arcs move by 5% of the underated arrival and the tree paths by 5% of the tree. The ``ahb_clk`` tree path moves by +0.032 / -0.032 ns at the slow corner of the base. The views' insertion delays in the clock table above, which were read before the correction, are now those of the late and early tree.

The chip must not derate the block's arcs a second time. A derate that the chip's constraints set on every cell also scales the view's clock-to-output arcs (its setup and hold checks are not scaled), so a chip that times the block by its views sets the block instance's cell derate to 1.0, early and late. In a flat analysis the same setting would take the derates off the block's own cells, so it belongs in the view-based constraints only.

Each input pin's capacitance range runs from the load that the block's input driver sees to the net's total. The view lumps the block's input net into the pin, and a driver is slower into that lump than into the real resistive net (0.30 pF behind 1.8 kOhm for ``ahb_hwdata[26]``), so a view with the total alone was up to 0.038 ns optimistic on input hold against flat timing. The chip times hold with the range's minimum. The session that writes a corner's model drives every input with a ``sg13g2_buf_4``, the driver that the port budgets assume, and times its delay into the net from the SPEF. ``scripts/derate_view.py`` then finds the load at which the buffer's Liberty table, at the same input transition, gives that delay, and writes it as the minimum, separately for the rising and the falling edge. At the fast corner of the base the minimum is 0.23 of the total for ``ahb_hwdata[31]`` and 0.98 of it at the median, and at the slow corner 0.52 and 0.99. A lump that matches the delay does not match the slew as well. For ``ahb_hwdata[31]`` at the fast corner the slew would need 0.180 pF where the delay needs 0.068 pF, and the minimum follows the delay. Inputs that the timer gives no driver delay keep the total as the minimum: the falling edge of ``ahb_clk``, ``clk`` and ``ahb_rst_n``, both edges of ``rst_n``, and the unconnected inputs, whose total is zero.

The minimum is exact for a ``sg13g2_buf_4`` at the chip's input, since it is the figure that the timer computes for that buffer on the real net. A weaker driver has a higher output resistance, so the net's resistance shields less of its capacitance and the driver sees a larger share of it. The minimum is then below the load that driver sees, and its hold is pessimistic. A stronger driver sees less of the net than the minimum, and its hold in the view is optimistic. The rule for the chip is that every input of the block is driven by a ``sg13g2_buf_4`` or a weaker cell, or else the chip times hold at that input flat.

The setup arc of ``rst_n`` no longer falls with the clock pin's slew. The model writer takes the reference register's tree off every arc, so its table falls as the clock slew grows, but the arc of ``rst_n`` is a bound without clock latency, and it now keeps the figure at an ideal clock edge for every clock slew.

Timed flat in the chip context on sign-off's SPEF (``make flat``), no view of any revision is more than 0.0028 ns optimistic at any port, corner and mode, and the flat check fails only on the ``ahb_clk`` clock reference of the base and its ECO revision (section "Reading the views into a chip").

The read-back times the corrected views against the reference registers' mean arrival, as the chip counts its budgets, rather than their early and late arrival. The netlist read-back keeps the early and late arrival, with the credit for the clock path that the reference register shares with the capturing one, which a view cannot carry. For the base at the fast corner, input hold with a ``sg13g2_buf_4`` reads +0.008 ns from the corrected views and +0.014 ns from the netlist.

ECO revision
------------

The change order adds ``DRIFT_CUT``, an 8-bit register at 0x0018 that resets to 0xFF, and a hit then counts only if its stored drift distance is at most that value (*Track fitter specification*, section "Drift-distance cut"). The compare sits at each lane's tag check. The change is made by a script on the routed base database, with pins, SRAM places and the clock tree frozen, so the outline, the pin map, the supply stripes and the clocks above hold for both revisions.

The ECO revision was made by ``make eco`` on the routed database of sign-off run 6 and signed off as ECO sign-off run 1 (checkout at 80cfe29, SIGNOFF PASS with 30 checks passed, *ECO layout: the drift-distance cut*). It adds 207 cells and routes 417 nets again, and it moves, removes and resizes none. Sign-off's frozen check found the pins, the pin order, the outline, the clock tree and the place of every base cell unchanged.

================================== ========================= =========================
Figure                             Base, sign-off run 6      ECO, ECO sign-off run 1
================================== ========================= =========================
Setup, slow                        +0.671 ns                 +0.641 ns
Hold, fast                         +0.046 ns                 +0.046 ns
Standard cells                     1.087 mm2, 71,510 placed  1.089 mm2, 71,717 placed
Utilization of the core            49.6%                     49.7%
Wiring at the slow corner          704.1 pF                  714.9 pF
Static IR drop, VDD and VSS        0.117%, 0.132%            0.117%, 0.132%
``clk`` mean arrival, slow         1.973 ns                  1.974 ns
``clk`` spread, all registers      0.158 ns                  0.159 ns
SRAM branch ahead, slow and fast   1.015 ns, 0.423 ns        1.015 ns, 0.423 ns
Power, workload                    37.2 mW                   36.6 mW
================================== ========================= =========================

The ECO revision's worst setup path is the read-back of ``DRIFT_CUT``, from the AHB side's held address (``u_ahb.request_address[2]``) through the new decode into ``u_regs.response_data[7]``, under the held-request bound of one core period. It starts and ends inside the block. The worst hold is the base's scan input path. The SRAM branch figures are from ``make check-targets`` and ``make check-targets-eco``. The ECO revision's power comes from its own workload run, 775 us long in sign-off's report against the base's 406 us, so the two powers do not compare like for like. Its worst VDD point is the base's, and its worst VSS point the output buffer of ``daq_out[95]`` at (1594.6, 2234.2) with 1.59 mV, which leaves the chip 2.87% (34.4 mV) on VSS as in the base.

Clock insertion and skew as in the clock table above, for the ECO revision (views from its read-back, the last two columns from ECO sign-off run 1):

=========== =============== ============= ============= ============= =================
Clock       Corner          Views, min    Views, max    Port          Port registers
                            (ns)          (ns)          registers,    within (ns)
                                                        mean (ns)
=========== =============== ============= ============= ============= =================
``clk``     slow            0.806         1.938         1.974         0.070
``clk``     typical         0.506         1.203         1.253         0.046
``clk``     fast            0.343         0.797         0.846         0.041
``ahb_clk`` slow            0.596         0.614         0.797         0.009
``ahb_clk`` typical         0.376         0.386         0.504         0.004
``ahb_clk`` fast            0.254         0.259         0.336         0.005
=========== =============== ============= ============= ============= =================

Every figure lies within 1 ps of the base revision's, so the chip's tree serves both revisions alike. The port budgets are the same, and ``make check-targets-eco`` gives these slacks on the netlist and parasitics of ECO sign-off run 1, with the same driver and load:

============================ ============ ============
Interface                    Setup slack, Hold slack,
                             slow (ns)    fast (ns)
============================ ============ ============
Hit streams                  0.869        0.059
Track input                  0.878        0.244
Result                       0.732        0.162
``daq_in``                   1.932        0.081
``daq_out``                  2.197        0.169
AHB-Lite, ``ahb_h*``         3.161        0.207
============================ ============ ============

``make handoff-eco`` builds the ECO revision's views into ``build/handoff/eco`` from ``build/eco/final.odb``, ``final.v`` and ``final.gds`` with the same constraints and scripts as the base's, and ``make handoff-readback-eco`` reads them back. To the chip they are the same block. The LEF abstract and the written SDC are byte for byte the base revision's, so the outline, pins, obstructions and supply stripes do not change, and each Liberty view has the same 547 pins and 1,041 arcs. Inside, the netlist has 71,733 instances (207 more than the base's, with 78 antenna diodes in each) and 72,251 nets (220 more), and the GDS has 220,111 cell instances against 220,012. ``DRIFT_CUT`` is held by the register file's eight spare flops, which keep their names (bit n in ``spare_regs_flop_sdfbbp_1_n``) and their places in the scan chains, so the chain table above holds for both revisions. The hand-off SPEF holds 726.9 pF of wiring at the slow corner against sign-off's 714.9 pF (+1.7%), and the same at the other corners.

=================================== ========= ========= =========
Read-back of the ECO views          slow      typical   fast
=================================== ========= ========= =========
setup, netlist with SPEF (ns)       +0.597    +1.769    +2.331
hold, netlist with SPEF (ns)        +0.162    +0.066    +0.014
``clk`` minimum period, view (ns)   6.55      4.13      2.76
setup, ECO sign-off run 1 (ns)      +0.641    +1.737    +2.301
hold, ECO sign-off run 1 (ns)       +0.205    +0.104    +0.046
=================================== ========= ========= =========

The read-back's worst setup at the slow corner is the base's evaluator path. It reads the ``DRIFT_CUT`` read-back path at about 0.72 ns, where sign-off has 0.641 ns. At the reset value the ECO revision gives the base revision's results, so software that never writes ``DRIFT_CUT`` sees no difference apart from the register itself.

Two-evaluator derivative
------------------------

``track_fitter_n2`` is the same function at ``EVALUATORS = 2``: one track every 8 ``clk`` cycles (17.5 M tracks/s) instead of 16, with the same latency of 46 cycles at the bench's workload as the specification gives for two evaluators, the same ports, pin order by interface, clocks, modes, resets, registers and port budgets, on a larger outline. Its figures come from the derivative's sign-off run 2 on its layout of fb5ee12 and from the read-back of the views built from that layout (*Derivative closure*).

=================================== =========================================== ===========================================
Figure                              Base                                        Derivative
=================================== =========================================== ===========================================
Die (LEF outline)                   1608.48 x 2249.10 um, 3.618 mm2             1682.40 x 2351.16 um, 3.956 mm2
Core (rows)                         1588.32 x 2226.42 um                        1662.24 x 2328.48 um
Standard cells                      1.087 mm2, 71,510 placed                    1.266 mm2, 85,294 placed
Utilization of the core             49.6%                                       50.0%
Power on the sustained workload     37.2 mW                                     37.3 mW
Setup, slow, and hold, fast         +0.671 ns, +0.046 ns                        +0.995 ns, +0.067 ns
=================================== =========================================== ===========================================

Pins
~~~~

The pins keep their layers, edges, order and spacing, and each group moves with the larger die. The centres, from the derivative's LEF abstract as read back:

=================================================== ======= ======================= =======================
Ports                                               Edge    Base (um)               Derivative (um)
=================================================== ======= ======================= =======================
``hit0_*``                                          west    y 1777.44 to 1797.60    y 1879.50 to 1899.66
``hit1_*``                                          west    y 1746.36 to 1766.52    y 1848.42 to 1868.58
``hit2_*``                                          west    y 836.22 to 856.38      y 938.28 to 958.44
``hit3_*``                                          west    y 805.14 to 825.30      y 907.20 to 927.36
``track_valid``, ``track_data``, ``track_ready``    north   x 449.28 to 511.68      x 486.24 to 548.64
``daq_out[95:0]``                                   north   x 1502.88 to 1594.08    x 1576.80 to 1668.00
``result_valid``, ``result_data``, ``result_ready`` east    y 874.86 to 929.46      y 915.60 to 970.20
``daq_in[95:0]``                                    south   x 1502.88 to 1594.08    x 1576.80 to 1668.00
``test_mode``, ``scan_en``, ``scan_in``,            south   x 223.68 to 243.84      x 234.72 to 254.88
``scan_out``
``ahb_clk``, ``ahb_rst_n``                          south   x 633.12 and 634.08     x 666.24 and 667.20
``ahb_h*``                                          south   x 635.04 to 727.20      x 668.16 to 760.32
``rst_n``, ``clk``                                  south   x 1051.68 and 1052.64   x 1103.52 and 1104.48
=================================================== ======= ======================= =======================

The hit streams move 102.06 um north, the east edge's result group 40.74 um north, and the north and south groups 11.04 to 73.92 um east. Bit n of ``daq_in`` still lies at the x of bit n of ``daq_out``.

Supply and drop
~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are 22 TopMetal1 stripes each, 4.0 um wide, over the full height (y = 0 to 2351.16 um), at the base's pitch and offsets: ``VSS`` centred at x = 23.68 + 75.6 k um and ``VDD`` at x = 61.48 + 75.6 k um, k = 0 to 21. A chip grid built for the base needs one more stripe pair joined on the east side and its straps 102 um longer. Sign-off run 2 took the static drop on the workload's power at the typical corner with every stripe held at the supply: ``VDD`` 3.16 mV (0.26%) and ``VSS`` 2.06 mV (0.17%), which leaves the chip 32.8 mV and 33.9 mV of the 3% limit.

Clocks
~~~~~~

=========== =============== ============= ============= ============= =================
Clock       Corner          Views, min    Views, max    Port          Port registers
                            (ns)          (ns)          registers,    within (ns)
                                                        mean (ns)
=========== =============== ============= ============= ============= =================
``clk``     slow            0.837         1.988         2.011         0.082
``clk``     typical         0.533         1.245         1.286         0.038
``clk``     fast            0.368         0.828         0.877         0.032
``ahb_clk`` slow            0.689         0.705         0.788         0.009
``ahb_clk`` typical         0.438         0.442         0.510         0.003
``ahb_clk`` fast            0.297         0.302         0.355         0.007
=========== =============== ============= ============= ============= =================

The views are from the read-back, the last two columns from sign-off run 2, read as in the base's table. ``clk`` reaches the port registers 0.038 ns later at the slow corner than in the base, and 0.031 ns later at the fast one, and it spreads by 0.160 ns over all registers at the slow corner. The SRAM branch leads the register leaves by 1.040 ns at the slow corner and 0.423 ns at the fast one (``make n2-check-targets``).

Port timing
~~~~~~~~~~~

The port budgets are the base's. ``make n2-check-targets`` gives these slacks on the netlist and parasitics of sign-off run 2, with a ``sg13g2_buf_4`` on every input:

============================ ============ ============
Interface                    Setup slack, Hold slack,
                             slow (ns)    fast (ns)
============================ ============ ============
Hit streams                  1.415        0.093
Track input                  1.061        0.223
Result                       1.061        0.157
``daq_in``                   1.944        0.066
``daq_out``                  2.324        0.150
AHB-Lite, ``ahb_h*``         3.071        0.249
============================ ============ ============

Unlike the base, the derivative's hold was repaired for an ideal input edge as well as for that driver, and every input meets hold at the fast corner, with the 50 ps hold uncertainty, either way. Read from the derivative's views (netlist and SPEF with the written constraints, in the functional and the shift mode alike):

=============================== ================================= =================================
Inputs, fast corner             Driven by ``sg13g2_buf_4``        Ideal edge
=============================== ================================= =================================
Every input                     +0.079 ns (``daq_in[13]``)        +0.074 ns (``daq_in[13]``)
Hit streams                     +0.093 ns                         +0.076 ns (``hit3_data[14]``)
Scan data, ``scan_in``          +0.088 ns (``scan_in[1]``)        +0.082 ns (``scan_in[1]``)
=============================== ================================= =================================

The Liberty views give +0.079 ns with the driver and +0.089 ns with an ideal edge at the fast corner. A chip top may therefore drive the derivative's inputs from a strong flop beside the edge. The restriction on the base's hit inputs in Known limits does not apply to it.

Scan
~~~~

Ten chains as in the base, with more flops: chains 0, 1, 3, 4 and 6 of 969, chains 2, 5, 7 and 8 of 970 (on ``clk``), and chain 9 of 89 (on ``ahb_clk``), 8,814 flops in all. Shift has been simulated through every chain of the placed netlist (``make n2-check-scan``).

Views
~~~~~

``make handoff-n2`` writes the derivative's views into ``build/handoff/n2`` from its routed database, by the base's scripts: the GDS, the LEF abstract, the netlist, the SPEF and the Liberty view of each corner, the functional constraints (``track_fitter.sdc``) and, for the derivative, the scan shift mode's (``track_fitter_shift.sdc``), both written as numbers in the same way. ``make handoff-readback-n2`` reads each back once, and the shift constraints with the netlist at every corner:

=================================== ========= ========= =========
Read-back of the derivative's views slow      typical   fast
=================================== ========= ========= =========
setup, netlist with SPEF (ns)       +0.929    +1.921    +2.395
hold, netlist with SPEF (ns)        +0.260    +0.146    +0.073
setup, shift, netlist (ns)          +8.467    +9.660    +10.325
``clk`` minimum period, view (ns)   6.21      3.92      2.62
setup, sign-off run 2 (ns)          +0.995    +1.934    +2.406
hold, sign-off run 2 (ns)           +0.261    +0.146    +0.067
=================================== ========= ========= =========

The abstract is 1682.40 by 2351.16 um with the base's 547 signal pins and the 44 supply stripes; each Liberty view has the base's 547 pins and 1,041 arcs; the netlist has 85,310 instances and 85,828 nets, and the GDS 252,486 cell instances. The hand-off SPEF holds 829.1 pF of wiring at the slow corner against sign-off's 814.0 pF (+1.9%), and the same at the other corners.

Moving a chip from the base to the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Area: a slot 73.92 um wider and 102.06 um taller. The origin stays at the south-west corner.
- Pins: the same names, layers, edges and order, at the places in the pin table above, so each interface's wiring at the top moves with its group.
- Supply: one more ``VDD`` and ``VSS`` stripe on the east side, every stripe joined as before.
- Clocks: the block's clock pins are sinks with the mean port-register arrivals above, about 0.04 ns later at the slow corner than the base's.
- Rate: the chip may offer one track every 8 cycles instead of 16; ``track_ready`` paces the input as before, and results can come twice as often.
- Inputs: no driver restriction on hold (above).
- Software: the registers and their reset values are the same.

Change order on the derivative
------------------------------

``track_fitter_n2_eco`` is the derivative with the change order's drift-distance cut (``DRIFT_CUT`` at 0x0018, reset 0xFF), made by the ECO script on the derivative's routed database as released in 1.1. At the chip it is the derivative: ``make handoff-n2_eco`` writes the same kinds of view into ``build/handoff/n2_eco``, and its LEF abstract and its functional and shift constraints (``track_fitter.sdc``, ``track_fitter_shift.sdc``) are the derivative's byte for byte. The die, pins, supply stripes and clock tree are frozen, so the pin table and the supply section above hold unchanged. Figures are from the read-back of these views (``make handoff-readback-n2_eco``) and from the revision's sign-off run 1 (*Derivative change order*).

What changes inside is 207 added cells on free sites of the derivative's layout (204 of the change order's gates and buffers, and 3 repair buffers) and 14 of its spare cells: eight spare scan flops with set of the register file, which hold the cut's bits on the clock leaves and in the scan chains that they already had, five spare multiplexers and a spare AND-OR-invert gate. No cell of the derivative moved. The register is on the AHB map at 0x0018 like any other, and software that never writes it sees the derivative's results, since the cut then passes every hit.

=================================== ========= ========= =========
Read-back of the ECO revision       slow      typical   fast
=================================== ========= ========= =========
setup, netlist with SPEF (ns)       +0.929    +1.921    +2.395
hold, netlist with SPEF (ns)        +0.260    +0.146    +0.073
setup, shift, netlist (ns)          +8.467    +9.660    +10.325
input hold, driver (ns)             +0.274    +0.156    +0.073
input hold, ideal edge (ns)         +0.237    +0.146    +0.068
``clk`` tree, Liberty view (ns)     2.149     1.371     0.942
``ahb_clk`` tree, Liberty view (ns) 0.777     0.504     0.356
=================================== ========= ========= =========

Every figure is within 1 ps of the derivative's views except the slow ideal-edge input hold, 1 ps lower. The tree figures are the late clock tree path arcs, which carry the block's derates. The netlist has 85,517 instances and 86,049 nets (85,310 and 85,828 in the derivative), each Liberty view the derivative's 547 pins and arcs of every kind in the same numbers, and the GDS 252,610 cell instances. The Liberty views themselves differ from the derivative's in their numbers, so a chip that swaps the revisions reads the new ones.

Revision B of the derivative
----------------------------

Revision B (``track_fitter_n2b``) is a second layout of the derivative's netlist, made to spend
less power and area (*Runs*, "Derivative power and area recovery"). It is not a drop-in
replacement for the derivative of release 1.2, and the derivative stays that layout. The drop-in
comparison of revision B's views with release 1.2's, port by port, was made at ac946c8, where
revision B still builds (``make check-dropin`` there):

=============================== ===================================================================
View                            Revision B against release 1.2
=============================== ===================================================================
LEF abstract                    equal: outline, class, 549 pins in direction, use, layer and shape,
                                obstructions; the pins' antenna figures differ (not judged)
Functional and shift SDC        equal apart from the reference register that counts the budgets
                                (``u_pipeline.u_evaluator[1].u_unit.term_q1[0][74]`` for ``clk``)
Liberty arcs, slow              2,177 figures worse, 1,965 better, of 1,041 arcs
Liberty arcs, typical           2,123 worse, 2,019 better
Liberty arcs, fast              1,887 worse, 2,255 better
``clk`` mean arrival            1.987 / 1.278 / 0.874 ns at slow / typical / fast, against 2.011 /
                                1.286 / 0.877 ns
``ahb_clk`` mean arrival        0.650 / 0.437 / 0.317 ns, against 0.788 / 0.510 / 0.355 ns
Port budgets at release 1.2's   every interface met; worst setup +0.756 ns (result), worst hold
arrivals                        +0.092 ns (hit), against +1.059 and +0.067 ns in release 1.2
=============================== ===================================================================

The worst arcs are on ``track_valid``, whose setup constraint at the typical corner grows from
0.393 to 0.538 ns at ideal edges. The full list of differences was written by the check to
``build/dropin/differences.tsv``. A chip that took revision B would have to read its own views
and time its port paths again.

Reading the views into a chip
-----------------------------

We read each released revision's views into a chip context of our own, ``track_fitter_context``
in ``context/``, which is what a chip puts on its side of the block's boundary and nothing more.
It places the block's LEF abstract as a hardened macro, fixed and unturned, at the centre of a die
with a ring of 24.48 um on the west and east and 22.26 um on the north and south. The ring holds
one kit buffer at each of the 547 ports (``sg13g2_buf_2`` on inputs, ``sg13g2_buf_4`` on outputs
and both clocks) and the chip's TopMetal2 supply straps. Each context port sits on the edge and
layer of its block pin, at the pin's x or y, with its buffer between the two
(*Floorplan*, section "Chip context").

Pin access
~~~~~~~~~~

The block's pins sit on the cells' 0.48 by 0.42 um track grid, so we keep the block's origin on
that grid and route to the pins on Metal2 (north and south) and Metal3 (west and east) with the
router's own access points. Every pin was reached with no router violation. The east edge's 66
pins at 0.84 um set the ring's width there: five ``sg13g2_buf_4`` a row over 14 rows.

Supply
~~~~~~

Twenty-two straps of each net run east to west across the whole context, 5.0 um wide, in pairs
3.0 um apart, at 108.18 um (base) or 113.04 um (derivative). A TopVia2 array of 2 by 2 cuts joins
each strap to every block stripe of its own net, 20 arrays on each of the 21 (base) or 22
(derivative) stripes of each net. ``make check-stripe-joins-REVISION`` counts them and fails on a
missing one. The context's supply pins are the straps' west and east ends, so the drop along the
straps is counted.

DRC and LVS with the block in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context's GDS is the context's own layout merged with the revision's block GDS, which holds
the SRAMs. Sign-off's DRC and LVS pass on it in the base's and the derivative's context runs, with
the block as a macro whose own sign-off on the same GDS has passed (*Chip context* in runs/). Without that run on the same GDS file, LVS stops on the
block and DRC checks the block's whole layout, the kit's SRAMs included, whose Metal1 pin shapes
lie off the 5 nm grid, so a chip must sign the block off on the GDS that it merges.

Static drop shared with the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3% static drop is shared: 1% to the block's grid and 2% to the chip's straps down to the
block's stripes. ``make check-drop-sum`` adds, per rail and revision, the block's worst drop to the
context's drop at the block and holds the sum to 3%.

============== ====== ============ ===================== ======
Revision       Rail   Block's drop Context's, at the      Sum
                                   block
============== ====== ============ ===================== ======
Base           VDD    0.117%       0.099%                0.216%
               VSS    0.132%       0.099%                0.230%
ECO revision   VDD    0.117%       0.077%                0.195%
               VSS    0.132%       0.077%                0.209%
Derivative     VDD    0.263%       0.103%                0.366%
               VSS    0.172%       0.102%                0.274%
Derivative ECO VDD    0.263%       0.078%                0.342%
               VSS    0.172%       0.078%                0.249%
============== ====== ============ ===================== ======

Both levels take the drop over the same traffic span, at the typical corner. The context's figure
is its drop at the block's supply pins in sign-off's analysis of the context, with the block's own
power placed there; its worst point anywhere is in the ring (0.15% on the derivative). The block's
own bar stays the locked 3% in sign-off, since a configuration cannot tighten a locked limit
there, so the 1% is this check's alone.

Timing by the views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context's constraints (``context/func.sdc``, ``context/shift.sdc``) apply the port budgets at
the context's ports. They count from the block's mean port-register clock arrival after the edge
at its clock pin, typed for each revision, corner and mode from the revision's own sign-off
(``context/clock_arrivals.tcl``, written by ``scripts/clock_arrivals.py``), and added to the
edge at the clock buffer's output. The context has no registers, so a timer can only be told this
figure. The port buffers' delay is on the chip's side of each budget. ``make flat`` times each
context flat (the block's routed netlist and sign-off SPEF under ``u_fitter``) and by the views, at
every corner and mode, and compares the worst check of every port and direction.

The table gives, at each interface's worst check in the functional mode, the view's slack less
the flat slack, in ns (scan shift mode is the same within 1 ps, apart from ``rst_n``). A positive
figure is a view that is optimistic; the check fails over +0.020 ns.

================== ========= ========================= =========================
Interface          Check     Base, slow / typ / fast   Derivative
================== ========= ========================= =========================
Hit streams        setup     -0.000 / -0.000 / -0.001  -0.000 / -0.000 / -0.001
                   hold      -0.001 / -0.001 / -0.001  -0.001 / -0.001 / -0.001
Track input        setup     -0.000 / -0.001 / -0.001  -0.000 / -0.001 / -0.001
                   hold      -0.001 / -0.001 / -0.001  -0.001 / -0.001 / -0.001
``track_ready``    setup     +0.003 / +0.002 / +0.000  +0.001 / +0.002 / +0.000
Result             setup     +0.003 / +0.002 / +0.001  +0.003 / +0.002 / +0.001
``daq_in``         hold      -0.001 / -0.001 / -0.001  -0.001 / -0.001 / -0.001
``daq_out``        setup     +0.002 / +0.001 / +0.001  +0.001 / +0.001 / +0.001
AHB inputs         setup     -0.018 / -0.018 / -0.015  -0.000 / -0.000 / -0.001
                   hold      -0.018 / -0.015 / -0.012  -0.001 / -0.001 / -0.001
AHB outputs        setup     -0.002 / -0.000 / +0.000  -0.003 / -0.001 / -0.000
``ahb_rst_n``      recovery  -0.013 / -0.013 / -0.011  -0.000 / -0.001 / -0.001
``rst_n``          recovery  -4.548 / -2.772 / -1.770  -4.841 / -2.985 / -1.887
================== ========= ========================= =========================

The largest optimistic difference of any port, corner and mode is +0.0027 ns on the base
(``result_data[62]``) and +0.0028 ns on the derivative (``result_data[3]``). ``rst_n``'s arc
carries the longer of its functional and scan-shift paths (section "On-chip variation in the
Liberty views"), so it is 1.8 to 4.8 ns pessimistic in the functional mode. The base's AHB inputs
are up to 18 ps pessimistic at hold, where the views' smallest input capacitance stands for the
block's stated driver on long nets.

Clock reference by corner
~~~~~~~~~~~~~~~~~~~~~~~~~

The typed reference is the block sign-off's mean port-register arrival less its clock port's own
arrival, which ``make clock-port-arrivals`` times in the same run's netlist and extraction: the
sign-off reports' line for a clock port already holds the port net's wire delay to its first
load, which is the block's and must stay in the reference. ``make flat`` measures the mean at the
same registers after the clock buffer's output (figures of the checkout's runs at 7387590, the
block runs 54 and 55 and the context runs 56 and 57):

======================== ===================== ===================== =====================
Revision, clock          slow, typed / flat    typical               fast
======================== ===================== ===================== =====================
Base, ``clk``            1.954 / 1.962         1.240 / 1.247         0.837 / 0.844
Base, ``ahb_clk``        0.712 / 0.720         0.457 / 0.465         0.311 / 0.317
Derivative, ``clk``      1.993 / 1.974         1.274 / 1.265         0.869 / 0.870
Derivative, ``ahb_clk``  0.765 / 0.766         0.495 / 0.496         0.345 / 0.346
======================== ===================== ===================== =====================

The ECO revisions' figures are their parents' within 1 ps, and every row is within the 20 ps bar.
The largest difference is the derivative's ``clk`` at slow, whose port registers arrive 19 ps
earlier in the context than typed, 1 ps inside the bar. It comes from the choice of registers,
not from the context: the flat check takes as port registers the block's flops at the ends of
paths from its inputs and to its outputs, and timed alone in the derivative's sign-off netlist and
extraction those 489 flops average 1.991 ns from the clock source, 20 ps below sign-off's mean of
2.011 ns, while the context moves them by 1.6 ps. The base's set reads 1.980 against sign-off's
1.973 ns, and both sets agree on ``ahb_clk`` within 0.2 ps. The base's ``ahb_clk`` arrives 8 ps
later than typed: its 68 fF port net takes a slower edge from the chip's buffer (0.149 against
0.142 ns at the first tree buffer, slow). Until 7387590 the typed figure took the port's line from the sign-off report,
which holds that net's wire delay (16 ps on the base's ``ahb_clk``), so the reference stood 24 ps
early and ``make flat-base`` failed on it.

Known limits
------------

- Hold at the fast corner is narrow on the inputs. In sign-off run 6 the block's worst hold is 0.046 ns, on ``scan_in[0]`` into the first flop of its chain, and ``make check-targets`` gives the hit streams 0.058 ns (``hit2_data[16]`` to ``u_hit_writer2.stage_tag_q[0][0]``) and ``daq_in`` 0.081 ns. The ECO revision has 0.046, 0.059 and 0.081 ns. The read-back of the views has +0.028 ns (base) and +0.029 ns (ECO). The chip's launching registers must not be clocked earlier than the block's mean port-register arrival, and we recommend that the chip keep some delay of its own on these paths.
- Every hold figure above is taken with a ``sg13g2_buf_4`` driving every input. With an ideal input edge instead, the hit inputs' hold at the fast corner read -0.003 ns on the base views of sign-off run 6 (``hit2_data[16]`` to ``u_hit_writer2.stage_tag_q[0][0]``), against about +0.04 ns with the driver. The ECO views read -0.0026 ns on the same path (read-back in the release 1.1 run). The chip must therefore not drive these revisions' hit inputs with an edge faster than a ``sg13g2_buf_4`` gives into the block's input load, or it must add delay on those paths. Their read-back reports the ideal-edge figure without judging it. The derivative meets hold in both cases (section "Two-evaluator derivative").
- Global routing of the layout of sign-off run 6 ends with no overflow before detailed routing, also after every incremental repair (run 18 in *Runs*, and *Base closure*). Earlier layouts, that of sign-off run 5 among them, ended global routing with some 200 to 260 tracks of overflow on edges whose capacity the layer adjustments reduce, and with a clean detailed route (*Global route without overflow*). Each ECO revision routes only the nets that it touches, and its incremental global route, which counts only those nets, ended with no overflow.
- The SRAM branch leads the register leaves by 1.015 ns at the slow corner and 0.423 ns at the fast one in both revisions (``make check-targets`` and ``make check-targets-eco``), against the planned 0.47 ns. Every SRAM input still meets hold at the fast corner, the worst by 0.165 ns (``A_ADDR[4]`` of ``u_hit_writer3.u_xt``) in the flow's final report of each layout.
- The views omit the bounds of the clock-domain crossings, which end on a clock or a register, so the views time those paths more tightly than the block's own constraints do.
- The derivative's global route ends 2 tracks over the router's adjusted capacity on two gcell edges, with a clean detailed route (*Derivative closure*). Its ECO revision keeps that layout, and four of the nets that its change order reroutes cross those edges; its detailed route is clean too (*Derivative change order*).
- Not checked: scan capture (there is no ATPG on the build machine), and the chip's pads, package and other blocks. The views of every revision were read into the chip context of section "Reading the views into a chip": placed, routed to from outside, joined from TopMetal2, through DRC and LVS with the block in place, and timed flat and by the views. The figures here come from runs in the project's checkout; the release runs from a clean checkout are recorded in *Release 1.0* to *Release 1.4*.
