"""Hand-computed examples of the reference model, from the specification's formulas."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import track_fitter_model as tfm  # noqa: E402


def test_window():
    # (2048 * 318) >>> 12 = 159, 650 + (2048 * 2048 * 37 >> 24) = 650 + 9, (1159 - 32) >> 6 = 17
    assert tfm.window(1000, 2048, 1) == (1159, 659, 17)
    # (-100 * 220) >>> 12 rounds down to -6
    assert tfm.window(10, -100, 0) == (4, 450, 0)
    assert tfm.window(5, -4096, 3) == (0, 1200, 0)
    # 450 + (4095 * 4095 * 12 >> 24) = 450 + 11, and the pair is held at 126
    assert tfm.window(8191, 4095, 0) == (8191, 461, 126)
    assert tfm.segment_pair(17) == (18, 17)
    assert tfm.curvature_bin(-1) == 7
    assert tfm.curvature_bin(2048) == 2


def lane_example(z0_cut=tfm.RESET_Z0_CUT, cot_cut=tfm.RESET_COT_CUT, odd_tag=0x25):
    # superlayer 0, phi0 1000, omega 0: phi 1000, arc 450, segments 15 (odd) and 16 (even)
    win = tfm.window(1000, 0, 0)
    config = tfm.Config(z0_cut=z0_cut, cot_cut=cot_cut)
    return tfm.lane(0, win, 0x25, 0x25 << 8 | 100, odd_tag << 8 | 20, config)


def test_candidates():
    # even: dphi 100 * 40 >> 8 = 15, offsets 41 and 71; odd: dphi 3, offsets -11 and -5
    # z = (offset * 57) >>> 4: 146, 252, -40, -18; reset limit 200 + (450 * 255 >> 8) = 448
    lane = lane_example()
    assert [z for _, z in lane.candidates] == [146, 252, -40, -18]
    assert all(valid for valid, _ in lane.candidates)
    assert lane.kept == (-18, -40)

    # a word of another event in the odd bank is not a hit
    assert lane_example(odd_tag=0x21).kept == (146, 252)


def test_cone_limit_and_duplicate():
    # COT_CUT 0x10: limit = Z0_CUT + (450 * 16 >> 8) = Z0_CUT + 28
    assert lane_example(z0_cut=12, cot_cut=0x10).kept == (-18, -40)
    assert lane_example(z0_cut=11, cot_cut=0x10).kept == (-18, -18)
    assert lane_example(z0_cut=0, cot_cut=0x10).kept == (-18, -18)
    assert not lane_example(z0_cut=0, cot_cut=0, odd_tag=0x21).present


def absent():
    return tfm.Lane(False, (0, 0), [])


def test_scores_and_ties():
    terms = [[0] * 4 for _ in range(4)]
    terms[0][0] = 1
    lanes = [tfm.Lane(True, (5, -5), []), absent(), absent(), absent()]
    best, scores = tfm.best_combination(lanes, terms)
    assert scores == [25] * 16
    assert best == 0

    # -z0^2 prefers the larger |z|: every odd combination scores -25, the lowest of them is 1
    terms[0][0] = -1
    lanes[0] = tfm.Lane(True, (3, -5), [])
    best, scores = tfm.best_combination(lanes, terms)
    assert scores[0] == -9 and scores[1] == -25
    assert best == 1

    # 2 z0 z1 with kept (2, -3) and (4, 1): 16, -24, 4, -6
    terms[0][0] = 0
    terms[0][1] = terms[1][0] = 1
    lanes[1] = tfm.Lane(True, (4, 1), [])
    lanes[0] = tfm.Lane(True, (2, -3), [])
    best, scores = tfm.best_combination(lanes, terms)
    assert scores[:4] == [16, -24, 4, -6]
    assert best == 1


# line through (450, z0) and (650, z1): z0 = 3.25 z0 - 2.25 z1, cot = (z1 - z0) / 200
TWO_LAYER_FIT = tfm.pack_fit([13312, -9216, 0, 0], [-2621, 2621, 0, 0], [256, 512, 0, 0])


def test_fit():
    # z0 = (13312 * 100 - 9216 * 150) >>> 12 = -51200 >>> 12 = -13
    # cot = (2621 * 50) >>> 8 = 511
    # r0 = 100 + 13 - (511 * 450 >>> 11) = 1, r1 = 150 + 13 - (511 * 650 >>> 11) = 1
    # e0 = 1 * 256 >> 8 = 1, e1 = 1 * 512 >> 8 = 2
    result = tfm.fit([100, 150, 0, 0], 0b0011, [450, 650, 850, 1050], TWO_LAYER_FIT)
    assert (result.z0, result.cot) == (-13, 511)
    assert result.residuals[:2] == [1, 1]
    assert result.weighted[:2] == [1, 2]
    assert (result.worst, result.quality) == (1, 3)


def evaluate_with(z, mask, words, cut):
    """Track at phi0 1000, omega 0 (arcs 450 to 1050, bin 0) with the lanes' z given directly."""
    lanes = [tfm.Lane(bool((mask >> i) & 1), (z[i], z[i]), []) for i in range(4)]
    coefficients = tfm.CoefficientTable()
    for entry, word in words.items():
        coefficients.write_entry(entry, word)
    config = tfm.Config(residual_cut=cut)
    track = tfm.Track(1000, 0, 0x25, 7)
    original = tfm.lane
    sequence = iter(lanes)
    tfm.lane = lambda *arguments: next(sequence)
    try:
        store = tfm.HitStore()
        store.newest[1] = 0x25
        store.expired[1] = False
        return tfm.evaluate(track, store, coefficients, config)
    finally:
        tfm.lane = original


