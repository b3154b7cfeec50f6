Chip context
============

The released revisions were handed off as views (GDS, LEF abstract, a Liberty view and SPEF for
each corner, netlist, and SDC by mode) and read back only on their own. This record covers the
chip context that reads them the way a chip does: ``track_fitter_context`` places the block's
abstract as a hardened macro, ``u_fitter``, and adds only what a chip puts on its side of the
boundary, a kit buffer at each of the 547 ports and the TopMetal2 straps that feed the block's
stripes. The block's function, RTL and layout did not change, and the four revisions keep their
netlist and DEF digests. Layout and supply are in *Floorplan*, section "Chip context"; how a chip
reads the views is in the integration notes, section "Reading the views into a chip".

.. image:: ../doc/layout_context.png
   :width: 360

Attempts
--------

The layout came first (``make context``, about 20 s, most of it the GDS merge). The rings were
first drawn at 26.40 and 23.94 um and then cut to the narrowest that the east edge's 66 result
ports (five buffers a row over 14 rows) and the north edge's 96 ``daq_out`` ports (four rows)
allow: 24.48 um on the west and east (one site of it keeps the cells' wells, which reach 0.24 um
past their outline, inside the die) and 22.26 um on the north and south. The router left no
violation in either outline, and every block stripe is joined to a strap of its net by a TopVia2
array at every crossing (``make check-stripe-joins-*``: 20 arrays on each of 21 stripes a net on
the base and 22 on the derivative; the case with one array removed fails).

The rows first ran to the die's west and east edges, so the wells of the cells at their ends
reached 0.24 um past the die. DRC passed with them, but a chip abutting the context would have
met them. The rows now keep one site from those edges, and the ring grew from 24.00 to 24.48 um;
the layouts were redone and the two context sign-offs and the checks below were run on them.

The first partial sign-off runs on the context found five things, each mended before the whole
runs:

- The views left out the derates, as finding C1 says, but not everywhere. The layout tool's
  timing model keeps the SDC's derates in its input check arcs and leaves them out of its
  clock-to-output and clock-tree arcs. A first correction that added the derates to every arc
  left the inputs 0.10 to 0.14 ns pessimistic against flat timing; the views' script now moves
  each arc to the derated figure measured in the same session, so every arc carries it once.
- The hand-off SPEF had a quarter of sign-off's resistance (2.95 against 12.5 Mohm on the base),
  because the layout tool's extraction took no resistance for the cuts. With the technology LEF's
  cut resistances its totals matched, but its own extraction engine gave other capacitances net
  by net (median +5.5%), and the views written on it were up to 53 ps optimistic at outputs.
  OpenROAD now extracts the hand-off SPEF from the final DEF, and it equals sign-off's net by net.
- The context's constraints derated the macro again, since a cell derate reaches a macro's delay
  arcs. The macro instance now takes a derate of 1.0 where it is a leaf, and the block's cells keep
  5% when timed flat.
- The typed clock reference was first counted from the context's clock port, which added the
  clock buffer's own delay (0.11 to 0.13 ns at slow), and then from the buffer's output with the
  block sign-off's mean arrival as it stands, which counted its modelled driver's load delay
  twice (up to 0.10 ns on ``ahb_clk``). It is now the sign-off mean less the clock port's own
  arrival, counted from the buffer's output.
- The views lump each long input net into one pin capacitance, so a chip's driver is slower into
  the view than into the real net, and input hold was up to 38 ps optimistic on ``ahb_hwdata``.
  Each input's capacitance range now takes as its minimum the load at which ``sg13g2_buf_4`` has
  its delay into the real net.

Sign-off
--------

Each block was signed off again on the GDS that its context merges (runs 54 and 55, in the
checkout at 44602db and d5f3e84), since the
context's LVS and DRC take the block as a black box only where the block's own run on that same
GDS file has passed. Both passed, with the released netlist and DEF digests. The base's and the
derivative's contexts were then signed off whole, one run at a time on 12 threads:

============================== ======================== ========================
Figure                         Base context             Derivative context
============================== ======================== ========================
Verdict                        SIGNOFF OPEN, 28 passed  SIGNOFF OPEN, 28 passed
Open                           sdc (tool rows)          sdc (tool rows)
Die (um)                       1657.44 x 2293.62        1731.36 x 2395.68
Cells of its own               547 buffers              547 buffers
Setup, slow (ns)               +0.684                   +0.291
Hold, fast (ns)                +0.124                   +0.135
Power, traffic span (mW)       51.02                    52.64
Static drop, worst (%)         0.14                     0.20
DRC, LVS                       pass, pass               pass, pass
Time                           11 min 28 s              10 min 14 s
Run                            56                       57
============================== ======================== ========================

