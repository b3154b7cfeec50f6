Hand-off views and their read-back
==================================

``make handoff`` now builds each revision's views into a folder of its own, ``build/handoff/base`` and ``build/handoff/eco``, from that revision's routed database, GDS and constraints. The base views below come from the routed layout of e2b5fa4 that sign-off run 5 judged (final DEF sha256 ``deb0b1e8...``), built with the scripts of 5a60a2b. While the ECO revision's database, netlist or GDS is missing, ``make handoff-eco`` stops with ``handoff-eco: build/eco/final.odb ... missing; the ECO revision is not built``. Once they exist, ``make handoff`` builds both revisions.

The first form of ``handoff-eco`` checked its inputs and then built the views in a make of its own. Such a make does not get ``-o``, so a call that held the base layout old with ``-o`` rebuilt the base flow from the working copy's scripts, and the change order's layout on top of it. The test now happens as the Makefile is read, and the views are made in the calling make. The ECO path was then run on a change-order database built from the working copy's script on the signed-off base layout, into ``build/handoff_work/eco_check``: every view was built and read back without a fault, and its netlist held the 72,469 cells of the flow's netlist and the 108 antenna diodes. That database is not the ECO revision's hand-off, and its figures are not given here.

``make handoff-readback-base`` then reads every view once:

- the LEF abstract into OpenROAD, over the kit's technology LEF,
- the GDS into KLayout, held to the abstract's outline and pins,
- each corner's Liberty view into OpenSTA, alone and as the only cell of a wrapper with the clocks propagated to its pins and the written SDC's budgets,
- the netlist with each corner's SPEF and the written SDC into OpenSTA, with the flow's cell and SRAM libraries of that corner.

It fails on a port without a LEF pin or a pin without a port, a GDS pin without its label on its layer, a warning on reading the SDC, SPEF or Liberty, a loaded net without parasitics, a negative slack in either reading, and Liberty views whose clock-to-output and clock insertion do not fall from the slow to the fast corner.

Cause and fix
-------------

The first read-back, of the views as the Makefile built them, failed at the slow corner with a setup slack of -7.40 ns and a hold slack of -0.23 ns. Built again with the present scripts but the kit's maximum rules file, the same layout reads:

.. code-block:: text

   netlist_slow_1p08V_125C.log:figure setup_slack_ns -7.3273
   netlist_slow_1p08V_125C.log:figure hold_slack_ns -0.2743
   liberty_slow_1p08V_125C.log:figure minimum_period_clk_ns 14.47222
   liberty_slow_1p08V_125C.log:readback fault: clock period below the view's minimum period, slack -7.33 ns

The SPEF came from the kit's three corner rule files for the extractor (``ihp-sg13g2.{max,nom,min}.magic.rules``), and held 2,063 pF of wiring at the slow corner against the 787 pF that sign-off extracts from the same layout. The same rule file in OpenROAD gave 2,043 pF on sign-off's own database, so the rules and not the extractor make the difference. At 4.7 m of wire, 2,063 pF is 0.44 fF/um, which no signal layer of this stack has. Sign-off extracts with the flow's nominal rules (``IHP_rcx_patterns.rules``) and takes the slow and fast corners as that capacitance times 1.12 and 0.88. The hand-off now extracts with the same rules and scales every capacitance of the SPEF the same way, and the Liberty views are written from that SPEF.

Two more differences from sign-off were taken out on the way. The views now use the flow's cell libraries, as sign-off does, instead of the kit's newer copy of them. The netlist is written from the routed database, because the flow's own final netlist leaves out the 108 antenna diodes that the layout and the SPEF hold; read with that netlist, each SPEF gave 584 warnings of instances and nets not found. The script holds the written netlist to the flow's, so that the two can differ only by the diodes.

======================================= ================= ================= ================
Slow corner                             Kit's corner      Sign-off's rules  Sign-off run 5
                                        rules, 5a60a2b    5a60a2b
                                        scripts
======================================= ================= ================= ================
wiring capacitance, pF                  2,063             798               787
setup slack, netlist and SPEF, ns       -7.327            +0.229            +0.292
hold slack, netlist and SPEF, ns        -0.274            +0.018            +0.184
minimum period of ``clk`` in the view   14.47             6.94              \-
``clk`` insertion, view (max), ns       2.84              1.98              \-
======================================= ================= ================= ================

