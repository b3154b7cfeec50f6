Track fitter floorplan
======================

The floorplan follows the data flow of the track fitter. Hits enter at the west edge and are
stored at once, so the twelve 256x16 macros that hold the x-t tables and the hit banks form a
column along that edge, with each superlayer's hit writer and candidate lane just east of its own
macros. Tracks enter at the north edge into the track queue, which sits at the top of a stack
with the three coefficient banks in the north-east corner. The evaluators, best select and fit
take the open area west of and below that stack, and results leave at the east edge. The DAQ
pass-through crosses the block from south to north in a corridor along the east edge that no
macro enters.

The outline and the places of macros and pins are computed by ``flow/floorplan.py`` from the
synthesized netlist. It finds every macro by its instance name and master, and every port by
its name, so the scripts hold no list of coordinates. The layout picture ``doc/layout.png`` is
drawn by ``make picture`` from the placed DEF.

Outline
-------

The core area is the area of the synthesized cells and the macros divided by the starting
utilization of 48%. Its height is 1.4 times its width. The width is rounded up to whole sites
(0.48 um) and the height to whole rows (3.78 um), and the die adds a margin of 21 sites
(10.08 um) at each side and 3 rows (11.34 um) at top and bottom for the pins.

For the netlist of this writing, with 64,853 cells:

=============================== ==========================================================
Figure                          Value
=============================== ==========================================================
Cell area                       1.026 mm2
Macro area                      0.668 mm2 (12 of 236.8 x 118.78 um, 3 of 784.48 x 118.78
                                um, 1 of 784.48 x 64.36 um)
Core area                       (1.026 + 0.668) / 0.48 = 3.53 mm2
Core                            1587.36 x 2222.64 um
Die                             1607.52 x 2245.32 um
=============================== ==========================================================

The outline is fixed at RTL freeze, after which the script's result is kept: the netlist at the
freeze gave a core of 1588.32 x 2226.42 um in a die of 1608.48 x 2249.10 um, and
``flow/floorplan.py`` keeps that core for every later netlist. ``flow/floorplan.py --size`` prints
what the rule gives for a netlist.

Macros
------

All macros keep their pins on one long edge and stay upright: an upper macro of a pair is
placed R0, with its pins at its lower edge, and the lower one is mirrored (MX), with its pins at
its upper edge. The two then share one pin channel, and the backs of neighbouring pairs face each
other about 10 um apart. Every macro starts on a row, so each gap is rounded up to whole rows.

The pin channels are wider than the 50 um first planned. Each channel of the stack carries the
read data, write data and masks of two 64-bit macros, and all of it leaves at the channel's two
mouths, since no signal wire can cross a macro north to south. With 50 um channels everywhere, a
global route of the placed design overflowed by 12,910 tracks, most of them at the mouths of the
stack's channels and in the corridor beside it. With 60 um in the column and 100 um in the stack
the overflow fell to 149 tracks, with no area above what detailed routing can fill. After
rounding, the channels are 62.66 um in the column and 100.46 um in the stack, and the back gaps
13.52 um.

The column stands flush with the core's west and north edges. Its six pairs, from north to
south, are:

==== ========================================= ========================================
Pair Upper macro (R0)                          Lower macro (MX)
==== ========================================= ========================================
1    ``u_hit_writer0.u_even_bank`` (SL0)       ``u_hit_writer0.u_odd_bank`` (SL0)
2    ``u_hit_writer0.u_xt`` (SL0)              ``u_hit_writer1.u_xt`` (SL1)
3    ``u_hit_writer1.u_even_bank`` (SL1)       ``u_hit_writer1.u_odd_bank`` (SL1)
4    ``u_hit_writer2.u_even_bank`` (SL2)       ``u_hit_writer2.u_odd_bank`` (SL2)
5    ``u_hit_writer2.u_xt`` (SL2)              ``u_hit_writer3.u_xt`` (SL3)
6    ``u_hit_writer3.u_even_bank`` (SL3)       ``u_hit_writer3.u_odd_bank`` (SL3)
==== ========================================= ========================================

The even and odd banks of a superlayer share a channel, because a track reads both in the same
cycle and its lane takes the two words together. The x-t tables of two superlayers share the
channel between their groups, and each hit stream's pins enter the west mouth of that channel.
The column is 12 x 118.78 + 6 x 62.66 + 5 x 13.52 = 1868.9 um tall, which leaves 351.5 um of rows
below it at the south-west for the AHB slave and the register file.