The derivative context's setup slack is ``rst_n``'s bound of one core period against the view's
arc, which takes the scan-shift path (5.997 ns on the base); in the functional mode that path is
not there, and the flat check reads 4.8 ns more. Everything else passes. The command's sdc check
counts a level's port budgets from the mean clock arrival at the level's own registers, and the
context has none, so it reads the typed reference (finding C3) as every input's minimum delay
above 0 and every output's maximum short of its budget. Those four items per context stand on the
pending list as 'tool:' rows; ``make flat`` stands in, which measures the same arrival flat. The
block's own 1% share of the drop cannot be a bar in its configurations either, since the command
refuses to tighten a locked limit there, which a third 'tool:' row records; ``make
check-drop-sum`` stands in. Neither context can therefore reach SIGNOFF PASS, and under the
release bars, where nothing may be open, both will fail.

Both kinds of 'tool:' row were tried again with the same command version (1.6d) at 7387590: the
base context's ``--only sdc`` run read the typed references as before (17 of 21 items, the same
four open), and ``signoff validate`` on a copy of the block's configuration with ``[limits]
ir_drop_pct = 1`` stopped with the same "already set, to another value, by an included file".

The ECO contexts have their parents' layout and abstract, so the command ran only their power and
drop (``--only power,ir``), and the records say so: the ECO context 39.68 mW and 0.085%, the
derivative ECO context 39.82 mW and 0.107%.

Excerpts of the two whole runs are in runs/reports (``context_track_fitter_context.txt`` and
``context_track_fitter_context_n2.txt``, written by ``scripts/report_excerpt.py``).

Flat against the views
----------------------

``make flat`` times each of the four contexts at every corner and mode flat (the block's routed
netlist with its sign-off SPEF under ``u_fitter``, the context's netlist and SPEF from the
context's sign-off run, and the context's constraints) and by the views, and compares the worst
check of each port and direction, 1,033 rows per corner and mode. The table gives the view's slack
less the flat slack at each interface's worst check in the functional mode (ns, slow / typical /
fast); a positive figure is an optimistic view.

================== ========= ========================= =========================
Interface          Check     Base                      Derivative
================== ========= ========================= =========================
Hit streams        setup     -0.000 / -0.000 / -0.001  -0.000 / -0.000 / -0.001
                   hold      -0.001 / -0.001 / -0.001  -0.001 / -0.001 / -0.001
Track input        setup     -0.000 / -0.001 / -0.001  -0.000 / -0.001 / -0.001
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

The largest optimistic difference is +0.0027 ns on the base and the ECO revision
(``result_data[62]``, slow), +0.0028 ns on the derivative and +0.0027 ns on its ECO revision
(``result_data[3]``, shift, slow). No flat check is without a view arc. The differences over 20 ps, all
pessimistic, are ``rst_n`` (its arc holds the scan-shift path) and, on the base and the ECO
revision, 595 rows at the inputs of long nets, where the views' smallest input capacitance
stands for the block's stated driver; both are in the integration notes. The two cases fail as
they must: a view with ``result_valid``'s late arc 0.3 ns faster, and one without ``ahb_rst_n``'s
hold arc, whose flat removal check then has no counterpart.

On the runs of 3df1c0a the clock reference failed on the base and the ECO revision:
``ahb_clk``'s port registers sat 0.720 ns after the clock buffer's output at slow against the
typed 0.696 ns (24 ps), and 0.465 against 0.442 ns at typical (22 ps). The stage from the buffer to
the block's first ``ahb_clk`` tree buffer took 0.218 ns flat against 0.193 ns from the port line of
the block's sign-off report. Timed again in the block's own netlist and sign-off extraction, the
port itself is reached 16 ps before that line: the report's port line already holds the port
net's wire delay to its first load (0.0802 ns at the port and 0.0958 ns at
``clkbuf_0_ahb_clk/A``, early, at slow). The typed figure took that line as the port's own
arrival and so left the 68 fF net's wire out of the reference.

At 7387590, ``make clock-port-arrivals`` times each clock port's own arrival in every revision's
sign-off netlist and extraction, by mode and corner (24 runs of a few seconds each), and
``scripts/clock_arrivals.py`` takes it off the sign-off mean in its place. The base's ``ahb_clk``
reference rose by 16 ps (0.712 ns at slow), the ``clk`` references by about 1 ps. ``make flat``
then passed on all four revisions (the views' tables did not change, since both timings read the
same SDC), and ``make check-clock-arrivals`` failed on the old figures (0 of 48) before they were
written again (48 of 48):

======================== ===================== ===================== =====================
Revision, clock          slow, typed / flat    typical               fast
======================== ===================== ===================== =====================
Base, ``clk``            1.954 / 1.962         1.240 / 1.247         0.837 / 0.844
Base, ``ahb_clk``        0.712 / 0.720         0.457 / 0.465         0.311 / 0.317
ECO, ``ahb_clk``         0.713 / 0.720         0.458 / 0.465         0.311 / 0.317
Derivative, ``clk``      1.993 / 1.974         1.274 / 1.265         0.869 / 0.870
Derivative, ``ahb_clk``  0.765 / 0.766         0.495 / 0.496         0.345 / 0.346
======================== ===================== ===================== =====================

