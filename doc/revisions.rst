Revisions and releases
======================

There are four revisions, all with the same ports, clocks, modes and port budgets. The base is
the RTL of 19b2c6c, which mends three faults at the ports, with one combination evaluator. The
derivative ``track_fitter_n2`` is the same RTL with ``EVALUATORS = 2`` on an outline of its own,
the statement of work's planned configuration. Each has an ECO revision that adds the change
order's drift-distance cut (``DRIFT_CUT`` at 0x0018, *Track fitter specification*, section
"Change order") by a script on its routed database, with the RTL, bench and model changes kept
as patches in ``eco/``.

Revision B of the derivative's layout (``track_fitter_n2b``) was a second layout of the
derivative's netlist before the mends, built beside the released one to recover power and area.
It signs off but was not taken (below). Revision B has left
the main build. It builds at commit ac946c8 (``git worktree add ../track_fitter_n2b ac946c8``,
then ``make n2b-final`` and ``make n2b-signoff`` in that tree).

Targets and results
-------------------

The first four columns are the layouts of the mended RTL (runs/, "Port faults"). Revision B is a
layout of the RTL before the mends.

================================ ======================== ================== ================== ================== ================== ==================
Target                           Limit or aim             Base               ECO revision       Derivative (N = 2) Derivative ECO     Revision B
================================ ======================== ================== ================== ================== ================== ==================
Sign-off verdict                 SIGNOFF PASS             PASS, 29 passed    PASS, 30 passed    PASS, 29 passed    PASS, 30 passed    PASS, 29 passed
Track rate (interval x N)        at most 16               16 x 1             16 x 1             8 x 2              8 x 2              8 x 2
Throughput (M tracks/s)          at least 17.5 at N = 2   8.75               8.75               17.502             17.502             17.502
Latency without contention       at most 60 cycles        54                 54                 46                 46                 46
Setup, slow (ns)                 no violation             +0.319             +0.319             +1.028             +1.028             +0.781
Hold, fast (ns)                  no violation             +0.036             +0.036             +0.061             +0.061             +0.088
Port budgets, setup, hold (ns)   no violation             +1.100, +0.035     +1.098, +0.035     +1.106, +0.061     +1.106, +0.060     +0.783, +0.088
Power, traffic span (mW)         \-                       50.49              39.35              52.40              39.58              49.81
Static IR drop, traffic span     3% per rail              0.17%              0.17%              0.16%              0.16%              0.13%
Grid current density, fast       ratio at most 1          0.57               0.57               0.28               0.28               not run
Cells, synthesized, placed       about 32,000 planned     65,011, 72,798     65,233, 73,005     76,400, 84,763     76,628, 84,968     76,261, 87,365
Standard-cell area (um2)         \-                       1,101,918          1,104,672          1,275,717          1,278,473          1,272,638
Die area (um2)                   3,617,700 / 3,955,600    3,617,632          3,617,632          3,955,592          3,955,592          3,955,592
Global-route overflow            0 before detailed route  2 on 2 edges       0 (touched nets)   2 on 2 edges       0 (touched nets)   1 on 1 edge
Change-order cells               at most 400              \-                 205 added, 0 moved \-                 205 added, 0 moved 205 added, 0 moved
Run                                                       run 75             run 79             run 77             run 78             run 49
================================ ======================== ================== ================== ================== ================== ==================

Power and IR drop are taken over each workload run's traffic span, from the first track accepted
to the last result taken. The ECO revisions' span holds a second table load that their bench
adds, so their span figures are not comparable with the others. The verdicts count the checks of
whole sign-off runs in the checkout that also wrote runs/signoff.csv, so their record check had
nothing to judge (release runs count 30 and 31). The port budgets are each interface's worst slack
from ``make check-targets`` (``-eco``, ``n2-``, ``n2-eco-``, and ``n2b-`` at ac946c8). The
current-density row is the worst ratio of any supply segment or via to the kit's limit at the
fast corner. The ECO revisions route only the nets that they touch, so their incremental global
route counts only those nets. The base's worst path runs from coefficient bank 2's read strobe
through six ``sg13g2_inv_1`` of about 1 ns each (*Status*).

Digests of the mended revisions
-------------------------------

The layouts of the mended RTL were built by ``make final``, ``make eco``, ``make n2-final`` and
``make n2-eco`` at 9fd3e66. A second build of the base and of both ECO revisions in the same
checkout gave the same digests. The derivative's are its change order's start in
``n2/released.sha256``.

====================== ================== ==================
Revision               Netlist            Routed DEF
====================== ================== ==================
Base                   d09861c2207f       c50c78854e9e
ECO revision           0206ee22bfc5       7b36655fec4e
Derivative             744992815f38       6fb413c4d6f4
Derivative ECO         a82bdc1f2e3e       26e7efc24784
====================== ================== ==================

These revisions have not been released: ``make signoff RELEASE=1`` has not run on them from a
clean clone.

Releases
--------

Release 1.4 holds the four revisions of the RTL before the mends, the same as release 1.3, and
adds their chip context. ``make signoff RELEASE=1`` ran from a clean clone of 7387590 (runs/, "Release 1.4", with report excerpts
in runs/reports/). The four revisions passed sign-off under the release bars with every project
check, and their synthesized netlists and routed DEFs kept these sha256 digests, as in releases
1.2 and 1.3:

====================== ================== ==================
Revision               Netlist            Routed DEF
====================== ================== ==================
Base                   ade9dd3f6316       3d555a46e827
ECO revision           1f6db0ad2629       0eaeed327423
Derivative             833bdfa28a7a       dd4e55afc46b
Derivative ECO         0dccf6382aeb       5de710cd16e1
Context, base          generated top      38cd5120b1ce
Context, derivative    generated top      0626ee678b56
====================== ================== ==================

The two contexts failed their release sign-off on sdc alone, on the 'tool:' rows that the
command cannot judge for a level without registers; their other 29 checks passed. The make also
failed the contexts' two current-density checks, whose currents the target did not make; 216c33b
adds those runs, and in the same clone they and the checks then passed.

Releases 1.0 to 1.3 are recorded in runs/ too. Release 1.2's derivative stays buildable from its
release commit, dfcd224. Releases 1.3 and 1.4 keep that derivative and its ECO revision, built by the
same rules to the digests that ``n2/released.sha256`` held until 9fd3e66.

Revision B
----------

Revision B is not taken. It signs off with the locked limits and its project checks, and its
change order adds 205 cells and moves none. It is not a drop-in replacement for release 1.2's
derivative, though: about 2,000 Liberty arc figures are worse at each corner, while the abstract
and SDC files are equal. Its traffic-span power is 3.8% below revision A's against the aim of
10%, its cell area is 0.5% above, and 4 weak cells remain (runs/, "Derivative power and area
recovery", and the integration notes, section "Revision B of the derivative"). The derivative
therefore stayed the layout released in 1.1 and 1.2 until the mends of the port faults.
