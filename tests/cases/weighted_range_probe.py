#!/usr/bin/env python3
"""Counts, for every case that generate_cases.py writes, the weighted residuals that lie from
0x8000 to 0xFFFF before saturation, and the results that change when the fit drops bit 15 of
the saturated weighted residual (the fault that the weighted_range case is there to show).
Prints one line a case; it checks nothing and its figures are quoted in runs/ ("Weighted
residual range")."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import generate_cases as gc  # noqa: E402

tfm = gc.tfm
true_fit = tfm.fit
in_range = []


def counting_fit(z, mask, arcs, fit_word):
    result = true_fit(z, mask, arcs, fit_word)
    _, _, weights = tfm.unpack_fit(fit_word)
    for i in range(tfm.SUPERLAYERS):
        if (mask >> i) & 1 and 0x8000 <= (abs(result.residuals[i]) * weights[i]) >> 8 <= 0xFFFF:
            in_range.append(i)
    return result


def faulty_fit(z, mask, arcs, fit_word):
    """The fit with bits 14 to 0 taken for an unsaturated weighted residual."""
    result = true_fit(z, mask, arcs, fit_word)
    _, _, weights = tfm.unpack_fit(fit_word)
    weighted = list(result.weighted)
    worst = None
    for i in range(tfm.SUPERLAYERS):
        if not (mask >> i) & 1:
            continue
        product = (abs(result.residuals[i]) * weights[i]) >> 8
        weighted[i] = 0xFFFF if product > 0xFFFF else product & 0x7FFF
        if worst is None or weighted[i] > weighted[worst]:
            worst = i
    return tfm.Fit(result.z0, result.cot, result.residuals, weighted, worst,
                   tfm.usat(sum(weighted), 12))


def main():
    evaluators = gc.evaluators_from_package()
    builders = {
        "workload": lambda: gc.workload(evaluators),
        "refit_all": lambda: gc.refit_all(evaluators),
        "refit_spacing": lambda: gc.refit_spacing(evaluators),
        "not_fitted": gc.not_fitted,
        "ties": gc.ties,
        "cone": gc.cone,
        "scrub_fresh": gc.scrub_fresh,
        "quiet_superlayer": gc.quiet_superlayer,
        "scores": gc.scores,
        "saturation": gc.saturation,
        "weighted_range": gc.weighted_range,
    }
    for name, build in builders.items():
        tfm.fit = true_fit
        case = build()
        in_range.clear()
        tfm.fit = counting_fit
        good = [detail.result for detail in case.expected()]
        tfm.fit = faulty_fit
        bad = [detail.result for detail in case.expected()]
        tfm.fit = true_fit
        changed = sum(a != b for a, b in zip(good, bad))
        print("%-18s %4d tracks %4d weighted residuals from 0x8000 to 0xFFFF %4d results changed"
              % (name, len(good), len(in_range), changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
