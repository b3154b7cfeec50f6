Derivative closure
==================

This record takes the two-evaluator speed grade ``track_fitter_n2`` from its first pass (*Derivative
first pass*, sign-off run 1 on the layout of 196665a) through the findings on that pass, to its
sign-off run 2 on the layout of fb5ee12 and its hand-off views. The base and the ECO revision are
not changed: no RTL file changed, and the base's placement, rebuilt with the changed flow scripts
in the checkout, kept its DEF hash (``f5e49adbab46``, as in release 1.0).

Changes
-------

All in the derivative's own settings (``n2/config.mk``, which includes the base's) or behind a
setting that the base leaves unset, so that the base's flow runs the commands of release 1.0:

- ``PLACE_AT_LOADS = u_pipeline.projection``: after global placement, each bit of the projection
  register goes to the middle of the cells that it drives (``flow/global_placed.tcl``), and gets a
  tie cell of its own for its tied reset pin, since the ties shared by eight registers would
  otherwise span the registers' new places.
- ``SETUP_SLACK_MARGIN = 1.0``: timing repair after the clock tree and after global routing works
  on every path with less than 1.0 ns of setup slack (14% of the period).
- The layout flow reads ``build/n2/flow_func.sdc``, which ``scripts/flow_sdc.py`` writes from
  ``constraints/func.sdc``: the clock pins keep the ``sg13g2_buf_4`` driver, and the data inputs
  have it on the late edge only, so hold is repaired with an ideal (zero-transition) input edge.
  Sign-off and the port budgets still drive every input with the buffer.
- The derivative's design description is made from ``design.json`` by
  ``scripts/set_evaluators.py`` together with its RTL copy (``build/n2/src/design.json``, which says
  that it is generated), and the hand copy ``n2/design.json`` is gone. Given a description with a
  file outside ``rtl/``, the script stops (seen on a changed copy).
- The die-area goal now stands in the locked limits only.
- Hand-off views of the derivative (``make handoff-n2``), with the scan shift constraints as a
  view of their own, and a read-back that also reads input hold with an ideal input edge.

Runs
----

Every run is ``make n2-final`` from the derivative's netlist of its first pass (76,261 cells,
``833bdfa28a7a``). The trial runs ran on working copies of the scripts before fb5ee12. Hold is
the flow's final report at the fast corner, which from trial A on reads the flow's constraints,
that is, with an ideal edge at the data inputs.

===== ================================================ ========= ====== ============ ========
Run   Change                                           Setup     Hold   Overflow     Threads
                                                       slow (ns) (ns)   (tracks,
                                                                        edges)
===== ================================================ ========= ====== ============ ========
1     first pass (196665a)                             +0.810    +0.060 1, 1         8
A     projection register at its loads, flow SDC with  +0.525    +0.023 2, 2         8
      the ideal early edge
A7    A at 7 threads                                   +0.743    +0.051 1, 1         7
M     A with the 1.0 ns setup margin, 7 threads        +1.058    +0.061 4, 4         7
B     M, with a tie of its own beside each moved       +1.059    +0.072 2, 2         8
      register (fb5ee12)
C     B with the clock nets on Metal3 to Metal5        +1.058    +0.058 2, 2         8
===== ================================================ ========= ====== ============ ========

Run A7 was meant to test a margin of 0.5 ns, but the setting, given on make's command line, did
not reach the placement stage, and its repair ran without a margin; it is run A at another
thread count. Between A and A7 the worst setup path (``result_ready`` into the result buffer,
through a ``sg13g2_nand2_1`` of 0.83 ns) moved by 0.22 ns, which shows how far this block's worst
slack moves with placement alone. Run C did not change the overflow and was not kept. Run B is
the layout of fb5ee12; ``make n2-final`` built it again after the incident below with the same
DEF (``dd4e55afc46b``).

Sign-off run 2
--------------

``signoff run signoff/track_fitter_n2.toml --record -j 10`` in the checkout, lock compared, on the
layout of fb5ee12 (29 min 21 s, beside the views' build): **SIGNOFF PASS, 29 passed** (not
applicable: frozen, rebuilt, levels, faults, and record, whose 18 figures were written to
runs/signoff.csv and committed in 623dc56).

================================== =================================== ============================
Figure                             Sign-off run 1 (196665a)            Sign-off run 2 (fb5ee12)
================================== =================================== ============================
Setup, slow                        +0.745 ns                           +0.995 ns
Hold, fast                         +0.048 ns                           +0.067 ns
Throughput                         17.502 M tracks/s                   17.502 M tracks/s
Bench                              interval 8, 2 evaluators, latency   the same
                                   46
