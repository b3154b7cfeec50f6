ECO layout: the drift-distance cut
==================================

``make eco`` runs ``flow/eco.tcl`` on the routed base database (``6_final.odb`` with its SDC) in
``build/eco/flow``, and the flow's own final report and GDS merge then give
``build/eco/final.{odb,v,def,gds}``. The script takes the register file's eight spare flops for
``DRIFT_CUT``, with clock, scan enable, scan data and Q as they were, so the clock tree and the
chain list do not change. Their set pins go to the nearest net of the core reset with room for a
load. New gates decode register index 6 for the write enable and the read-back, and each lane gets
a comparator for its even and its odd word, ANDed with the old tag match at the ``hit_q1`` inputs.
The cut leaves each flop by ``Q_N`` through one buffer beside the flop and one buffer in each lane.
A spare gate of the right kind within 150 um of its target is used first, and a new cell goes on
the free sites nearest its target, where only the filler cells under it are removed. Every other
cell is locked around detailed placement. Design repair runs with every cell and net of the base
held, and only the touched nets are routed again.

The script ran unchanged on two bases: the layout that was signed off (run 13, on the layout of
run 12, timed with the constraints of that sign-off) and the base rebuilt with the register names
of 72505b5 (run 14), where the registers that drive module ports carry the port's name.

Results
-------

======================================== ============================== ==============================
Figure                                   Run 13, signed-off base        Run 14, base of 72505b5
======================================== ============================== ==============================
cells added (sign-off ``frozen``)        197                            206
cells moved, removed, resized            0, 0, 0                        0, 0, 0
nets rerouted (sign-off ``frozen``)      398                            421
spare cells used                         24: 8 flops, 8 mux2, 4 xor2,   14: 8 flops, 5 mux2, 1 nor2
                                         3 a21oi, 1 nor2
added by design repair                   3 buffers                      2 buffers
fillers removed, placed in gaps left     267, 185                       279, 179
detailed route violations at the end     0                              0
run time: script, report and GDS         25 s, 41 s                     49 s in all
======================================== ============================== ==============================

The sign-off command counts no filler cell as added or removed. In run 13 the new cells are 52
XOR2, 48 MUX2, 25 AND2, 8 AND4, 5 A21OI, 8 A21O for the read-back, 7 NOR and NAND gates of the
decoder, and 44 buffers: 8 beside the cut's flops, 32 in the lanes, one for fanout and three from
design repair. Run 14 has more new cells because fewer spare gates were within reach.

Slack before and after, in ns:

====================================== ========== ========== ========== ==========
Figure                                 Run 13     Run 13     Run 14     Run 14
                                       base       ECO        base       ECO
====================================== ========== ========== ========== ==========
flow report, setup slow                +0.464     +0.463     +0.651     +0.651
flow report, hold fast                 +0.047     +0.047     +0.056     +0.056
sign-off ``slack``, setup              +0.292     +0.292     \-         +0.579
sign-off ``slack``, hold               +0.035     +0.035     \-         +0.039
``hit_q1`` inputs, setup slow          +2.091     +2.026     +3.083     +2.946
``hit_q1`` inputs, hold fast           +0.430     +0.478     +0.317     +0.364
read-back registers, setup slow        +1.051     +0.826     +1.776     +1.456
spare flops' D, setup / hold           \-         +3.31 /    \-         +3.56 /
                                                  +0.29                 +0.30
====================================== ========== ========== ========== ==========

The endpoint figures are the script's, from the base's own extraction and from an extraction
after the ECO route. The worst ``hit_q1`` path is still the tag match, which now passes one AND
gate more::

   0.784    6.136 ^ _076909_/X (sg13g2_and4_1)
   0.311    6.447 ^ eco_drift_lane3_odd_hit/X (sg13g2_and2_1)
            2.026   slack (MET)

The capture register through the comparator has more room. In run 14 its worst path, from
``u_hit_writer3.u_odd_bank.read_data[5]`` through an XOR, three multiplexers and the AND-OR,
has +3.535 ns, and the cut's flops reach ``hit_q1`` with +3.843 ns. Sign-off's run 13 figures
equal the base's within 1 ps, because the change touches no path that limits the block.

What failed on the way
----------------------

The first proof of the ECO netlist against the patched RTL ended NOT-EQUIVALENT at
``u_coef.u_bank0.u_macro.A_ADDR[5]`` in frame 648, with the lanes' ``hit_q1`` registers as the
points that differ. Two spare flops had their set pins on nets that reach ``RESET_B`` of register
file flops but come from a tie cell, through a chain of buffers and inverters that timing repair
had put in. Those flops never preset, so the cut read as 0 in two bits. The script now follows each
reset path back to its root, leaves out the tied ones, and stops unless exactly one root remains.
The proof then passed.

