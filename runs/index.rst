Runs
====

Each row is one run of the flow. WNS and TNS are setup at the slow corner with the project's constraints, in ns. Hold is the worst hold slack at the fast corner. Overflow is the global router's, DRC the detailed router's count, and area the standard-cell area in um2 (macros are 668,000 um2 more). A run that decided something has a record beside this file.

==== ======== ========================= ======= ===== ====== ======== ===== =========== ===========================
Run  Commit   Stage reached             WNS     TNS   Hold   Overflow DRC   Area        Record
==== ======== ========================= ======= ===== ====== ======== ===== =========== ===========================
1    b1a4e3e  synthesis, N = 2          \-      \-    \-     \-       \-    1,190,220   First synthesis
2    e5a5f70  synthesis, N = 1          \-      \-    \-     \-       \-    1,026,024   First synthesis
3    19c910e  placement, 50 um channels \-      \-    \-     12,910   \-    \-          Pin channels
4    605d6d6  placement                 +0.837  0     \-     149      \-    \-          First placement
5    9af8eae  clock tree                +0.707  0     \-     \-       \-    \-          Clock tree
6    9e0ea09  routed, GDS               +0.567  0     +0.030 204      0     1,090,454   Clock tree, First route
7    d47887a  routed, GDS               +0.648  0     +0.082 264      0     \-          First route
8    d47887a  sign-off run 1            +0.572  0     +0.078 \-       4     1,093,300   Whole sign-off runs
9    0c8946c  sign-off run 2            +0.201  0     +0.021 \-       0     1,092,470   Whole sign-off runs
10   011e6b2  sign-off run 3            +0.292  0     +0.035 \-       0     1,092,700   Whole sign-off runs
11   baf0a35  make signoff, clean clone +0.292  0     +0.035 \-       0     1,092,700   Sign-off from a clean checkout
12   e2b5fa4  sign-off run 5            +0.292  0     +0.035 \-       0     1,092,700   Whole sign-off runs
13   cc24474  ECO on run 12             +0.292  0     +0.035 \-       0     1,095,300   ECO layout
14   cc24474  ECO on base of 72505b5    +0.579  0     +0.039 \-       0     1,088,800   ECO layout
15   cc24474  ECO on base of 22c3cd4    +0.641  0     +0.046 \-       0     1,089,400   ECO layout
16   0907b91  routed, GDS               +0.749  0     +0.071 0        0     1,090,583   Global route without overflow
17   72505b5  sign-off, outline moved   +0.579  0     +0.039 1        0     1,086,000   Base closure
18   22c3cd4  sign-off run 6            +0.671  0     +0.046 0        0     1,086,655   Base closure
19   80cfe29  ECO sign-off run 1        +0.641  0     +0.046 \-       0     1,089,418   ECO layout
20   882f218  release, make signoff     +0.671  0     +0.046 0        0     1,086,655   Release 1.0
21   882f218  release, ECO in make      \-      \-    \-     \-       \-    \-          Release 1.0
22   882f218  release run, base         +0.671  0     +0.046 \-       0     1,086,655   Release 1.0
23   882f218  release run, ECO          +0.641  0     +0.046 \-       0     1,089,418   Release 1.0
24   303adbe  make signoff, both        +0.641  0     +0.046 0        0     1,089,418   Release 1.0
25   196665a  synthesis, derivative N=2 \-      \-    \-     \-       \-    1,188,423   Derivative first pass
26   196665a  placement, derivative     +0.846  0     \-     \-       \-    \-          Derivative first pass
27   196665a  sign-off run, derivative  +0.745  0     +0.048 1        0     1,257,728   Derivative first pass
28   eec3c96  make signoff, all three   +0.745  0     +0.048 1        0     1,257,728   Derivative first pass
29   (trial)  routed, derivative, A     +0.525  0     +0.023 2        \-    \-          Derivative closure
30   (trial)  routed, derivative, A7    +0.743  0     +0.051 1        \-    \-          Derivative closure
31   (trial)  routed, derivative, M     +1.058  0     +0.061 4        \-    \-          Derivative closure
32   (trial)  routed, derivative, C     +1.058  0     +0.058 2        \-    \-          Derivative closure
33   fb5ee12  routed, derivative, B     +1.059  0     +0.072 2        0     \-          Derivative closure
34   fb5ee12  sign-off run 2, N=2       +0.995  0     +0.067 2        0     1,265,983   Derivative closure
35   995c368  release, make signoff     +0.995  0     +0.067 2        0     1,265,983   Release 1.1
36   995c368  release run, base         +0.671  0     +0.046 \-       0     1,086,655   Release 1.1
37   995c368  release run, ECO          +0.641  0     +0.046 \-       0     1,089,418   Release 1.1
38   995c368  release run, derivative   +0.995  0     +0.067 \-       0     1,265,983   Release 1.1
39   63e3540  ECO on the derivative     +1.059  0     +0.071 0        0     \-          Derivative change order
40   dd401d8  sign-off run 1, N=2 ECO   +0.995  0     +0.067 \-       0     1,268,746   Derivative change order
41   dfcd224  release, base             +0.671  0     +0.046 0        0     1,086,655   Release 1.2
42   dfcd224  release, ECO              +0.641  0     +0.046 \-       0     1,089,418   Release 1.2
43   dfcd224  release, derivative       +0.995  0     +0.067 2        0     1,265,983   Release 1.2
44   dfcd224  release, derivative ECO   +0.995  0     +0.067 \-       0     1,268,746   Release 1.2
45   cc57aa5  power and IR, base span   \-      \-    \-     \-       \-    1,086,655   Derivative power and area recovery
46   cc57aa5  power and IR, ECO span    \-      \-    \-     \-       \-    1,089,418   Derivative power and area recovery
47   cc57aa5  power and IR, N=2 span    \-      \-    \-     \-       \-    1,265,983   Derivative power and area recovery
48   cc57aa5  power and IR, N=2 ECO     \-      \-    \-     \-       \-    1,268,746   Derivative power and area recovery
49   72d966e  sign-off run 1, rev. B    +0.781  0     +0.088 1        0     1,272,638   Derivative power and area recovery
50   7bd8cde  release, base             +0.671  0     +0.046 0        0     1,086,655   Release 1.3
51   7bd8cde  release, ECO              +0.641  0     +0.046 \-       0     1,089,418   Release 1.3
52   7bd8cde  release, derivative       +0.995  0     +0.067 2        0     1,265,983   Release 1.3
53   7bd8cde  release, derivative ECO   +0.995  0     +0.067 \-       0     1,268,746   Release 1.3
54   44602db  sign-off run 7, base      +0.671  0     +0.046 \-       0     1,086,655   Chip context
55   d5f3e84  sign-off run 3, N=2       +0.995  0     +0.067 \-       0     1,265,983   Chip context
56   0238dec  context sign-off, base    +0.684  0     +0.124 \-       0     6,095       Chip context
57   0238dec  context sign-off, N=2     +0.291  0     +0.135 \-       0     6,095       Chip context
58   7387590  release, base             +0.671  0     +0.046 0        0     1,086,655   Release 1.4
59   7387590  release, ECO              +0.641  0     +0.046 \-       0     1,089,418   Release 1.4
60   7387590  release, derivative       +0.995  0     +0.067 2        0     1,265,983   Release 1.4
61   7387590  release, derivative ECO   +0.995  0     +0.067 \-       0     1,268,746   Release 1.4
62   7387590  release, context base     +0.684  0     +0.125 \-       0     6,095       Release 1.4
63   7387590  release, context N=2      +0.291  0     +0.134 \-       0     6,095       Release 1.4
64   19b2c6c  sign-off groups, base     -0.140  -0.14 +0.049 \-       \-    1,091,000   Port faults
65   19b2c6c  sign-off groups, N=2      +1.098  0     +0.077 \-       \-    \-          Port faults
66   de04b4d  slack, base               +1.164  0     +0.046 \-       \-    \-          Port faults
67   de04b4d  sign-off run, base        +1.164  0     +0.046 \-       0     1,101,200   Port faults
68   9fd3e66  electrical, slack, N=2    +1.028  0     +0.061 \-       \-    \-          Port faults
69   9fd3e66  slack, base               +0.319  0     +0.036 \-       \-    \-          Port faults
70   9fd3e66  sign-off run, base        +0.319  0     +0.036 2        0     1,101,918   Port faults
71   9fd3e66  sign-off run, ECO         +0.319  0     +0.036 \-       0     1,104,672   Port faults
72   9fd3e66  sign-off run, N=2         +1.028  0     +0.061 2        0     1,275,717   Port faults
73   9fd3e66  sign-off run, N=2 ECO     +1.028  0     +0.061 \-       0     1,278,473   Port faults
74   9fd3e66  sign-off run, ECO         +0.319  0     +0.036 \-       0     1,104,672   Port faults
75   098db13  sign-off run, base        +0.319  0     +0.036 2        0     1,101,918   Port faults
76   098db13  sign-off run, ECO         +0.319  0     +0.036 \-       0     1,104,672   Port faults
77   098db13  sign-off run, N=2         +1.028  0     +0.061 2        0     1,275,717   Port faults
78   098db13  sign-off run, N=2 ECO     +1.028  0     +0.061 \-       0     1,278,473   Port faults
79   098db13  sign-off run, ECO         +0.319  0     +0.036 \-       0     1,104,672   Port faults
80   098db13  context, base, not ended  \-      \-    \-     \-       \-    \-          Port faults
81   098db13  context sign-off, N=2     +0.020  0     +0.151 \-       0     6,095       Port faults
==== ======== ========================= ======= ===== ====== ======== ===== =========== ===========================