The largest difference left is the derivative's ``clk`` at slow, 19 ps earlier in the context
than typed (its ECO revision the same), 1 ps inside the bar. A timing of the block alone in its
sign-off netlist and extraction, over the same port registers as the flat check (the flops at the
ends of paths from the inputs and to the outputs, 489 on ``clk``), gives a mean of 1.991 ns from
the clock source against sign-off's 2.011 ns, and the context moves it by 1.6 ps: the difference is
the choice of registers, which the flat check makes on its own. On the base the same sets read
1.980 against 1.973 ns, and on ``ahb_clk`` both revisions agree within 0.2 ps. The base context's sdc and slack
checks with the new figures (``--only sdc,slack``): setup +0.684 ns, hold +0.125 ns, sdc open on
the same 'tool:' rows.

The views' change is in the integration notes, section "On-chip variation in the Liberty views":
the input check arcs came out of the timing model derated already and did not move; the
clock-to-output arcs moved by +0.123 ns at the median at slow (+0.203 at most, ``scan_out[8]``),
the clock-tree paths by +0.100 / -0.043 ns, and the inputs' capacitance ranges got their
minimum. The hand-off SPEF changed too, now equal to sign-off's.

Drop shared between the levels
------------------------------

``make check-drop-sum`` adds each block's worst drop per rail (its own sign-off run) to the
context's drop at the block's supply pins (the context's run) and holds the sum to 3% and the
block to 1%. Its case raises each in a copy and fails.

============== ===================== ===================== =====================
Revision       Block, VDD / VSS      Context at the block  Sum
============== ===================== ===================== =====================
Base           0.117 / 0.132%        0.099 / 0.099%        0.216 / 0.230%
ECO revision   0.117 / 0.132%        0.077 / 0.077%        0.195 / 0.209%
Derivative     0.263 / 0.172%        0.103 / 0.102%        0.366 / 0.274%
Derivative ECO 0.263 / 0.172%        0.078 / 0.078%        0.342 / 0.249%
============== ===================== ===================== =====================

The straps and TopVia2 arrays carry at most 2.51 mA a strap end and 0.97 mA an array at the fast
corner, ratios of 0.031 and 0.024 to the kit's limits (``make check-current-density-context-base``).

Release scope
-------------

The first whole context sign-off took 11 min 5 s on 12 threads: the block is a black box to DRC
once its own run on the same GDS has passed, so DRC took 10 min and the rest runs beside it. The
derivative's took 12 min 54 s, and on the final layouts the two took 11 min 28 s and 10 min 14 s. With the four revisions at 187 min (release 1.3), the two contexts
side by side on 6 threads each, the ECO contexts' power runs and the checks, the release comes to
about 3 h 40 min, within five hours, so ``make signoff`` now runs the contexts last
(``make context-signoff``) and release 1.4 is one command.

Landing checks
--------------

``bash .ci/run`` gained the context's top and description checks, the base context's lock, design
and bench, the derivative context's lock and design, and the bench's case with crossed port
buffers. With every step in turn it passed 36 of 36 in 22 min 10 s alone in a clean clone of
6413a09, over its 20 minutes; the steps common with release 1.3's checks took 30% longer than
they did then. The derivative's power window (about 4 min) now runs beside the derivative's and
the context's steps, and the derivative context's bench, the same as the block's above, gave way
to its lock and design: 36 of 36 in 15 min 21 s alone in a clean clone of c0db320.

``make check-dry-run`` on a clean clone of c0db320 passed 425 of 444 targets. The 19 others were
``make context-signoff`` and its steps, whose recipe line sent the step's output to a log, which a
dry run then wrote. The steps now hold only make on that line, and the 19 pass at daef279.

Not done or open
----------------

- Neither context reaches SIGNOFF PASS: the command's sdc check cannot take a typed reference on a
  level without registers ('tool:' rows, ``make flat`` standing in), and under the release bars
  both failed for the same rows (*Release 1.4*).
- The derivative's ``clk`` reference is 19 ps off the flat measure at slow, 1 ps inside the bar,
  because the flat check picks its port registers on its own; sign-off's set of port registers
  is not read.
- The block's 1% share of the drop is held by ``make check-drop-sum`` only ('tool:' row).
- Release 1.4 is recorded in *Release 1.4*: both contexts failed there on the sdc 'tool:' rows
  alone, and the make missed the contexts' current runs, which 216c33b adds.
- Scan capture, and the chip's pads, package and other blocks, are not checked.
