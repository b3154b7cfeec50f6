Track fitter specification
==========================

The track fitter turns each 2D track of the axial track finder into a 3D track. For every track it reads the stereo hits of its own event that lie under the track in the four stereo superlayers, scores the hit combinations against a straight line in the (arc length, z) plane, fits the best one by weighted least squares and returns z0, cot theta, a fit quality and the mask of superlayers used. One fitter sits on each Level-1 trigger ASIC, and the four ASICs cover the chamber's four azimuthal quadrants. The block is built in IHP SG13G2 and runs at 140 MHz.

This document is the specification that the RTL, the reference model and the testbench are written from. Ports, registers and the AHB map are in *Track fitter interface*. The names of the level, clocks, modes and port prefixes are the specification's sign-off limits and never change.

Data flow
---------

Hits and tracks arrive independently. Hits are stored as they come, and each track later reads the hits of its own event.

.. code-block:: text

   hit0..3 --> hit_writer x4 --> hit banks (8, even and odd per superlayer)
                   |  x-t table x4                    |
   track --> track_queue --> window_unit --> hit-bank read --> candidate_lane x4
                                                                   |
                     coefficient banks (3) --> combination_evaluator xN --> best_select
                                                                   |
                                               track_fit (and refit) --> result_buffer --> result
   daq_in --> daq_pipe (2 stages) --> daq_out
   AHB --> ahb_slave ==(four-phase handshake)==> register_file, x-t tables, coefficient banks

========================= ========= ==========================================================
Unit                      Instances Function
========================= ========= ==========================================================
``hit_writer``            4         Registers a hit stream, converts drift time to distance through the superlayer's x-t table, and queues the word for the even or odd bank of the segment. Owns the bank's write buffer and scrubber.
``track_queue``           1         64-entry FIFO of accepted tracks in the 64x64 SRAM, with a bypass register. Stamps each entry with its acceptance time.
``window_unit``           1         Crossing azimuth, arc length and the segment pair to read in every superlayer.
``candidate_lane``        4         Tag check, left and right z for both hits, cone cut, keeps two candidates. Gives the layer mask.
``combination_evaluator`` N         Scores one of the 16 combinations a cycle by weighted residual sum of squares.
``best_select``           1         Running minimum score and its combination, closed in one cycle.
``track_fit``             1         Weighted least-squares fit, worst-residual test, and one refit.
``result_buffer``         1         ceil((37 + I) / I) + 1 results, I = 16/N, reserved at each track's start.
``ahb_slave``             1         AHB-Lite slave in the AHB domain.
``register_file``         1         Control and status registers, and the AHB side of the tables, in the core domain.
``daq_pipe``              1         The 96-bit pass-through with its two register stages.
========================= ========= ==========================================================

``EVALUATORS`` (N) is a parameter of the design package. The plan allows 1 to 3, and the RTL supports 1 and 2. It is set to 1, the value that brings the cell count nearest the planned 32,000: at N = 2 the first synthesis gave 76,325 cells and at N = 1 64,888, since each evaluator takes about 11,000 to 17,000 cells. The block then takes one track every 16 cycles (8.75 M tracks/s), and the planned size is corrected to about 65,000 synthesized cells.

