Derivative first pass
=====================

The two-evaluator speed grade ``track_fitter_n2`` is the frozen function at ``EVALUATORS = 2``:
one track every 8 cycles (17.5 M tracks/s at 140 MHz), with the base's ports, clocks, modes, port
budgets, edges and SRAM macros, on an outline of its own. This record takes it from its sources
through its first full pass and the fixing of its outline. Its closure, hand-off views and
release follow. The base and the ECO revision of release 1.0 stay as released.

Sources
-------

The derivative is built from a copy of the frozen RTL in ``build/n2/src``, made by
``scripts/set_evaluators.py``: it copies ``rtl/`` and changes the one line of the package that sets
the evaluator count, and stops unless that line is found exactly once. No RTL file of the base
changed. ``make check-two-evaluators`` now makes its copies with the same script, and
``n2/design.json`` names the copy for sign-off. The derivative's synthesis runs the base's script
and constraints in the copy (``make n2-synth``), and its layout runs the base's rules in a make of
their own with the derivative's netlist, work folder (``build/n2/flow``), flow variant and fixed
outline (``make n2-place``, ``make n2-final``). The same make runs the project's checks on its
results (``make n2-check-floorplan`` and the others below).

The base's flow rules changed only in the variables that the derivative sets (its flow variant,
outline arguments and extra floorplan input); with their defaults the base's commands are those
of 1.0, and ``flow/floorplan.py`` without ``--core`` keeps the base's core. A clean ``make signoff`` rebuilt the base and the ECO
revision exactly (section "Build of all three revisions" below).

Trial synthesis at N = 2
------------------------

================================ ============ ==================
Synthesis                        Base (N = 1) Derivative (N = 2)
================================ ============ ==================
Cells (synthesis report)         64,750       76,316
Cells (sign-off ``synth_cells``) 64,718       76,261
Flops                            7,797        8,790
Clock gates                      11           12
Cell area, um2                   1,692,549    1,856,770
Run time in CI (8 threads)       39 s         38 s
================================ ============ ==================

The cells by unit of both are in the specification's section on size (``make cells-by-unit``):
the second evaluator adds 10,386 cells, the result buffer 629 for its larger number of result
places, and the best select 273. The planned size of the derivative is about 76,000 synthesized
cells.

Synthesis estimated the clock met with 0.13 ns to spare, on a path from ``u_pipeline.step`` into
the second evaluator's first term register.

Placed timing
-------------

Placement of that netlist on the outline below (``make n2-place``, 92 s at 8 threads) with the
scan flops in the netlist and the chains stitched, the clock gates, the constraints' 5% OCV
derates on cell and wire delays, and the setup uncertainty of 0.214 ns, at the slow corner with
ideal clocks:

====================================================================== ==========
Endpoint (slow corner, after detailed placement)                       Slack (ns)
====================================================================== ==========
``u_pipeline.u_window.arc_length_q[1][5]``                             +0.846
``u_pipeline.u_fit.height_q3[0][15]``                                  +0.855
``u_pipeline.u_evaluator[0].u_unit.term_q1[3][70]``                    +0.859
``u_pipeline.u_evaluator[1].u_unit.term_q1[3][70]``                    +0.859
``u_coef.u_bank0.read_data[61]``                                       +0.878
====================================================================== ==========

The worst slack is +0.846 ns, 12% of the period, so placed timing is within the aim of 5% of the
period without an RTL change. The second evaluator, the best select and the coefficient word's
fan-out make no path worse than the window's arc length, the same path that leads the base. The
RTL was therefore not changed, the schedule is the specification's (latency 46, interval 8, both
from the bench), and the derivative's freeze is the frozen RTL with ``EVALUATORS = 2``.

Outline
-------

At the freeze, ``flow/floorplan.py --size`` on the derivative's netlist gives the core for 48%
starting utilization at 1.4:1: 76,261 cells of 1.188 mm2 and 0.668 mm2 of macros make 3.870 mm2,
a core of 1662.24 x 2328.48 um (height over width 1.401) and a die of 1682.40 x 2351.16 um,
3,955,592 um2. The outline is fixed in ``n2/outline.mk``, passed to the floorplan script as
``--core``, and held by ``make n2-check-floorplan`` (die within 0.005 um). The faulty case
``make n2-check-floorplan-case`` checks a layout of the base's die against it and fails on the
outline item alone. The die area is a goal of ``signoff/track_fitter_n2.toml`` (at most
3,955,600 um2), and the derivative's first sign-off run judged it (pass).