The stack is 784.48 um wide and stands flush with the north edge, 100 um from the east edge of
the core. The track queue (R0) and coefficient bank 2 (MX) form the upper pair, and banks 1 (R0)
and 0 (MX) the lower one, so the stack is 64.36 + 3 x 118.78 + 2 x 100.46 + 13.52 = 635.1 um tall.
Between the column and the stack, 465.9 um of the north edge remain for the track input and the
logic behind it.

Keep-outs and regions
---------------------

Rows end 2 um from the sides of every macro and 3 um above and below it. The strip between two
macros that stand back to back gets a hard placement blockage. During global placement each pin
channel of the column is held to 50% density, so that the wires of the macro pins can leave at
its mouths. A channel of the stack carries the read data, write data and masks of two 64-bit
macros out of its two mouths, which leaves no tracks for logic of other units, so global
placement puts cells only in its two capture strips, by a soft blockage over the 52 um between
them. The legalizer takes every blockage as full, so the density limits and the soft blockages
are lifted before detailed placement, and buffers of the channels' own nets may then go there.
The macro placer of the flow leaves soft blockages over every narrow space between macros. These
are removed first, since the global placer treats them as full and would keep the capture
registers out of the channels.

The corridor holds no cells from 100 um below the coefficient stack up to the top of its lower
pair. The first global route overflowed where the corridor passes the stack's south-east corner,
and most of the nets there belonged to evaluator logic that placement had pushed into the
corridor beside the DAQ bus (see the first route in runs/). On the west side of the lower pair
the channels' wires turn south in the same way, so a strip of the corridor's width and height
there holds no cells either. Rows are cut under every hard placement blockage: with no cells to
feed, their rails would only bring the supply via stacks down from the TopMetal1 straps, and these
take more than half of the vertical tracks in the gcell column of each strap.

Some registers are held in placement regions. The placer keeps every cell that is not a member
out of a region, so a region takes the logic that belongs beside its registers as well:

====================== ========================================================================
Region                 Contents and size
====================== ========================================================================
Capture, one a macro   the wrapper's read-data and strobe flops and the gates in front of their
                       data pins, in the 24 um half of the pin channel next to the macro's pins
Pass-through stage 1   ``u_daq.stage1_q`` and the buffers of ``daq_in``, at the south edge across
                       the span of ``daq_in``, 29 rows (109.6 um) tall for 60% density
Pass-through stage 2   ``u_daq.stage2_q`` (named ``u_daq.daq_out`` in the netlist, after the
                       port it drives) and the buffers of ``daq_out``, at the north edge across
                       the span of ``daq_out``
====================== ========================================================================

A tie cell whose pins all lie in one region joins it. The port buffers exist only once global
placement starts, so they join their stage's region before detailed placement and are put at
their pins. The candidate lanes have no region: a strip that held a lane's registers alone pushed
the lane's logic out beyond its edges, and the hit writers beyond that, and their wires crossed
its edges. Placement puts the hit writers next to their macros and the lanes east of them.

The read data of a macro is valid 5.0 to 5.5 ns after the clock and must be captured in the same
cycle, which is why the capture registers stand at the macro's pins. The global placer starts
the cells of a region at its middle and can leave the bits in any order along a strip as long as
a capture region, so after global placement each capture flop and the gates between it and its
data pin are moved to the x of that pin, ahead of the scan chains and legalization.

Pins
----

Every pin is placed by the script, two tracks apart, on Metal2 at the north and south edges and
on Metal3 at the west and east edges.

============================================ ======= ===================================================
Ports                                        Edge    Place
============================================ ======= ===================================================
``hit0_*`` to ``hit3_*``                     west    hit0 and hit1 in the channel of pair 2, hit2 and
                                                     hit3 in that of pair 5, hit0 north to hit3 south
``track_*``                                  north   centred between the column and the stack
``daq_out``                                  north   across the corridor
``result_*``                                 east    centred 40% up the core
``daq_in``                                   south   across the corridor, each bit at the x of the same
                                                     bit of ``daq_out``
``test_mode``, ``scan_*``                    south   west part
``ahb_clk``, ``ahb_rst_n``, ``ahb_h*``       south   middle
``rst_n``, ``clk``                           south   east of the AHB pins
``VDD``, ``VSS``                             top     TopMetal1 straps
============================================ ======= ===================================================

Power grid
----------

