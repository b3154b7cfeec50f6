"""Bit-accurate functional model of the track fitter (results only, no cycle timing)."""

from collections import namedtuple

SUPERLAYERS = 4
COMBINATIONS = 16
SEGMENTS = 128
SLOTS = 4
BANK_WORDS = 256

# geometry, one entry a superlayer
RADIUS = (450, 650, 850, 1050)
BEND = (220, 318, 416, 514)
ARC = (12, 37, 80, 150)
DRIFT = (40, 28, 22, 18)
STEREO = (57, -47, 41, -37)

STATUS_FITTED = 0
STATUS_NOT_FITTED = 1
STATUS_EXPIRED = 2

KIND_PROJECTION = 0
KIND_FIT = 1

# register map (byte addresses)
ADDR_ID = 0x0000
ADDR_STATUS = 0x0004
ADDR_RETENTION = 0x0008
ADDR_Z0_CUT = 0x000C
ADDR_COT_CUT = 0x0010
ADDR_RESIDUAL_CUT = 0x0014
ADDR_DRIFT_CUT = 0x0018
XT_BASE = 0x1000
XT_STRIDE = 0x0400
COEF_BASE = 0x4000

RESET_RETENTION = 0x1000
RESET_Z0_CUT = 0x0C8
RESET_COT_CUT = 0xFF
RESET_RESIDUAL_CUT = 0x0100


# fixed-point helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bits_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def popcount(value):
    return bin(value).count("1")


# registers

class Config:
    def __init__(self, retention=RESET_RETENTION, z0_cut=RESET_Z0_CUT,
                 cot_cut=RESET_COT_CUT, residual_cut=RESET_RESIDUAL_CUT):
        self.retention = retention
        self.z0_cut = z0_cut
        self.cot_cut = cot_cut
        self.residual_cut = residual_cut

    def write(self, address, data):
        if address == ADDR_RETENTION:
            self.retention = data & 0x7FFF
        elif address == ADDR_Z0_CUT:
            self.z0_cut = data & 0xFFF
        elif address == ADDR_COT_CUT:
            self.cot_cut = data & 0xFF
        elif address == ADDR_RESIDUAL_CUT:
            self.residual_cut = data & 0xFFFF


# words at the ports

Track = namedtuple("Track", "phi0 omega tag number")
Hit = namedtuple("Hit", "tag segment time")


def pack_track(phi0, omega, tag, number, reserved=0):
    return ((phi0 & 0x1FFF) | (omega & 0x1FFF) << 13 | (tag & 0xFF) << 26
            | (number & 0xFF) << 34 | (reserved & 0x3FFFFF) << 42)


def unpack_track(word):
    return Track(bits_of(word, 0, 13), to_signed(bits_of(word, 13, 13), 13),
                 bits_of(word, 26, 8), bits_of(word, 34, 8))


def pack_hit(tag, segment, time):
    return (tag & 0xFF) << 16 | (segment & 0x7F) << 9 | (time & 0x1FF)


def unpack_hit(word):
    return Hit(bits_of(word, 16, 8), bits_of(word, 9, 7), bits_of(word, 0, 9))


Result = namedtuple("Result", "z0 cot quality mask status refit tag number")


def pack_result(result):
    return ((result.z0 & 0xFFF) | (result.cot & 0x3FFF) << 12
            | (result.quality & 0xFFF) << 26 | (result.mask & 0xF) << 38
            | (result.status & 0x3) << 42 | (result.refit & 1) << 44
            | (result.tag & 0xFF) << 48 | (result.number & 0xFF) << 56)


def unpack_result(word):
    return Result(to_signed(bits_of(word, 0, 12), 12), to_signed(bits_of(word, 12, 14), 14),
                  bits_of(word, 26, 12), bits_of(word, 38, 4), bits_of(word, 42, 2),
                  bits_of(word, 44, 1), bits_of(word, 48, 8), bits_of(word, 56, 8))


# window

Window = namedtuple("Window", "phi arc base")