Cells                              76,261 synthesized, 84,102 placed   76,261 synthesized, 85,294
                                                                       placed
Cell area                          1,257,728 um2                       1,265,983 um2
Die                                3,955,592 um2                       3,955,592 um2 (goal at most
                                                                       3,955,600)
Static IR drop                     VDD 0.164%, VSS 0.095%              VDD 0.26%, VSS 0.17%
Power, workload                    37.3 mW                             37.3 mW
Clock skew, all registers, slow    \-                                  0.160 ns
Mutants                            28 of 30, 20 of 20                  the same (32 and 33 survive)
Coverage                           100% lines and branches             the same
DRC, LVS, antennas                 clean                               clean
================================== =================================== ============================

Its RTL check notes that 1,586 of 28,767 compare points rest on 20,000 random cycles, as in run 1
(the equivalence check below proves the placed netlist).

Finding 1: global route
-----------------------

**Open.** The target is no overflow before detailed routing. Every run above ended global routing
1 to 4 tracks over the router's adjusted capacity, each on one gcell edge with free tracks, and
detailed routing was clean. The closed layout (run B) routed first with 12,949 tracks over on
9,719 edges and ended, after 19 extra iterations and the repairs, with 2 tracks over on 2 edges:
at (244.8, 1584.0) and (252.0, 1584.0) um, capacities 3 and 15, usage one more each.

The spot of run 1, between the lanes and the fit below the register file, carried the nets that
the finding names and ``net13897``, a coefficient read-data bit from its buffer to both the
projection and the fit-word register (``u_pipeline.projection[81]`` and ``fit_word[81]``), 900 um
tall through the middle of the die. In run A the spot moved into the evaluators' area at
(777.6, 598 to 626) um, where read-data bit 170 ran 1,176 um to the moved projection register, and
one tie net shared by eight moved projection registers ran 575 um; run B gave each moved register
its own tie. Run B's spot, read from run C's database (run C has the same spot), is the corridor
along the east edge of the west SRAM column at x = 250 um, beside hit writer 1's even bank:

- ``net12454``, the end of scan chain 5: from ``u_queue.input_q[59]`` through a buffer to
  ``scan_out[5]`` at the south edge, 1,867 um along the corridor;
- ``net5077`` to ``net5086``, bits of the register file's ``coef_address``, each with four loads
  from y = 932 to 1,877 um along the corridor;
- the bank's read data and its capture buffers leaving the macro's pins at y = 1,592 um, and a clock
  branch of the SRAMs.

So each spot is a place where long nets of the derivative's larger outline cross a crowded local
patch, and a change elsewhere moves it: the projection register's move took the spot of run 1 away
and the ties took away that of run A. What would take this one away is the corridor's long nets:
ending scan chain 5 beside its port, and the coefficient address's fan-out. Neither was done in
this session, and the router's capacity adjustment was not touched.

Finding 2: input hold with an ideal edge
----------------------------------------

**Closed.** The flow's hold repair now sees the ideal edge (the flow SDC above), and every input
meets hold in both cases. At the fast corner, with the 50 ps hold uncertainty:

======================================= ========================= =========================
Reading                                 Port budgets' driver      Ideal input edge
======================================= ========================= =========================
Sign-off run 2, every input             +0.067 (``daq_in[13]``)   not read by sign-off
Views read back, netlist and SPEF       +0.0786                   +0.0739 (``daq_in[13]``)
Views read back, Liberty view           +0.0789                   +0.0886
Scan data inputs, views, func and shift +0.0876 (``scan_in[1]``)  +0.0822 (``scan_in[1]``)
Hit inputs, views                       +0.0931                   +0.0758 (``hit3_data[14]``)
======================================= ========================= =========================

The scan data inputs were +0.048 ns at run 1 (``scan_in[3]``, driver). The scan and hit rows come
from a timer session on the views' netlist and fast SPEF with the written functional and shift
constraints, first without and then with the driver. In the netlist readings the ideal edge is
the shorter case, as the flow's repair assumes; in the Liberty view's reading, whose wrapper also
drives the clock pin, the driver is. The read-back judges the ideal edge for the
derivative and reports it for the base and the ECO revision, as released. Judged on the base's
views of release 1.0, the read-back fails, as it must, at -0.0033 ns (``hit2_data[16]``), the
base's listed figure.

Finding 3: the worst register path
----------------------------------