First full pass
---------------

``make n2-final`` then built the clock trees, routed and wrote the GDS (111 s at 8 threads), with
no change to any layout script or setting.

====================================================== ============================================
Stage                                                  Result
====================================================== ============================================
Clock tree, slow                                       registers' mean arrival 2.131 ns, macro
                                                       branch 1.017 ns ahead
Clock tree, fast                                       registers' 1.012 ns, macro branch 0.391 ns
                                                       ahead
Hold repair after the tree                             168 cells
Global route, first routes                             13,336 tracks over on 9,870 gcell edges
Global route, after 14 extra iterations                1 track over on 1 gcell edge (Metal2 up,
                                                       capacity 5, usage 6 at 928.8, 1238.4 um);
                                                       the router reports free tracks on it
Global route, after design and timing repair           the same edge, no other
Antennas after global route                            393, repaired to 0
Detailed route                                         0 violations
Flow's final report                                    setup +0.810 ns slow, hold +0.060 ns fast
====================================================== ============================================

The one edge lies between the candidate lanes and the fit, below the register file's controls
(the nets on it include ``u_regs.cfg_residual_cut[0]`` and a clock leaf). It is over the
router's adjusted capacity, not over the edge's tracks, and detailed routing was clean.

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/track_fitter_n2.toml --record -j 10`` in the checkout, lock compared, on the
layout of 196665a (22 min 33 s): **SIGNOFF PASS, 29 passed** (not applicable: frozen, rebuilt,
levels, faults, and record, whose 18 figures were written to runs/signoff.csv).

================================== ================================================================
Figure                             Derivative sign-off run 1
================================== ================================================================
Bench                              interval 8 cycles, 2 evaluators, latency 46 cycles
Throughput                         17.502 M tracks/s (goal at least 17.5)
Setup, slow                        +0.745 ns
Hold, fast                         +0.048 ns
Cells                              76,261 synthesized, 84,102 placed
Die                                3,955,592 um2 (goal at most 3,955,600)
Static IR drop                     VDD 0.164%, VSS 0.095%
Power, workload                    37.3 mW
Mutants                            28 of 30 and 20 of 20 (32 and 33 survive, as in the base)
Coverage                           773 of 773 lines, 322 of 322 branches
DRC, LVS, antennas                 clean
================================== ================================================================

Worst paths
~~~~~~~~~~~

From the sign-off run's timing reports (func mode; ``timing/func/*/setup.rpt``, ``hold.rpt``):

======= ====== ======= ============================================================================
Check   Corner Slack   Path
======= ====== ======= ============================================================================
setup   slow   +0.745  ``result_ready`` to the result buffer's clock gate (port budget 3.6 ns)
setup   slow   +0.747  ``u_pipeline.projection[1]`` to ``u_evaluator[1].u_unit.term_q1[0][94]``
setup   slow   +0.759  ``u_pipeline.projection[97]`` to ``u_evaluator[0].u_unit.term_q1[2][93]``
setup   slow   +0.760  ``u_evaluator[0].u_unit.z_q2[25]`` to ``u_evaluator[0].u_unit.weighted_q3[1][36]``
hold    fast   +0.048  ``scan_in[3]`` to ``u_evaluator[0].u_unit.weighted_q3[1][34]`` (scan data)
hold    fast   +0.053  ``scan_in[6]`` to ``u_evaluator[0].u_unit.weighted_q3[2][33]`` (scan data)
hold    fast   +0.058  ``daq_in[95]`` to ``u_daq.stage1_q[95]``
======= ====== ======= ============================================================================

The worst path between registers is the projection word's doubled fan-out: ``projection[1]``
drives both evaluators' multipliers, and of the path's 5.74 ns from clock to data, 1.25 ns is in
two fan-out buffers of drive 1 (``fanout12993``, 0.68 ns into 118 fF, and ``rebuffer4043``,
0.58 ns).

Project checks on the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================== ============================================================
Check                                  Result
====================================== ============================================================
``make n2-check-scan``                 all 10 chains shift (8,814 flops; 969 or 970 a chain, one
                                       of 89)
``make n2-check-xprop``                RTL and netlist: 1,048 core and 629 bus cycles and 29 reads
                                       without an unknown output
``make n2-check-macro-drivers``        no asynchronously reset flop drives an SRAM input; fails on
                                       its faulty copy