The two-evaluator derivative ``track_fitter_n2`` is the same RTL with ``EVALUATORS = 2``: the same function, ports, clocks, modes, port budgets, edges and SRAM macros, and one track every 8 cycles (17.5 M tracks/s at 140 MHz) with a latency of 46 cycles without contention. Its netlist is synthesized from a copy of the sources in which only that setting differs. Its planned size is about 76,000 synthesized cells (76,400, 11,389 more than the base's 65,011): the second evaluator adds 10,196, most of them its multipliers, the result buffer 614 for its larger number of result places, and the best select 288; the table below gives the derivative's cells by unit beside the base's. Its outline is fixed at its own freeze (*Track fitter floorplan*, section "Two-evaluator derivative").

Cells by unit
~~~~~~~~~~~~~

The table below shows where the cells go, in the synthesized netlist and in the routed one. Registers, clock gates and macros carry their unit in their hierarchical names (``u_pipeline.u_lane0.kept[3]``). Combinational cells are only numbered, so we count each one in the unit of the registers that its output reaches first, walking forward through combinational cells. An output port counts as a register of the unit that drives its interface (``result_*`` of the result buffer, ``ahb_h*`` of the AHB side), and layout's buffers are walked through like any other cell. Where the first registers reached belong to more than one unit, the cell goes to the unit that has the most of them, and on a tie to the unit higher in the table. The pipeline's own registers (start, the track records that travel with each stage, and the projection and fit words) are counted apart from the units they feed.

Cells that layout adds are counted by their names: the clock trees (``clkbuf_*``, the macro clock root and its trim cell), repair buffers (``rebuffer*``, ``load_slew*``, ``fanout*``, ``max_cap*``), hold buffers (``hold*``), port buffers (``input*``, ``output*``), spares (``spare_*``), scan buffers, tie cells and antenna diodes. Filler cells and the 16 macros are not counted. The totals are the sign-off figures ``synth_cells`` and ``placed_cells``.

A unit has fewer cells placed than synthesized because layout removes the buffers of synthesis and adds its own, which appear in the repair rows. The scan ties of synthesis hold the flops' scan inputs until the chains are stitched, and are removed then. The combination evaluator and the fit together take about half of the synthesized cells.

.. cells-by-unit begin

================================================= =========== ====== ================= ============ ===================== ================
Unit                                              Synthesized Placed N = 2 synthesized N = 2 placed N = 2 ECO synthesized N = 2 ECO placed
================================================= =========== ====== ================= ============ ===================== ================
Hit writers and slot tracker                            7,542  7,082             7,590        7,118                 7,580            7,118
Track queue                                               966    878               966          889                   974              889
Window unit                                             2,343  2,257             2,334        2,234                 2,361            2,234
Candidate lanes                                         9,899  9,668             9,875        9,638                 9,958            9,636
Coefficient banks                                         723    651               724          655                   729              655
Combination evaluator                                  17,483 16,579            27,679       26,296                27,770           26,296
Best select                                               419    406               707          693                   699              693
Fit and refit                                          16,687 16,042            16,710       16,040                16,734           16,040
Pipeline control and track records                      3,527  3,353             3,520        3,350                 3,492            3,352
Result buffer                                           1,464  1,347             2,078        1,907                 2,086            1,907
Register file and AHB side                              1,788  1,666             1,799        1,690                 1,825            1,690
DAQ stages                                                192    192               192          192                   192              192
Reset synchronizer                                          3      3                 3            3                     3                3
Scan ties and scan port buffers                         1,973     20             2,221           20                 2,223               20
Clock tree buffers                                          0  1,289                 0        1,430                     0            1,430
Repair buffers (slew, capacitance, fanout, setup)           0  7,824                 0        9,006                     0            9,008
Hold buffers                                                0    405                 0          266                     0              266
Change-order cells                                          0      0                 0            0                     0              203
Spare cells                                                 0    296                 0          296                     0              296
Other tie cells                                             2  2,288                 2        2,466                     2            2,466
Port buffers                                                0    497                 0          496                     0              496
Antenna diodes                                              0     55                 0           78                     0               78
Total                                                  65,011 72,798            76,400       84,763                76,628           84,968
================================================= =========== ====== ================= ============ ===================== ================

The counts leave out the 148,374 filler cells of the base layout, the 165,737 filler cells of the derivative's layout, the 165,685 filler cells of the derivative ECO revision's layout, and the 16 SRAM macros.

Generated by ``make cells-by-unit``. The base columns are from the last sign-off run, with the synthesized netlist of sha256 d09861c2207f and the routed netlist of the layout whose DEF has sha256 c50c78854e9e. The N = 2 columns are from the derivative's last sign-off run, with the synthesized netlist of sha256 744992815f38 and the routed netlist of the layout whose DEF has sha256 6fb413c4d6f4. The N = 2 ECO columns are from the derivative ECO revision's last sign-off run, with the synthesized netlist of sha256 a82bdc1f2e3e and the routed netlist of the layout whose DEF has sha256 26e7efc24784.

.. cells-by-unit end

Fixed-point conventions
-----------------------

All arithmetic is on two's-complement integers. ``>>>`` is an arithmetic right shift (rounding towards minus infinity) and ``>>`` a logical one on unsigned values. ``sat_n(x)`` clamps a signed value to the n-bit signed range, ``usat_n(x)`` clamps to 0 .. 2^n - 1. Intermediate results are exact: every sum and product below is carried at full width before the stated shift or clamp, so the order of additions does not matter.

Azimuth is counted in phi units, 8192 across the quadrant. A segment is 64 phi units wide, so the quadrant holds 128 segments in each superlayer, and the wire of segment ``s`` sits at ``64 s + 32``. Lengths (arc length s, z, z0) are in millimetres. Drift distance is in the x-t table's own unit, which the superlayer's drift scale turns into phi units.

Geometry constants
~~~~~~~~~~~~~~~~~~

The constants below are fixed in the design package (``track_fitter_pkg``). The x-t tables and the coefficient table are loaded by software, and everything that depends on the detector's alignment is in them.

========== ====== ====== ====== ====== ==================================================
Constant   SL0    SL1    SL2    SL3    Use
========== ====== ====== ====== ====== ==================================================
RADIUS     450    650    850    1050   arc length at zero curvature (mm)
BEND       220    318    416    514    azimuth shift per unit of curvature
ARC        12     37     80     150    arc-length growth with curvature squared
DRIFT      40     28     22     18     drift distance to phi units
STEREO     57     -47    41     -37    phi offset to z (sign gives the U or V stereo angle)
========== ====== ====== ====== ====== ==================================================

Data formats
------------

Hit word (24 bits, each of ``hit0_data`` to ``hit3_data``):

======= ========== ===========================================
Bits    Field      Meaning
======= ========== ===========================================
23:16   tag        event tag
15:9    segment    segment number, 0 to 127
8:0     time       drift time bin, 0 to 511
======= ========== ===========================================

Track word (64 bits, ``track_data``):

======= ========== ===========================================
Bits    Field      Meaning
======= ========== ===========================================
12:0    phi0       azimuth at the origin, unsigned phi units
25:13   omega      curvature, signed
33:26   tag        event tag
41:34   number     the axial finder's track number
63:42   reserved   ignored; the queue keeps the acceptance time in bits 57:42
======= ========== ===========================================

Result word (64 bits, ``result_data``):

======= ========== ===========================================
Bits    Field      Meaning
======= ========== ===========================================
11:0    z0         signed, mm
25:12   cot        cot theta, signed, 11 fraction bits
37:26   quality    weighted residual sum, unsigned, saturated
41:38   mask       superlayers used (bit L for superlayer L)
43:42   status     0 fitted, 1 not fitted, 2 expired, 3 never sent
44      refit      1 when a layer was dropped and the track refitted
47:45   reserved   0
55:48   tag        the track's event tag
63:56   number     the track's number
======= ========== ===========================================

A result that is not fitted carries z0, cot and quality of 0 and the mask that was left. An expired result carries 0 in every field but status, tag and number.

Hit-bank word (16 bits): tag in bits 15:8 and drift distance in bits 7:0. x-t word (16 bits): the distance of the even time bin in bits 7:0 and of the odd one in bits 15:8. Coefficient word (192 bits): bank k holds bits 64k+63 to 64k.

Hit path
--------

Each ``hit_writer`` handles one superlayer L. A hit with ``hitL_valid`` high is registered, and its time looks up the x-t table of L at address ``time[8:1]``. The distance is byte ``time[0]`` of the word read. The hit then goes to the bank of its segment's parity (even bank for ``segment[0] = 0``) at address ``{tag[1:0], segment[6:1]}`` with the word ``{tag, distance}``.

Each bank has a four-entry write buffer. A hit enters its bank's write buffer three cycles after the port and leaves it at the earliest one cycle later. A hit that finds its buffer full is dropped and counted in the superlayer's ``HIT_DROPS`` register. A hit whose buffer has room is never lost. Hits are accepted on every cycle of the stream, since the hit streams have no flow control.

A hit is seen by a track when it was presented at the port at least 16 cycles before the track is accepted at ``track_valid`` and ``track_ready``, and was not dropped. Hits of an event must therefore reach the block at least 16 cycles ahead of its tracks, which the axial finder's latency gives. A hit presented later may or may not be seen.

Event slots and expiry
~~~~~~~~~~~~~~~~~~~~~~

The two low bits of the tag give the event slot, so each bank keeps four events of 64 words each. Every slot keeps a newest tag and an age counter, shared by all four streams.

- When a hit enters a hit writer with tag T and slot s = T[1:0], and T differs from the slot's newest tag or slot s is expired, the newest tag becomes T and the age restarts at 0. The restart for an expired slot also covers a tag that equals the old one, so that the first hits of an event that reuses an expired slot's tag are kept. Where several streams bring hits of one slot in the same cycle, the lowest-numbered stream decides.
- Each age counter counts core cycles and saturates. A slot is expired when its age is larger than ``RETENTION``.
- After the core reset every slot is expired and its newest tag is 0.

A word is cleared when its tag's low bits differ from the slot of its address. The cleared word written by the block is ``{6'b0, ~slot, 8'h00}``, so it can never match a track.

Tags wrap every 256 events. Software must choose ``RETENTION`` so that the retention time plus one scrub pass is shorter than the time that 256 events take, or a stale word can meet a new event of the same tag. A pass takes 1,024 cycles on an idle bank (four cycles a word) and at most 7,936 cycles under any traffic (below). For example, with an event every 40 cycles 256 events take 10,240 cycles, so ``RETENTION`` must stay below 2,304.

Scrubber
~~~~~~~~

Each bank has a scrubber that runs in idle cycles, when neither a track read nor a hit write has the bank. It steps through the 256 addresses in order, one word at a time:

1. It reads the word at its address, and captures it two cycles later.
2. If the word is not cleared and its tag differs from the slot's newest tag, or the slot is expired, the scrubber writes the cleared word at the next idle cycle.
3. The scrub write is cancelled if any hit write reached that address after the scrub read was issued. A fresh hit is then never erased.
4. It moves on to the next address.

A write buffer that never empties, as on a bank that takes a hit in every cycle, would hold the scrubber off for good. The scrubber therefore counts the cycles in which it waits for the bank on its current word, and after 24 of them it takes the bank ahead of the write buffer for that word's read and, if needed, its write. The buffer keeps its head in such a cycle, and a hit that then finds the buffer full is dropped and counted. A word thus takes at most 31 cycles (24 of waiting, its read and its write, the three cycles up to the check, and two cycles lost to track reads), and a pass at most 7,936 cycles.

After the core reset, every word of every bank is written as cleared, one address a cycle in all banks together, for 256 cycles. ``track_ready`` stays low, and hits are dropped without being counted, until this clearing ends.

Bank priority
~~~~~~~~~~~~~

Each SRAM is single-port, so it takes one access a cycle. The priority is fixed: a track read first, then a hit write, then an AHB access, then the scrubber. The one exception is a scrubber that has waited 24 cycles on its word, which goes ahead of the hit write (section "Scrubber"). The hit banks have no AHB access. On the x-t tables the hit lookup has priority over the AHB. On the coefficient banks the track pipeline's reads have priority over the AHB.

An AHB access that finds no free cycle on a table within 64 core cycles is cancelled unchanged and answered with ERROR. With a stream that sends a hit every cycle, the x-t table of that superlayer is therefore not reachable from the AHB, and the master sees ERROR after the limit rather than a bus that waits forever.

Track path
----------

Queue and start
~~~~~~~~~~~~~~~

A track is accepted in a cycle with ``track_valid`` and ``track_ready`` high. It is stamped with the value of a free-running 16-bit cycle counter. A track that reaches an empty queue waits in the bypass register and can start in the next cycle; otherwise it is written to the queue SRAM and read back in order. ``track_ready`` is high when the queue (64 entries and the bypass register) has room and the core is out of reset and clearing. It is also low for one cycle after a track is accepted in a cycle in which the queue SRAM reads the next track for the head.

The oldest track starts when all of these hold:

- the evaluators' start slot is free: starts are at least 16/N cycles apart (16 at N = 1, 8 at N = 2);
- a place in the result buffer is free, and it is then reserved for this track;
- the coefficient-read cycles that the track will use (below) are not reserved by a track already in flight.

A place freed by a result's handshake can be reserved from the next cycle.

A track that waits for any of these meets contention. A track that waits for none has a fixed latency from acceptance to ``result_valid``, given with the pipeline below, apart from the one case stated there. Results leave in the order of the tracks.

When it starts, a track whose age (the cycles since its acceptance) is larger than ``RETENTION`` is expired, however long it has waited. The age is the counter minus the stamp, modulo 2^16. Because that wraps, the queue also counts for each waiting track how often the counter has passed a multiple of 2^15 since the track was accepted. A track that has seen two passes has waited more than 2^15 cycles, longer than any ``RETENTION`` value, and is expired. With one pass or none the wait is shorter than 2^16 cycles, and the 16-bit age is exact. At the hit-bank read, a track is also expired if its slot is expired or the slot's newest tag differs from the track's tag, because the scrubber may then already have erased its hits. An expired track still runs through the pipeline in its place, so the order of results holds, but its result is marked expired and counted in ``EXPIRED_COUNT``.

Window
~~~~~~

For each superlayer L, with curvature ``omega`` (signed 13 bits) and azimuth ``phi0``:

.. code-block:: text

   phi_L  = clamp(phi0 + ((omega * BEND_L) >>> 12), 0, 8191)
   s_L    = usat_12(RADIUS_L + ((omega * omega * ARC_L) >> 24))
   base_L = 0                          if phi_L < 32
          = min((phi_L - 32) >> 6, 126) otherwise

The two segments read are ``base_L`` and ``base_L + 1``, one even and one odd. Each is read in its own bank at ``{tag[1:0], segment[6:1]}``.

Candidates
~~~~~~~~~~

A word read for segment ``g`` is a hit of the track when its stored tag equals the track's tag. The lane forms two candidates from it:

.. code-block:: text

   wire   = 64 g + 32
   dphi   = (distance * DRIFT_L) >> 8
   left   = wire - dphi - phi_L
   right  = wire + dphi - phi_L
   z      = sat_12((offset * STEREO_L) >>> 4)      for offset = left, right
   limit  = Z0_CUT + ((s_L * COT_CUT) >> 8)
   valid  = hit and |z| <= limit

The four candidates are numbered even-left 0, even-right 1, odd-left 2, odd-right 3, where even is the hit in the even bank. The lane keeps the two valid candidates with the smallest ``|z|``, ties going to the lower number. Kept candidate 0 is the one with the smaller ``|z|`` (the lower number on a tie), kept candidate 1 the other. If one is valid it is kept twice. If none is, the superlayer is absent, and its mask bit is 0.

Combinations and score
~~~~~~~~~~~~~~~~~~~~~~

Combination ``c`` (0 to 15) takes, in superlayer L, the kept candidate number ``c[L]``. With the layer mask m and the curvature bin ``bin = omega[12:10]``, the projection word is read at coefficient address ``{0, m, bin}``. It holds 16 signed 12-bit terms, ``P[i][j]`` at bits ``12 (4 i + j) + 11`` to ``12 (4 i + j)``.

.. code-block:: text

   z_i   = z of candidate c[i] of superlayer i,  or 0 if superlayer i is absent
   score = sum over i, j of P[i][j] * z_i * z_j          (signed, exact, 40 bits)

The evaluators score the 16 combinations in order, N a cycle, and ``best_select`` keeps the lowest score. Equal scores go to the lowest combination number. The table holds the weighted projection W - W S (S^T W S)^-1 S^T W of the mask's layers, so the score is the weighted residual sum of squares of a straight-line fit. The block does not check the table's content: any values give a defined result.

Fit and refit
~~~~~~~~~~~~~

With the best combination's z values and the mask m, a track with fewer than two layers in m is not fitted. Otherwise the fit word is read at ``{1, m, bin}``. It holds, for each superlayer i, a signed 16-bit z0 weight ``a_i`` at bits ``16 i + 15 .. 16 i``, a signed cot weight ``b_i`` at ``64 + 16 i ..``, and an unsigned residual weight ``w_i`` at ``128 + 16 i ..``.

.. code-block:: text

   z0      = sat_12((sum over i of a_i * z_i) >>> 12)
   cot     = sat_14((sum over i of b_i * z_i) >>> 8)
   r_i     = z_i - z0 - ((cot * s_i) >>> 11)                 for i in m
   e_i     = usat_16((|r_i| * w_i) >> 8)                      for i in m
   worst   = the i in m with the largest e_i (lowest i on ties)
   quality = usat_12(sum over i in m of e_i)

If ``e_worst`` is larger than ``RESIDUAL_CUT``, superlayer ``worst`` is dropped. If fewer than two layers remain, the result is not fitted, with the remaining mask and ``refit = 0``. Otherwise the fit word of the new mask is read and the fit is computed again over the new mask, with the dropped layer's z taken as 0, and the result has ``refit = 1``. The refit is not tested against the cut again. A track is refitted at most once.

Coefficient reads
~~~~~~~~~~~~~~~~~

Each track reads the coefficient banks at three fixed cycles after its start: the projection word, the fit word and the refit word. The refit cycle is reserved whether or not the track needs it. The start condition above keeps two tracks in flight from ever reserving the same cycle, so a track is never computed with another track's words, whatever the spacing of the starts. The offsets are chosen so that no two of their differences are a multiple of 16/N, so tracks started back to back never wait (see Pipeline and latency).

Pipeline and latency
--------------------

The schedule is below, from the cycle in which a track is accepted to the cycle in which its result is first valid at ``result_data``, for a track that meets no contention. I is the start interval, 16/N. Every track runs the same schedule, refitted or not: the second fit pass always runs, and without a dropped layer it reads the same fit word again and gives the same result. Results therefore leave in start order with no stall path.

==================================================== ============== ======= =======
Step                                                 Cycle          N = 2   N = 1
==================================================== ============== ======= =======
Track accepted                                       0              0       0
Bypass register, track at the queue head             2              2       2
Start: result place reserved, age test               2              2       2
Window unit (crossing, arc length, segment pair)     3 to 5         3-5     3-5
Hit-bank read request, slot test                     6              6       6
Hit data captured, candidate lanes                   9 to 12        9-12    9-12
Projection-word read request                         13             13      13
Projection word registered, candidates sorted        16             16      16
Evaluators, N combinations a cycle                   17 to 16+I     17-24   17-32
Best select                                          21 to 20+I     21-28   21-36
Fit-word read request                                17+I           25      33
Fit                                                  21+I to 25+I   29-33   37-41
Worst-residual test, refit address                   26+I           34      42
Refit-word read request                              27+I           35      43
Refit                                                31+I to 35+I   39-43   47-51
Result pushed into the result buffer                 37+I           45      53
Result valid at the port                             38+I           46      54
==================================================== ============== ======= =======

A result pushed in the cycle in which the previous result is taken is valid at the port one cycle later than the table gives. Results that wait in the buffer leave in consecutive cycles while ``result_ready`` is high.

The three coefficient reads are at offsets 11, 15+I and 25+I from the start. Their differences (4+I, 10 and 14+I) are no multiple of I at N = 1 or 2, so tracks started back to back never wait for a read cycle. A start is held while a track in flight would read in the same cycle as the new one.

The latency limit is 60 cycles (46 at N = 2, 54 at N = 1). The interval between track starts is 16/N cycles, so the product of interval and N is 16. At the built N = 1 the block takes one track every 16 cycles, 8.75 M tracks/s at 140 MHz (17.5 M at N = 2).

The result buffer holds ceil((37 + I) / I) + 1 results (5 at N = 1, 7 at N = 2), since a place is held for 37 + I cycles from the start. A place is reserved at the start, and freed when its result leaves, so a track is never started without room for its result, and no stage needs a stall path. With ``result_ready`` low the buffer fills, starts stop, the queue fills, and then ``track_ready`` falls.

Clocks, resets and modes
------------------------

======================= ======== ========== ================= ========
Clock                   Port     Period     Setup uncertainty Mode
======================= ======== ========== ================= ========
``clk``                 clk      7.142 ns   0.214 ns          func
``ahb_clk``             ahb_clk  10.0 ns    0.300 ns          func
``clk``                 clk      20.0 ns    0.600 ns          shift
``ahb_clk``             ahb_clk  20.0 ns    0.600 ns          shift
======================= ======== ========== ================= ========

Hold uncertainty is 50 ps on every clock. Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, both with 5% on-chip variation. The two functional clocks are asynchronous to each other.

Core reset
~~~~~~~~~~

``rst_n`` asserts asynchronously and is released through a two-flop reset synchronizer on ``clk``. A reset of the core alone empties the queue, the track pipeline and the result buffer, holds ``track_ready`` and ``result_valid`` low, and drops hits. It leaves the x-t tables and the coefficient banks unchanged. After the release, the hit banks are cleared for 256 cycles, and ``track_ready`` rises when the clearing ends. Counting the first rising edge of ``clk`` after ``rst_n`` rises as edge 1, ``track_ready`` rises at edge 261, and a track offered at once is taken at edge 262. The 261 edges are two in the synchronizer, one in the SRAM reset register below, 256 of clearing, one for the core-ready flag and one for the queue's ready register. A release that misses the synchronizer's recovery or removal time is taken one edge earlier or later. With ``test_mode`` high the reset comes straight from the pin, and both counts are three edges smaller (258 and 259). The first hit kept is the one sampled at edge 260 (257 with ``test_mode``). The synchronized core-ready flag reaches the AHB side up to three AHB cycles later, so a transfer in those cycles can still end with ERROR. Registers return to their reset values.

Flip-flops that drive SRAM inputs (address, data, mask, enables) take a reset whose assertion is also synchronous to ``clk``, one register after the synchronizer. An asynchronous assertion could change a macro's address or data inside its hold window during a write, and damage a table word that the reset must keep.

The minimum length of ``rst_n`` low is 4 cycles of ``clk``.

AHB reset
~~~~~~~~~

The AHB system releases ``ahb_rst_n`` synchronously to ``ahb_clk``, as AHB-Lite requires, so the slave uses it directly. It is timed by recovery and removal checks at the AHB port budget. The slave takes a transfer in the first cycle after the release. A reset of the AHB domain alone leaves the core running. Its minimum length is 2 cycles of ``ahb_clk``.

Crossings
~~~~~~~~~

The AHB slave reaches the core through a four-phase level handshake:

1. The AHB side loads the held address, direction and write data, then raises ``request``.
2. The core sees ``request`` through a two-flop synchronizer, performs the access once, loads the held read data and the error flag, then raises ``acknowledge``.
3. The AHB side sees ``acknowledge`` through its synchronizer, completes the transfer on the bus and drops ``request``.
4. The core sees ``request`` fall and drops ``acknowledge``. The AHB side waits for ``acknowledge`` to be low before its next request.

The held address, control, write-data and read-data registers and the error flag have no reset. Each is loaded only at the start of its own phase, so a reset of the other side never changes a value that is still in use.

A core-ready flag, low while the core is in reset or clearing, is synchronized into the AHB domain as a second crossing.

- Core reset alone: the core's handshake flops return to idle. An AHB transfer that is waiting ends with ERROR when the synchronized core-ready flag is low, and the AHB side then drops ``request``. A transfer whose ``acknowledge`` is already crossing ends with the held answer instead, so an access that timed out still ends with ERROR. Such a transfer may or may not have been performed before the reset, and it is never performed twice.
- AHB reset alone: ``request`` returns to 0 and the AHB side's copy of ``acknowledge`` resets to 1, so that the first request after the reset waits until the core's ``acknowledge`` is seen low. The core cancels an access that has not yet been performed when ``request`` falls. An access that is already under way completes, but gets no acknowledge, because the next request may already be up and must not take its answer. Every access therefore happens at most once, and every acknowledge belongs to the request it answers.
- An AHB transfer to any address while the synchronized core-ready flag is low ends with ERROR and changes nothing.

Each crossing (request, acknowledge, core-ready) has a ``set_max_delay`` of one core period and a hold false path. The held registers are qualified by the synchronized handshake and need the same bound.

Modes and test
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. Every flip-flop is a scan flip-flop. The core and AHB domains have their own chains of at most about 1,000 flops each, stitched by placement, ten chains in all (``scan_in[9:0]``, ``scan_out[9:0]``, the last one for the AHB domain). In the RTL the chains are not yet stitched and ``scan_out`` is 0.

``test_mode`` takes both resets straight from the pins, bypassing the reset synchronizer, and with ``scan_en`` opens every clock gate's test input. Clock gates (``sg13g2_slgcp_1``) sit behind the ``clock_gate`` wrapper, one for each register group that idles: evaluators, window unit, lanes, fit, result buffer and register file.

Memories
--------

================================= ======================================= ===== ===============
Use                               Macro                                   Count Read data, slow
================================= ======================================= ===== ===============
Hit banks, even and odd per SL    ``RM_IHPSG13_1P_256x16_c2_bm_bist``     8     5.0 to 5.3 ns
x-t tables                        ``RM_IHPSG13_1P_256x16_c2_bm_bist``     4     5.0 to 5.3 ns
Coefficient banks                 ``RM_IHPSG13_1P_256x64_c2_bm_bist``     3     5.15 to 5.46 ns
Track queue                       ``RM_IHPSG13_1P_64x64_c2_bm_bist``      1     5.15 to 5.46 ns
================================= ======================================= ===== ===============

Every macro sits behind the ``sram_*`` wrapper, which ties ``A_DLY`` to 1 and the BIST inputs off, and registers the read data in flops placed at the macro's pins. With 5.73 ns of read data at the slow corner and 5% derate, only a wire and a register fit in the 7.142 ns cycle, so a read takes two cycles: the access and the capture. The macros' clock is taken from a branch of the tree about 1.0 ns earlier than the register leaves at the slow corner (about 0.47 ns at the fast one), which covers the macros' hold times (0.42 ns on the enables, 0.89 ns on the address, up to 1.03 ns on data and mask of the 64-bit macros) and leaves about 5 ns for paths into them.

Floorplan
---------

The core is a rectangle 1.4 times as tall (north-south) as it is wide, sized for 48% utilization from the synthesized cells and the macros. Macros take 0.668 mm2 and the 64,826 synthesized cells 1.026 mm2, so the core is 3.536 mm2, 1588.32 um wide and 2226.42 um tall, in a die of 1608.48 by 2249.10 um. The plan's 2.45 to 2.85 mm2 assumed 32,000 cells. The outline is fixed at RTL freeze.

The 12 small macros form a column at the west edge, in face-to-face pairs that share one pin channel (60 um wide, and 100 um between the 64-bit macros of the stack), grouped by superlayer from SL0 at the north to SL3 at the south, with each hit stream's pins beside its group. The track queue and the three coefficient banks stack at the north-east, with the queue at the top next to the track input. The evaluators sit west of and below the coefficient stack, and each superlayer's hit writer and lane east of its own group. The DAQ bus runs in a macro-free corridor along the east edge, with its first stage at the south edge under ``daq_in`` and its second at the north edge under ``daq_out``, at the same x.

Signal routing uses Metal1 to Metal5. The grid has Metal1 rails, Metal5 stripes running east-west that cross every macro's Metal4 supply pins, and TopMetal1 stripes running north-south, which are the block's supply pins. TopMetal2 is left to the chip. Static drop is held within 3% on each rail.

Port timing
-----------

Budgets count from the mean clock arrival at the registers, and the minimum delays are 0 ns.

=================== ===================================== ========= ========== =============
Interface           Ports                                 Edge      Clock      Budget
=================== ===================================== ========= ========== =============
Hit streams         ``hit*``                              west      clk        in 3.2 ns
Track input         ``track_*``                           north     clk        2.9 ns both ways
Result              ``result_*``                          east      clk        3.6 ns both ways
Pass-through entry  ``daq_in``                            south     clk        in 3.9 ns
Pass-through exit   ``daq_out``                           north     clk        out 3.9 ns
AHB-Lite            ``ahb_h*``                            south     ahb_clk    4.5 ns each way
=================== ===================================== ========= ========== =============

The return signal of a valid and ready pair has the budget of its interface.

Change order
------------

A later revision adds a drift-distance cut at the hit-bank outputs: a hit then also needs its stored distance to be at most the value of an 8-bit register (reset to all ones) at the reserved address ``DRIFT_CUT``. The base revision reads that address as zero. The base layout carries spare cells for the change near the register file and the lanes.

The rest of this section describes the ECO revision, which carries the cut. The sections above describe the base revision, and every one of them holds for the ECO revision too, except where this section changes it.

Drift-distance cut
~~~~~~~~~~~~~~~~~~

In the ECO revision, a word read for segment ``g`` is a hit of the track when its stored tag equals the track's tag and its stored drift distance (bits 7:0 of the hit-bank word, after the x-t conversion) is at most ``DRIFT_CUT``:

.. code-block:: text

   hit = (word[15:8] == tag) and (word[7:0] <= DRIFT_CUT)

A word that fails the cut is treated like a word of another event: both of its candidates are invalid, and the rest of "Candidates" is unchanged. The cut acts only at the lanes' tag check. Hits are stored, dropped and counted in ``HIT_DROPS`` as before, and the slot test at the hit-bank read does not look at distances, so a track whose every hit fails the cut is returned as not fitted with mask 0, not as expired.

At the reset value 0xFF every distance passes, so the ECO revision gives exactly the base revision's results until ``DRIFT_CUT`` is written. With ``DRIFT_CUT`` = 0x80, for example, a hit stored at distance 0x80 counts and one at 0x81 does not. With 0 only hits stored at distance 0 count.

========== ============== ====== ====== ==============================================================
Address    Name           Access Reset  Function
========== ============== ====== ====== ==============================================================
0x0018     ``DRIFT_CUT``  RW     0xFF   bits 7:0: largest stored drift distance that counts as a hit
========== ============== ====== ====== ==============================================================

``DRIFT_CUT`` is a control register of the core domain like ``Z0_CUT``, and shares its access rules (*Track fitter interface*, section "AHB-Lite slave"). Bits 31:8 read 0 and ignore writes. A word transfer crosses the handshake and ends with OKAY, and a read returns ``{24'b0, DRIFT_CUT}``. A transfer of another size ends with ERROR and has no effect, and so does any transfer while the core is in reset or clearing.

Resets
~~~~~~

Only the core reset sets ``DRIFT_CUT`` to 0xFF. It does so as ``rst_n`` asserts, and the register holds 0xFF through the clearing, because a write sent while the core is in reset or clearing, the first AHB cycle after ``rst_n`` rises included, ends with ERROR and has no effect. Tracks taken after a core reset therefore use 0xFF until a later write takes effect by the rule below.

A reset of the AHB domain alone leaves ``DRIFT_CUT`` and its use by the tracks unchanged. A ``DRIFT_CUT`` write that it interrupts is performed at most once, as every access is (section "Crossings"), so the register then holds its old value or the written one, the written one if the write ended with OKAY. A transfer in the first AHB cycle after ``ahb_rst_n`` rises is served normally.

A write while tracks flow
~~~~~~~~~~~~~~~~~~~~~~~~~

The four lanes sample ``DRIFT_CUT`` together with the tag, at the rising edge of ``clk`` that ends cycle 9 of the schedule (section "Pipeline and latency"), which is 7 cycles after the track's start. We call this edge the track's tag check. Every superlayer of a track uses the value that the register holds just before that edge, so a track never mixes two values.

A write changes the register at one rising edge of ``clk``. Let A be the rising edge of ``ahb_clk`` that ends the first cycle of the write's data phase, one AHB cycle after the edge at which its address phase is sampled, and let B be the ``ahb_clk`` edge at which its data phase ends with OKAY. The request rises no earlier than A and crosses a two-flop synchronizer, and the acknowledge crosses back before B, so the register changes at a ``clk`` edge later than A + 2 T (T = 7.142 ns, the core period) and earlier than B.

================================================ =====================
Tag check of the track                           Value used
================================================ =====================
no later than A + 2 T                            the old value
later than A + 2 T, no later than B              the old or the new one
later than B                                     the new value
================================================ =====================

For a track that meets no contention the tag check is the ninth ``clk`` edge after the edge at which it is taken, so its class follows from the ports. For example, a track taken 10 cycles before A is checked one cycle before A and uses the old value, and one taken after B uses the new value. A track that waited in the queue is checked 7 cycles after its start, which is later. The window between A + 2 T and B is a few core cycles long, and software that needs a defined cut for every track writes ``DRIFT_CUT`` while no tracks flow.
