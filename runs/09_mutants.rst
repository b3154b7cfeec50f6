Mutants and coverage
====================

The sign-off command draws 30 mutants over all modules and 20 more in control logic. Before the bench was extended it caught 26 of 30 and 16 of 20. Four survivors then got better tests: close scores from small projection terms (an evaluator row sum bit), floods on every stream (the ``HIT_DROPS`` saturation compare), four slots expiring with words in both banks (a scrub target never loaded), and a scrub race in all eight banks (the scrub-cancel compare). The bench now catches 27 of 30 and 19 of 20.

Four survivors remain, within the bars:

======== ============================================================= ================================================================
Mutant   Change                                                        Why no run sees it
======== ============================================================= ================================================================
18       ``u_reset.meta_q`` stuck at 1                                  ``track_ready`` rises after 261 cycles instead of 262; the specification allows at most 262
32       the table error flag cleared while an access is under way     the flag is 1 there only when a time-out meets a grant, and the access's end clears it anyway
33       track number bit 10 of the start record inverted between      the record is read 7 cycles after a start, after an even number of toggles
         starts
100      an arc-length register loaded in every cycle but its own      at N = 1 the next track's window lands after the one cycle that uses it; it would show at N = 2
======== ============================================================= ================================================================

Coverage reached 99.5% of lines (781 of 785) and 99.1% of branches (323 of 326). Two points are excluded in the sign-off configuration with their reasons: the lanes' 12-bit clamp of z, which the window's segment pair keeps from acting, and a request that meets the core idle but not ready, which the AHB side withdraws before the core leaves its shortest reset.
