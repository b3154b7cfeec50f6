Status
======

Closed
------

Closed at 098db13, in the checkout (sign-off runs 75 and 77 to 79): the three port faults are
mended in the RTL that all four revisions take (the error flag of a timed-out AHB access survives
a core reset, a queued track's age does not wrap, and a bank written in every cycle is still
scrubbed), each with a bench run that fails on the RTL before the mend. The four revisions were
laid out again from the mended RTL, and each passes a whole sign-off with its project checks (scan
shift through every chain, four-state runs, SRAM drivers, floorplan, equivalence proofs, targets
and the read-back of every hand-off view), the supply grid's current density at the fast corner
and the power windows. Their new digests are in *Revisions and releases* (runs/, "Port
faults").

In the chip context of the new layouts, every stripe of all four revisions is joined, the typed
clock references (``context/clock_arrivals.tcl``, made again from the new runs) match their runs
in all 48 cases, and ``make flat`` passes on all four revisions with no view more than 3.4 ps
optimistic against flat timing. The derivative's context passes 28 sign-off checks, with sdc open
on its 'tool:' rows, and its grid's current density (runs/, "Port faults", run 81).

At 8803d1d the bench's case run also plays ``weighted_range``, in which weighted residuals from
0x8000 to 0xFFFF decide the results. An RTL copy whose fit drops their top bit passes every other
run and fails this one at N = 1 and N = 2 (runs/, "Weighted residual range"). The RTL and the
layouts are unchanged, and the whole sign-off runs above ran the bench before this case.

Release 1.4 (7387590) holds the revisions before the mends. It passed ``make signoff RELEASE=1``
from a clean clone (runs/, "Release 1.4"), and a dry run of every make target ran nothing there.

Open or below the plan
----------------------

- The mended revisions have not yet run ``make signoff RELEASE=1`` from a clean clone. Their
  sign-offs ran one by one in the checkout, with the release bars off.
- The integration notes still give the figures of the release 1.4 layouts. The new layouts keep
  the floorplan, and their block figures are in *Revisions and releases*.
- A bank that takes a hit in every cycle for longer than about 60 cycles now loses hits to the
  scrubber's claims, besides those lost to track reads, which ``HIT_DROPS`` counts (36 against
  26 to 30 track reads in the overflow run's flood of 420 hits).
- The planned size of about 32,000 cells is not met. Each combination evaluator takes 11,000 to
  17,000 cells, so the planned size is corrected to about 65,000 at N = 1 and 76,000 at N = 2
  (the specification's section on size). The locked planned size (64,000) differs from the
  statement of work's, which ``signoff/pending`` lists as ``planned_cells``.
- The flow's global route ends 2 tracks on 2 edges over the router's adjusted capacity in both
  the base and the derivative. Detailed routing is clean.
- The base's worst path (+0.319 ns at slow) runs from coefficient bank 2's read strobe through six
  ``sg13g2_inv_1`` of about 1 ns each, which the repair left in place.
- Two mutants (33 and 101) survive within the bars. Neither can be seen at the ports of the
  base, and the bench may not reach inside the design. Mutant 101 loads the lanes' arc length
  in every cycle but its own, which at N = 1 still holds the track's own value when it is read,
  and the derivative's runs catch it.
- Of the rtl check's compare points, about 1,090 of the base (1,590 of the derivative) rest on
  random runs. The equivalence proofs of the netlists cover them in full. The negative proof of
  each change order names only the first differing output and its cone.
- Scan is checked by shift simulation only. There is no capture test or ATPG.
- The base's context sign-off on the new layouts had not ended when the records were written,
  so its drop sum and its current density were not checked. Neither context reaches SIGNOFF PASS,
  because the command counts port budgets from a level's own registers, which the context does
  not have ('tool:' rows, ``make flat`` stands in).
- The derivative's context has +0.020 ns of setup at slow, on ``rst_n`` into the block's view
  (+0.291 ns in release 1.4).
- The block's 1% share of the static drop cannot be a bar in its sign-off configurations, since
  the command refuses to tighten a locked limit; ``make check-drop-sum`` holds it.
- The locked limits now hold a 175 MHz grade of the derivative (``track_fitter_n2_175``), which
  has no configuration or layout in the project yet.

Revision B of the derivative, which has left the main build, missed its aims: power by 3.8%
against 10%, since 28 of the 50 mW are the registers' own clock pins, which only clock gating in
the RTL can reach, and area by +0.5%. It left 4 weak cells that the repairs add after its load
limits are read, and its global route ended 1 track on 1 edge over, with its corridor clear. It
is not a drop-in replacement, so it was kept beside the derivative and not released (*Revisions
and releases*, section "Revision B").
