Release 1.3
===========

Release 1.3 holds the same four revisions as release 1.2: the base, its ECO revision, the
two-evaluator derivative and the derivative's ECO revision. Revision B of the derivative's layout
is not taken (*Derivative power and area recovery*), so the derivative is the layout released in
1.1 and 1.2. What is new is the sign-off configurations' power window over each workload run's
traffic span, the supply grid's current-density check, the power-window checks, and a
``make signoff`` whose dry run runs nothing. The release was run from a clean clone of main at
7bd8cde with the locked inputs beside it, as one command:

.. code-block:: text

   make signoff RELEASE=1 SIGNOFF_JOBS=12

This builds the four revisions from their committed files, runs ``signoff run NAME.toml --release
-j 12`` on each configuration once its layout is built and the revision's project checks after
it, and ends with the supply grid's current density of all four revisions at the fast corner and
their power windows against their workload runs. The machine's build folder was not used.
Revision B's sign-off, change order and proofs ran in the checkout at the same time, on 2 to 3
threads (*Derivative power and area recovery*), and the release took longer for it.

Result
------

``make signoff`` passed every step in 187 min 7 s (860 min of CPU time):

.. code-block:: text

   === base revision
   SIGNOFF PASS track_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
   === ECO revision
   SIGNOFF PASS track_fitter_eco: 31 passed; not applicable: rebuilt, levels, faults (exit 0)
   === two-evaluator derivative
   SIGNOFF PASS track_fitter_n2: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
   === derivative ECO revision
   SIGNOFF PASS track_fitter_n2_eco: 31 passed; not applicable: rebuilt, levels, faults (exit 0)
   === supply grid and power windows
   signoff: every step passed

Every project check of each revision passed in the same make, as in release 1.2, and the last
stage added the fast-corner supply currents of the four revisions (partial sign-off runs side by
side), ``make check-current-density`` and its case with four changed inputs, the four power
windows with each bench's lines held to those of its revision's sign-off run, and the
moved-window case.

Short excerpts of the four runs are in runs/reports (``release13_*.txt``, written by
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
====================== ============================== ==============================

All are those of release 1.2, so the new settings of the shared scripts, whose defaults the four
revisions use, moved none of them.

=============================== =============== =============== =============== ===============
Figure                          Base            ECO revision    Derivative      Derivative ECO
=============================== =============== =============== =============== ===============
Release verdict                 PASS, 30 passed PASS, 31 passed PASS, 30 passed PASS, 31 passed
Setup, slow                     +0.671 ns       +0.641 ns       +0.995 ns       +0.995 ns
Hold, fast                      +0.046 ns       +0.046 ns       +0.067 ns       +0.067 ns
Power, traffic span             50.26 mW        39.19 mW        51.79 mW        39.31 mW
Power window, ns                331,306.7 to    331,306.7 to    331,306.7 to    331,306.7 to
                                406,290.5       774,603.5       402,669.5       770,539.7
Current density, worst ratio    0.2505          0.2507          0.3555          0.3561
=============================== =============== =============== =============== ===============

The figures equal those of the runs in the checkout (runs 45 to 48 for power), and the record
check compared each with runs/signoff.csv. The worst current-density ratio of each revision lies
on Metal1 at the row of ``daq_out`` output buffers, against the technology LEF's 1 mA per um,
which states no temperature. The kit's extra DRC rules are left out at a release of over 10,000
cells, as in every run.

Landing checks
--------------

``bash .ci/run`` passed 30 of 30 steps in 15 min 23 s alone in a clean clone of 7bd8cde, the
release commit. The new step, the derivative's power window with its moved-window case, took
197 s.
