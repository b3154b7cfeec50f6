Release 1.1
===========

Release 1.1 holds the base and the ECO revision of release 1.0 and the two-evaluator derivative of
*Derivative closure*. It was run from a clean clone of main at 995c368, with the locked inputs
beside it so that every run compared the lock: first ``make signoff SIGNOFF_JOBS=12``, which
builds the three revisions from their committed files and runs their sign-off and the project's
checks, then ``signoff run signoff/NAME.toml --release -j 14`` on each configuration in the same
clone, one after the other. The machine's build folder was not used.

make signoff
------------

``make signoff`` passed every step in 135 min 34 s:

.. code-block:: text

   === base revision
   SIGNOFF PASS track_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
   === ECO revision
   SIGNOFF PASS track_fitter_eco: 31 passed; not applicable: rebuilt, levels, faults (exit 0)
   === two-evaluator derivative
   SIGNOFF PASS track_fitter_n2: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
   handoff-readback-n2: every view read
   signoff: every step passed

The project's checks of each revision passed in it:

=============== ============================================================================
Revision        Checks
=============== ============================================================================
Base            scan shift through all 10 chains, four-state runs of RTL and netlist, SRAM
                drivers and the faulty copy, floorplan (0 failed) and its faulty layouts,
                ``make equivalence`` (``EQUIVALENT``), ``make check-targets`` (0 failed) and
                its faulty cases, read-back of every view
ECO revision    ``make eco-checks``, ``make eco-equivalence`` (``EQUIVALENT``),
                ``make eco-equivalence-base`` (``NOT-EQUIVALENT``, as required),
                ``make check-targets-eco`` (0 failed), read-back of every view
Derivative      scan shift through all 10 chains, four-state runs, SRAM drivers and the faulty
                copy, floorplan (0 failed) and its outline case, ``make n2-equivalence``
                (``EQUIVALENT``), ``make n2-check-targets`` (0 failed),
                ``make check-two-evaluators`` (12 of 12 good runs pass, 6 of 12 faulty runs
                fail), read-back of every view with the ideal-edge case judged
=============== ============================================================================

The read-back of the base's and the ECO revision's views reports input hold with an ideal input
edge without judging it: -0.0033 ns for the base and -0.0026 ns for the ECO revision at the fast
corner (``hit2_data[16]``), the base's listed item. The derivative's reads +0.0739 ns.

Hashes
~~~~~~

====================== ============================== ==============================
Revision               Synthesized netlist, sha256    Routed DEF, sha256
====================== ============================== ==============================
Base                   ade9dd3f6316                   3d555a46e827
ECO revision           1f6db0ad2629                   0eaeed327423
Derivative (N = 2)     833bdfa28a7a                   dd4e55afc46b
====================== ============================== ==============================

The base's and the ECO revision's are those of release 1.0, so the derivative's changes to the
shared scripts moved neither. The derivative's equal those of its sign-off run 2 in the checkout.

Release runs
------------

.. code-block:: text

   signoff run signoff/track_fitter.toml --release -j 14
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS track_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
   exit 0 after 1439 s

   signoff run signoff/track_fitter_eco.toml --release -j 14
   SIGNOFF PASS track_fitter_eco: 31 passed; not applicable: rebuilt, levels, faults
   exit 0 after 1588 s

   signoff run signoff/track_fitter_n2.toml --release -j 14
   SIGNOFF PASS track_fitter_n2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   exit 0 after 1587 s

Each report carries ``"release": true``. Short excerpts of the three are in runs/reports
(``release11_*.txt``, written by ``scripts/report_excerpt.py`` from each run's log, notes left
out).

=============================== ======================= ======================= =======================
Figure                          Base                    ECO revision            Derivative
=============================== ======================= ======================= =======================
Release verdict                 SIGNOFF PASS, 30 passed SIGNOFF PASS, 31 passed SIGNOFF PASS, 30 passed
Throughput                      8.75 M tracks/s         8.75 M tracks/s         17.502 M tracks/s
Setup, slow                     +0.671 ns               +0.641 ns               +0.995 ns
Hold, fast                      +0.046 ns               +0.046 ns               +0.067 ns
Synthesized cells               64,718                  64,708                  76,261
Power, workload                 37.2 mW                 36.6 mW                 37.3 mW
Change order                    \-                      207 added, 0 moved,     \-
                                                        417 nets rerouted
=============================== ======================= ======================= =======================

The figures equal those of the runs in the checkout (sign-off run 6, ECO sign-off run 1 and the
derivative's sign-off run 2), and the record check compared each with runs/signoff.csv. The kit's
extra DRC rules are left out at a release of over 10,000 cells, as in every run.

Landing checks
--------------

``bash .ci/run`` in a clean clone of 995c368 passed 25 of 25 steps in 21 min 26 s, beside the
release's ``make signoff`` at 12 threads, which slowed its two longest steps (the mutants and the
equivalence proof). Alone, in a clean clone of 3991e2d, it passed 25 of 25 in 20 min 49 s, over
the 20 minutes that it is held to: the mutants took 299 s and the equivalence proof of the base's
placed netlist 313 s, against 286 s and 45 s in the run on 16b9a0d (13 min 55 s in all), though
the base's placement is the same; the cause of the proof's slowdown was not looked for. Its sign-off
groups and the equivalence proof then got 12 threads instead of 8, the machine's 15 cores being
otherwise idle during CI. With that setting it passed 25 of 25 in 12 min 5 s alone in a clean
clone of 9ec85ba (the mutants 198 s, the equivalence proof 43 s).
