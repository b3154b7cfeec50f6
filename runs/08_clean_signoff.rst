Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of baf0a35 with an empty build folder: synthesis, floorplan, placement with the scan chains, clock trees, routing and the GDS, then the whole sign-off run, then the project's own checks and the hand-off views. It took about 40 minutes on this machine, 23 of them in the sign-off command.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1352 s
   PASS  mutants      2 of 2 items passed, 1364 s
   PASS  rtl          7 of 7 items passed, 1401 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.29215 hold_slack_ns=0.03456 ... power_mw=37.727 ... track_rate=16
   SIGNOFF PASS track_fitter: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: every step passed

The rebuilt layout gave exactly the figures recorded from run 3 in runs/signoff.csv, since every stage runs at a fixed thread count. The clone had no copy of the locked limits beside it, so the lock comparison was not applicable there. The same layout was then run whole in the project's own checkout, where the lock is compared (Whole sign-off runs).

The project's checks after the sign-off command all passed: the scan shift through the 10 chains, the four-state runs of the RTL and the synthesized netlist, the SRAM driver check and its failing copy, the floorplan check and its faulty layouts, the target check and its faulty cases, and the hand-off views (GDS, LEF, netlist, SDC, and SPEF and Liberty at the three corners).

Not covered by these runs: a capture test or ATPG for scan (shift only), the hand-off views read into a chip's top level, and the change order.