The overflow of runs 3 and 4 comes from a trial global route of the placed design. Runs 13 to 15 ran only the sign-off groups that the layout of a change order needs, and their ECO routes only the nets that it touched, with no overflow figure of its own. Synthesis slack is left out because it is taken with ideal wires before any repair. The figures of run 28 are the derivative's; its base and ECO runs equalled runs 22 and 23. The overflow of runs 27 and 28 is one track over the router's adjusted capacity on one gcell edge, which still has free tracks. Runs 29 to 32 ran working copies of the flow scripts before fb5ee12 (runs A7 and M at 7 threads), and their hold, like that of run 33, is the flow's final report with an ideal edge at the data inputs; sign-off's hold (run 34) drives every input with its buffer. The overflow of runs 29 to 34 is over the router's adjusted capacity, each track on a gcell edge of its own. The figures of run 35 are the derivative's; its base and ECO runs equalled runs 36 and 37. Run 39's slack is the flow's final report (ideal edge at the data inputs), and its overflow that of the incremental route over the nets it touched alone. Runs 41 to 44 are the four release sign-off runs of one ``make signoff RELEASE=1``; the overflow of runs 41 and 43 is that of their flows' global route. Runs 45 to 48 ran only the power and IR checks of the released layouts, over each revision's traffic span, and recorded the new power figures. Run 49's overflow is that of revision B's own global route; its trials, which were not signed off, are in *Derivative power and area recovery*. Revision B has left the main build and builds at commit ac946c8 (``git worktree add ../track_fitter_n2b ac946c8``, then ``make n2b-final`` there). Runs 50 to 53 are the four release sign-off runs of one ``make signoff RELEASE=1``. Runs 54 and 55 signed the base and the derivative off again on the GDS files that their chip contexts merge, with the released digests. Runs 56 and 57 are the context sign-offs, whose slack is the context's ports timed by the block's Liberty views and whose area is the 547 port buffers; the ECO contexts ran power and drop only. Runs 58 to 63 are the six sign-off runs of one ``make signoff RELEASE=1``; the contexts' runs 62 and 63 failed the release bars on their sdc 'tool:' rows only. Runs 64 to 81 are those of *Port faults*: runs 64 to 69 ran groups of the command ahead of whole runs, run 71 failed its function groups because another make rewrote the ECO revision's sources while it ran, run 76 read a copy of the bench made before 098db13, and runs 67 and 70 to 81 wrote runs/signoff.csv, so their record check had nothing to judge. The overflow of runs 70 and 72 is that of their flows' global route over the router's adjusted capacity.
