Release 1.0
===========

The release was run from a clean clone of main at 882f218, with the lock beside it so that the lock check compares: first ``make signoff``, which builds both revisions and runs their sign-off and the project's checks, then ``signoff run signoff/NAME.toml --release -j 10`` on each configuration in the same clone. The machine's build folder was not used.

make signoff
------------

``make signoff`` took 4,399 s and ended with exit 2:

.. code-block:: text

   === base revision
   SIGNOFF PASS track_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
   === ECO revision
   SIGNOFF FAIL track_fitter_eco (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: rebuilt, levels, faults (exit 1)
   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco/synth/track_fitter.v
   signoff: failed: sign-off:signoff/track_fitter_eco.toml check-targets-eco

The base passed, and so did every one of its own checks: scan shift through all 10 chains, the four-state runs, the macro-driver check and its faulty copy, the floorplan check (0 failed) and its faulty layouts, ``make equivalence`` (EQUIVALENT), ``make check-targets`` (0 failed) and its faulty cases, and the read-back of every hand-off view.

The ECO revision's run failed because the target ran it before anything had built the resynthesized netlist of the patched RTL, which its configuration names as ``files.synth``. In the project's checkout that netlist was left from earlier work, so the fault did not show there. ``check-targets-eco`` then failed only for the same missing figure (``synth_cells``). The ECO revision's other checks passed: ``make eco-checks`` (which built the missing netlist), ``make eco-equivalence`` (EQUIVALENT), ``make eco-equivalence-base`` (NOT-EQUIVALENT, as required) and the read-back of its views. 1de02f0 builds the netlist before the run.

Release runs
------------

The two release runs followed in the same clone, the ECO revision's with the netlist now in place:

.. code-block:: text

   signoff run signoff/track_fitter.toml --release -j 10
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS track_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
   exit 0 after 1441 s

   signoff run signoff/track_fitter_eco.toml --release -j 10
   figures: ... synth_cells=64708 ... setup_slack_ns=0.64088 hold_slack_ns=0.046088 ...
   SIGNOFF PASS track_fitter_eco: 31 passed; not applicable: rebuilt, levels, faults
   exit 0 after 1437 s

Both reports carry ``"release": true``. Their figures equal those of the runs in the checkout (sign-off run 6 and ECO sign-off run 1), and the record check compared them with runs/signoff.csv.

=============================== ========================= =========================
Figure                          Base                      ECO revision
=============================== ========================= =========================
Release verdict                 SIGNOFF PASS, 30 passed   SIGNOFF PASS, 31 passed
Setup, slow                     +0.671 ns                 +0.641 ns
Hold, fast                      +0.046 ns                 +0.046 ns
Synthesized, placed cells       64,718, 71,510            64,708, 71,717
Cells added, moved              \-                        207, 0
Nets rerouted                   \-                        417
Static IR drop (worst rail)     0.132%                    0.132%
Power, workload                 37.2 mW                   36.6 mW
=============================== ========================= =========================

A second ``make signoff`` from a clean clone of 303adbe, which holds the fix, then passed in full (4,145 s, exit 0):

.. code-block:: text

   SIGNOFF PASS track_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
   SIGNOFF PASS track_fitter_eco: 31 passed; not applicable: rebuilt, levels, faults (exit 0)
   === check-targets-eco
   targets: 0 failed
   handoff-readback-eco: every view read
   signoff: every step passed

Every project check of both revisions passed in it, with the same figures as above. The extra rules of the kit's DRC deck are left out at a release of over 10,000 cells, as in every run.
