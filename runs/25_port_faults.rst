Port faults
===========

Three faults were seen at the ports of every revision, since all four take the same RTL. Each
is mended at its cause in 19b2c6c, each has a bench run that fails on the RTL before it
(6ba6f8c), and the four revisions were laid out again from the mended RTL and signed off in
the checkout (runs 64 to 81).

Causes and mends
----------------

*Timed-out x-t access answered OKAY after a core reset.* The register file's error flag sat in
the core's asynchronous reset group. Once the 64-cycle limit had passed, the flag was set and
``acknowledge`` rose, and a core reset then cleared both while the AHB side's synchronizer
already held ``acknowledge``. The AHB side took the cleared flag and answered OKAY, and a read
returned the read data held from the access before. The flag now sits with the held read data,
outside the reset group, so the AHB side reads the answer of the access that it acknowledges.
The other values that cross between the domains were already held without reset, or are the
handshake levels themselves.

*Track fitted with a later event's hits after a wait of 2^16 cycles.* The queue stamps a track
with a 16-bit counter and the start took the age modulo 2^16, so a wait of 2^16 + x with x at
most ``RETENTION`` looked young. The queue now counts, for its oldest waiting tracks, the passes
of the counter through a multiple of 2^15: two counts (tracks that have seen one pass, and two)
describe every waiting track, since tracks wait in order. A track that has seen two passes has
waited more than 2^15 cycles, longer than any ``RETENTION``, and is expired. With fewer, the wait
is below 2^16 and the 16-bit age is exact. The slot ages already saturate, so they had no such
fault.

*Bank written in every cycle never scrubbed.* The scrubber took only cycles with no track read
and an empty write buffer, and a stream that writes one bank in every cycle never lets the buffer
empty. A scrubber that has waited 24 cycles on its word now takes the bank ahead of the buffer
for that word's read and write. A word takes at most 31 cycles and a pass at most 7,936, under
any traffic. A hit that then finds the buffer full is dropped and counted in ``HIT_DROPS``.

The wait of 24 cycles was chosen on the bench. At 8 and at 16 the review run failed: in its
64-cycle burst of fresh hits into one bank the scrubber claimed five or six cycles, the four-entry
buffer overflowed and two fresh hits were lost (a result with mask 0010 where 0011 was due). At
24 the burst holds at most four claims and the review run passes. The overflow run's upper bound
on ``HIT_DROPS`` counted track reads only, and the claims now add drops: 36 against a bound of
30. Its bound now adds the claims that the specification allows in the flood (03a374a), 63 or 64.

Bench runs
----------

The three runs were built from the specification and the interface. On the RTL before 19b2c6c
each fails, and on 19b2c6c each passes with the other nine runs (16 of 16 bench items):

=================== ============================================================================
Run                 On the RTL before the mend
=================== ============================================================================
``timeout_reset``   9 of 15 interrupted writes end OKAY, 9 of 15 reads end OKAY with 0x5446_0100
``long_wait``       the first four queued tracks come back fitted (status 0, mask 0xF), for example
                    0x0C0C_03C0 where 0x0C0C_0800 (expired) is due
``hot_bank``        252 of 256 second-round tracks come back with mask 1 from the event 256 before
=================== ============================================================================

The command allows 12 runs, so the three case runs became one and the core-reset sweeps run at
the end of ``reset_min``.

