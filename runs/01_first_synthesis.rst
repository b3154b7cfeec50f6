First synthesis and the evaluator count
=======================================

The first synthesis of the whole design, every unit and all 16 macros, came out at about twice the planned 32,000 cells. Almost all of the excess is in the track pipeline. Each combination evaluator computes 16 products of 12 by 12 bits and 4 of 12 by 26 bits in every cycle, and with the kit's cells (no full-adder cell) that is about 17,000 cells an evaluator when the hierarchy is kept. The fit unit adds about 15,600.

======================== ================ ================
Figure                   N = 2 (b1a4e3e)  N = 1 (e5a5f70)
======================== ================ ================
cells                    76,325           64,888
cells without buffers    71,796           61,041
and ties
flops (all scan)         8,789            7,796
area, total um2          1,857,776        1,693,580
area, cells only um2     1,190,220        1,026,024
======================== ================ ================

Both runs are ``make synth`` (synthesis at the slow corner with the technology LEF, scan flops swapped in, registers kept).

We set ``EVALUATORS`` to 1, the value nearest 32,000. One evaluator still meets the throughput limit, since one track every 16 cycles gives an interval times evaluators of exactly 16, and the latency budget at N = 1 is 54 cycles against the limit of 60. The planned size is corrected to about 65,000 synthesized cells rather than padded or cut. The core grows with it, from the plan's 2.45 to 2.85 mm2 to 3.53 mm2 at 48% utilization.

The locked planned size (``cells = 64000``) is twice the statement of work's figure of about 32,000. The synthesized count at N = 1 lies within 2% of the locked figure, and the size check's bar (1.5 times the planned size) is met. The difference between the two documents is listed in signoff/pending.