The first column is the read-back of views built with the kit's maximum rules file on the same layout, for the slow corner. Sign-off's hold figure is taken with its driver (``sg13g2_buf_4``) on every input. The views are written from the SDC without driving cells, so that the chip counts its own driver once, and with an ideal input edge the hit streams' hold margin is smaller (Known limits in *Track fitter integration notes*).

Read-back of the base views
---------------------------

The abstract is a BLOCK of 1608.48 x 2249.10 um with 547 signal pins (219 on Metal2 at the south edge, 162 on Metal2 at the north, 100 on Metal3 at the west and 66 on Metal3 at the east) and VDD and VSS as 21 TopMetal1 stripes each, 63 shapes a net. It closes Metal1 to TopMetal1 over its whole area. The GDS has one top cell, ``track_fitter``, whose box equals the LEF outline, 224,740 cell instances of 62 masters (the 12, 3 and 1 SRAM macros among them), and 549 pin labels. Every LEF pin has its label on its own layer over a pin shape. The netlist has 547 ports, exactly the LEF's pins, 72,380 instances and 72,855 nets. Each SPEF holds 72,839 nets and reads without a warning; the 230 drivers without parasitics are all outputs that drive nothing (the spare cells' outputs and six unused read-data bits of the track queue). The SDC reads against the netlist without a warning at each corner.

Each Liberty view holds one cell with 341 input and 206 output bits in 17 buses, and 1,041 timing arcs: 311 setup, 310 hold (``rst_n`` has a recovery bound and no hold check), 412 clock-to-output, a minimum period and a pulse width on each clock, and a minimum and maximum clock tree path on each clock.

=================================== =========== =========== ===========
Read-back at 5a60a2b                slow        typ         fast
=================================== =========== =========== ===========
setup slack, netlist, ns            +0.229      +1.749      +2.335
hold slack, netlist, ns             +0.018      +0.017      +0.003
input setup, netlist / view, ns     0.725/0.725 1.749/1.748 2.335/2.335
input hold, netlist / view, ns      0.018/0.018 0.017/0.017 0.003/0.003
output setup, netlist / view, ns    1.395/1.380 2.067/2.054 2.450/2.440
output hold, netlist / view, ns     0.488/0.425 0.293/0.253 0.174/0.147
``clk`` minimum period, view, ns    6.94        4.26        2.79
``clk`` tree path min/max, view, ns 0.81/1.98   0.52/1.22   0.36/0.80
``ahb_clk`` tree path min/max, ns   0.56/0.58   0.35/0.36   0.24/0.25
``clk`` at the SDC's reference, ns  1.73/1.91   1.09/1.21   0.72/0.80
=================================== =========== =========== ===========

The Liberty views give the port slacks of the netlist to within 15 ps on inputs and outputs for setup and 60 ps for output hold, where the view is the more pessimistic. The worst hold of the netlist is on ``hit0_data`` at every corner. The views also fall from the slow to the fast corner in clock-to-output (4.56, 2.78 and 1.77 ns at ``scan_out[8]``) and in insertion, and the log of each Liberty session lists exactly that corner's four libraries, so no view carries another corner's delays.

Wrapped with ideal clocks instead, OpenSTA takes each view's clock tree path off the required time a second time, and the hit streams' hold read 0.266 ns at the slow corner for 0.017. The read-back therefore propagates the clocks and moves each budget by the insertion at the SDC's reference pins, as a chip's tree would place the block's registers.

Faulty inputs
-------------

Each case is a copy of the base views with one fault, in ``build/handoff_work/cases``:

================================================ ===================================================== =======
Case                                             Read-back                                             Result
================================================ ===================================================== =======
SPEF from the kit's maximum rules                setup -7.33 ns, hold -0.27 ns, minimum period 14.47   fails
flow's netlist without the antenna diodes        584 warnings on reading each SPEF                     fails
slow Liberty view copied as the fast one         input hold -0.99 ns; clock-to-output 4.56/2.78/4.56   fails
LEF without the pin ``hit0_valid``               ports and LEF pins differ: ``hit0_valid``             fails
GDS without the label of ``result_valid``        1 pin with no label: ``result_valid``                 fails
flow's netlist with one cell renamed             the netlist script stops: different cells             fails
================================================ ===================================================== =======

