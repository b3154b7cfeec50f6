Status
======

Closed
------

Closed at 7bd8cde, the commit of release 1.3: every revision passes sign-off with its own project
checks (scan shift through every chain, four-state runs, SRAM drivers, floorplan, equivalence
proofs, targets, the read-back of every hand-off view, the power window against the workload run,
and the supply grid's current density at the fast corner). A dry run of every make target runs
nothing (``make check-dry-run``, all 301 targets of 7bd8cde on a clean clone).

Open or below the plan
----------------------

- The planned size of about 32,000 cells is not met. Each combination evaluator takes 11,000 to
  17,000 cells, so the planned size is corrected to about 65,000 at N = 1 and 76,000 at N = 2
  (the specification's section on size). The locked planned size (64,000) differs from the
  statement of work's, which ``signoff/pending`` lists as ``planned_cells``.
- The flow's global route of the derivative ends 2 tracks on 2 edges over the router's adjusted
  capacity. Detailed routing is clean.
- Revision A of the derivative keeps 2 weak cells (``sg13g2_inv_1`` into 114 fF and
  ``sg13g2_inv_2`` into 152 fF) on its worst path.
- With an ideal input edge the base's and the ECO revision's hit inputs miss hold by 3 ps at the
  fast corner. Their read-back reports it and the integration notes restrict the driver. The
  derivative and its ECO revision meet it.
- Two mutants (32 and 33) survive within the bars. Neither can be seen at the ports, and the
  bench may not reach inside the design.
- Of the rtl check's compare points, 1,091 of the base (1,586 of the derivative) rest on random
  runs. The equivalence proofs of the netlists cover them in full. The negative proof of each
  change order names only the first differing output and its cone.
- Scan is checked by shift simulation only. There is no capture test or ATPG.
- The views have been read back into the timer and layout tools, not yet into a chip's top
  level. The chip context that does so is not yet signed off.

Revision B of the derivative, which has left the main build, missed its aims: power by 3.8%
against 10%, since 28 of the 50 mW are the registers' own clock pins, which only clock gating in
the RTL can reach, and area by +0.5%. It left 4 weak cells that the repairs add after its load
limits are read, and its global route ended 1 track on 1 edge over, with its corridor clear. It
is not a drop-in replacement, so it was kept beside the derivative and not released (*Revisions
and releases*, section "Revision B").
