Mutants and coverage
====================

The sign-off command draws 30 mutants over all modules and 20 more in control logic. Before the bench was extended it caught 26 of 30 and 16 of 20. Four survivors then got better tests: close scores from small projection terms (an evaluator row sum bit), floods on every stream (the ``HIT_DROPS`` saturation compare), four slots expiring with words in both banks (a scrub target never loaded), and a scrub race in all eight banks (the scrub-cancel compare). The bench then caught 27 of 30 and 19 of 20, with four survivors, which are followed up below.

Survivors of the base sign-off run
----------------------------------

======== ============================================================= ================================================================
Mutant   Change                                                        Now
======== ============================================================= ================================================================
18       ``u_reset.meta_q`` stuck at 1                                  caught by every run: exact release edge after each core reset
32       the table error flag forced to 0 while a table access is      survives; the flag is read only with acknowledge (below); the
         under way                                                     64-cycle boundary now has a test in ``+test=ahb``
33       track number bit 6 of the start record inverted in every      survives; no input shows it at N = 1 or 2 (below)
         cycle without a start
100      the lane's arc-length register loaded in every cycle but      survives in the sign-off draw (N = 1); caught at N = 2 by
         its own                                                       ``make check-two-evaluators``
======== ============================================================= ================================================================

**18.** With the first synchronizer stage stuck at 1 the release takes one synchronizer edge instead of two, and ``track_ready`` rises one edge early. The specification only said "at most 262 cycles after ``rst_n`` rises", and the bench accepted 257 to 262. The specification now gives the count exactly in its section "Core reset": counting the first ``clk`` edge after the release as edge 1, ``track_ready`` rises at edge 261 and a track offered at once is taken at edge 262, three edges sooner in ``test_mode``, and one edge either way for a release inside the synchronizer's recovery or removal time (which the bench takes as 0.1 ns around an edge). The bench checks this after every core reset. On an RTL copy with the mutant all 12 runs fail at the first reset, and the sign-off draw now reports the mutant caught (by ``+test=overflow``):

.. code-block:: text

   workload: a track can be taken at edge 261 after the core reset release, expected 262

**32.** The register file sets the error flag when its 64-cycle wait for a table ends, and a table reports a granted access one cycle late. A write that wins its table in the last cycle of the wait therefore reaches the access state with the flag already set, and the access's completion clears it as it raises acknowledge. The mutant forces the flag to 0 in every cycle of the access state that does not end a withdrawn access, so it changes the flag only while the access is under way, or leaves it 0 after a withdrawn one. The AHB side reads the flag only while it sees acknowledge high, and every path that raises acknowledge gives the flag the same value in both designs, so no port shows the mutant. It stays a survivor, as the sign-off command's proof does not finish within its time.

The boundary itself had no test, so the ``+test=ahb`` run now starves 35 x-t writes with a hit on stream 0 in every cycle, ending the flood 62 to 68 core cycles after the write is presented, each length at five phases of the AHB clock against the core clock, so that the synchronizer's one-cycle uncertainty cannot skip the case. A write that ends OKAY must be in the table and one that ends with ERROR must not, and both outcomes must occur. On the design 22 writes end OKAY and 13 with ERROR. An RTL copy in which the completion does not clear the flag fails at point 15, a write granted in the last cycle of its wait:

.. code-block:: text

   ahb: x-t write of 00003c10 ended with ERROR after 560.0 ns but was performed (point 15, flood of 65 cycles)

The sign-off draw's mutant 32 passed the new run, as the reasoning above expects.

**33.** The start record is loaded at a start and read once, when the lane record takes it at cycle 7. A start needs ``in_flight[INTERVAL-1:1]`` clear, and the interval is 16 at N = 1 and 8 at N = 2, so exactly six edges without a start lie between the load and the read, whatever the spacing of the starts. The inverted bit is thus always read after an even number of toggles, and no input sequence shows the mutant at either evaluator count the RTL supports. The sign-off command's equivalence proof does not finish within its time, so the mutant stays a survivor, within the bars. RTL copies with the mutant passed all 12 runs at N = 1 and at N = 2.