def window(phi0, omega, layer):
    phi = min(8191, max(0, phi0 + ((omega * BEND[layer]) >> 12)))
    arc = usat(RADIUS[layer] + ((omega * omega * ARC[layer]) >> 24), 12)
    base = 0 if phi < 32 else min((phi - 32) >> 6, 126)
    return Window(phi, arc, base)


def curvature_bin(omega):
    return (omega & 0x1FFF) >> 10


def segment_pair(base):
    """Even and odd segment of the pair base, base + 1."""
    if base & 1:
        return base + 1, base
    return base, base + 1


def bank_address(tag, segment):
    return (tag & 3) << 6 | segment >> 1


# candidates

Lane = namedtuple("Lane", "present kept candidates")


def candidate_z(offset, layer):
    return sat((offset * STEREO[layer]) >> 4, 12)


class ClampError(ArithmeticError):
    pass


def check_unclamped(offset, layer):
    """The segment pair around the crossing keeps an offset within 135 phi units and z within
    481 mm, so the 12-bit clamp of z never acts. The RTL's clamp is left out of the coverage on
    that ground, and every candidate the model forms checks it."""
    z = (offset * STEREO[layer]) >> 4
    if z != sat(z, 12):
        raise ClampError("superlayer %d: offset %d gives z = %d, which the 12-bit clamp would cut"
                         % (layer, offset, z))


def cone_limit(arc, config):
    return config.z0_cut + ((arc * config.cot_cut) >> 8)


def lane(layer, win, tag, even_word, odd_word, config):
    """Candidates of one superlayer: (valid, z) for numbers 0 to 3, and the two kept z values."""
    even_segment, odd_segment = segment_pair(win.base)
    limit = cone_limit(win.arc, config)
    candidates = []
    for segment, word in ((even_segment, even_word), (odd_segment, odd_word)):
        hit = (word >> 8) == tag
        distance = word & 0xFF
        wire = 64 * segment + 32
        dphi = (distance * DRIFT[layer]) >> 8
        for offset in (wire - dphi - win.phi, wire + dphi - win.phi):
            check_unclamped(offset, layer)
            z = candidate_z(offset, layer)
            candidates.append((hit and abs(z) <= limit, z))

    ranked = sorted((abs(z), number) for number, (valid, z) in enumerate(candidates) if valid)
    if not ranked:
        return Lane(False, (0, 0), candidates)
    first = candidates[ranked[0][1]][1]
    second = candidates[ranked[1][1]][1] if len(ranked) > 1 else first
    return Lane(True, (first, second), candidates)


# coefficient words

def coefficient_address(kind, mask, curvature):
    return kind << 7 | (mask & 0xF) << 3 | (curvature & 7)


def pack_projection(terms):
    word = 0
    for i in range(SUPERLAYERS):
        for j in range(SUPERLAYERS):
            word |= (terms[i][j] & 0xFFF) << (12 * (4 * i + j))
    return word


def unpack_projection(word):
    return [[to_signed(bits_of(word, 12 * (4 * i + j), 12), 12) for j in range(SUPERLAYERS)]
            for i in range(SUPERLAYERS)]


def pack_fit(z0_weights, cot_weights, residual_weights):
    word = 0
    for i in range(SUPERLAYERS):
        word |= (z0_weights[i] & 0xFFFF) << (16 * i)
        word |= (cot_weights[i] & 0xFFFF) << (64 + 16 * i)
        word |= (residual_weights[i] & 0xFFFF) << (128 + 16 * i)
    return word


def unpack_fit(word):
    z0_weights = [to_signed(bits_of(word, 16 * i, 16), 16) for i in range(SUPERLAYERS)]
    cot_weights = [to_signed(bits_of(word, 64 + 16 * i, 16), 16) for i in range(SUPERLAYERS)]
    residual_weights = [bits_of(word, 128 + 16 * i, 16) for i in range(SUPERLAYERS)]
    return z0_weights, cot_weights, residual_weights