**Target met; the weak cells are not gone.** Global placement had left the projection register
at about (886, 760) um, the middle of a line from the coefficient stack to both evaluators, while
each bit's loads lie in the evaluators' strip up to 900 um away; repair then put a drive-1
buffer at the register and a long wire behind it. With 2.85 ns of slack into the register and
0.75 ns out of it, the register belongs at its loads, and ``PLACE_AT_LOADS`` puts it there. The
repair stops on a path once it meets the margin, and with the margin of 0 ns it left drive-1 cells
on 100 fF loads on paths that met by 0.7 ns; the margin of 1.0 ns makes it work on those paths.
No RTL change was needed, so the per-evaluator copy of the register was not made.

============================================== ============== ================================
Path (sign-off, slow)                          Slack          Cells of drive 1 or 2 into
                                                              large loads
============================================== ============== ================================
run 1: ``projection[1]`` to evaluator 1's       +0.747 ns      ``sg13g2_buf_1`` into 118 fF
``term_q1[0][94]``                                            (0.68 ns), ``sg13g2_buf_1``
                                                              into 55 fF (0.58 ns)
run 2, worst: evaluator 0's ``row_q2[2][23]``   +0.995 ns      ``sg13g2_inv_1`` into 114 fF
to ``weighted_q3[2][36]``                                     (0.55 ns), ``sg13g2_inv_2`` into
                                                              152 fF (0.74 ns)
run 2: ``projection[49]`` to evaluator 0's      +1.014 ns      ``sg13g2_inv_1`` into 112 fF,
``term_q1[1][94]``                                            ``sg13g2_inv_1`` into 36 fF,
                                                              ``sg13g2_buf_1`` into 82 fF
                                                              (1.59 ns in the three)
============================================== ============== ================================

The block's worst register path gained 0.25 ns, and the projection path is no longer the worst.
But drive-1 and drive-2 cells on loads over 100 fF are still on the paths that met the margin, the
worst one included, because the repair stops there. A capacitance limit for the repair's
buffers, or a larger margin, would be the next step; neither was tried.

Finding 4: the derivative's design description
-----------------------------------------------

**Closed.** ``make n2-sources`` writes ``build/n2/src/design.json`` from ``design.json``, with the
RTL files in the copy, the layout settings ``n2/config.mk`` and a ``generated`` entry that names
the script. Sign-off's lock and design groups passed with it (sign-off run 2).

Finding 5: the planned-size row
-------------------------------

**Closed.** ``signoff/pending``, row ``planned_cells``, gives the derivative's 76,261 synthesized
cells with its run (sign-off run 1, and run 2 on the same netlist) beside the base's figure.

Project checks on the closed layout
-----------------------------------

=================================== ===============================================================
Check                               Result
=================================== ===============================================================
``make n2-check-scan``              all 10 chains shift
``make n2-check-xprop``             RTL and netlist: 1,048 core and 629 bus cycles and 29 reads
                                    without an unknown output
``make n2-check-macro-drivers``     no asynchronously reset flop drives an SRAM input; fails on its
                                    faulty copy
``make n2-check-floorplan``         0 failed; ``make n2-check-floorplan-case`` fails on the
                                    outline item alone, as it must
``make n2-equivalence``             placed netlist ``EQUIVALENT`` to the RTL at N = 2 (339 s)
``make n2-check-targets``           0 failed: port budgets' worst setup +1.061 ns (track and
                                    result), worst hold +0.066 ns (``daq_in``), macro branch
                                    1.040 ns ahead at slow and 0.423 ns at fast, starting
                                    utilization 47.97%, die area goal passed in sign-off
``make check-two-evaluators``       all 12 runs of the good copy pass; the faulty copy fails
``make handoff-readback-n2``        every view read (figures in *Track fitter integration notes*)
=================================== ===============================================================

``make n2-check-targets`` first failed: it still read the die-area goal from the configuration,
from which the goal had moved to the locked limits. 995c368 points it at the limits.

An incident on the way: the first run of these checks came after ``make n2-sources`` had
rewritten the RTL copy, and the equivalence check's inner make, which does not get the outer
make's ``-o`` options, found the derivative's netlist older than its sources and rebuilt it with
the base's synthesis rule, from the base's file list (7,797 flops), then placed it. The
equivalence check failed on it (``NOT-EQUIVALENT``, 1,095 registers without a partner), and the
target check stopped too. cef1aff restricts the synthesis rule to the base's netlist, so that no
make that names another netlist can rebuild it; the derivative's netlist was then made again by
its own rule with its hash of run 1 (``833bdfa28a7a``), and its layout again with the DEF of
sign-off run 2.

Layout
------

.. image:: ../doc/layout_n2.png
   :width: 320

``make n2-picture`` on the closed layout (the second evaluator in pink).
