Track fitter design review
==========================

The plan was reviewed twice against the statement of work by working concrete cases through it, and later changes to the architecture were held to the same standard. Every fault below has its failing case, the fix that is now in *Track fitter specification*, and the bench run (``+test=...``) or layout run that covers it. The runs are described in the bench's README and in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The scrubber reads a stale word, a fresh hit is written to the same address, and the scrub write then erases the hit.
     - serious
     - A scrub write is cancelled if any write reached its address after the scrub read.
     - ``test=review`` (case scrub_fresh: fresh hits written while the previous event is scrubbed)
   * - 2
     - A superlayer silent for 256 events keeps an old word whose tag comes round again and matches a new track.
     - serious
     - The newest tag of a slot is shared by all streams, and a slot whose tag has not changed for the retention time expires and is scrubbed.
     - ``test=review`` (case quiet_superlayer), ``test=hot_bank`` (a bank written in every cycle)
   * - 3
     - A track held behind a long result stall is fitted with the hits of the event 256 tags later.
     - serious
     - A track older than ``RETENTION`` at its start is returned as expired.
     - ``test=review`` (long result stall), ``test=long_wait`` (a stall past the wrap of the acceptance stamp)
   * - 4
     - Eight result places cap the rate at N = 3 (interval times N of 16.9).
     - serious
     - The depth follows the real hold time of a place, ceil((37 + I) / I) + 1. The block is built at N = 1 with 5 places.
     - ``test=workload`` (``track_interval_cycles`` 16 at N = 1), ``test=refit_all``
   * - 5
     - A toggle handshake repeats a write after an AHB reset, or ends a write OKAY that a core reset dropped.
     - serious
     - A four-phase level handshake. The AHB side's acknowledge copy resets to 1. The core gives no acknowledge to an access whose request fell before it ended.
     - ``test=reset_min``
   * - 6
     - A transfer in the first cycle after ``ahb_rst_n`` is lost behind a reset synchronizer.
     - serious
     - ``ahb_rst_n`` is released synchronously by the AHB system and used directly, timed by recovery and removal.
     - ``test=reset_min`` (a write and a read in the first cycle after each reset)
   * - 7
     - With a 0.5 ns early macro clock, the address and 64-bit data inputs miss their hold times.
     - serious
     - The macros' clock is taken about 1.0 ns before the register leaves at the slow corner.
     - Clock tree stage: hold slack at every macro input at the slow and fast corners, and the hold-cell count (runs/)
   * - 8
     - At N = 1 a track that waits for the previous one counts against the 60-cycle limit.
     - minor
     - Latency counts only tracks that met no contention. The budget at N = 1 is 54 cycles.
     - ``test=workload`` (``latency_cycles`` 54)
   * - 9
     - At N = 2 a refit read of one track meets the first read of a later one.
     - minor
     - Each read has a fixed offset, and a start is held while it would read in the same cycle as a track in flight.
     - ``test=refit_all``, and the irregular spacing case of the second review
   * - 10
     - The 64-bit macros' read access time was quoted too low.
     - minor
     - The access time is quoted for each macro.
     - First placement (runs/): worst slack at the coefficient capture registers
   * - 11
     - N chosen on the synthesized count while the target is the placed count.
     - minor
     - N is set on the first synthesis and placement together.
     - First synthesis and first placement (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 12
     - Starts may be any distance apart, so fixed read offsets alone cannot keep a refit read off a later track's projection read.
     - serious
     - The start hold of finding 9 covers every spacing, not only back-to-back starts.
     - ``test=case`` with a generated case of refitted tracks at irregular spacing
   * - 13
     - A young track waits while its slot expires or takes a newer tag, and is fitted from the layers the scrubber left.
     - serious
     - At the hit-bank read a track is also expired when its slot has expired or holds a newer tag.
     - ``test=review`` (slot expiry while queued)
   * - 14
     - After a slot expires, an event that reuses the slot's old tag has its fresh hits scrubbed, since the newest tag did not change.
     - serious
     - Any hit for an expired slot sets the newest tag and restarts the age, even with an equal tag.
     - ``test=review`` (tag reuse after expiry)
   * - 15
     - An asynchronous core reset clears an SRAM's address flops inside its hold window during a write and damages a table word.
     - serious
     - Flops that drive SRAM pins take a reset whose assertion is synchronous, one register after the reset synchronizer.
     - Netlist check that no flop with an asynchronous reset or set drives an SRAM input (``make check-macro-drivers``)
   * - 16
     - A one-sided reset clears the held address or read data while the other side still uses them.
     - serious
     - The held address, control, write-data and read-data registers have no reset and load only at their own phase.
     - ``test=reset_min``, ``test=timeout_reset`` (a core reset while a timed-out transfer's acknowledge crosses)
   * - 17
     - A hit every cycle keeps an x-t table busy, so an AHB access to it never ends and the bus hangs.
     - serious
     - An AHB access that gets no SRAM cycle within 64 core cycles ends with ERROR and has no effect.
     - ``test=ahb`` (x-t access starved by continuous hits), ``test=timeout_reset``

Changes made after the reviews
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 18
     - At N = 2 the first synthesis gave 76,325 cells against the planned 32,000, about 17,000 in each evaluator.
     - serious
     - N = 1, which meets the rate limit exactly, and the planned size corrected to about 65,000 cells.
     - First synthesis (runs/)
   * - 19
     - With 50 um macro pin channels, global routing overflowed by 12,910 tracks at the coefficient stack.
     - serious
     - Channels of 60 um in the west column and 100 um in the north-east stack (overflow 149).
     - Pin channels (runs/)

Review of the signed-off layout
-------------------------------

The base layout of baf0a35 was read again once it had passed sign-off, since it is the start of the change order. Each finding below was decided by a run or a test, and the base was then rebuilt and signed off again (runs/, "Base closure"). Rows 28 and 29 were found later, on reading the records of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 20
     - The sign-off configuration declared the track pipeline's registers retimed, which nothing does. Synthesis named the bits of unpacked arrays by element (``fit_z[3][11]``) and the RTL reader of sign-off by flat bit (``fit_z[47]``), so 1,200 of 26,225 points of the RTL comparison rested on random runs.
     - moderate
     - Synthesis names unpacked arrays by flat bit, so every register pairs by name, and the exception is gone. Registers that drive a module port now carry the port's name, and the constraints and crossings name them so. The points still on random runs (1,091 of 25,788) are products that synthesis builds in another form; the equivalence proof of the placed netlist covers them in full.
     - Sign-off run 6, rtl check; ``make equivalence``
   * - 21
     - Global routing overflowed by 211 tracks after its full route and by 193 before detailed routing: at lane 3's region, at the west mouth of the lower coefficient pair's channel, beside bank 0 and at the DAQ stage-2 edge.
     - moderate
     - No lane regions, a soft keep-out between the stack's capture strips, capture cells at their data pins, ties of eight pins, port buffers in their stage regions, a cell-free strip west of the lower pair, and the column channels' density limit one gcell past the column. Overflow 0 at both points.
     - Global route without overflow, Base closure (runs/)
   * - 22
     - Rebuilding the base from a new netlist sized its core again from the cell area, so the outline moved by 1 to 4 um although it is fixed at RTL freeze.
     - serious
     - The core is fixed at 1588.32 x 2226.42 um in the floorplan script, and the floorplan check holds the die to 1608.48 x 2249.10 um (faulty case ``wider_die``).
     - ``make check-floorplan``, ``make check-floorplan-cases``
   * - 23
     - Mutant 18 (the reset synchronizer's first stage stuck at 1) survived, because the release of ``track_ready`` after reset was only bounded.
     - minor
     - The specification gives the exact edge (``track_ready`` at the 261st ``clk`` edge after ``rst_n`` rises, a track taken at the 262nd, 259 in test mode), and the bench checks it after every core reset.
     - Sign-off run 6, mutants (caught by ``+test=overflow``)
   * - 24
     - Mutants 32 (the table error flag cleared during an access) and 33 (a track-number bit toggled between starts) survived.
     - minor
     - Neither can be seen at the ports: the AHB side reads the flag only while acknowledge is high, where both values agree, and the start record always sees six cycles without a start between its load and its read, so the bit toggles an even number of times. The argument is written in runs/ ("Mutants and coverage"). The bench cannot check it by assertion, since it may not reach inside the design, so both stay survivors. A sweep of table accesses whose time-out meets the grant was added to ``+test=ahb``.
     - Open: two survivors within the bars
   * - 25
     - Mutant 100 (a lane's arc-length register loaded every cycle) shows only at N = 2, which no sign-off run builds.
     - minor
     - ``make check-two-evaluators`` runs the bench on an N = 2 copy of the RTL with its own rate (8 cycles) and latency (46 cycles), and fails on a copy with the mutant (6 of 12 runs).
     - ``make check-two-evaluators``
   * - 26
     - The coverage exclusion of the lanes' 12-bit z clamp rested on a bound that nothing checked.
     - minor
     - The reference model checks every candidate against the clamp (``check_unclamped``) when the case files are rebuilt, and its tests cover the largest offset (480 mm) and a refused one. A checker bound into the RTL was refused by sign-off's bench rules.
     - Model tests, ``generate_cases.py --check``
   * - 27
     - The hand-off SPEF used the kit's corner rule files, which gave 2.6 times sign-off's wiring capacitance and a 14.5 ns minimum period in the views.
     - serious
     - The views use sign-off's extraction rules with its corner scaling, and ``make handoff-readback`` reads every view back and fails on a mismatch.
     - Hand-off views (runs/)
   * - 28
     - The README's verdict row gave 29 and 30 checks passed, the counts of the checkout runs, while the release runs of both revisions passed 30 and 31.
     - minor
     - The row gives the release runs' counts and names them, and the note below the table says that the checkout runs wrote the record (``--record``) and so did not judge it.
     - README, "Status"
   * - 29
     - The ECO revision's release excerpt cut its figures line inside a number (``eco_cells_added_or_moved=2``).
     - minor
     - The line is cut at a field boundary, marked where it is cut, and the excerpt's first line says where the change's figures are.
     - runs/reports/release_track_fitter_eco.txt

Review of the derivative's first pass
-------------------------------------

The first pass of the two-evaluator derivative (sign-off run 1 on the layout of 196665a) was read against the project's targets, and the plan's review of the derivative asked for a release run on every configuration from one clean checkout (D5: a release that runs the release bars on the derivative only, after changes that may touch the shared RTL). Each row names the run that settled it (runs/, "Derivative closure" and "Release 1.1").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - Global routing of the derivative ended 1 track over the adjusted capacity on one Metal2 edge between the lanes and the fit, against the target of no overflow before detailed routing.
     - minor
     - The spot there came from a coefficient read-data bit running 900 um to the projection and fit-word registers; the projection register's move to its loads took it away, and a tie of its own for each moved register took away the next one. The last two edges lie beside the west SRAM column, where the end of scan chain 5 and the coefficient address run along the column past hit writer 1's read data. Not fixed: the router's capacity adjustment was left as it is.
     - Open: runs A to C and B (fb5ee12); 2 tracks on 2 edges, detailed route clean
   * - 31
     - The hit inputs' hold read 3 ps short at the fast corner with an ideal input edge, which the flow's hold repair did not see and the views' read-back did not judge.
     - serious
     - The derivative's flow reads constraints with the data inputs' driver on the late edge only (``scripts/flow_sdc.py``), so hold is repaired for the ideal edge; the read-back reads input hold with an ideal edge and judges it for the derivative (it fails on the base's views at -0.0033 ns). The base is not changed.
     - Sign-off run 2 of the derivative (+0.067 ns), ``make handoff-readback-n2`` (+0.074 ns ideal, +0.079 ns driver)
   * - 32
     - The worst register path went from the projection register through two drive-1 buffers (0.68 ns into 118 fF): the register sat 900 um from its loads, and repair stopped on paths that met.
     - minor
     - The projection register goes to its loads after global placement, and repair after the tree and global routing works to a 1.0 ns setup margin; no RTL change. The worst register path gained 0.25 ns, but drive-1 and drive-2 cells on loads over 100 fF remain on paths that met the margin.
     - Sign-off run 2 (+0.995 ns; projection path +1.014 ns); weak cells open
   * - 33
     - The derivative's design description was a hand copy of ``design.json``, so a change to the base's description could miss the derivative.
     - minor
     - ``scripts/set_evaluators.py`` writes it from ``design.json`` with the RTL copy, marked as generated, and stops on a file outside ``rtl/``.
     - ``make n2-sources``; sign-off's design group (run 2)
   * - 34
     - The pending row ``planned_cells`` gave the base's size only, while the statement of work's planned configuration is N = 2.
     - minor
     - The row gives the derivative's 76,261 synthesized cells with its run as well.
     - ``signoff/pending``
   * - 35
     - A release of three revisions could run its bars on the derivative alone after changes that touch shared scripts (D5).
     - serious
     - ``make signoff`` builds and signs off all three revisions with their checks from one clean clone, and ``signoff run --release`` follows on each of the three configurations in that clone.
     - Release 1.1 (runs/)

Review of the change order on the derivative
--------------------------------------------

The plan's review of the change order on the two-evaluator derivative gave findings E1 to E5. They are rows 36 to 40, each with the run or test that settled it (runs/, "Derivative change order").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - The change order's write sweep spaced tracks against the previous track only; at N = 2 two gaps add up to a clash distance, so a track was held a cycle and the sweep's runs failed on contention (E1).
     - serious
     - The sweep's generator tests each start against every track in flight, as the pipeline's hold does. The locked base bench is unchanged.
     - ``+test=ahb`` and ``+test=eco_write`` failed at N = 2 before the fix and pass after it; a copy that tests the previous track only fails them again; all 19 runs pass at N = 1 and N = 2 (*Derivative change order*)
   * - 37
     - No single copy of the sources was both patched and at N = 2, so the bench or the proof could take the N = 1 patched RTL or the unpatched N = 2 one (E2).
     - serious
     - ``make n2-eco-sources`` copies RTL, bench, model and model tests, applies the three patches with no fuzz, sets N = 2 and reads it back, and writes the design description from the change order's.
     - ``make n2-eco-sources-cases`` (a changed patch and a changed package each stop it); sign-off run 1 of the derivative ECO revision
   * - 38
     - The negative proof compared against a reference that differs anyway, so it could not fail (E3).
     - serious
     - The released derivative's routed netlist is proved against the patched N = 2 RTL, and every failing point that the proof names must be the change order's own.
     - ``make n2-eco-equivalence-base`` (9 points named, all own; 807 left undecided and reported); with the unpatched reference it ends ``EQUIVALENT`` and fails
   * - 39
     - The ECO's route through the derivative's crowded corridor was not measured (E4).
     - minor
     - The stage writes its incremental global route's overflow and the rerouted nets that cross the corridor, and stops on any detailed-route violation.
     - ``make n2-eco`` (0 overflow over the 356 rerouted nets, 4 of them across the corridor, 0 violations); ``make n2-eco-route-case`` stops on 353; ``make n2-eco-corridor`` (a full route of each layout's copy: the corridor's west edge 2 tracks over before the change, 1 after)
   * - 40
     - The ECO's start was whatever the build made (E5).
     - serious
     - The stage and the negative proof check the derivative's netlist and DEF against the released digests first.
     - ``make n2-eco-start-case`` (a changed netlist stops it)

Review of the plan for power and area recovery on the two-evaluator derivative
------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - A new layout could keep the abstract and the SDC equal and still move every port's timing at the chip, through a new clock tree (R1).
     - serious
     - ``scripts/compare_views.py`` compares the abstract, both SDC files and each port's Liberty arcs at each corner with release 1.2's (committed reference ``n2/release12_views.tsv``), reports each clock's mean port-register arrival against release 1.2's and times the port budgets with release 1.2's arrivals; chain count and lengths are held by the floorplan check.
     - ``make check-dropin`` on revision B: not a replacement (about 2,000 arc figures worse at each corner, budgets held at release 1.2's arrivals); ``make check-dropin-case`` (release 1.2 passes, seven changed copies fail); the integration notes' section "Revision B of the derivative"
   * - 42
     - The setup bar and the weak-cell count were measured against the margin being lowered, so revision A failed its own bar and its worst weak cells dropped out of the count (R2).
     - serious
     - A guard of 0.10 ns in sign-off terms plus the flow-to-sign-off gap of 0.064 ns gives the margin of 0.17 ns; weak cells are counted at sign-off extraction on every path below 1.0 ns; load limits on drive-1 and drive-2 outputs go into a generated constraints file read after the tree.
     - ``make weak-cells-n2`` (revision A: 2) and ``make weak-cells-n2b`` (revision B: 4, three of them buffers that the limits' repair added; listed); revision B's sign-off setup +0.781 ns; the change order on revision B costs 0.138 ns of the flow's slack, above the guard (listed)
   * - 43
     - Revision B had no place beside revision A, and its acceptance left out its change order (R3).
     - serious
     - Revision B has its own folder, settings, sign-off configuration with the locked limits, and a digest file written by its passing sign-off; the change order's rules run on it against that file; shared scripts change behind settings whose defaults keep the released digests.
     - ``make n2b-signoff`` (PASS, ``n2b/signed_off.sha256``); ``make n2b-eco`` (205 cells added, 0 moved) and its two proofs; the base and derivative rebuilt in the checkout to 3d555a46e827 and dd4e55afc46b, and release 1.3
   * - 44
     - The power figure was mostly the AHB table load with the pipeline idle (R4).
     - serious
     - Each configuration's ``[power]`` window is the workload run's traffic span, found by ``scripts/traffic_span.py`` with the bench run as sign-off runs it; the whole-run figure stays in the records; the grid's current density is checked at the fast corner over the span.
     - ``make check-power-window`` and its moved-window case; base 50.26 against derivative 51.79 mW over the span (37.19 against 37.28 over the whole run); ``make check-current-density`` (worst ratio 0.36) and its case with four changed inputs
   * - 45
     - Area recovery in synthesis would run into the held outline's utilization band, and acceptance left out the project's own checks (R5).
     - minor
     - Revision B starts from the released synthesized netlist (833bdfa28a7a), and its area is measured as placed standard-cell area after each stage; its project checks are the derivative's.
     - ``flow/stage_cells.tcl`` tables in *Derivative power and area recovery*; ``make n2b-check-floorplan``, ``n2b-check-scan``, ``n2b-check-targets``
   * - 46
     - The Liberty views would leave out the block's 5% derates, so a chip timing by them would be optimistic by about 0.1 ns at a hit input (C1).
     - serious
     - The session that writes each corner's view times every port with the derates, and ``scripts/derate_view.py`` moves each arc to that figure once: the timing model already holds the derates in its check arcs and not in its clock-to-output and clock-tree arcs. Each input's capacitance range takes as its minimum the load at which ``sg13g2_buf_4`` has its delay into the real net. The hand-off SPEF is extracted by OpenROAD with the technology LEF's cut resistances and equals sign-off's; before, it had a quarter of the resistance.
     - ``make flat`` on the four contexts: no view more than 2.8 ps optimistic at any port, corner and mode (base and ECO fail only on the ahb_clk reference, listed in row 48); read-backs of all four revisions pass; integration notes, section on on-chip variation in the views
   * - 47
     - A context of wires alone fails the electrical check at every port (C2).
     - serious
     - One kit buffer at each of the 547 ports in a ring of 24.48 and 22.26 um, their delay on the chip's side of the budgets.
     - The context's sign-off: electrical, slack (setup +0.684 and +0.291, hold +0.124 and +0.135 ns on the base and the derivative) and the rest pass
   * - 48
     - One clock reference for every corner puts the fast corner's output hold 0.95 ns wrong (C3).
     - serious
     - The reference is typed for each revision, corner and mode from the revision's sign-off (its mean port-register arrival less its clock port's own), and selected by corner and mode; ``make flat`` measures the same mean and fails beyond 20 ps.
     - ``make check-clock-arrivals`` (48 of 48 as typed, seen to fail on one changed figure); ``make flat``: every clock within 17 ps except the base's and ECO revision's ``ahb_clk``, 24 ps late at slow and 22 ps at typical (listed)
   * - 49
     - Release 1.4's scope was left to be found at run time (C4).
     - serious
     - One context sign-off was timed first: 11 min, since DRC takes the block as a black box once its own run on the same GDS has passed. The contexts therefore go into ``make signoff`` after the four revisions, side by side on 6 threads each.
     - *Chip context*, section on the release scope
   * - 50
     - The views have no recovery or removal arcs, so a script pairing by check kind fails or skips the resets (C5).
     - minor
     - ``scripts/compare_flat.py`` pairs by port and direction (setup with recovery, hold with removal), prints the flat check's kind, and fails on a flat check without a view arc.
     - ``make flat-case-removed`` (``ahb_rst_n``'s hold arc removed: fails on the flat removal check), ``make flat-case-faster`` (one arc 0.3 ns faster: fails)