def test_refit_and_not_fitted():
    three_layer_fit = tfm.pack_fit([13312, -9216, 0, 0], [-2621, 2621, 0, 0], [256, 512, 256, 0])
    refit = tfm.pack_fit([13312, -9216, 0, 0], [-2621, 2621, 0, 0], [512, 512, 0, 0])
    words = {tfm.coefficient_address(1, 0b0111, 0): three_layer_fit,
             tfm.coefficient_address(1, 0b0011, 0): refit}

    # r2 = 300 + 13 - (511 * 850 >>> 11) = 101, e2 = 101 > 100: drop superlayer 2 and refit
    # refit: e0 = e1 = 1 * 512 >> 8 = 2, quality 4, not tested against the cut again
    for cut in (100, 1):
        detail = evaluate_with([100, 150, 300, 0], 0b0111, words, cut)
        assert detail.first.quality == 104
        assert detail.result == tfm.Result(-13, 511, 4, 0b0011, tfm.STATUS_FITTED, 1, 0x25, 7)

    # e2 = 101 is not larger than a cut of 101
    detail = evaluate_with([100, 150, 300, 0], 0b0111, words, 101)
    assert detail.result == tfm.Result(-13, 511, 104, 0b0111, tfm.STATUS_FITTED, 0, 0x25, 7)

    # two layers, worst e1 = 2: kept at a cut of 2, dropped at 1 and then not fitted
    words = {tfm.coefficient_address(1, 0b0011, 0): TWO_LAYER_FIT}
    detail = evaluate_with([100, 150, 0, 0], 0b0011, words, 2)
    assert detail.result == tfm.Result(-13, 511, 3, 0b0011, tfm.STATUS_FITTED, 0, 0x25, 7)
    detail = evaluate_with([100, 150, 0, 0], 0b0011, words, 1)
    assert detail.result == tfm.Result(0, 0, 0, 0b0001, tfm.STATUS_NOT_FITTED, 0, 0x25, 7)

    # one layer is never fitted
    detail = evaluate_with([100, 0, 0, 0], 0b0001, words, 0x100)
    assert detail.result == tfm.Result(0, 0, 0, 0b0001, tfm.STATUS_NOT_FITTED, 0, 0x25, 7)


def test_result_word():
    word = tfm.pack_result(tfm.Result(-13, 511, 3, 0b0011, 0, 0, 0x25, 7))
    assert word == 0x072500C00C1FFFF3
    assert tfm.unpack_result(word) == (-13, 511, 3, 0b0011, 0, 0, 0x25, 7)
    assert tfm.pack_track(1000, -1, 0x25, 7) == 7 << 34 | 0x25 << 26 | 0x1FFF << 13 | 1000


def test_hit_store():
    fitter = tfm.TrackFitter()
    fitter.xt.write(0, 0x32, 0x6564)

    # time 101: word 0x32, odd byte 0x65; segment 16 goes to the even bank at {01, 001000}
    fitter.present_hits([(0, 0x252065)])
    assert fitter.store.banks[0][0][0x48] == 0x2565
    assert fitter.store.newest[1] == 0x25

    # the lowest stream decides the newest tag of a slot
    fitter.present_hits([(2, 0x2D2001), (1, 0x292001)])
    assert fitter.store.newest[1] == 0x29

    # a stale word is rewritten as cleared {6'b0, ~slot, 8'h00}, the newest tag's words stay
    fitter.present_hits([(3, 0x292065)])
    fitter.store.scrub()
    assert fitter.store.banks[0][0][0x48] == 0x0200
    assert fitter.store.banks[3][0][0x48] == 0x2900
    fitter.store.expire(1)
    fitter.store.scrub()
    assert fitter.store.banks[3][0][0x48] == 0x0200


def test_track_through_banks():
    fitter = tfm.TrackFitter()
    fitter.xt.write(0, 50, 100 << 8)
    fitter.xt.write(0, 10, 20)

    # the even hit and odd hit of the candidate example, superlayer 0 only
    fitter.present_hits([(0, tfm.pack_hit(0x25, 16, 101))])
    fitter.present_hits([(0, tfm.pack_hit(0x25, 15, 20))])
    detail = fitter.evaluate(tfm.pack_track(1000, 0, 0x25, 7))
    assert detail.lanes[0].kept == (-18, -40)
    assert fitter.result_word(tfm.pack_track(1000, 0, 0x25, 7)) == 7 << 56 | 0x25 << 48 | 1 << 42 | 1 << 38

    # a track of another tag in the slot is expired
    assert fitter.result_word(tfm.pack_track(1000, 0, 0x29, 9)) == 9 << 56 | 0x29 << 48 | 2 << 42


def test_offset_bound():
    # Every crossing azimuth with the largest drift distance on both hits: the offset from the
    # crossing peaks at 96 + 39 = 135 phi units (phi 0, odd wire 96, superlayer 0), and z at
    # (135 * 57) >> 4 = 480 mm, far inside the 12-bit range.
    config = tfm.Config(z0_cut=0xFFF, cot_cut=0xFF)
    largest = 0
    for layer in range(tfm.SUPERLAYERS):
        for phi in range(8192):
            win = tfm.window(phi, 0, layer)
            lane = tfm.lane(layer, win, 0x25, 0x25FF, 0x25FF, config)
            largest = max([largest] + [abs(z) for _, z in lane.candidates])
    assert largest == 480, largest


def test_clamp_refused():
    # a window whose segment pair lies far from its crossing would need the clamp
    win = tfm.Window(4000, 450, 0)
    try:
        tfm.lane(0, win, 0x25, 0x2500, 0x2500, tfm.Config())
    except tfm.ClampError:
        return
    raise AssertionError("the model formed a candidate that the 12-bit clamp would cut")


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except AssertionError as error:
                failures += 1
                print("FAIL", name, error)
    sys.exit(1 if failures else 0)