# scoring

def combination_z(lanes, combination):
    return [lanes[i].kept[(combination >> i) & 1] if lanes[i].present else 0
            for i in range(SUPERLAYERS)]


def score(terms, z):
    return sum(terms[i][j] * z[i] * z[j] for i in range(SUPERLAYERS) for j in range(SUPERLAYERS))


def best_combination(lanes, terms):
    scores = [score(terms, combination_z(lanes, c)) for c in range(COMBINATIONS)]
    best = min(range(COMBINATIONS), key=lambda c: (scores[c], c))
    return best, scores


# fit

Fit = namedtuple("Fit", "z0 cot residuals weighted worst quality")


def fit(z, mask, arcs, fit_word):
    z0_weights, cot_weights, residual_weights = unpack_fit(fit_word)
    z0 = sat(sum(z0_weights[i] * z[i] for i in range(SUPERLAYERS)) >> 12, 12)
    cot = sat(sum(cot_weights[i] * z[i] for i in range(SUPERLAYERS)) >> 8, 14)
    residuals = [0] * SUPERLAYERS
    weighted = [0] * SUPERLAYERS
    worst = None
    for i in range(SUPERLAYERS):
        if not (mask >> i) & 1:
            continue
        residuals[i] = z[i] - z0 - ((cot * arcs[i]) >> 11)
        weighted[i] = usat((abs(residuals[i]) * residual_weights[i]) >> 8, 16)
        if worst is None or weighted[i] > weighted[worst]:
            worst = i
    quality = usat(sum(weighted), 12)
    return Fit(z0, cot, residuals, weighted, worst, quality)


# tables and hit banks

class XtTables:
    def __init__(self):
        self.words = [[0] * 256 for _ in range(SUPERLAYERS)]

    def write(self, layer, index, data):
        self.words[layer][index] = data & 0xFFFF

    def distance(self, layer, time):
        word = self.words[layer][time >> 1]
        return (word >> 8) & 0xFF if time & 1 else word & 0xFF


class CoefficientTable:
    def __init__(self):
        self.entries = [0] * 256

    def write_word(self, entry, k, data):
        if k > 5:
            return
        shift = 32 * k
        self.entries[entry] = (self.entries[entry] & ~(0xFFFFFFFF << shift)) | ((data & 0xFFFFFFFF) << shift)

    def write_entry(self, entry, word):
        self.entries[entry] = word & ((1 << 192) - 1)

    def words(self, entry):
        return [(self.entries[entry] >> (32 * k)) & 0xFFFFFFFF for k in range(6)]


def cleared_word(slot):
    return ((~slot) & 3) << 8


def is_cleared(address, word):
    return ((word >> 8) & 3) != address >> 6


class HitStore:
    """Functional state of the eight hit banks and the four event slots."""

    def __init__(self):
        cleared = [cleared_word(address >> 6) for address in range(BANK_WORDS)]
        self.banks = [[list(cleared) for _ in range(2)] for _ in range(SUPERLAYERS)]
        self.newest = [0] * SLOTS
        self.expired = [True] * SLOTS

    def present(self, hits, xt):
        """Hits of one cycle as (stream, hit word); returns the bank writes made."""
        decided = set()
        for stream, word in sorted(hits):
            tag = word >> 16
            slot = tag & 3
            if slot in decided:
                continue
            decided.add(slot)
            if tag != self.newest[slot] or self.expired[slot]:
                self.newest[slot] = tag
                self.expired[slot] = False

        writes = []
        for stream, word in sorted(hits):
            hit = unpack_hit(word)
            distance = xt.distance(stream, hit.time)
            address = bank_address(hit.tag, hit.segment)
            self.banks[stream][hit.segment & 1][address] = hit.tag << 8 | distance
            writes.append((stream, hit.segment & 1, address))
        return writes

    def expire(self, slot):
        self.expired[slot] = True

    def scrub(self):
        """Result of a complete scrub pass in every bank."""
        for layer_banks in self.banks:
            for bank in layer_banks:
                for address, word in enumerate(bank):
                    slot = address >> 6
                    if is_cleared(address, word):
                        continue
                    if (word >> 8) != self.newest[slot] or self.expired[slot]:
                        bank[address] = cleared_word(slot)

    def read(self, layer, segment, tag):
        return self.banks[layer][segment & 1][bank_address(tag, segment)]


