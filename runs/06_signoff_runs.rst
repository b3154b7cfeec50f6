Whole sign-off runs
===================

Each run is ``signoff run signoff/track_fitter.toml`` on the routed layout of its commit, in both modes at the slow, typical and fast corners. A run takes about 22 minutes on 10 cores, most of it in DRC (21 minutes) and LVS.

Run 1, at d47887a
-----------------

The final netlist held a tie cell and a net of the same name (``spare_lane0_flop_tiehi_0``), created by the spare-cell script. The netlist reader stopped on it, so the gate-level runs, equivalence, the RTL comparison, structure, crossings, power and IR drop all ended in error, and 72 spare tie nets had no parasitics.

.. code-block:: text

   ERROR rtl  ... Cannot add cell `\spare_lane0_flop_tiehi_0' because a signal with the same name was already created
   FAIL  drc  rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

The NW.b1 markers sat about 1 um above the pin edge of four mirrored macros, where the first row of cells brought its n-well within 1.8 um of the macro's own n-well. Timing repair had removed the buffer that the stitching put on ``scan_in[7]``. The fixes: tie nets named apart from their cells, rows that stop 3 um short of a macro's top and bottom (2 um before), and scan buffers kept from repair.

Run 2, at 0c8946c
-----------------

DRC, LVS, antennas, IR drop, power (37.4 mW on the workload), the gate-level runs from random starts, equivalence with the synthesized netlist, slack, clocks, coverage and mutants passed. Setup slack was +0.201 ns at the slow corner and hold +0.021 ns at the fast one.

.. code-block:: text

   FAIL  structure   unread_input: 26 unread inputs not listed ...: ahb_haddr[0], ahb_haddr[1], ahb_hburst[0] ...
   FAIL  crossings   unlisted/func: 2594 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset.sync_q ...
   FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   FAIL  rtl         sync/ahb_rst_n: the design's JSON says "sync": true, but ahb_rst_n resets registers only asynchronously

The unread inputs are the byte offset, burst, protection and transfer-type bit of the bus, which the interface ignores, and the reserved bits of the track word. They are now listed with their reasons. The crossings are the handshake's synchronizers, the reset synchronizer and the words held across the handshake, now listed by scheme. ``ahb_rst_n`` is released synchronously but resets the AHB registers asynchronously, and the design description now says so. Every scan output now gets its own buffer.

Run 3, at 011e6b2
-----------------

Every check passed but the comparison of the final netlist with the RTL:

.. code-block:: text

   FAIL  rtl  registers: 860 of 6149 registers' next states differ from the RTL: u_pipeline.coef_read_addr[3] ...
         note: 1648 registers of the RTL have no partner: u_pipeline.fit_z[11], u_pipeline.u_fit.z_q1[47] ...

The 1,648 registers are the track pipeline's two-dimensional registers, which the netlist names by element (``fit_z[0][0]``) and the RTL reader by flat bit (``fit_z[47]``). Without partners, everything they feed could not be compared. They are now listed as moved registers, with the project's equivalence proof of the placed netlist against the RTL as the reason, and the comparison passes with 1,200 of 26,225 points resting on 20,000 random cycles (``--only rtl``, baf0a35). The run's figures were recorded in runs/signoff.csv.

Run 5, at e2b5fa4
-----------------

The same layout, run whole in the project's checkout with the locked limits compared, after the clean-checkout run of ``make signoff`` (Sign-off from a clean checkout):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 292 s
   PASS  ir           2 of 2 items passed, 1250 s
   PASS  rtl          7 of 7 items passed, 1499 s
   PASS  lvs          12 of 12 items passed, 1583 s
   PASS  drc          3 of 3 items passed, 1643 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS track_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC ran the kit's main rules. The extra rules, which a release run also leaves out at this size, were not run, and density was not checked.

=============================== ========== ========== ======== ====== ====== =========
Run                             Setup slow Hold fast  Power    DRC    LVS    Verdict
=============================== ========== ========== ======== ====== ====== =========
1, d47887a                      +0.572     +0.078     error    4      \-     FAIL
2, 0c8946c                      +0.201     +0.021     37.4 mW  0      pass   FAIL
3, 011e6b2                      +0.292     +0.035     37.7 mW  0      pass   FAIL (rtl)
5, e2b5fa4                      +0.292     +0.035     37.7 mW  0      pass   PASS
=============================== ========== ========== ======== ====== ====== =========
