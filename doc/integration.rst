Track fitter integration notes
==============================

The track fitter is a hard block of 1608.48 by 2249.10 um for one quadrant's Level-1 trigger ASIC. It takes hits on its west edge, tracks on its north edge, returns results on its east edge, and carries the DAQ readout bus from its south edge to its north edge in two register stages. It runs on two clocks, ``clk`` at 140 MHz and ``ahb_clk`` at 100 MHz, and is configured over an AHB-Lite slave at its south edge. Its function, ports and registers are in *Track fitter specification* and *Track fitter interface*.

Unless a figure names another run, it comes from one of two runs on the same layout, the routed layout of e2b5fa4 that was signed off: sign-off run 5 (*Whole sign-off runs*), or the read-back of the hand-off views built from that layout at 5a60a2b (*Hand-off views and their read-back*).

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
Standard cells                   1.093 mm2, 72,380 instances in the hand-off netlist
Utilization of the core          49.8%
Power on the sustained workload  37.7 mW at the typical corner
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

Sign-off run 5 took the static drop on the sustained workload's power (37.7 mW, typical corner) with every TopMetal1 stripe held at the supply along its whole length:

====== ============ ========================= ===========================================
Rail   Block's drop Worst point               Left to the chip of the 3% limit
====== ============ ========================= ===========================================
VDD    0.110%       1.33 mV, a clock buffer   2.89% (34.7 mV at 1.2 V)
                    at (1549.4, 2123.9)
VSS    0.139%       1.67 mV, an output buffer 2.86% (34.3 mV at 1.2 V)
                    at (1596.0, 2120.8)
====== ============ ========================= ===========================================

The drops of the two levels add, so the chip's grid from its pads to the block's stripes must stay within the last column. The drop along a stripe between two of the chip's TopVia2 rows is part of the chip's share. As an estimate from the same power and the technology LEF's 0.021 ohm per square for TopMetal1, each stripe carries about 1.5 mA, and with rows of TopVia2 every 200 um the drop along it stays below 0.02 mV. A stripe joined only at its two ends would add about 2.2 mV (0.18%).

Clocks
------

The core clock enters at ``clk`` and feeds one tree. The SRAMs' clock pins hang on a branch about 1.0 ns earlier than the register leaves at the slow corner, to cover the SRAMs' hold times (*Track fitter specification*, section "Memories"). The AHB clock has a small tree of its own. Both clocks are asynchronous to each other, and every path between them is bounded inside the block.

The views carry the insertion delay of each tree from the clock pin, at the smallest input slew and without on-chip variation. The minimum of ``clk`` is the SRAM branch, and the maximum the latest register. The last two columns are the clock's mean arrival at the registers on port paths, with on-chip variation, and the spread of those registers around it.

=========== =============== ============= ============= ============= =================
Clock       Corner          Views, min    Views, max    Port          Port registers
                            (ns)          (ns)          registers,    within (ns)
                                                        mean (ns)
=========== =============== ============= ============= ============= =================
``clk``     slow            0.812         1.979         1.945         0.065
``clk``     typical         0.519         1.224         1.243         0.062
``clk``     fast            0.357         0.804         0.841         0.057
``ahb_clk`` slow            0.561         0.576         0.654         0.006
``ahb_clk`` typical         0.354         0.362         0.423         0.006
``ahb_clk`` fast            0.240         0.247         0.294         0.008
=========== =============== ============= ============= ============= =================

The views are from the read-back, the last two columns from sign-off run 5. The chip's tree should clock the registers that talk to the block's ports at the block's mean port-register arrival after the edge at the block's clock pin, which means the block's clock pin is a sink whose insertion is that mean. The port budgets below count from that mean.

The Liberty views count every arc from the clock pin, with the block's tree inside the arc. Time them with the chip's clocks propagated to the block's pins. With an ideal clock, OpenSTA takes the view's clock tree path off the required time once more, and in the read-back the hit streams' hold then read 0.266 ns at the slow corner instead of 0.017 ns.

Port budgets
------------

The block was closed to these budgets in both modes (``func`` and ``shift``). Each input budget is the latest time at which the input may settle, and each output budget the time that the chip's path after the port may take, both counted from the mean clock arrival at the block's port registers. The minimum delay is 0 ns everywhere, so an input must not change before that mean arrival, and an output is held until then. Every input is assumed driven by ``sg13g2_buf_4`` and every output loaded with 20 fF. The slack columns are the worst of each interface from ``make port-budgets`` on sign-off run 5's netlist and parasitics, with that driver and load.

============================ ============ ======== ========== ======= ============ ============
Interface                    Clock        In (ns)  Out (ns)   Edge    Setup slack, Hold slack,
                                                                      slow (ns)    fast (ns)
============================ ============ ======== ========== ======= ============ ============
Hit streams                  ``clk``      3.2      \-         west    0.792        0.034
Track input                  ``clk``      2.9      2.9        north   0.902        0.083
Result                       ``clk``      3.6      3.6        east    0.655        0.152
``daq_in``                   ``clk``      3.9      \-         south   2.022        0.053
``daq_out``                  ``clk``      \-       3.9        north   1.364        0.200
AHB-Lite, ``ahb_h*``         ``ahb_clk``  4.5      4.5        south   3.236        0.141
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

