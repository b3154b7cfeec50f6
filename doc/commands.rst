Commands
========

Every result is rebuilt by make from the committed files, in ``build/``. A stage runs again when
the content of its inputs changes. The layout stages of each revision run in their own folders,
and the checks of a revision read that revision's last sign-off run in ``build/signoff``.

The build needs the IHP SG13G2 kit in ``$PDK_ROOT``, OpenROAD-flow-scripts in ``$FLOW_HOME``,
Verilator, OpenROAD, and the tools named in tools/. Sign-off is the installed
``signoff`` command, which the project needs but does not contain.

==================================== ==================================================
Command                              Result
==================================== ==================================================
``make synth``                       the scan netlist in ``build/synth``
``make place``                       floorplan, placement and scan chains
``make final``                       clock trees, routing, GDS and the final DEF
``make handoff``                     GDS, LEF, Liberty, netlist, SPEF and SDC views of each revision
``make handoff-readback``            every view read back into the timer and layout tools
``make signoff``                     all four revisions from a clean checkout, their sign-off runs (``RELEASE=1``: with the release bars) and the project's own checks
``make check-floorplan``             placed design held to the floorplan and scan targets
``make check-macro-drivers``         no asynchronously reset flop drives an SRAM input
``make check-scan``                  scan shift through every chain of the placed netlist
``make check-xprop``                 four-state run: no unknown control output after reset
``make check-targets``               targets that the sign-off command does not measure (``-eco`` for the ECO)
``make check-two-evaluators``        the bench on an N = 2 copy of the RTL, and its faulty copy
``make cells-by-unit``               the specification's table of cells by unit of the base and the derivative, from their last sign-off runs
``make picture``                     the README's picture of the routed ECO revision
``make equivalence``                 the placed netlist proved equal to the RTL
``make eco-sources``                 the change order's patches applied to a copy of the sources
``make eco``                         the change order's ECO on the routed base, in ``build/eco``
``make eco-equivalence``             the ECO netlist proved equal to the patched RTL
``make eco-checks``                  scan shift, four-state, floorplan and SRAM driver checks of the ECO
``make n2-sources``                  the derivative's copy of the RTL, with EVALUATORS = 2
``make n2-synth``, ``n2-place``      the derivative's netlist and placement in ``build/n2``
``make n2-final``                    the derivative's clock trees, routing and GDS
``make n2-check-...``                the checks above on the derivative (``-floorplan``, ``-scan``,
                                     ``-xprop``, ``-macro-drivers``, ``-targets``), with
                                     ``n2-equivalence`` and ``n2-check-floorplan-case``
