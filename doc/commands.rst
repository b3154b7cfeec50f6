Commands
========

Every result is rebuilt by make from the committed files, in ``build/``. A stage runs again when
the content of its inputs changes. The layout stages of each revision run in their own folders,
and the checks of a revision read that revision's last sign-off run in ``build/signoff``.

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
``make n2b-final``                   revision B of the derivative's layout, in ``build/n2b``
``make n2b-signoff``                 revision B's sign-off run; a pass writes ``n2b/signed_off.sha256``
``make handoff-n2b``                 revision B's views in ``build/handoff/n2b``
``make check-dropin``                revision B's views against release 1.2's derivative, port by port
``make check-dropin-case``           the comparison on release 1.2's views and on changed copies
``make n2b-eco``                     the change order on revision B, in ``build/n2b_eco``, with
                                     ``n2b-eco-equivalence`` and ``n2b-eco-equivalence-base``
``make weak-cells-n2``, ``-n2b``     drive-1 and drive-2 cells on loads over 100 fF, on paths below 1.0 ns
``make check-power-window``          each revision's power window against its workload run's traffic span
``make check-power-window-case``     a window moved by one cycle, which must fail
``make current-density-currents``    fast-corner supply currents of the four revisions (partial sign-off runs)
``make check-current-density``       every supply segment and via against the kit's current-density limits
``make check-current-density-case``  the same check on four changed inputs, each of which must fail
``bash .ci/run``                     the landing checks (the test command)
==================================== ==================================================

``make -n`` of any target runs nothing; ``scripts/check_dry_run.py`` shows it for every target of
a clean clone (runs/, "Derivative power and area recovery").
