Revisions and releases
======================

There are four released revisions, all with the same ports, clocks, modes and port budgets. The
base is the RTL frozen at 900debd with one combination evaluator. The derivative
``track_fitter_n2`` is the same RTL with ``EVALUATORS = 2`` on an outline of its own, the
statement of work's planned configuration. Each has an ECO revision that adds the change order's
drift-distance cut (``DRIFT_CUT`` at 0x0018, *Track fitter specification*, section "Change
order") by a script on its routed database, with the RTL, bench and model changes kept as patches
in ``eco/``.

Revision B of the derivative's layout (``track_fitter_n2b``) was a second layout of the
derivative's netlist, built beside the released one to recover power and area. It signs off but
was not taken (below), so the derivative stays the layout released in 1.1. Revision B has left
the main build. It builds at commit ac946c8 (``git worktree add ../track_fitter_n2b ac946c8``,
then ``make n2b-final`` and ``make n2b-signoff`` in that tree).

Targets and results
-------------------

================================ ======================== ================== ================== ================== ================== ==================
Target                           Limit or aim             Base               ECO revision       Derivative (N = 2) Derivative ECO     Revision B
================================ ======================== ================== ================== ================== ================== ==================
Sign-off verdict                 SIGNOFF PASS             PASS, 30 passed    PASS, 31 passed    PASS, 30 passed    PASS, 31 passed    PASS, 29 passed
Track rate (interval x N)        at most 16               16 x 1             16 x 1             8 x 2              8 x 2              8 x 2
Throughput (M tracks/s)          at least 17.5 at N = 2   8.75               8.75               17.502             17.502             17.502
Latency without contention       at most 60 cycles        54                 54                 46                 46                 46
Setup, slow (ns)                 no violation             +0.671             +0.641             +0.995             +0.995             +0.781
Hold, fast (ns)                  no violation             +0.046             +0.046             +0.067             +0.067             +0.088
Port budgets, setup, hold (ns)   no violation             +0.732, +0.058     +0.732, +0.059     +1.061, +0.066     +1.060, +0.066     +0.783, +0.088
Input hold, ideal edge (ns)      no violation             -0.003 (listed)    -0.003 (listed)    +0.074             +0.074             not run
Power, traffic span (mW)         \-                       50.26              39.19              51.79              39.31              49.81
Power, whole run (mW)            \-                       37.19              36.60              37.28              36.67              not measured
Static IR drop, traffic span     3% per rail              0.13%              0.13%              0.26%              0.26%              0.13%
Grid current density, fast       ratio at most 1          0.25               0.25               0.36               0.36               not run
Cells, synthesized, placed       about 32,000 planned     64,718, 71,510     64,708, 71,717     76,261, 85,294     76,478, 85,501     76,261, 87,365
Standard-cell area (um2)         \-                       1,086,655          1,089,418          1,265,983          1,268,746          1,272,638
Cell area added by layout (um2)  \-                       61,944               \-                 77,560             \-                 84,215
Die area (um2)                   3,617,700 / 3,955,600    3,617,632          3,617,632          3,955,592          3,955,592          3,955,592
Global-route overflow            0 before detailed route  0                  0 (touched nets)   2 on 2 edges       0 (touched nets)   1 on 1 edge
Weak cells below 1.0 ns          0 (aim)                  \-                 \-                 2                  \-                 4
Change-order cells               at most 400              \-                 207 added, 0 moved \-                 207 added, 0 moved 205 added, 0 moved
Run                                                       run 6, run 45      ECO run 1, run 46  run 2, run 47      run 1, run 48      run 49
================================ ======================== ================== ================== ================== ================== ==================

The base and ECO figures are from the layout of 22c3cd4, the derivative's from that of fb5ee12,
the derivative ECO's from its layout made by make n2-eco at 63e3540, and revision B's from its
layout of 72d966e (runs/, "Base closure", "ECO layout", "Derivative closure", "Derivative change
order" and "Derivative power and area recovery"). Power and IR drop are taken over each workload
run's traffic span, from the first track accepted to the last result taken (runs 45 to 48 and
49). The whole-run figures are those of release 1.2. The ECO revisions' span holds a second table
load that their bench adds, so their span figures are not comparable with the others.

Verdicts are the counts of the release 1.3 runs, and the die-area limits are the base's and the
derivative's. The port budgets are each interface's worst slack from ``make check-targets``
(``-eco``, ``n2-``, ``n2-eco-``, and ``n2b-`` at ac946c8). The ideal-edge row is input hold at the
fast corner with no driver on the inputs, from the views' read-back. The current-density row is
the worst ratio of any supply segment or via to the kit's limit at the fast corner. Weak cells
are drive-1 and drive-2 cells on loads over 100 fF at sign-off extraction on paths below 1.0 ns of
setup slack. The ECO revisions route only the nets that they touch, so their incremental global
route counts only those nets.

Releases
--------

Release 1.4 holds the same four revisions as release 1.3 and adds their chip context. ``make
signoff RELEASE=1`` ran from a clean clone of 7387590 (runs/, "Release 1.4", with report excerpts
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
release commit, dfcd224. Release 1.3 keeps that derivative and its ECO revision, built by the same
rules to the digests in ``n2/released.sha256``.

Revision B
----------

Revision B is not taken. It signs off with the locked limits and its project checks, and its
change order adds 205 cells and moves none. It is not a drop-in replacement for release 1.2's
derivative, though: about 2,000 Liberty arc figures are worse at each corner, while the abstract
and SDC files are equal. Its traffic-span power is 3.8% below revision A's against the aim of
10%, its cell area is 0.5% above, and 4 weak cells remain (runs/, "Derivative power and area
recovery", and the integration notes, section "Revision B of the derivative"). The derivative
therefore stays the layout released in 1.1 and 1.2, with the same digests.
