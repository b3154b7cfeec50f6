Track fitter interface
======================

This is what the track fitter shows at its ports and registers. The function behind them is in *Track fitter specification*, whose data formats (hit, track and result words) apply here.

Ports
-----

================== ===== ====== ======== =========================================================
Port               Dir   Width  Clock    Function
================== ===== ====== ======== =========================================================
``clk``            in    1               core clock, 140 MHz (50 MHz in scan shift)
``rst_n``          in    1      async    core reset, active low, released through a synchronizer
``ahb_clk``        in    1               AHB clock, up to 100 MHz, asynchronous to ``clk``; it may stop between transfers
``ahb_rst_n``      in    1      ahb_clk  AHB reset, active low, released synchronously by the system
``hitL_valid``     in    1      clk      hit stream L (L = 0 to 3), a hit in this cycle
``hitL_data``      in    24     clk      hit word
``track_valid``    in    1      clk      a track is offered
``track_data``     in    64     clk      track word
``track_ready``    out   1      clk      the block takes the track in this cycle
``result_valid``   out   1      clk      a result is offered
``result_data``    out   64     clk      result word
``result_ready``   in    1      clk      the consumer takes the result in this cycle
``daq_in``         in    96     clk      pass-through entry (south)
``daq_out``        out   96     clk      pass-through exit (north), ``daq_in`` two cycles later
``ahb_hsel``       in    1      ahb_clk  AHB-Lite slave select
``ahb_haddr``      in    16     ahb_clk  byte address
``ahb_htrans``     in    2      ahb_clk  transfer type
``ahb_hwrite``     in    1      ahb_clk  write
``ahb_hsize``      in    3      ahb_clk  transfer size; only 3'b010 (word) is supported
``ahb_hburst``     in    3      ahb_clk  ignored
``ahb_hprot``      in    4      ahb_clk  ignored
``ahb_hready``     in    1      ahb_clk  bus ready
``ahb_hwdata``     in    32     ahb_clk  write data
``ahb_hreadyout``  out   1      ahb_clk  slave ready
``ahb_hresp``      out   1      ahb_clk  0 OKAY, 1 ERROR
``ahb_hrdata``     out   32     ahb_clk  read data
``scan_en``        in    1               scan shift enable
``test_mode``      in    1               resets from the pins, clock gates opened by ``scan_en``
``scan_in``        in    10              scan chain inputs (chain 9 is the AHB domain's)
``scan_out``       out   10              scan chain outputs, 0 until the chains are stitched
================== ===== ====== ======== =========================================================

In functional operation ``scan_en`` and ``test_mode`` are 0.

Streams and handshakes
----------------------

A hit is taken in every cycle in which ``hitL_valid`` is high. There is no back-pressure, so a hit is either stored or dropped and counted (*Track fitter specification*, Hit path).

``track_data`` is taken in a cycle with ``track_valid`` and ``track_ready`` high. ``track_ready`` does not depend on ``track_valid`` in the same cycle. The source must hold ``track_valid`` and ``track_data`` until the track is taken.

``result_valid`` stays high with ``result_data`` unchanged until a cycle in which ``result_ready`` is high. ``result_valid`` does not depend on ``result_ready`` in the same cycle. Results leave in the order in which their tracks were taken, one result for each track.

While the core is in reset or clearing its hit banks, ``track_ready`` and ``result_valid`` are low and hits are ignored. The edge at which ``track_ready`` first rises after a core reset is given in *Track fitter specification*, section "Core reset".

``daq_out`` equals ``daq_in`` two ``clk`` cycles earlier. The pass-through has no reset, and ``daq_out`` is undefined for two cycles after power-up.

AHB-Lite slave
--------------

The slave answers word transfers (``ahb_hsize`` = 2) of type NONSEQ or SEQ with ``ahb_hsel`` and ``ahb_hready`` high. IDLE and BUSY transfers get an OKAY response with no wait state. Bursts are taken as single transfers. Every other transfer to the block is answered as follows:

- A transfer of another size ends with a two-cycle ERROR response and has no effect.
- While the core is in reset or clearing, a transfer ends with ERROR and has no effect.
- A transfer to an x-t table or a coefficient bank that does not get a free cycle on its SRAM within 64 core cycles ends with ERROR and has no effect.
- Any other transfer crosses to the core through the handshake and ends with OKAY. Its data phase has wait states (``ahb_hreadyout`` low) until the core's answer returns, typically 5 to 9 AHB cycles for a register and 5 to 11 for a table word at the rated clocks.

A write to a read-only register, or to an unmapped address, ends with OKAY and has no effect. A read of an unmapped address returns 0.

Register map
~~~~~~~~~~~~

Addresses are byte addresses in ``ahb_haddr``. Bits not listed read 0 and ignore writes.

========== ================== ====== ============ =============================================================
Address    Name               Access Reset        Function
========== ================== ====== ============ =============================================================
0x0000     ``ID``             R      0x5446_0100  block identifier and revision
0x0004     ``STATUS``         R      \-           bit 0: core ready (always 1 when readable); bits 7:1: tracks in the queue, saturated at 127
0x0008     ``RETENTION``      RW     0x1000       bits 14:0: retention time in core cycles (Hit path, Event slots and expiry)
0x000C     ``Z0_CUT``         RW     0x0C8        bits 11:0: cone half-length at the origin, mm
0x0010     ``COT_CUT``        RW     0xFF         bits 7:0: cone slope, 8 fraction bits
0x0014     ``RESIDUAL_CUT``   RW     0x0100       bits 15:0: worst weighted residual allowed before a refit
0x0018     ``DRIFT_CUT``      R      0            reserved for the change order's 8-bit drift-distance cut; reads 0
0x001C     ``RESULT_COUNT``   R      0            bits 15:0: results sent, wrapping
0x0020     ``HIT_DROPS0``     R/C    0            bits 15:0: hits of stream 0 dropped on a full write buffer, saturating; any write clears
0x0024     ``HIT_DROPS1``     R/C    0            the same for stream 1
0x0028     ``HIT_DROPS2``     R/C    0            the same for stream 2
0x002C     ``HIT_DROPS3``     R/C    0            the same for stream 3
0x0030     ``EXPIRED_COUNT``  R/C    0            bits 15:0: expired results sent, saturating; any write clears
0x1000     ``XT0[w]``         RW     \-           x-t table of superlayer 0, word w at 0x1000 + 4 w (w = 0 to 255), bits 15:0
0x1400     ``XT1[w]``         RW     \-           x-t table of superlayer 1
0x1800     ``XT2[w]``         RW     \-           x-t table of superlayer 2
0x1C00     ``XT3[w]``         RW     \-           x-t table of superlayer 3
0x4000     ``COEF[e][k]``     RW     \-           coefficient entry e (0 to 255), 32-bit word k (0 to 5) at 0x4000 + 32 e + 4 k
========== ================== ====== ============ =============================================================

Word k of a coefficient entry holds bits 32k+31 to 32k of its 192-bit word, so words 0 and 1 are in bank 0, 2 and 3 in bank 1, and 4 and 5 in bank 2. Words 6 and 7 of each entry read 0 and ignore writes. The entry number e is the coefficient address ``{kind, mask, bin}`` of the specification. The SRAM contents are undefined at power-up and are kept across both resets.

The counters, status and control registers live in the core domain and are reset only by the core reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

====================================================================== ============================================================================================
Requests                                                               Outcome
====================================================================== ============================================================================================
AHB write to ``XTL[w]`` and a hit of stream L in the same cycle        The hit's lookup goes first. The write waits for a cycle without a lookup (at most 64 cycles, then ERROR). A hit looked up before the write completes sees the old word.
AHB write to ``COEF[e][k]`` and a track's coefficient read             The track's read goes first. A track that reads the entry before the write completes sees the old word, after it the new one. The order of the two is free for the software; tables are normally loaded while no tracks flow.
Hit write and track read of one hit-bank address                       The track read goes first and sees the old word; the hit stays in the write buffer.
Hit write and a pending scrub write of one address                     The scrub write is cancelled; the hit is kept.
Two streams bringing hits of one slot in one cycle                     The lowest-numbered stream's tag becomes the slot's newest tag.
Write to ``HIT_DROPSL`` and a drop in the same cycle                   The write clears the counter; the drop of that cycle is not counted.
Write to ``EXPIRED_COUNT`` and an expired result in one cycle          The write clears the counter; that result is not counted.
Write to ``RETENTION`` while tracks flow                               Each expiry test uses the value in the register in its own cycle.
Write to ``Z0_CUT``, ``COT_CUT`` or ``RESIDUAL_CUT`` while tracks flow A track taken after the write has ended uses the new value. A track in flight may use the old or the new value, one value of each register in all its superlayers.
====================================================================== ============================================================================================

ECO revision
------------

The register map above is the base revision's, in which 0x0018 is reserved and reads 0. In the ECO revision 0x0018 holds ``DRIFT_CUT`` (RW, reset 0xFF, bits 7:0), the largest stored drift distance that still counts as a hit. Its function, its resets and the outcome of a write to it while tracks flow are given in *Track fitter specification*, section "Change order". Every other port, row and rule of this document holds for the ECO revision unchanged.