Not read or not checked
-----------------------

The views were not read into a chip's top level, so no flat or hierarchical timing across the boundary, no top-level DRC or LVS with the block in place and no check of the chip's grid against the supply pins was run. The read-back timer is OpenSTA outside sign-off, and its slack differs from sign-off's by up to 63 ps at the slow corner. The views are of the functional mode only, with ``scan_en`` and ``test_mode`` held at 0; the scan shift mode's constraints were not written as a view. The Liberty views leave out the exceptions that end on a clock or a register, which are the clock-domain crossings, so they bound those paths more tightly than the block's SDC does. The ECO revision's views were not handed off, since its script was not settled.

Re-run on the layouts of sign-off run 6 and the ECO revision
------------------------------------------------------------

After the base was rebuilt and signed off again as sign-off run 6 (22c3cd4), and the ECO revision was made on it by ``make eco`` and signed off as ECO sign-off run 1 (checkout at 80cfe29), the views of both revisions were built with the view scripts of 5a60a2b and read back by ``make handoff-readback-base`` and ``make handoff-readback-eco``. Each came from the database of the layout that its sign-off judged (final DEF sha256 ``3d555a46...`` for the base and ``0eaeed32...`` for the ECO revision).

The read-back changed in one point at 80cfe29. It now judges slack with every input driven by ``sg13g2_buf_4``, the driver that the port budgets were closed to and that sign-off and ``make check-targets`` use, in the netlist reading and in the wrapper round each Liberty view alike. The views are still written without driving cells, so that the chip counts its own. With an ideal input edge, the base views of run 6 read a hold slack of -0.0033 ns at the fast corner on the hit inputs (``hit2_data[16]`` to ``u_hit_writer2.stage_tag_q[0][0]``), and a negative slack fails the read-back. With the driver the same views read +0.028 ns as their worst hold at the fast corner, on ``scan_in[0]`` into the first flop of its chain (sign-off's worst hold path too), and that hit path about +0.04 ns. The log of the ideal-edge reading was overwritten by the later one and is not kept. The chip's side of this, a driver no faster than ``sg13g2_buf_4`` on the hit inputs or delay of its own, is in Known limits of *Track fitter integration notes*.

Worst slack of the netlist with each corner's SPEF and the written SDC, in ns (``figure`` lines of the read-back logs in ``build/handoff_work/base`` and ``build/handoff_work/eco``):

=========== ============ ============ ============ ============
Corner      Base, setup  Base, hold   ECO, setup   ECO, hold
=========== ============ ============ ============ ============
slow        +0.602       +0.175       +0.602       +0.177
typical     +1.784       +0.080       +1.783       +0.081
fast        +2.345       +0.028       +2.345       +0.029
=========== ============ ============ ============ ============

Sign-off run 6 has +0.671 ns of setup at the slow corner on the same evaluator path, so the read-back is 0.069 ns tighter there. The Liberty views give the port slacks of the netlist to within 3 ps on inputs, 27 ps on output setup and 67 ps on output hold, the view being the more pessimistic. The minimum ``clk`` period of the views is 6.54, 4.10 and 2.73 ns in both revisions, and clock-to-output at ``scan_out[8]`` falls from 4.08 to 2.48 and 1.60 ns. Every other check passed in both: 547 ports against 547 LEF pins, 549 GDS labels each on its pin's layer, no warning on reading the SDC, SPEF or Liberty, and no loaded net without parasitics. The drivers without parasitics are outputs that drive nothing (230 in the base and 220 in the ECO revision). The ECO revision's LEF abstract and written SDC are byte for byte the base's. Its netlist has 207 more instances and 220 more nets, with the eight spare flops of the register file now holding ``DRIFT_CUT``.

Not read: the hold of either revision's views with an ideal input edge after the change (only the base's earlier reading above), and the faulty-input cases of the table above, which were run on the views of 5a60a2b and not again on these. The views were again not read into a chip's top level, and scan shift is still not written as a view.
