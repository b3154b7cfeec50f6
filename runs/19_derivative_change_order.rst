Derivative change order
=======================

``track_fitter_n2_eco`` is the change order's drift-distance cut on the two-evaluator derivative,
made the way the base's ECO revision was: the same ``flow/eco.tcl`` on the derivative's routed
database as released in 1.1, proved equivalent to the patched RTL at N = 2 and signed off against
the derivative's locked limits. The derivative's layout is not rebuilt or changed for it.

Sources
-------

``make n2-eco-sources`` runs ``scripts/eco_sources.py``, which copies the RTL, bench, model and
model tests into ``build/n2_eco/src``, applies the three patches of ``eco/`` with no fuzz, sets
``EVALUATORS = 2`` and reads it back, and writes the design description from
``eco/design.json`` with every file in the copy and the derivative's layout settings, marked as
generated. ``make n2-eco-sources-cases`` shows both stops once: a copy of ``rtl.patch`` with one
context line changed ("does not apply to the sources as they stand"), and a package whose
setting is written ``EVALUATORS = 1 ;`` ("the evaluator setting is found 0 times").

Bench at N = 2
--------------

Run on the copy before any fix, the 12 runs of the description and the 7 change-order runs that
run alone passed at N = 1, and at N = 2 two failed, both in the write sweep:

.. code-block:: text

   +test=ahb        write sweep: track 0338 met contention (latency 47 cycles), so its tag check cycle is not known
   +test=eco_write  write sweep: track 0104 met contention (latency 48 cycles), so its tag check cycle is not known

The pipeline holds a start while any track in flight started 10, I + 4 or I + 14 cycles back (I
the start interval, 8 at N = 2). The sweep spaced tracks I + 1 to I + 8 cycles apart and tested
only the track before, so 11 + 11 cycles put track 0104 22 cycles after 0102 and held it, and again
12 cycles after 0103. The sweep's generator in ``tb/drift_cut_checks.svh`` (``eco/bench.patch``)
now tests each start against every track still in flight, as the pipeline does, and moves it on
a cycle at a time until it is clear. A copy with the test cut back to the previous track fails the
same two runs at N = 2. The locked base bench is not changed.

After the fix all 19 runs pass at N = 2 (``FIGURE`` 8, 2 and 46) and at N = 1 (16, 1 and 54), and
the N = 1 logs are those of before apart from the simulator's closing lines. ``make
check-two-evaluators`` passes 12 of 12 good runs and fails 6 of 12 faulty ones, and ``make
eco-cases-check`` passes.

Start
-----

``n2/released.sha256`` holds the released derivative's netlist and DEF digests (833bdfa28a7a,
dd4e55afc46b). The ECO stage checks them before it starts, and so does the negative proof.
``make n2-eco-start-case`` shows the check stop on a copy of the netlist with one character changed.

ECO layout
----------

``make n2-eco`` runs the script on the derivative's ``6_final.odb`` with the derivative's settings
(``n2/config.mk``) and flow constraints (ideal early edge at the data inputs). The script is the
base's, with three additions made for this case: it counts the cells of the start that moved and
stops on any, it writes the incremental global route's overflow and the rerouted nets that cross
a corridor that the settings name, and it counts the detailed route's violations and stops on any.
The stage took 57 s on 4 threads, script, final report and GDS merge together. Its DEF is
5de710cd16e1 and its netlist fca258b05ef4 (run 39 in *Runs*).

================================== =====================================================
Figure                             ECO on the derivative
================================== =====================================================
cells added (sign-off ``frozen``)  207: 204 of the change order and 3 from design repair
cells moved, removed, resized      0, 0, 0
spare cells used                   14: 8 flops with set, 5 mux2, 1 a21oi
nets rerouted (sign-off)           404 (the script destroyed the wires of 356)
fillers removed, placed in gaps    277, 194
incremental global route           0 tracks over capacity on 0 edges; 11,656 of
                                   1,831,944 tracks used (0.64%)