A partial sign-off run then failed ``electrical`` on one pin, ``u_regs.state_q[1]`` with 9 loads.
The script had moved the new load behind a buffer of its own, but the buffer is a load too. It now
also moves as many scan data pins behind that buffer as the limit needs (one here), and the run
passed with every fanout within 8.

The macro-driver check reports 532 failures on any routed netlist, the base's too, because layout
buffers the tie cells on the reset pins of registers without a reset. ``make eco-checks`` therefore
runs it on the resynthesized netlist of the patched RTL, where it passes and its faulty copy fails.

After 22c3cd4 fixed the outline at its RTL-freeze size, the base was rebuilt again, and the same
script, proofs, checks and sign-off groups passed on it unchanged (run 15): 207 cells added, none
moved, removed or resized, 417 nets rerouted, sign-off setup +0.641 ns and hold +0.046 ns, against
+0.726 ns and +0.046 ns in the flow's report of that base.

Checked and not checked
-----------------------

``signoff run signoff/track_fitter_eco.toml --only
frozen,slack,routing,placement,electrical,antenna,goals`` passed every check but ``goals`` in both
runs (out folders ``build/eco_work/layout_signoff_a`` and ``build/eco_work/layout_signoff``). Of
the goals, the change order's four passed (cells added or moved 197 and 206, at most 400), and the
two bench figures were not measured, since the bench is not in these groups. ``make
eco-equivalence`` proved run 14's ECO netlist equal to the patched RTL, and ``make
eco-equivalence-base`` saw its base netlist fail at ``ahb_hrdata[0]``. Run 13's netlist was proved
before the script's last change, which moved one scan data pin behind a buffer and does not enter
a proof made with ``scan_en`` held at 0. A proof of run 13's final netlist with the reference as it
is read since 54b5b08 (unpacked arrays named by flat bit) ended INCONCLUSIVE (exit 2), because the
old netlist's register names no longer pair with the reference's. It was not repeated with the
earlier reader. ``make eco-checks`` passed
on run 14: the scan shift through all ten chains of the base's chain list, the four-state run on
the patched RTL and the ECO netlist, the floorplan check on the ECO DEF, and the macro-driver check
as above.

The whole sign-off of the ECO revision was not part of these runs. It followed on run 15 and is below.

Whole sign-off run
------------------

ECO sign-off run 1, the whole ``signoff run signoff/track_fitter_eco.toml -j 10 --record``, then ran on the ECO layout of run 15 (the configuration as committed in 80cfe29), with the lock compared, and gave SIGNOFF PASS with 30 checks passed. It covers what the partial runs above left out: equivalence with the resynthesized netlist (7,805 of 7,805 registers), the rtl check against the patched RTL (1,089 of 25,812 points on random runs, the same products as in the base), crossings, structure, DRC, LVS, grid, power, IR drop and the netlist simulations. The frozen check found no change to pins, pin order, outline, clock tree or the placement of any base cell.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 559 s
   PASS  goals        4 of 4 items passed
   figures: ... setup_slack_ns=0.64088 hold_slack_ns=0.046088 ... eco_cells_added_or_moved=207
   SIGNOFF PASS track_fitter_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=============================== ========================= =========================
Figure                          Base, sign-off run 6      ECO, whole run
=============================== ========================= =========================
Setup, slow                     +0.671 ns                 +0.641 ns
Hold, fast                      +0.046 ns                 +0.046 ns
Placed cells                    71,510                    71,717
Cells added, moved              \-                        207, 0
Cells removed, resized          \-                        0, 0
Nets rerouted                   \-                        417
Power, workload                 37.2 mW                   36.6 mW
Static IR drop, VDD and VSS     0.117%, 0.132%            0.117%, 0.132%
Mutants, all and control        28 of 30, 19 of 20        28 of 30, 19 of 20
Coverage, lines and branches    769 of 769, 320 of 320    775 of 775, 324 of 324
=============================== ========================= =========================

The worst setup path of the ECO revision is the read-back of ``DRIFT_CUT``: from the AHB side's held address (``u_ahb.request_address[2]``) through the new index decode into ``u_regs.response_data[7]`` (0.641 ns under the held-request bound of one core period). The worst hold path is the base's scan input (0.046 ns). ``make eco-checks``, ``make eco-equivalence`` (EQUIVALENT), ``make eco-equivalence-base`` (NOT-EQUIVALENT, as it must be), ``make check-targets-eco`` (0 failed) and ``make handoff-readback-eco`` (every view read) passed on this layout.

Still not checked: scan beyond shift, and the ECO views in a chip's top level.
