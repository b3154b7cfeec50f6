Weighted residual range
=======================

A one-line fault in the fit passed every bench run: the saturated weighted residual in
``track_fit`` taking bits 14 to 0 of the product instead of bits 15 to 0, so that a weighted
residual from 0x8000 to 0xFFFF lost its top bit. Such a residual decides a result in two ways that
the ports show. Against ``RESIDUAL_CUT`` it decides whether the worst layer is dropped, and so the
mask, the refit flag and the refit's z0, cot theta and quality. In the sum it decides the quality
when the other layers sum below 0x1000. The RTL is unchanged; 8803d1d adds the case that shows the
fault.

Why no run showed it
--------------------

``tests/cases/weighted_range_probe.py`` builds every case that the generator writes and runs the
reference model over it twice, as it is and with the same fault. It counts the weighted residuals
of every fit and refit that lie from 0x8000 to 0xFFFF before saturation, and the results that the
fault changes. It checks nothing; at 8803d1d plus the script it printed:

==================== ====== ======================= ===============
Case                 Tracks Layers 0x8000 to 0xFFFF Results changed
==================== ====== ======================= ===============
``workload``         307    0                       0
``refit_all``        131    0                       0
``refit_spacing``    55     0                       0
``not_fitted``       50     0                       0
``ties``             36     0                       0
``cone``             31     0                       0
``scrub_fresh``      64     0                       0
``quiet_superlayer`` 49     0                       0
``scores``           60     0                       0
``saturation``       49     12                      0
``weighted_range``   40     86                      28
==================== ====== ======================= ===============

The cases with the geometry's residual weights (64 units a standard deviation) keep their
weighted residuals far below 0x8000. ``saturation`` reaches the range, but its ``RESIDUAL_CUT`` is
0xFFFF, so no layer is dropped, and the quality of each of its tracks with such a layer stays
saturated with the fault too. The bench's hand-built tracks use unit residual weights and
residuals of at most 228.

The new case
------------

``weighted_range`` (``tests/cases/generate_cases.py``) loads ``RESIDUAL_CUT`` 0x7FFF and fit
entries that hold the geometry's z0 and cot theta weights negated, so that each residual is about
twice the hit's z, with residual weights from 0x8000 to 0xFFFF. Its tracks have z0 up to 200 mm and
cot theta up to 0.2 of either sign, and each was kept only if the model gave it the wanted kind:

- 24 tracks whose worst weighted residual lies from 0x8000 to 0xFFFF without saturating, six with
  each superlayer as the worst: three at four layers and two at three layers, refitted without
  it, and one at two layers, not fitted;
- 8 tracks of three or four layers whose worst weighted residual lies from 0x4000 to 0x7FFF, fitted
  with every layer;
- 4 tracks whose worst product exceeds 16 bits and saturates to 0xFFFF, refitted;
- 4 refits that keep one weighted residual from 0x8000 to 0x8FFF and others that sum below 0x1000,
  so that the quality saturates from that residual alone.

The case run plays it last, after ``not_fitted``, ``saturation``, ``ties``, ``refit_spacing``,
``cone`` and ``scores``, in the block's, the ECO revision's and the context's design descriptions.
It adds 157 us to the run's simulated time, which ends at 953 us, inside the bench's 2 ms watchdog.

Results
-------

Bench builds with the simulator of the sign-off bench, from the same files as the sign-off bench,
on the RTL and on an RTL copy with the fault, at ``EVALUATORS`` = 1 and at 2 (copies made by
``scripts/set_evaluators.py``). At N = 1 all 12 runs were run on both, and the case run also with the old
list of six cases:

=========================================== ============ ============
Run                                         RTL          Faulty copy
=========================================== ============ ============
the 11 other runs, N = 1                    pass         pass
``+test=case``, the six old cases, N = 1    pass         pass
``+test=case +case=weighted_range``, N = 1  pass         fail
``+test=case +case=weighted_range``, N = 2  pass         fail
=========================================== ============ ============

Both faulty copies fail at the first track of the case, whose worst layer (superlayer 0, a
weighted residual from 0x8000 to 0xFFFF) is kept:

.. code-block:: text

   case: result 1 of track 00000001c2981356 (accepted in cycle 9768)
      seen     007001ffffefe09b z0=155 cot=-258 quality=4095 mask=0111 status=0 refit=0 reserved=0 tag=70 number=00
      expected 007011bfffee40a5 z0=165 cot=-284 quality=4095 mask=0110 status=0 refit=1 reserved=0 tag=70 number=00

The landing checks (``.ci/run``) in a clean clone of 8803d1d, alone and with an empty HOME,
passed 36 of 36 steps in 14 min 34 s. They include the sign-off command's bench group on the
block, the ECO revision, the derivative, the derivative's ECO revision and the context, each
with the new case list and each 16 of 16 items. On the block its coverage group passed 6 of 6
and its mutants group caught 29 of 30 and 19 of 20, with the same survivors as before (33 and
101).

The layouts are unchanged, since the RTL is. Their whole sign-off runs were not repeated for this
commit, and their records (runs 75 and 77 to 79) ran the bench before the new case.
