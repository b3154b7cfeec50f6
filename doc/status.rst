Status
======

Closed
------

Closed at 7387590, the commit of release 1.4: every revision passes sign-off under the release
bars with its own project checks (scan shift through every chain, four-state runs, SRAM drivers,
floorplan, equivalence proofs, targets, the read-back of every hand-off view, the power window
against the workload run, and the supply grid's current density at the fast corner), and keeps
its digests. In the same make the chip context's layouts, stripe joins, clock references, drop
sums and flat checks passed (runs/, "Release 1.4"). A dry run of every make target runs nothing
(``make check-dry-run``, all 301 targets of 7bd8cde on a clean clone). At c0db320 it passed 425 of
444 targets; the 19 others, ``make context-signoff`` and its steps, ran a log redirection in a
dry run, and pass at daef279.

Closed at 0238dec, in the checkout: each revision's views were read into the chip context. Its
layout joins every block stripe, passes DRC and LVS with the block in place and holds the drop of
both levels under 0.37%. No view is more than 2.8 ps optimistic against flat timing at any port,
corner and mode. At 7387590 the typed clock references take the clock port's own arrival from the
block's netlist and extraction, and all hold within 19 ps of flat timing, so ``make flat`` passes
on all four revisions (runs/, "Chip context").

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
- The chip context (runs/, "Chip context") reads every revision's views into a top. Neither
  the base's nor the derivative's context reaches SIGNOFF PASS: 29 checks pass under the release
  bars, DRC and LVS among them, and sdc fails because the command counts port budgets from a
  level's own registers, which the context does not have, so it cannot take the typed clock
  reference ('tool:' rows, tried again with the same result). ``make flat`` stands in for them.
- Release 1.4's make failed the contexts' two current-density checks, since it did not make the
  currents that they read. 216c33b adds those runs to ``make context-signoff``, which then ran
  whole in the release's clone and failed only on the two contexts' sdc; the whole ``make
  signoff RELEASE=1`` has not run again with them.
- The derivative's ``clk`` reference is 19 ps off the flat measure at slow, 1 ps inside the bar,
  because the flat check picks its port registers on its own (20 ps apart from sign-off's mean in
  the block alone).
- The block's 1% share of the static drop cannot be a bar in its sign-off configurations, since
  the command refuses to tighten a locked limit; ``make check-drop-sum`` holds it.

Revision B of the derivative, which has left the main build, missed its aims: power by 3.8%
against 10%, since 28 of the 50 mW are the registers' own clock pins, which only clock gating in
the RTL can reach, and area by +0.5%. It left 4 weak cells that the repairs add after its load
limits are read, and its global route ended 1 track on 1 edge over, with its corridor clear. It
is not a drop-in replacement, so it was kept beside the derivative and not released (*Revisions
and releases*, section "Revision B").