``make n2-picture``                  the picture of the routed derivative, ``doc/layout_n2.png``
``make handoff-n2``                  the derivative's views in ``build/handoff/n2``, with its shift constraints
``make handoff-readback-n2``         the derivative's views read back, with and without an ideal input edge
``make n2-eco-sources``              the change order's copy at N = 2, patched, in ``build/n2_eco/src``
``make n2-eco``                      the change order on the released derivative, in ``build/n2_eco``
``make n2-eco-equivalence``          the derivative ECO netlist proved equal to the patched N = 2 RTL
``make n2-eco-equivalence-base``     the released derivative against the same RTL: differs, at the change order's points only
``make n2-eco-checks``               scan, four-state, floorplan and SRAM driver checks of it
``make n2-eco-check-targets``        its targets, port budgets included
``make handoff-readback-n2_eco``     its views, built and read back
``make weak-cells-n2``               drive-1 and drive-2 cells on loads over 100 fF, on paths below 1.0 ns
``make check-power-window``          each revision's power window against its workload run's traffic span
``make check-power-window-case``     a window moved by one cycle, which must fail
``make current-density-currents``    fast-corner supply currents of the four revisions (partial sign-off runs)
``make check-current-density``       every supply segment and via against the kit's current-density limits
                                     (``check-current-density-context-base`` and ``-context-n2`` for
                                     the contexts' straps and TopVia2)
``make check-current-density-case``  the same check on four changed inputs, each of which must fail
``make context-designs``             the chip context's design descriptions: ``context/design.json`` held
                                     to ``design.json``, and the other revisions' in ``build/context``
``make context-bench``               the bench's runs on the base's context, with the simulator (``-eco``,
                                     ``-n2``, ``-n2-eco`` for the other revisions, ``-block`` on the
                                     block alone)
``make context-bench-case``          the workload run on a context with two result bits crossed, which
                                     must fail
``make context-check-scan``          scan shift through every chain, with the context around the placed
                                     netlist (``-n2`` for the derivative)
``make context-check-xprop``         four-state runs with the context around the RTL and the synthesized
                                     netlist (``-n2`` for the derivative)
``make context``                     the base's chip context laid out, in ``build/context/base``
                                     (``context-n2``; ``context-eco`` and ``context-n2-eco`` merge
                                     their block's GDS into the parent's layout)
``make check-stripe-joins-base``     every block stripe joined to a TopMetal2 strap of its net by a
                                     TopVia2 array (``-eco``, ``-n2``, ``-n2-eco``; ``-case`` takes one
                                     array out and must fail)
``make flat``                        each context timed flat and by the block's Liberty views, per port,
                                     corner and mode (``flat-base`` and the others;
                                     ``flat-case-faster`` and ``flat-case-removed`` must fail)
``make check-drop-sum``              each revision's block drop plus its context's drop at the block,
                                     at most 3%, and the block's at most 1% (``-case`` must fail)
``make check-clock-arrivals``        the context's typed clock references against the revisions' runs
                                     and their clock ports' own arrivals (``-case`` must fail)
``make clock-port-arrivals``         each clock port's own arrival in every revision's sign-off netlist
                                     and extraction, by mode and corner
``make clock-arrivals-typed``        writes ``context/clock_arrivals.tcl`` from the runs as they stand
``make context-signoff``             the contexts' part of ``make signoff``: layouts, the two context
                                     sign-offs, the ECO contexts' power and drop, and the checks above
``make check-dry-run``               a dry run of every target of a clean clone, which must run nothing
``bash .ci/run``                     the landing checks (the test command)
==================================== ==================================================

``make -n`` of any target runs nothing, and ``scripts/check_dry_run.py`` shows it for every target
of a clean clone (runs/, "Derivative power and area recovery").

Landing checks
--------------

The test command is ``bash .ci/run``. It runs the reference model's tests, the sign-off groups
lock, design, bench, mutants and coverage of the base, and lock, design and bench of the ECO
revision on its patched copy, synthesis and placement with the scan chains, the equivalence proof
of the placed netlist, the scan shift and four-state runs, the early sign-off on the placed design
and the floorplan checks. Then come the derivative's lock, design, bench and coverage, synthesis,
SRAM driver check, placement, early sign-off and floorplan checks, the derivative ECO revision's
source rule with its stop cases and its lock, design and bench, and the derivative's power window
with its moved-window case, which runs beside the steps after the derivative's sources. Last come
the chip context's generated top and description, the lock, design and bench of the base's
context, the lock and design of the derivative's, and the bench's case with crossed port buffers.
It ends with a count of passed and failed steps. It passed 36 of 36 in 15 min 21 s alone in a
clean clone of c0db320. The grid's current density, the weak-cell count and the context's layout,
flat timing and drop read sign-off runs and views, so they run in ``make signoff`` and by hand, not
in it.

Folders
-------

==================== ======================================================================
Folder               Content
==================== ======================================================================
``rtl/``             SystemVerilog, one module per file, compile order in ``rtl/files.f``
``tb/``              the self-checking top-level testbench and its runs
``model/``           the bit-accurate reference model (Python)
``tests/``           generated test cases with their generators, and the model's own tests
``constraints/``     SDC for the functional and scan shift modes
``flow/``            floorplan generation, power grid, placement and later stages, and the ECO stage
``scripts/``         the project's own checks on netlists and layouts
``signoff/``         sign-off configurations of the revisions, locked limits and the pending list
``doc/``             specification, interface, floorplan, integration notes, revisions, status and review table
``eco/``             the change order's RTL, bench and model patches and its design description
``n2/``              the two-evaluator derivative's layout settings, fixed outline and released digests
``context/``         the chip context (hand-off test): top, design description, constraints,
                     layout scripts and make rules
``runs/``            the table of runs and a record of each run that decided something
``tools/``           everything specific to the synthesis, layout, simulation and equivalence tools
==================== ======================================================================