The standard cells get Metal1 rails, 0.44 um wide. TopMetal1 straps run north to south, 4.0 um
wide, with VDD and VSS alternating every 37.8 um (a pitch of 75.6 um for each net). They are the
block's supply pins. Metal1 and Metal5 run in the same direction, so the rails reach TopMetal1 by
via stacks where they cross it. Over each macro, Metal5 straps run east to west, 2.4 um wide at a
pitch of 20 um, across the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and
are joined to TopMetal1 above. TopMetal2 is left to the chip.

Spare cells
-----------

The change order adds a drift-distance register to the register file and a compare at each
hit-bank capture register, so the base layout carries spares in those places. They are added
after global placement, each on the place of a cell of the unit that it serves, and the
legalizer then finds each a free site.

==================== ========================================================================
Area                 Spares
==================== ========================================================================
Register file        8 scan flops with set and reset (``sg13g2_sdfbbp_1``) and 40 gates
Each lane            4 such flops and 40 gates
==================== ========================================================================

The gates are inverters, NAND, NOR, XOR, AND-OR-invert and multiplexers, with their inputs tied
low and marked dont_touch. The flops take the core clock, so that the tree builder makes them
sinks of the clock tree, and their set, reset and data inputs are tied off. Like every flop, their
scan inputs stay tied until the chains are stitched.

Placement
---------

Global placement is timing-driven and routability-driven, with a target density of 0.60. The
signal layers Metal1 to Metal5 have tracks on the cells' own grid (0.48 um across, 0.42 um up).
The router keeps back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5. After design
repair, one round of setup repair runs before detailed placement.

A tie cell drives at most eight pins. Synthesis leaves one tie-high cell on over 7,000 pins (the
reset pins of the registers without a reset, and the SRAMs' A_DLY), which placement held with a
tree of over 1,100 buffers spread over the die, so the floorplan step gives those pins tie
cells of their own, eight at a time in the order of their instance names.

The flow stops when a timing endpoint is unconstrained, a register is unclocked, a constraint
matches no object, a macro is turned, loose or outside the core, or a supply pin is left
unconnected. ``make check-floorplan`` holds the placed DEF to the floorplan above, and
``make check-floorplan-cases`` shows the check failing on small layouts with one fault each.

Two-evaluator derivative
------------------------

The derivative ``track_fitter_n2`` is the frozen RTL with ``EVALUATORS = 2``. It is laid out by
the same scripts with its own fixed outline (``n2/outline.mk``), so the edges, the pin order by
interface, the west macro column, the north-east stack, the corridor, the keep-outs, the regions
and the spares are those of the base, placed by the same rules on the larger core.

Outline
~~~~~~~

The outline was sized by the rule above on the derivative's netlist at its freeze, which is the
frozen RTL at N = 2 with no change (placed timing needed none; runs/, "Derivative first pass"):

=============================== ==========================================================
Figure                          Value
=============================== ==========================================================
Cells                           76,261 (cell area 1.188 mm2)
Macro area                      0.668 mm2, the same 16 macros
Core area                       (1.188 + 0.668) / 0.48 = 3.870 mm2
Core                            1662.24 x 2328.48 um (height over width 1.401)
Die                             1682.40 x 2351.16 um, 3,955,592 um2
=============================== ==========================================================

The die area is a goal of the derivative's locked limits (at most 3,955,600 um2), and
``make n2-check-floorplan`` holds the die to this size; ``make n2-check-floorplan-case`` shows
the check failing on a layout of the base's die.

Evaluators and best select
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two evaluators get no region: the timing-driven placer puts them where their inputs and
outputs pull them, as it does for the base's one evaluator. In the first pass (register
positions of the routed layout, 10th to 90th percentile) both share the open south third of the
core, interleaved rather than side by side:

=============================== ======================= =========================================
Unit (registers)                Centre (um)             Spread, x and y (um)
=============================== ======================= =========================================
Evaluator 0                     731, 311                421 to 1,072; 49 to 548
Evaluator 1                     912, 365                442 to 1,416; 181 to 563
Best select                     1,176, 243              1,134 to 1,233; 49 to 454
Projection word register        805, 741                568 to 943; 612 to 832
Candidate lanes                 600, 1,320              464 to 744; 881 to 1,799
Fit and refit                   1,309, 1,129            1,105 to 1,489; 646 to 1,516
Coefficient bank capture flops  1,169, 1,974            863 to 1,483; 1,830 to 2,185
=============================== ======================= =========================================

