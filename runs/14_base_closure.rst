Base closure
============

The signed-off base layout of baf0a35 is the start database of the change order, so it was read again as a whole and five findings were closed before the ECO. None needed an RTL change: the RTL is still that of 900debd. The base was then rebuilt from its committed files and signed off again as sign-off run 6 (checkout at 22c3cd4, lock compared, recorded in runs/signoff.csv).

Register names
--------------

The configuration listed every register of ``u_pipeline`` as retimed, although nothing retimes them. Synthesis named the bits of unpacked arrays by element (``fit_z[3][11]``) while the RTL reader of the sign-off checks names them by flat bit (``fit_z[47]``), so 1,648 registers found no partner and 1,200 of 26,225 compare points of the rtl check rested on random runs.

Synthesis now reads unpacked arrays with flat-bit names (54b5b08). A trial rtl check on that netlist paired every register. Under these names a register that drives a module output straight takes the port's name (``u_regs.response_data`` for ``response_data_q``, ``u_daq.daq_out`` for ``stage2_q``), and the reader of the sign-off checks pairs them so too. The constraints, the crossings and the layout scripts that find registers by name now use those names (72505b5), and the ``[[retimed]]`` entry is gone. The equivalence reference is read with the same names.

=============================================== ==================== ====================
rtl check                                       Run 5 (e2b5fa4)      Run 6 (22c3cd4)
=============================================== ==================== ====================
Registers of the RTL, of the netlist            8,127, 7,849         7,800, 7,794
Compare points on random runs                   1,200 of 26,225      1,091 of 25,788
Registers declared retimed                      ``u_pipeline.*``     none
=============================================== ==================== ====================

The 1,091 points that remain are products, and the sums fed by them, that synthesis builds in another form than the RTL reader: the evaluator's terms and weighted residuals (456 points), the fit's terms, weights and heights (352), the lanes' z (105), the evaluator's score (38) and the window's bend product (20), among others. The rtl check's SAT budget leaves them undecided, and they rest on its 64 random runs of 20,000 cycles with no difference. ``make equivalence`` proves the placed netlist equal to the RTL in full (``EQUIVALENT``, no undecided point), which covers them.

Outline
-------

The new netlist has 108 fewer cells, and the floorplan script sized the core again from the cell area, so the first rebuild came out at 1607.52 x 2245.32 um although the outline is fixed at RTL freeze. Sign-off passed on it (run of 72505b5, not recorded as a base), with the die under the new goal. The core is now fixed at 1588.32 x 2226.42 um in the floorplan script, and the floorplan check holds the die to 1608.48 x 2249.10 um. It failed on that layout and fails on the faulty case ``wider_die``.

Global route
------------

The overflow of 211 tracks after the full route and 193 before detailed routing was removed at its causes (Global route without overflow). On the new netlist one track was still over at one gcell edge on the column's east side, beside the outermost write-data pins of bank 1's even hit bank (x 244.8 to 252.0 um, y 1483.2 um, capacity 3, usage 4, Metal2). A Metal2 adjustment of 0.60 instead of 0.65 left it as it was, since the macro's obstruction sets that capacity. The column channels' density limit now reaches one gcell (7.2 um) past the column edge, and global routing ends with no overflow, also after every incremental repair.

================================ ============ ============
Flow report                      72505b5      22c3cd4
================================ ============ ============
Outline (die, um)                1607.52 x    1608.48 x
                                 2245.32      2249.10
Overflow before detailed routing 1            0
Setup, slow                      +0.651 ns    +0.726 ns
Hold, fast                       +0.058 ns    +0.046 ns
DRC after detailed routing       0            0
================================ ============ ============

Sign-off run 6
--------------

``signoff run signoff/track_fitter.toml -j 10 --record`` in the checkout at 22c3cd4:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1481 s
   PASS  lvs          12 of 12 items passed, 1411 s
   figures: ... synth_cells=64718 die_area_um2=3.6176e+06 ... setup_slack_ns=0.6711 hold_slack_ns=0.045849 ...
   SIGNOFF PASS track_fitter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================ ===================== =====================
Figure                           Run 5 (e2b5fa4)       Run 6 (22c3cd4)
================================ ===================== =====================
Setup, slow                      +0.292 ns             +0.671 ns
Hold, fast                       +0.035 ns             +0.046 ns
Synthesized cells                64,826                64,718
Placed cells                     72,364                71,510
Cell area                        1,092,700 um2         1,086,655 um2
Wire length                      4.735 m               4.334 m
Power, workload                  37.7 mW               37.2 mW
Static IR drop, VDD and VSS      0.110%, 0.139%        0.117%, 0.132%
Clock skew, clk, slow            0.224 ns              0.158 ns
Mutants, all and control         27 of 30, 19 of 20    28 of 30, 19 of 20
Die area (goal 3,617,700 um2)    3,617,632 um2         3,617,632 um2
================================ ===================== =====================

The worst setup path at the slow corner runs from the pipeline's step counter through the evaluator's term select into a product register (0.671 ns):

.. code-block:: text

   Startpoint: u_pipeline.step[3]$_DFF_PP0_
   Endpoint: u_pipeline.u_evaluator[0].u_unit.term_q1[3][22]$_DFF_P_
       2.0084 ^ u_pipeline.step[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
       2.4097 v u_pipeline.step[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
       3.1221 v _083736_/Y (sg13g2_nand3_1)
       7.8832 v u_pipeline.u_evaluator[0].u_unit.term_q1[3][22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
      -0.2140    clock uncertainty
      -0.3416    library setup time
       0.6711    slack (MET)

It is the select of the combination's term followed by its multiplier, about 30 cells deep, so logic depth limits it. The worst hold path at the fast corner is a scan input into its chain's first flop (0.046 ns), held by one hold buffer behind the port buffer:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_pipeline.u_evaluator[0].u_unit.weighted_q3[1][21]$_DFF_P_
       0.8032 v input external delay
       0.8547 v scan_in_buffer_0/X (sg13g2_buf_2)
       0.8959 v hold15796/X (sg13g2_buf_1)
       0.8960 v u_pipeline.u_evaluator[0].u_unit.weighted_q3[1][21]$_DFF_P_/SCD
       0.0458    slack (MET)

The flow's hold margin of 0.05 ns limits it. The functional ports keep more: the hit streams' hold at the fast corner is 0.058 ns (``make check-targets``).

The project's own checks on this layout all passed: ``make check-floorplan`` (0 failed) and its faulty cases, ``make check-macro-drivers`` (532 driving flops traced, its bad copy fails), ``make check-scan`` (all 10 chains shift), ``make check-xprop`` (1,048 core and 629 bus cycles without an unknown output), ``make equivalence`` (EQUIVALENT), ``make check-targets`` (0 failed) with its faulty cases, and ``make handoff-readback-base`` (every view read).

Other findings
--------------

The mutant survivors and the clamp exclusion are in Mutants and coverage. The target table of the README now gives every figure with its run, and the specification's section on size has the cells by unit (``make cells-by-unit``).