# track evaluation

Detail = namedtuple("Detail", "result windows lanes mask best scores z first refit_fit dropped")


def evaluate(track, store, coefficients, config):
    """Result of one track against the present state of the banks and tables."""
    if store.expired[track.tag & 3] or store.newest[track.tag & 3] != track.tag:
        result = Result(0, 0, 0, 0, STATUS_EXPIRED, 0, track.tag, track.number)
        return Detail(result, None, None, 0, None, None, None, None, None, None)

    windows = [window(track.phi0, track.omega, layer) for layer in range(SUPERLAYERS)]
    lanes = []
    for layer, win in enumerate(windows):
        even_segment, odd_segment = segment_pair(win.base)
        lanes.append(lane(layer, win, track.tag, store.read(layer, even_segment, track.tag),
                          store.read(layer, odd_segment, track.tag), config))
    mask = sum(1 << i for i in range(SUPERLAYERS) if lanes[i].present)

    curvature = curvature_bin(track.omega)
    terms = unpack_projection(coefficients.entries[coefficient_address(KIND_PROJECTION, mask, curvature)])
    best, scores = best_combination(lanes, terms)
    z = combination_z(lanes, best)
    arcs = [win.arc for win in windows]

    def not_fitted(left):
        return Result(0, 0, 0, left, STATUS_NOT_FITTED, 0, track.tag, track.number)

    if popcount(mask) < 2:
        return Detail(not_fitted(mask), windows, lanes, mask, best, scores, z, None, None, None)

    first = fit(z, mask, arcs, coefficients.entries[coefficient_address(KIND_FIT, mask, curvature)])
    if first.weighted[first.worst] <= config.residual_cut:
        result = Result(first.z0, first.cot, first.quality, mask, STATUS_FITTED, 0, track.tag, track.number)
        return Detail(result, windows, lanes, mask, best, scores, z, first, None, None)

    dropped = first.worst
    remaining = mask & ~(1 << dropped)
    if popcount(remaining) < 2:
        return Detail(not_fitted(remaining), windows, lanes, mask, best, scores, z, first, None, dropped)

    z_refit = [0 if i == dropped else z[i] for i in range(SUPERLAYERS)]
    second = fit(z_refit, remaining, arcs,
                 coefficients.entries[coefficient_address(KIND_FIT, remaining, curvature)])
    result = Result(second.z0, second.cot, second.quality, remaining, STATUS_FITTED, 1, track.tag, track.number)
    return Detail(result, windows, lanes, mask, best, scores, z, first, second, dropped)


class TrackFitter:
    """Tables, registers and banks as software and the hit streams leave them."""

    def __init__(self):
        self.config = Config()
        self.xt = XtTables()
        self.coefficients = CoefficientTable()
        self.store = HitStore()

    def write_register(self, address, data):
        if XT_BASE <= address < XT_BASE + SUPERLAYERS * XT_STRIDE:
            offset = address - XT_BASE
            self.xt.write(offset // XT_STRIDE, (offset % XT_STRIDE) >> 2, data)
        elif COEF_BASE <= address < COEF_BASE + 256 * 32:
            offset = address - COEF_BASE
            self.coefficients.write_word(offset >> 5, (offset >> 2) & 7, data)
        else:
            self.config.write(address, data)

    def present_hits(self, hits):
        return self.store.present(hits, self.xt)

    def evaluate(self, track_word):
        return evaluate(unpack_track(track_word), self.store, self.coefficients, self.config)

    def result_word(self, track_word):
        return pack_result(self.evaluate(track_word).result)