Both evaluators read the same inputs, the lanes' kept candidates and the projection word, and
each evaluator's multipliers are most of its cells, so the placer spreads the pair over the
largest free area, south of the lanes, with the lanes' outputs and the projection register on
their north side. The best select takes one score and four z values from each evaluator in every
cycle and decides within the cycle, so it sits at the east end of the evaluators' strip, between
both score streams and the fit to its north-east. The layout picture of the derivative is
``doc/layout_n2.png`` (``make n2-picture``), with the second evaluator in pink.

Coefficient channel
~~~~~~~~~~~~~~~~~~~

The three coefficient banks stay in the north-east stack. Their read data is captured in each
bank's pin channel, as in the base, and the 192-bit word then runs south-west to two registers:
the projection word (loaded once a track) and the fit word (loaded for the fit and the refit). The channel
from the stack to these registers carries the 192 bits of read data, a register-to-register path
of one cycle over about 1,250 um. The projection register sits on the north edge of the
evaluators' area, and each of its bits fans out there to the projection multipliers of both
evaluators, which is the doubled fan-out of the two-evaluator grade. The fit word sits beside the
fit.

In the first pass global placement left the projection register near the middle of the line
from the stack to the evaluators, up to 900 um from each bit's loads, and the worst register path
ran from it through two drive-1 buffers. Since the closure, each bit of the register is moved to
the middle of the cells that it drives after global placement, with a tie cell of its own for its
tied reset pin (``PLACE_AT_LOADS`` in ``n2/config.mk``, ``flow/global_placed.tcl``), so that the
long wire is on the register's input, which has about 2.85 ns of slack, and not on its fan-out.
The register's bits now lie among the evaluators' multipliers (runs/, "Derivative closure").

Chip context
------------