The 96-bit DAQ readout bus enters at ``daq_in`` on the south edge and leaves at ``daq_out`` on the north edge two ``clk`` cycles later. Stage 1 sits at the south edge under ``daq_in`` and stage 2 at the north edge under ``daq_out``, and the bus between them runs in a corridor along the east edge that no SRAM enters. Bit n enters and leaves at the same x, so the chip's DAQ source should lie south of x = 1502.88 to 1594.08 um and its sink north of it. The stages have no reset, and ``daq_out`` is undefined for two cycles after power-up. Both ends have a 3.9 ns budget. The worst slacks are 2.022 ns on ``daq_in`` and 1.364 ns on ``daq_out`` at the slow corner, and 0.053 ns of hold on ``daq_in`` at the fast corner.

Views
-----

``make handoff`` writes the views of a revision into ``build/handoff/REVISION`` from that revision's routed database. All come from one database, and ``make handoff-readback`` reads each of them back once.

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

The Liberty views and the SDC are of the functional mode, with ``scan_en`` and ``test_mode`` held at 0. They were written from the constraints without driving cells, so the chip counts its own drivers. The written SDC gives the port budgets as numbers against reference registers inside the block, and serves for timing the block alone from its netlist and SPEF. It does not belong in the chip's constraints. The scan shift constraints are the project's ``constraints/shift.sdc``.

Extraction
~~~~~~~~~~

The hand-off SPEF and sign-off extract from the same rules, the flow's nominal ``IHP_rcx_patterns.rules``, with the via resistances of the technology LEF (22 ohm a contact, 20 ohm a via from Via1 to Via4, 4 ohm TopVia1, 2.2 ohm TopVia2). Both take the slow and fast corners as the nominal capacitance times 1.12 and 0.88. The hand-off extraction is the router's, and sign-off's is its own, so the two differ a little:

================= =================== ================= ===========
Wiring, pF        Hand-off SPEF       Sign-off run 5    Difference
================= =================== ================= ===========
slow              798.4               787.0             +1.5%
typical           712.8               702.6             +1.5%
fast              627.3               618.3             +1.5%
================= =================== ================= ===========

The kit also has three corner rule files for the same extractor. They give about 2.6 times this capacitance, and views written from them showed a setup miss of 7.3 ns at the slow corner (*Hand-off views and their read-back*), so they are not used.

Slack read from the views
~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ========= ========= =========
Read-back at 5a60a2b                slow      typical   fast
=================================== ========= ========= =========
setup, netlist with SPEF (ns)       +0.229    +1.749    +2.335
hold, netlist with SPEF (ns)        +0.018    +0.017    +0.003
``clk`` minimum period, view (ns)   6.94      4.26      2.79
setup, sign-off run 5 (ns)          +0.292    +1.705    +2.304
hold, sign-off run 5 (ns)           +0.184    +0.091    +0.035
=================================== ========= ========= =========

The worst hold in both is on the hit streams. The views see it with an ideal input edge and sign-off with a ``sg13g2_buf_4`` driver, which is why the views' margin is smaller.

ECO revision
------------

The change order adds ``DRIFT_CUT``, an 8-bit register at 0x0018 that resets to 0xFF, and a hit then counts only if its stored drift distance is at most that value (*Track fitter specification*, section "Drift-distance cut"). The compare sits at each lane's tag check. The change is made by a script on the routed base database, with pins, SRAM places and the clock tree frozen, so the outline, the pin map, the supply stripes and the clocks above hold for both revisions. At the reset value the ECO revision gives exactly the base revision's results, so software that never writes ``DRIFT_CUT`` sees no difference apart from the register itself.

``make handoff-eco`` builds the ECO revision's views into ``build/handoff/eco`` from ``build/eco/final.odb``, ``final.v`` and ``final.gds`` with the same constraints, and stops while any of them is missing. This section will give the ECO revision's figures (its slack, insertion, IR drop and read-back) once those views are built. None are given yet.

Known limits
------------

- Hold at the fast corner is narrow on the inputs. Sign-off run 5 has 0.035 ns on ``hit0_data[20]`` with a ``sg13g2_buf_4`` driver, and the views 0.003 ns with an ideal input edge. ``daq_in`` has 0.053 ns. The chip's launching registers must not be clocked earlier than the block's mean port-register arrival, and we recommend that the chip keep some delay of its own on these paths.
- Global routing of the signed-off layout ended with about 260 tracks of overflow (204 and 264 in runs 6 and 7 of the runs table), all on edges whose capacity the layer adjustments reduce. Detailed routing ended with no violation and sign-off's DRC is clean, so the overflow is a history of the flow, not a fault of the layout. A later placement change (0907b91) ends global routing with no overflow, but its layout has not been signed off or handed off.
- The SRAM branch leads the register leaves by 1.006 ns at the slow corner and 0.404 ns at the fast one (``make check-targets``), against the planned 0.47 ns. Every SRAM input still meets hold at the fast corner, the worst by 0.118 ns.
- The views omit the bounds of the clock-domain crossings, which end on a clock or a register, so the views time those paths more tightly than the block's own constraints do.
- Not checked: the views in a chip's top level (flat or hierarchical timing, DRC and LVS with the block in place, the TopMetal2 grid's join to the stripes), the static drop with the chip's real sources instead of ideal stripes, scan capture, and the ECO revision's views.