``make n2-check-floorplan``            0 failed (die 1682.40 x 2351.16 um, utilization 48.9%)
``make n2-check-floorplan-case``       fails, as it must, on the outline item alone
``make n2-equivalence``                placed netlist EQUIVALENT to the RTL at N = 2 (124 s)
``make n2-check-targets``              0 failed: port budgets' worst setup +0.747 ns (result),
                                       worst hold +0.057 ns (daq_in), macro branch 1.019 ns
                                       ahead at slow and 0.408 ns at fast, starting utilization
                                       47.97%
====================================== ============================================================

Layout
~~~~~~

.. image:: ../doc/layout_n2.png
   :width: 320

``make n2-picture`` draws the routed layout with the registers coloured by unit (the second
evaluator in pink). The evaluators share the south third of the core, the best select sits at
the east end of their strip, and the coefficient word runs from the north-east stack to the
projection register on their north side (*Track fitter floorplan*, section "Two-evaluator
derivative").

What comes next
~~~~~~~~~~~~~~~

- The projection word's fan-out: a copy of the projection register for each evaluator (registers
  duplicated per evaluator, loaded in the same cycle, so the schedule stays), each placed by its
  evaluator, takes the drive-1 buffer pair off the worst register path.
- Hold at the fast corner is +0.048 ns on the scan data inputs of the first evaluator's
  registers, as thin as the base's +0.046 ns; the scan inputs enter at the south edge beside the
  evaluators. The hold margin of the flow's repair is the lever.
- The one global-route edge over its adjusted capacity, below the register file's controls.
- Hand-off views of the derivative, read back at every corner, and release 1.1.

CI
--

CI gained the derivative's lock, design, bench, mutants and coverage, and its sources, synthesis,
SRAM driver check, placement, early sign-off on the placed design, floorplan targets and outline
case. In a clean clone of 196665a it passed 25 of 25 steps in 20 min 52 s, partly while the
derivative's sign-off run was still going; the derivative's steps took 443 s, 190 s of them its
mutants. The total was over 20 minutes, so the derivative's mutants moved to ``make signoff``
(the whole sign-off run holds them): they are the base's mutants of the same RTL with one setting
changed, which CI runs at N = 1, and ``make signoff`` runs both the derivative's whole sign-off
run and ``make check-two-evaluators``, which catches the one mutant that shows only at N = 2
(mutant 100). The derivative's bench and coverage stay in CI. In a clean clone of 85fd6e6, with
nothing else running, CI then passed 25 of 25 steps in 13 min 58 s (838 s of steps; the
derivative's took 218 s).

Build of all three revisions
----------------------------

``make signoff`` in a clean clone of eec3c96, placed beside the locked inputs so that every run
compared the lock, built and signed off the three revisions one after the other:

====================== ================================================= =========================
Revision               Sign-off run                                      Synthesized and routed
                                                                         netlist, sha256
====================== ================================================= =========================
Base                   SIGNOFF PASS, 30 passed                           ade9dd3f6316, DEF
                                                                         3d555a46e827
ECO revision           SIGNOFF PASS, 31 passed                           1f6db0ad2629, DEF
                                                                         0eaeed327423
Derivative (N = 2)     SIGNOFF PASS, 30 passed (record compared)         833bdfa28a7a, DEF
                                                                         2ebecf4f4d95
====================== ================================================= =========================

The base's synthesized netlist and routed DEF have the hashes that the specification gives for
release 1.0, and the ECO revision's resynthesized netlist and DEF equal those of the checkout's
build of 1.0, so the changes for the derivative moved neither. The derivative's netlist and DEF
equal those of its sign-off run 1. The project's checks of the base and the ECO revision passed
as in release 1.0 (scan shift, four-state, SRAM drivers, floorplan and its faulty cases,
equivalence ``EQUIVALENT``, the ECO netlist ``EQUIVALENT`` to the patched RTL and the base
netlist ``NOT-EQUIVALENT`` to it, check-targets of both, and both revisions' view read-back).
The derivative's checks followed: scan shift through all 10 chains, the four-state run of RTL
and netlist, the SRAM driver check, the floorplan check (0 failed) and its outline case, the
equivalence of its placed netlist (``EQUIVALENT``), ``make n2-check-targets`` and
``make check-two-evaluators``.
The target ended with "signoff: every step passed" after 130 min 25 s on 8 threads a run
(``SIGNOFF_JOBS``); ``make n2-check-targets`` reported 0 failed and ``make check-two-evaluators``
passed all 12 runs of its good copy and failed 6 of 12 on its faulty one.