**100.** The lane's arc-length register should load at cycle 7 and is read by the evaluation record at cycle 14. Loaded in every other cycle, it holds the window's arc length of cycle 13 at the read. At N = 1 the next track's window is loaded 16 + 3 cycles after the start, too late to show. At N = 2 the next track can start 8 cycles later and its window loads at cycle 11, so a track is fitted with its successor's arc lengths whenever the two curvatures give different ones. The sign-off bench runs the built design and may not override ``EVALUATORS``, so the mutant stays a survivor of the sign-off draw. ``make check-two-evaluators`` copies the RTL to ``build/two_evaluators/`` with ``EVALUATORS`` = 2, runs all 12 bench runs on it, and requires ``FIGURE track_interval_cycles 8``, ``FIGURE evaluators 2`` and ``FIGURE latency_cycles 46`` (the specification's figures at N = 2). It then applies this fault to a second copy (``tests/cases/two_evaluators_fault.py``) and requires a failing run:

.. code-block:: text

   good +test=workload: pass
   workload: 49 tracks without contention, latency 46 cycles; 275 back-to-back tracks, 8.000 cycles each
   FIGURE track_interval_cycles 8
   FIGURE evaluators 2
   FIGURE latency_cycles 46
   fault +test=workload: fail (build/two_evaluators/fault/run1.log)
   workload: result 5 of track 00000010d185bb5f (accepted in cycle 46654)
      seen     043413826003900e z0=14 cot=57 quality=152 mask=1110 status=0 refit=1 reserved=0 tag=34 number=04
      expected 043413815403900e z0=14 cot=57 quality=85 mask=1110 status=0 refit=1 reserved=0 tag=34 number=04

All 12 runs pass on the good copy. On the faulty copy ``workload``, ``refit_all``, ``backpressure`` and the three case runs fail. The other runs pass, because their hand-built tracks all have omega 0 and the review run's cases offer their tracks at least 16 cycles apart.

The signed-off design stays at N = 1.

Coverage exclusion of the lanes' z clamp
----------------------------------------

The coverage leaves out the lanes' 12-bit clamp of z, because the window reads the two segments around the crossing: the offset from the crossing is at most 96 + 39 = 135 phi units, so z stays within the 481 mm of the exclusion's reason (480 mm at most). A checker bound into ``candidate_lane`` would test this inside the RTL, but the sign-off bench may not reach inside the design, and the command refused it:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/tb_track_fitter.sv:2758 bind candidate_lane

The claim is therefore held by the reference model. Every candidate the model forms goes through ``check_unclamped``, which raises an error for an offset whose z the clamp would cut. The landing check that rebuilds every case file through the model (``generate_cases.py --check``) thus checks the bound on every track that the runs ``workload``, ``refit_all``, ``review``, ``backpressure`` and the three case runs replay, and the RTL matches the model's result on each of those tracks. The bench's hand-built tracks sit on a wire with zero drift distance, so their offsets are 0 or 64 phi units and z at most 228 mm. The model test ``test_offset_bound`` runs every crossing azimuth of every superlayer with the largest drift distance and finds 480 mm, and ``test_clamp_refused`` feeds a window whose segment pair lies far from its crossing and requires the error. A model copy with each ``STEREO`` multiplied by 16 failed both the case check and the model tests:

.. code-block:: text

   ClampError: superlayer 0: offset -55 gives z = -3135, which the 12-bit clamp would cut

What this does not cover is the RTL's own arithmetic between the window and the clamp, beyond its agreement with the model on every result that the runs check.

Result
------

The functional checks of the sign-off command were run on the bench of b8b6dba (model of 5848b1e, RTL unchanged since the freeze) with ``signoff run signoff/track_fitter.toml --only design,bench,mutants,coverage -j 6``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  coverage     6 of 6 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 341 s
   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 3 set aside)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivor 32 (all), survivor 33 (all), survivor 100 (control)

============================ ================================ ================================
Figure                       Base revision's whole run        This bench
============================ ================================ ================================
Mutants, all                 27 of 30 (18, 32, 33 survive)    28 of 30 (32, 33 survive)
Mutants, control             19 of 20 (100 survives)          19 of 20 (100 survives)
Coverage, lines              769 of 769                       769 of 769
Coverage, branches           320 of 320                       320 of 320
Simulation of the 12 runs    5.1 s                            5.2 s
============================ ================================ ================================

``make check-two-evaluators`` (74e272e) passed, with 12 of 12 runs passing at N = 2 and 6 of 12 failing on its faulty copy, in about 10 minutes, most of it in building the two benches. Coverage still excludes the lanes' clamp and the request that meets the core idle but not ready, each with its reason in the sign-off configuration. Not run here: the netlist simulations (gatesim), which run the same bench on the synthesized and routed netlists in a whole sign-off run.
