Release 1.4
===========

Release 1.4 holds the same four revisions as release 1.3 (base, ECO revision, two-evaluator
derivative and its ECO revision) and adds their chip context (*Chip context*): the context
layouts, the base's and the derivative's context sign-offs, the ECO contexts' power and drop, and
the context's project checks. It was run from a clean clone of main at 7387590, with the locked
inputs beside it, as one command:

.. code-block:: text

   make signoff RELEASE=1 SIGNOFF_JOBS=12

The machine's build folder was not used. The command builds the four revisions from their
committed files, signs each off with the release bars once its layout is built, runs its project
checks, then the supply grid's current density and the power windows, and last ``make
context-signoff``, whose two context sign-offs also run with the release bars. A first start at
a9b8429 was stopped during the base's layout, once the clock references were found wrong (*Chip
context*, section "Flat against the views"); 7387590 holds their fix.

Result
------

The make ended after 219 min 19 s (986 min of CPU time, 11.2 GB peak) with exit status 2:

.. code-block:: text

   SIGNOFF PASS track_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
   SIGNOFF PASS track_fitter_eco: 31 passed; not applicable: rebuilt, levels, faults (exit 0)
   SIGNOFF PASS track_fitter_n2: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
   SIGNOFF PASS track_fitter_n2_eco: 31 passed; not applicable: rebuilt, levels, faults (exit 0)
   track_fitter_context: SIGNOFF FAIL track_fitter_context (not signed off): 29 passed; failed: sdc;
     not applicable: frozen, rebuilt, goals, faults (exit 1)
   track_fitter_context_n2: SIGNOFF FAIL track_fitter_context_n2 (not signed off): 29 passed;
     failed: sdc; not applicable: frozen, rebuilt, goals, faults (exit 1)
   context-signoff: failed: track_fitter_context track_fitter_context_n2
     check-current-density-context-base check-current-density-context-n2
   signoff: failed: context-signoff

The four revisions passed sign-off under the release bars, and every step of theirs passed (43
marks: the four sign-offs, the later revisions' builds, and every project check, with the grid's
current density and the power windows and their cases).

Both contexts failed on sdc alone, on the four items that ``signoff/pending`` lists as 'tool:'
rows: the command counts a level's port budgets from the mean clock arrival at its own registers,
the context has none, and it reads the typed reference as out of budget (``[0.7122, 5.212] ns
against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.5)`` on the AHB
inputs). Under the release bars an open item fails, so the contexts cannot pass while the tool
reads them so. All their other checks passed, DRC and LVS with the block in place among them.

``check-current-density-context-base`` and ``-n2`` failed because the target never made the
fast-corner context currents that they read (``report.json ... No such file or directory``): in
the checkout those runs had been made by hand. 216c33b adds them to ``make context-signoff``
(both side by side, after the ECO contexts' power runs). In the same clone, moved on to 216c33b,
``make current-density-currents-context-base current-density-currents-context-n2`` and the two
checks were then run on their own; see "After the release" below.

Every other context step passed: the four layouts, the ECO contexts' power and drop runs, stripe
joins (21 + 21 and 22 + 22, and the case), the clock references (48 of 48 as typed, and the
case), the drop sums and their case, ``make flat`` on all four revisions and its two cases.

Short excerpts of the six sign-off runs are in runs/reports (``release14_*.txt``, written by
``scripts/report_excerpt.py`` from each run's log, notes left out).

Hashes
------

====================== ============================== ==============================
Revision               Synthesized netlist, sha256    Routed DEF, sha256
====================== ============================== ==============================
Base                   ade9dd3f6316                   3d555a46e827
ECO revision           1f6db0ad2629                   0eaeed327423
Derivative (N = 2)     833bdfa28a7a                   dd4e55afc46b
Derivative ECO         0dccf6382aeb                   5de710cd16e1
Context, base          (generated top)                38cd5120b1ce
Context, derivative    (generated top)                0626ee678b56
====================== ============================== ==============================

The four revisions' digests are those of releases 1.2 and 1.3. The contexts' routed DEFs equal
those of the checkout's layouts of 0238dec. The ECO contexts have their parents' DEF.

=============================== =============== =============== =============== ===============
Figure                          Base            ECO revision    Derivative      Derivative ECO
=============================== =============== =============== =============== ===============
Release verdict                 PASS, 30 passed PASS, 31 passed PASS, 30 passed PASS, 31 passed
Setup, slow                     +0.671 ns       +0.641 ns       +0.995 ns       +0.995 ns
Hold, fast                      +0.046 ns       +0.046 ns       +0.067 ns       +0.067 ns
Power, traffic span             50.26 mW        39.19 mW        51.79 mW        39.31 mW
Current density, worst ratio    0.2505          0.2507          0.3555          0.3561
Context verdict                 FAIL (sdc,      power and drop  FAIL (sdc,      power and drop
                                'tool:'), 29    only            'tool:'), 29    only
Context setup, hold             +0.684, +0.125  \-              +0.291, +0.134  \-
Context power, drop             51.02 mW,       39.68 mW,       52.64 mW,       39.82 mW,
                                0.145%          0.085%          0.201%          0.107%
Drop sum, VDD / VSS             0.216 / 0.230%  0.195 / 0.209%  0.366 / 0.274%  0.342 / 0.249%
Views over flat, largest        +2.7 ps         +2.7 ps         +2.8 ps         +2.7 ps
Clock reference, largest        9 ps            8 ps            19 ps           19 ps
=============================== =============== =============== =============== ===============

The revisions' figures equal release 1.3's and the checkout's runs, and the record check compared
each run with runs/signoff.csv. The context slack is the context's ports timed by the block's
Liberty views; its hold moved by 1 ps from runs 56 and 57 with the corrected clock references.

After the release
-----------------

In the release's clone, moved from 7387590 to 216c33b (which changes only the context's sign-off
target and the records), the two missing current runs took 1 min 24 s side by side on 6 cores
each, and both checks then passed:

.. code-block:: text

   make current-density-currents-context-base current-density-currents-context-n2   (exit 0)
   make check-current-density-context-base check-current-density-context-n2         (exit 0)
   base:       worst ratio 0.2850 on Metal1, VDD; TopMetal2 2.505 mA (0.0313); TopVia2 0.966 mA (0.0241)
   derivative: worst ratio 0.2955 on Metal1, VSS; TopMetal2 2.578 mA (0.0322); TopVia2 0.988 mA (0.0247)

These are the checkout's figures of *Chip context*. The context part was then run whole in the
same clone at 216c33b, with the four revisions' builds and runs of the release in place:

.. code-block:: text

   make context-signoff RELEASE=1 SIGNOFF_JOBS=12                 (26 min 29 s, exit 2)
   track_fitter_context: SIGNOFF FAIL ... 29 passed; failed: sdc; ... (exit 1)
   track_fitter_context_n2: SIGNOFF FAIL ... 29 passed; failed: sdc; ... (exit 1)
   context-signoff: failed: track_fitter_context track_fitter_context_n2

Every other step passed in it: the layouts, the ECO contexts' power and drop, both current runs
and the current-density checks, stripe joins, clock references, drop sums, ``make flat`` and all
their cases. The whole ``make signoff RELEASE=1`` was not run again at 216c33b.

Landing checks
--------------

``bash .ci/run`` passed 36 of 36 steps in 16 min 0 s alone, with an empty home folder, in a clean
clone of 7cadc88, the release record's commit; the commits after the release change no CI step.