The first whole sign-offs of the new layouts (runs 70 to 74) left four surviving mutants, within
the bars. Two were new: the scrubber's claim stuck off (mutant 4, in superlayer 3's even bank)
and the cancel of a scrub write compared against the wrong address (mutant 105, in superlayer
2's even bank). ``hot_bank`` now ends with three phases in which every stream floods its
superlayer's even banks, then its odd banks, then both banks every third cycle, each for longer
than a scrub pass, before the stale tags come back (098db13). It fails on copies of the RTL with
either mutant in any of the eight banks. The other two survivors cannot be seen at the ports of
the base. Mutant 33 was already listed, and mutant 101 loads the lanes' arc length in every cycle
but its own, which at N = 1 still holds the track's own value when it is read, since the next
track starts at least 16 cycles later. The derivative's draw catches it (``refit_all``). The
final runs leave 33 and 101 at N = 1 and 33 alone at N = 2. All 12 runs take 6.0 s of simulation
together at N = 1 and 6.3 s at N = 2 (``rtl_simulation_s`` of runs 75 and 77).

Layout
------

The first layouts of the mended RTL (19b2c6c) passed the flow, and the sign-off groups run ahead
of whole sign-off found two faults of the flow itself:

.. code-block:: text

   base:       fail setup/func/slow_1p08V_125C: -0.13996 ns, u_coef.u_bank2.read_strobe_q$_DFF_P_/Q
               to u_coef.u_bank2.read_data[36]$_DFFE_PP_/D; 1 of 16526 endpoints miss
   derivative: fail port_buffers: 3 ports meet logic with no buffer or pad between: ahb_hready,
               ahb_hsel, ahb_htrans[1]

The base's timing repair had stopped at +0.32 ns by the flow's own estimate and left a chain of
drive-1 and drive-2 inverters on the read strobe of coefficient bank 2. The base now repairs every
path below 1.0 ns of setup slack, as the derivative did (de04b4d), which gave +1.164 ns. The
derivative's repair with that margin had removed three port buffers, and the port buffers are
now held as design repair sized them (9fd3e66, 518 held in each layout). The base's layout with
both changes signs off at +0.319 ns, its worst path again the bank 2 read strobe, now through six
``sg13g2_inv_1`` of about 1 ns each.

Results
-------

The layouts were built at 9fd3e66 by ``make final``, ``make eco``, ``make n2-final`` and ``make
n2-eco``. A second build of the base and both ECO revisions in the same checkout gave the same
digests. Runs 75 and 77 to 79 are the whole sign-off runs of 098db13 with the final bench, each with
``--record``. Run 76, the ECO revision's first, read the copy of the bench that ``make
eco-sources`` had made before 098db13, since the sign-off command reads the copy as it stands. It
passed, with mutant 4 surviving again, and run 79 repeated it on a fresh copy:

================================ ================ ================ ================ ================
Figure                           Base             ECO revision     Derivative       Derivative ECO
================================ ================ ================ ================ ================
Verdict                          PASS, 29 passed  PASS, 30 passed  PASS, 29 passed  PASS, 30 passed
Setup, slow (ns)                 +0.319           +0.319           +1.028           +1.028
Hold, fast (ns)                  +0.036           +0.036           +0.061           +0.061
Port budgets, setup, hold (ns)   +1.100, +0.035   +1.098, +0.035   +1.106, +0.061   +1.106, +0.060
Latency, interval x N            54, 16 x 1       54, 16 x 1       46, 8 x 2        46, 8 x 2
Throughput (M tracks/s)          8.75             8.75             17.502           17.502
Cells, synthesized, placed       65,011, 72,798   65,233, 73,005   76,400, 84,763   76,628, 84,968
Power, traffic span (mW)         50.49            39.35            52.40            39.58
Static IR drop                   0.17%            0.17%            0.16%            0.16%
Netlist, sha256                  d09861c2207f     0206ee22bfc5     744992815f38     a82bdc1f2e3e
Routed DEF, sha256               c50c78854e9e     7b36655fec4e     6fb413c4d6f4     26e7efc24784
================================ ================ ================ ================ ================

Against release 1.4 the base lost setup margin (+0.671 to +0.319 ns) on the read strobe path
above, and the derivative gained it (+0.995 to +1.028 ns). Hold moved from +0.046 to +0.036 ns
(base) and from +0.067 to +0.061 ns (derivative). Synthesis gives 293 cells more at N = 1 and 139
more at N = 2, most of them the scrubbers' wait counters and the queue's two pass counts. The
change orders add 205 cells each (203, and 2 of design repair), move none, and route 357 and 352
nets with no violation. The derivative's change order crosses the old corridor with no rerouted
net. The project steps of each revision passed: scan shift, four-state runs, SRAM drivers,
floorplan and its cases, equivalence of the placed netlist, the change orders' positive and
negative proofs and start and route cases, targets and their cases, and the read-back of every
hand-off view. The two-evaluator check passed 12 of 12 runs on the N = 2 copy of 098db13 and
failed 4 on its faulty copy. After the four runs, the supply grid's current density at the fast
corner passed for all four, with worst ratios of 0.5745 (base), 0.5740 (ECO), 0.2787 and 0.2792
(derivative and its ECO revision), all on Metal1 VSS, and so did its case. The base's worst
segment moved from 0.25 in release 1.4 to 0.57, at (1539.8, 2128.0) um near the north-east
corner. Each power window matched its workload run's traffic span, and the moved-window case
failed as it must.

The chip context was built again from the new hand-off views. ``make clock-arrivals-typed`` made
``context/clock_arrivals.tcl`` again from runs 75 and 77 to 79: the ``ahb_clk`` references at slow
fell from 0.712 to 0.564 ns (base) and from 0.765 to 0.653 ns (derivative) with the new AHB trees,
and ``clk`` by 11 and 15 ps. ``make check-clock-arrivals`` passed 48 of 48 and its case
failed. Every block stripe of the four context layouts is joined (21 + 21 and 22 + 22), and
``make flat`` passed on all four revisions, the largest optimistic difference of a view being
+3.4, +3.4, +3.2 and +3.2 ps; its two cases failed as they must.

The derivative's context sign-off (run 81, with ``--record``) ended SIGNOFF OPEN with 28 checks
passed and sdc open on its 'tool:' rows. Its setup at slow is +0.020 ns, on ``rst_n`` through the
context's port buffer into the block's view (+0.291 ns in release 1.4), and its hold +0.151 ns.
Its grid's current density passed (worst ratio 0.2293), and the ECO contexts' power and drop runs
passed. The base's context sign-off (run 80) was still in DRC after 45 minutes when these records
were written, so its drop sum and current density were not checked.

Not run: a whole ``make signoff RELEASE=1`` from a clean clone of these revisions. The figures of
the integration notes are still those of the release 1.4 layouts.
