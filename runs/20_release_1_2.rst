Release 1.2
===========

Release 1.2 holds four revisions: the base and its ECO revision as released in 1.0, the
two-evaluator derivative as released in 1.1, and the derivative's ECO revision of *Derivative
change order*. It was run from a clean clone of main at dfcd224 with the locked inputs beside it,
so that every run compared the lock, as one command:

.. code-block:: text

   make signoff RELEASE=1 SIGNOFF_JOBS=12

This builds the four revisions from their committed files, runs ``signoff run NAME.toml --release
-j 12`` on each configuration once its layout is built, and runs each revision's project checks
after its run. In releases 1.0 and 1.1 ``make signoff`` ran without the release bars and the four
release runs followed as separate commands; here each revision's one sign-off run is its release
run, under which an open item fails. The machine's build folder was not used.

Result
------

``make signoff`` passed every step in 173 min 1 s (803 min of CPU time):

.. code-block:: text

   === base revision
   SIGNOFF PASS track_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
   === ECO revision
   SIGNOFF PASS track_fitter_eco: 31 passed; not applicable: rebuilt, levels, faults (exit 0)
   === two-evaluator derivative
   SIGNOFF PASS track_fitter_n2: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
   === derivative ECO revision
   SIGNOFF PASS track_fitter_n2_eco: 31 passed; not applicable: rebuilt, levels, faults (exit 0)
   handoff-readback-n2_eco: every view read
   signoff: every step passed

Each report carries ``"release": true``. Short excerpts of the four runs are in runs/reports
(``release12_*.txt``, written by ``scripts/report_excerpt.py`` from each run's log, notes left out).

=============== ============================================================================
Revision        Project checks that passed in the same make
=============== ============================================================================
Base            scan shift through all 10 chains, four-state runs of RTL and netlist, SRAM
                drivers and the faulty copy, floorplan and its faulty layouts, ``make
                equivalence`` (``EQUIVALENT``), ``make check-targets`` and its faulty cases,
                read-back of every view
ECO revision    ``make eco-checks``, ``make eco-equivalence`` (``EQUIVALENT``), ``make
                eco-equivalence-base`` (``NOT-EQUIVALENT``, as required), ``make
                check-targets-eco``, read-back of every view
Derivative      scan shift, four-state runs, SRAM drivers and the faulty copy, floorplan and
                its outline case, ``make n2-equivalence`` (``EQUIVALENT``), ``make
                n2-check-targets``, ``make check-two-evaluators``, read-back of every view
                with the ideal-edge case judged
Derivative ECO  ``make n2-eco-checks``, ``make n2-eco-equivalence`` (``EQUIVALENT``), ``make
                n2-eco-equivalence-base`` (``NOT-EQUIVALENT``, 9 points named, all the
                change order's, 804 undecided), ``make n2-eco-check-targets``, the source rule's and the start check's
                stop cases, the ECO stage's stop on a route cut short, read-back of every view
                with the ideal-edge case judged
=============== ============================================================================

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

The first three are those of release 1.1, so the change order's work on the shared scripts (the
ECO stage's new checks among them) moved none of them. The derivative's digests are also those
that the ECO stage checked before it started, and the derivative ECO revision's equal those of its
sign-off run 1 in the checkout.

=============================== =================== =================== =================== ===================
Figure                          Base                ECO revision        Derivative          Derivative ECO
=============================== =================== =================== =================== ===================
Release verdict                 PASS, 30 passed     PASS, 31 passed     PASS, 30 passed     PASS, 31 passed
Throughput (M tracks/s)         8.75                8.75                17.502              17.502
Setup, slow                     +0.671 ns           +0.641 ns           +0.995 ns           +0.995 ns
Hold, fast                      +0.046 ns           +0.046 ns           +0.067 ns           +0.067 ns
Power, workload                 37.2 mW             36.6 mW             37.3 mW             36.7 mW
Change order                    \-                  207 added, 0 moved, \-                  207 added, 0 moved,
                                                    417 nets rerouted                       404 nets rerouted
Sign-off run time, 12 threads   1,202 s             1,430 s             1,563 s             1,765 s
=============================== =================== =================== =================== ===================

The figures equal those of the runs in the checkout (sign-off run 6, ECO sign-off run 1, the
derivative's sign-off run 2 and the derivative ECO revision's sign-off run 1), and the record check
compared each with runs/signoff.csv. The kit's extra DRC rules are left out at a release of over
10,000 cells, as in every run.

Landing checks
--------------

``bash .ci/run`` passed 29 of 29 steps in 12 min 55 s alone in a clean clone of dd401d8, whose
``.ci/run`` is that of the release commit. The four new steps (the derivative ECO revision's source
rule, its two stop cases and the start check's, and its lock, design and bench) took 73 s. After
the release, a clean clone of a8eb19f (the release record, with the same ``.ci/run``) passed 29 of
29 in 16 min 9 s, also alone. Every step took longer there than in the first run, by a third on
average (the early sign-off 86 s against 55 s, the derivative's bench 97 s against 70 s). The cause
was not looked for.