The chip context tests the hand-off views the way a chip reads them. The block's LEF abstract
is placed as a hardened macro, ``u_fitter``, fixed and unturned at the centre of a die that
adds a narrow ring on each side. The ring holds one kit buffer at each of the 547 ports (the
chip's own drivers and receivers) and the chip's TopMetal2 supply straps. Each context port
sits on the die edge on the same layer as its block pin, at the pin's x on the north and south
edges and at its y on the west and east edges, with its buffer between the two. The top is
written by ``context/make_top.py``, which also writes the plain Verilog netlist that the layout
and sign-off read (the top has no logic to map, so synthesis would only copy the instances).
``make context`` lays out the base's context, and ``make context-n2`` the derivative's. An ECO
revision's abstract equals its parent's byte for byte, so ``make context-eco`` and
``make context-n2-eco`` take the parent's layout and only merge their own block GDS into it.

=============================== ======================= =======================
Figure                          Base                    Derivative
=============================== ======================= =======================
Block                           1608.48 x 2249.10 um    1682.40 x 2351.16 um
Die                             1657.44 x 2293.62 um    1731.36 x 2395.68 um
Block's lower left corner       (24.48, 22.26) um       (24.48, 22.26) um
Ring, west and east             24.48 um (51 sites)     24.48 um
Ring, north and south           22.26 um (4 rows)       22.26 um
Port buffers, ``sg13g2_buf_2``  339                     339
Port buffers, ``sg13g2_buf_4``  208                     208
Strap pitch                     108.18 um               113.04 um
Ring stripe pitch               102.06 um               106.68 um
Block stripes joined            21 VDD, 21 VSS          22 VDD, 22 VSS
TopVia2 arrays                  420 a net               440 a net
=============================== ======================= =======================

Inputs get ``sg13g2_buf_2``. Outputs and the two clocks get ``sg13g2_buf_4``, which drives the
20 fF load of the block's own port constraints.

Ring width
~~~~~~~~~~

The ring is as wide as the densest edge needs. On the east edge, the 66 result ports lie within
54.6 um at a pitch of 0.84 um. Those 54.6 um hold 14 rows of 3.78 um, so the 66 buffers need
five a row. Five ``sg13g2_buf_4`` of 3.84 um, with a site of 0.48 um beside each for pin access,
take 21.6 um, or 45 sites. The rows keep 2 um from the block, as the block keeps its own rows
from its macros, and one site from the die's edge, since the cells' wells reach 0.24 um past
their outline, so 24.08 um rounded up to whole sites gives a ring of 24.48 um on the west and
east. The block's origin then stays on the 0.48 um grid, so its pins are on the context's
routing tracks.

On the north and south edges the densest group is ``daq_out``: 96 outputs at a pitch of 0.96 um
over 91.2 um. One row of 91.2 um holds about 21 buffers of 4.32 um with their gaps, so the group
needs 4.6 rows where it lies and four rows with the buffers spreading a few microns past its ends.
The rows start 3.78 um from the edge, on the row grid counted from the die's corner, which keeps
the outer rails' via stacks inside the die and the ports' Metal2 pins clear of the cells. Four
rows end at 18.90 um, and with 3 um to the block (the block's rule for rows beside a macro) the
ring is the next multiple of the 0.42 um track pitch, 22.26 um. The same height leaves four rows
on the north side of both outlines. After legalizing, every buffer lies within 4.2 um (base) and
14.3 um (derivative) of its port's line along the edge.

Supply
~~~~~~

TopMetal2 straps run east to west across the whole die. Each is 5.0 um wide, and VSS and VDD
lie 3.0 um apart in pairs. The first pair lies over the south ring's four rows and the last
over the north ring's, so the pitch divides the distance between the first full rows of the two
bands into 21 steps: 108.18 um on the base and 113.04 um on the derivative. Twenty straps of
each net cross the block, and a TopVia2 array of 2 x 2 cuts joins each of them to every block
stripe of its own net. The context's ``VDD`` and ``VSS`` pins are the straps' two ends, 5.0 um
long on TopMetal2, where a chip's core ring would feed them, so the drop along the straps is
counted. The ring's cells have Metal1 rails, brought up to the straps by TopMetal1 stripes 2.0
um wide. A VSS and VDD pair runs the die's whole height in each of the west and east rings, and
the same pitch (the die's width less the west ring in 16 steps) puts a pair every 102 to 107 um
across the north and south rings. pdngen cuts those stripes at the block and leaves them 2.7 um
short of the block's own stripe ends.

The strap width and pitch come from the traffic-span current. The derivative takes 51.79 mW at
1.2 V, which is 43.2 mA a net (the base 41.9 mA). The 20 straps over the block share it, about
2.16 mA each, drawn off along the strap at the block's stripes and fed from both ends. A strap
of 1731.36 um has 0.0145 ohm/sq x 1731.36 / 5.0 = 5.02 ohm, so its drop at the middle is
2.16 mA x 5.02 ohm / 8 = 1.4 mV, or 0.11% of the supply (1.3 mV on the base). Even if all of
a strap's current were drawn at its middle, the drop would be 2.7 mV, well inside the context's
24 mV share of the static drop. The kit's DC limits are 16 mA/um on TopMetal2 (80 mA for a
strap) and 10 mA a TopVia2 cut, far above these currents. The width is the widest that stays
under the kit's wider spacing rule for TopMetal2 above 5 um, and that lets a pair of 13 um fit
over four rows. Narrower straps would meet the drop as well; these leave the margin to a chip
that feeds more than this block from the same straps.

Sign-off's power and drop run on the base's context (the block's 50.26 mW added at its supply
pins, since its Liberty views carry no power) gives 51.02 mW and a worst drop of 1.49 mV on
VDD and 1.74 mV on VSS (0.14%), both at port buffers in the south ring, whose rails are the
longest path from a feed. ``make check-current-density-context-base`` holds the context's
supply to the kit's limits at the fast corner (the block's 61.14 mW there): the worst strap
carries 2.51 mA at its west end (ratio 0.031 on TopMetal2), the worst TopVia2 array 0.97 mA on
four cuts (0.024), and the worst ratio of all is 0.285 (0.296 on the derivative), on a Metal1
rail of the south ring.

``make check-stripe-joins-REVISION`` counts, for each net, the block stripes that a strap of
the same net reaches by a TopVia2 array at every crossing, and fails on any crossing without
one and on any array over a stripe of the other net. Every context gives 20 arrays on each of
its 21 (base) or 22 (derivative) stripes of each net. ``make check-stripe-joins-case`` takes
one array out of the base's layout, and the check then fails on it.

Layout stages
~~~~~~~~~~~~~

Each stage is a script in ``context/`` that saves its database and DEF: floorplan, supply,
placement, routing and fill, followed by the GDS merge of the DEF with the kit's cells and the
revision's block GDS, which holds the SRAMs. The buffers start halfway between each port and its
block pin and are legalized into the rows. Signals are routed on Metal2 to Metal5, and the
router's own check must end with no violation. The ring takes filler cells only, as in the
block. The picture ``doc/layout_context.png`` (``make context-picture``) shows the base's
context with the east edge's result ports enlarged: the block in grey, input buffers in green,
output and clock buffers in red, and the VDD and VSS straps in orange and blue.