corridor (244.8 to 259.2, 1584.0)  4 rerouted nets cross it; no edge over capacity in the
                                   incremental route; a full route of the copy finds
                                   its west edge 1 over (2 in the derivative's copy)
detailed route                     0 violations
================================== =====================================================

The new cells are 56 XOR2, 51 MUX2, 25 AND2, 8 AND4, 7 A21OI and 8 A21O, 8 NOR, NAND and NOR4
gates of the decoder, and 44 buffers (8 beside the cut's flops, 32 in the lanes, one for fanout
and three from repair). The base's ECO on the base took 206 in its run 14 and 207 at sign-off.

The corridor is the pair of gcell edges at (244.8, 1584.0) and (252.0, 1584.0) um where the
derivative's last full global route ended one track over on each. The database still holds that
route's congestion markers (2, plus 10 from its intermediate rounds), and the router wrote them
into the first run's report of the incremental route as if they were its own. The
script now counts and removes them before the route, so its report holds only what the incremental
route finds. That route sees only the nets that it routes, not the wires already in place, so its
zero says only that the 356 rerouted nets fit the grid's capacity. The nets that cross the
corridor are hit writer 1's ``u_even_bank.read_data[4]``, ``[5]`` and ``[7]`` and
``u_odd_bank.read_data[7]``, the capture nets that gain a compare input. The detailed router,
which sees every wire, finished with no violation, and sign-off's DRC and routing checks passed.

For a figure that counts every wire, ``make n2-eco-corridor`` routes a copy of each layout
globally from scratch, wires removed, without timing, with the flow's layer adjustments and on 2
threads (``flow/full_global_route.tcl``), and lists the edges over capacity
(``scripts/overflow_edges.py``, which fails on an entry that it cannot read, seen once on a
report with a usage figure taken out):

.. code-block:: text

   n2: (244.8, 1584.0) um, Vertical congestion, capacity 3, usage 5, in the corridor
   n2: (244.8, 1836.0) um, Vertical congestion, capacity 3, usage 4
   n2: 3 tracks over capacity on 2 gcell edges
   n2_eco: (244.8, 1584.0) um, Vertical congestion, capacity 3, usage 4, in the corridor
   n2_eco: 1 tracks over capacity on 1 gcell edges

So a route of every net alike finds the corridor's west edge over capacity before and after the
change order, by 2 tracks and by 1, and the change order adds no edge over capacity there or
elsewhere. Such a route is not the flow's, whose repairs and extra rounds left the derivative 2
tracks over on the corridor's two edges, so these figures compare the two layouts and do not
replace that one.

The stop on violations was seen once: ``make n2-eco-route-case`` runs the stage in a scratch folder
with the detailed route cut to one second, and it stopped with "detailed routing left 353
violations" and no DEF.

Slack at the endpoints that the change reaches, from the script (the derivative's own extraction
and the ECO's), in ns:

====================================== ============ ============
Endpoints                              Derivative   ECO
====================================== ============ ============
lanes' ``hit_q1`` inputs, setup slow   +3.518       +3.293
lanes' ``hit_q1`` inputs, hold fast    +0.352       +0.404
``response_data`` inputs, setup slow   +1.626       +1.592
``response_data`` inputs, hold fast    +0.253       +0.253
spare flops' D, setup / hold           \-           +3.620 / +0.343
flow report, setup slow / hold fast    +1.059 /     +1.059 /
                                       +0.072       +0.071
====================================== ============ ============

Proofs
------

``make n2-eco-equivalence`` proves the ECO netlist equal to the patched RTL at N = 2:
``EQUIVALENT`` in 7 min 36 s on 6 threads. ``make n2-eco-equivalence-base`` proves the released
derivative's routed netlist against the same RTL and must end ``NOT-EQUIVALENT`` with every failing
point that the proof names among the change order's own: the cut's read data on ``ahb_hrdata[7:0]``,
``u_regs.response_data[7:0]``, the lanes' ``hit_q1`` registers and the cut's register
(``tools/failing_points.py``). It passed in 4 min 56 s:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   output ahb_hrdata[0]: own
   point u_regs.response_data[0]$_DFFE_PP_:data: own
   ...
   failing points: 9 named, 0 outside the list; 807 undecided, not judged

The proof stops at its first differing output and names the points of that output's cone, so the
lanes' hit registers, which differ only after the cut is written, are among the 807 points that it
leaves undecided. The check judges the points that it names and reports the undecided ones. With
the unpatched N = 2 RTL as the reference the proof ends ``EQUIVALENT`` and the target fails, as it
must (7 min 13 s).

Sign-off
--------

Sign-off run 1 of ``signoff/track_fitter_n2_eco.toml`` with ``--record`` at dd401d8 (run 40 in
*Runs*): SIGNOFF PASS, 30 passed, not applicable rebuilt, levels, faults and record, in 26 min on 12
threads. A run of its layout groups before the bench fix (``--only`` without bench, coverage and
mutants) had passed every group but the goals, which need the bench's figures.

================================== =================================== ===================================
Figure                             Derivative, sign-off run 2          ECO revision, sign-off run 1
================================== =================================== ===================================
Track interval, evaluators         8, 2                                8, 2
Throughput, latency                17.502 M tracks/s, 46 cycles        17.502 M tracks/s, 46 cycles
Setup slow, hold fast              +0.995 ns, +0.067 ns                +0.995 ns, +0.067 ns
Static IR drop VDD, VSS            0.26%, 0.17%                        0.26%, 0.17%
Clock insertion, skew (clk, slow)  2.011 ns, 0.160 ns                  2.012 ns, 0.160 ns
Cells synthesized, placed          76,261, 85,294                      76,478, 85,501
Frozen: pins, order, outline,      \-                                  0 changes each
tree, placement
Change order                       \-                                  207 added, 0 moved, 404 rerouted
Power, workload                    37.3 mW                             36.7 mW
Mutants, coverage                  28 of 30, 20 of 20; 100%            28 of 30, 20 of 20; 100%
================================== =================================== ===================================

The workload's power is lower because the change order's bench runs the workload case with
``DRIFT_CUT`` at 0xE0, which drops 446 of its hits.

Project checks on the ECO layout (``make n2-eco-checks``, ``make n2-eco-check-targets``): scan shift
through all 10 chains, four-state runs of the patched RTL and the ECO netlist, the SRAM driver check
on the resynthesized netlist and its faulty copy, and the floorplan check with the derivative's die
(0 failed) passed. Input hold with an ideal input edge is judged at the views' read-back below.

Views
-----

``make handoff-n2_eco`` wrote the views in 1 min 13 s, and the LEF abstract and both SDC files
came out equal to the derivative's byte for byte. ``make handoff-readback-n2_eco`` read every view
in 4 min 40 s, with input hold at an ideal edge judged: +0.0739 ns at the fast corner
(``daq_in[13]``), +0.0786 ns with the driver, and +0.0886 / +0.0788 ns from the Liberty view, as for
the derivative. The figures are in *Track fitter integration notes*, section "Change order on the
derivative".

Not done
--------

- The corridor's figure with every wire counted comes from a fresh route of each layout's copy,
  not from the ECO stage's own route, and the derivative's two edges over capacity stay as listed
  for it.
- The negative proof does not decide the lanes' hit registers (above).
- A whole sign-off of the base ran once by mistake during this work, when a dry run of ``make
  signoff`` executed its recipe, which calls make recursively. It passed (30 passed) with the
  figures of sign-off run 6 (setup +0.671 ns, hold +0.046 ns) and replaced that run's folder in the
  build, which the later figures of the base read. The ECO revision's run that followed was stopped.
