#!/usr/bin/env python3
# ============================================================================
# ut_model.py : bit-exact reference model of the slice
# ============================================================================
"""Bit-exact reference model of ut_track_finder, one function per stage.

A region is four lists of 32-bit hit words (layers x, u, v, x) without the
terminators. run_case() returns, for every lane, the expected words as
(eor, data) pairs, and a trace of every region for the case generator.

    python3 model/ut_model.py --selftest
"""

import math
import random
import sys
from collections import namedtuple


# ============================================================================
# Constants
# ============================================================================
NUM_ENGINES      = 2
LANES_PER_ENGINE = 1
NUM_LANES        = NUM_ENGINES * LANES_PER_ENGINE

MAX_HITS      = 256
HELD_HITS     = 16
SEARCH_PROBES = 8
NUM_BINS      = 64
TAG_MODULO    = 16

# At most 64 full blocks in a list, so at most 64 x 65 + 1 block pairs in a doublet
BLOCK_SLOTS     = 4
MAX_BLOCK_PAIRS = 64 * 65 + 1

FRAC_BITS  = 16
POS_MIN    = -32768
POS_MAX    = 32767
CHI2_MAX   = 4095
CHI2_MUL   = 3
CHI2_SHIFT = 8
COUNT_BITS = 32

# Window centers: x0, x3, ty
UC_COEFS = (56863, 8424, 8813)
VC_COEFS = (8424, 56863, -9668)

# Fit rows: x0, u, v, x3, ty
FIT_COEFS = {
    "X":  (13275,   16384,   16384,   19618,  214),
    "TX": (-324720, 0,       0,       324720, 0),
    "Y":  (-277884, 375971,  -375971, 277884, 640),
    "R":  (130822,  -131322, -131322, 130822, -1714),
}
FIT_NAMES = ("X", "TX", "Y", "R")

# Geometry: z in mm, stereo angle in degrees
Z_LAYERS    = (2330.0, 2370.0, 2600.0, 2640.0)
Z_REF       = 2500.0
STEREO_DEG  = 5.0
POS_UNIT_MM = 0.1875 / 8

Config = namedtuple("Config", "slope_window stereo_window chi2_cut kick")

DEFAULT_CONFIG = Config(0x400, 0x040, 0x100, tuple([0] * NUM_BINS))


# ============================================================================
# Fixed point
# ============================================================================
def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value):
    return max(POS_MIN, min(POS_MAX, value))


def round_half_away(total):
    magnitude = (abs(total) + (1 << (FRAC_BITS - 1))) >> FRAC_BITS
    return -magnitude if total < 0 else magnitude


def fixed_sum(coefs, inputs):
    """Full-width sum, then one rounding and 16-bit saturation."""
    total = sum(c * x for c, x in zip(coefs, inputs))
    return total, saturate(round_half_away(total))


def is_tie(total):
    return total % (1 << FRAC_BITS) == 1 << (FRAC_BITS - 1)


def hit_pos(word):
    return to_signed(word >> 16, 16)


def hit_word(pos, cluster=0, index=0):
    return ((pos & 0xFFFF) << 16) | ((cluster & 0xFF) << 8) | (index & 0xFF)


# ============================================================================
# Hit ingest
# ============================================================================
def ingest(words):
    """Keeps the first 256 hits of a layer, returns (kept, overflow)."""
    return list(words[:MAX_HITS]), len(words) > MAX_HITS


# ============================================================================
# Doublet former
# ============================================================================
def form_doublets(first, last, window):
    """Pairs last-x hits with the held first-x hits, returns (h0, h3) words."""
    held = []
    head = 0
    doublets = []
    for h3 in last:
        x3 = hit_pos(h3)

        # loads, oldest dropped at 16
        while head < len(first) and hit_pos(first[head]) <= x3 + window:
            if len(held) == HELD_HITS:
                held.pop(0)
            held.append(first[head])
            head += 1

        # emission, oldest first
        for h0 in held:
            if abs(x3 - hit_pos(h0)) <= window:
                doublets.append((h0, h3))
    return doublets


# ============================================================================
# Predictor
# ============================================================================
def slope_bin(x0, x3):
    return max(0, min(NUM_BINS - 1, ((x3 - x0) >> 6) + 32))


def predict(x0, x3, kick):
    bin_ = slope_bin(x0, x3)
    ty = kick[bin_]
    uc_sum, uc = fixed_sum(UC_COEFS, (x0, x3, ty))
    vc_sum, vc = fixed_sum(VC_COEFS, (x0, x3, ty))
    return {"x0": x0, "x3": x3, "bin": bin_, "ty": ty,
            "uc": uc, "vc": vc, "uc_sum": uc_sum, "vc_sum": vc_sum}


def doublet_word(doublet):
    return ((doublet["x0"] & 0xFFFF) << 48
            | (doublet["x3"] & 0xFFFF) << 32
            | (doublet["uc"] & 0xFFFF) << 16
            | (doublet["vc"] & 0xFFFF))


# ============================================================================
# Gather engine
# ============================================================================
def deal(items, ways):
    return [items[way::ways] for way in range(ways)]


def lower_bound(positions, lower):
    """Clamped search with eight probes, r in 0 to 255."""
    count = len(positions)
    r = 0
    for bit in range(SEARCH_PROBES - 1, -1, -1):
        probe = r + (1 << bit) - 1
        greater_or_equal = probe >= count or positions[probe] >= lower
        if not greater_or_equal:
            r += 1 << bit
    return r


def window_read(positions, center, half_width):
    """Returns the search result, the window hits from r on and the hits anywhere in the list."""
    lower = center - half_width
    upper = center + half_width
    r = lower_bound(positions, lower)
    slots = [slot for slot in range(r, len(positions)) if lower <= positions[slot] <= upper]
    inside = sum(1 for p in positions if lower <= p <= upper)
    return {"lower": lower, "upper": upper, "r": r, "slots": slots, "inside": inside}


def block_hits(positions, window, block):
    """Window hits of one block of four slots; slots are not reduced modulo 256."""
    first = window["r"] + BLOCK_SLOTS * block
    return [slot for slot in range(first, first + BLOCK_SLOTS)
            if slot < len(positions) and window["lower"] <= positions[slot] <= window["upper"]]


def pair_blocks(u_positions, u_window, v_positions, v_window):
    """Block pairs of a doublet and its (u slot, v slot) pairings, u-major within a block pair."""
    a = b = 0
    block_pairs = []
    pairings = []
    while len(block_pairs) < MAX_BLOCK_PAIRS:
        u_block = block_hits(u_positions, u_window, a)
        v_block = block_hits(v_positions, v_window, b)
        block_pairs.append((a, b, len(u_block) * len(v_block)))
        pairings += [(u, v) for u in u_block for v in v_block]

        # next block pair
        if b == 0 and not (u_block and v_block):
            break
        if len(v_block) == BLOCK_SLOTS:
            b += 1
        elif len(u_block) == BLOCK_SLOTS:
            a, b = a + 1, 0
        else:
            break
    else:
        raise AssertionError("doublet not finished after %d block pairs" % MAX_BLOCK_PAIRS)
    return block_pairs, pairings


def block_pair_count(nu, nv):
    """Block pairs of a sorted doublet with nu and nv window hits, both above 0."""
    return -(-nu // BLOCK_SLOTS) * (nv // BLOCK_SLOTS + 1) + (1 if nu % BLOCK_SLOTS == 0 else 0)


# ============================================================================
# Fit lane
# ============================================================================
def fit(x0, u, v, x3, ty):
    result = {}
    for name in FIT_NAMES:
        total, value = fixed_sum(FIT_COEFS[name], (x0, u, v, x3, ty))
        result[name] = value
        result[name + "_sum"] = total
    r = result["R"]
    result["chi2"] = min(CHI2_MAX, (CHI2_MUL * r * r) >> CHI2_SHIFT)
    return result


def track_word(params, tag):
    return ((params["X"] & 0xFFFF) << 48
            | (params["TX"] & 0xFFFF) << 32
            | (params["Y"] & 0xFFFF) << 16
            | params["chi2"] << 4
            | tag)


def eor_word(count, tag):
    assert 0 <= count < 1 << COUNT_BITS
    return count << 16 | tag


# ============================================================================
# Region and case
# ============================================================================
def run_region(layers, config, tag):
    """Runs one region, returns its trace with the words of every lane."""
    kept = []
    overflow = []
    for words in layers:
        hits, over = ingest(words)
        kept.append(hits)
        overflow.append(over)
    u_list = [hit_pos(w) for w in kept[1]]
    v_list = [hit_pos(w) for w in kept[2]]

    doublets = []
    for k, (h0, h3) in enumerate(form_doublets(kept[0], kept[3], config.slope_window)):
        doublet = predict(hit_pos(h0), hit_pos(h3), config.kick)
        doublet["k"] = k
        doublet["engine"] = k % NUM_ENGINES
        doublets.append(doublet)

    lanes = [[] for _ in range(NUM_LANES)]
    quads = []
    for engine, share in enumerate(deal(doublets, NUM_ENGINES)):
        q = 0
        for doublet in share:
            doublet["u_window"] = window_read(u_list, doublet["uc"], config.stereo_window)
            doublet["v_window"] = window_read(v_list, doublet["vc"], config.stereo_window)
            block_pairs, pairings = pair_blocks(u_list, doublet["u_window"], v_list, doublet["v_window"])
            doublet["block_pairs"] = block_pairs
            doublet["pairings"] = len(pairings)
            for u, v in ((u_list[a], v_list[b]) for a, b in pairings):
                lane = engine * LANES_PER_ENGINE + q % LANES_PER_ENGINE
                quad = fit(doublet["x0"], u, v, doublet["x3"], doublet["ty"])
                quad.update({"k": doublet["k"], "engine": engine, "q": q, "lane": lane,
                             "x0": doublet["x0"], "u": u, "v": v, "x3": doublet["x3"],
                             "ty": doublet["ty"]})
                quad["track"] = quad["chi2"] <= config.chi2_cut
                if quad["track"]:
                    lanes[lane].append((0, track_word(quad, tag)))
                quads.append(quad)
                q += 1

    tracks = [len(words) for words in lanes]
    for lane in range(NUM_LANES):
        lanes[lane].append((1, eor_word(tracks[lane], tag)))

    return {"tag": tag, "config": config, "raw": [len(w) for w in layers],
            "kept": kept, "overflow": overflow, "doublets": doublets,
            "quads": quads, "tracks": tracks, "lanes": lanes}


def run_case(regions, config, config2=None, switch_region=None):
    """Runs the regions of a case, config2 applies from switch_region on."""
    lanes = [[] for _ in range(NUM_LANES)]
    traces = []
    for number, layers in enumerate(regions):
        active = config
        if config2 is not None and number >= switch_region:
            active = config2
        trace = run_region(layers, active, number % TAG_MODULO)
        for lane in range(NUM_LANES):
            lanes[lane].extend(trace["lanes"][lane])
        traces.append(trace)
    return lanes, traces


# ============================================================================
# Self-test
# ============================================================================
def geometry():
    """Layer offsets from zref in position units, stereo cos and sin."""
    dz = [(z - Z_REF) / POS_UNIT_MM for z in Z_LAYERS]
    angle = math.radians(STEREO_DEG)
    return dz, math.cos(angle), math.sin(angle)


def design_matrix():
    """Measurement = A (X, TX, Y) + t ty, slopes as plain numbers."""
    dz, cos_a, sin_a = geometry()
    rows = [[1.0, dz[0], 0.0],
            [cos_a, cos_a * dz[1], sin_a],
            [cos_a, cos_a * dz[2], -sin_a],
            [1.0, dz[3], 0.0]]
    ty_col = [0.0, sin_a * dz[1], -sin_a * dz[2], 0.0]
    return rows, ty_col


def solve(matrix, rhs):
    """Gaussian elimination with partial pivoting."""
    size = len(rhs)
    work = [list(matrix[i]) + [rhs[i]] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda i: abs(work[i][col]))
        work[col], work[pivot] = work[pivot], work[col]
        for row in range(size):
            if row != col:
                factor = work[row][col] / work[col][col]
                for j in range(col, size + 1):
                    work[row][j] -= factor * work[col][j]
    return [work[i][size] / work[i][i] for i in range(size)]


def float_fit(measurements, ty):
    """Least squares for X, TX, Y with ty known, plus 4 x the null residual."""
    rows, ty_col = design_matrix()
    target = [m - t * ty for m, t in zip(measurements, ty_col)]
    normal = [[sum(rows[k][i] * rows[k][j] for k in range(4)) for j in range(3)]
              for i in range(3)]
    rhs = [sum(rows[k][i] * target[k] for k in range(4)) for i in range(3)]
    params = solve(normal, rhs)
    null = null_vector(rows)
    r = 4.0 * sum(n * m for n, m in zip(null, target))
    return params, r


def null_vector(rows):
    """Unit vector n with n A = 0, sign fixed by n[0] > 0."""
    cofactors = []
    for skip in range(4):
        minor = [rows[k] for k in range(4) if k != skip]
        det = (minor[0][0] * (minor[1][1] * minor[2][2] - minor[1][2] * minor[2][1])
               - minor[0][1] * (minor[1][0] * minor[2][2] - minor[1][2] * minor[2][0])
               + minor[0][2] * (minor[1][0] * minor[2][1] - minor[1][1] * minor[2][0]))
        cofactors.append(det if skip % 2 == 0 else -det)
    norm = math.sqrt(sum(c * c for c in cofactors))
    sign = 1.0 if cofactors[0] > 0 else -1.0
    return [sign * c / norm for c in cofactors]


def derived_coefficients():
    """Coefficients rounded from the geometry, in the layout of the tables."""
    rows, ty_col = design_matrix()
    dz, cos_a, sin_a = geometry()
    scale = 1 << FRAC_BITS
    derived = {}
    for index, name in enumerate(("X", "TX", "Y")):
        unit = [0.0, 0.0, 0.0]
        unit[index] = 1.0
        # row of the pseudo-inverse: solve (A'A) w = e, then A w
        weights = solve([[sum(rows[k][i] * rows[k][j] for k in range(4)) for j in range(3)]
                         for i in range(3)], unit)
        row = [sum(rows[k][i] * weights[i] for i in range(3)) for k in range(4)]
        factor = scale if name == "TX" else 1.0
        ty_coef = -sum(r * t for r, t in zip(row, ty_col)) * factor
        derived[name] = tuple(round(c * factor * scale) for c in row) + (round(ty_coef),)
    null = null_vector(rows)
    ty_coef = -4.0 * sum(n * t for n, t in zip(null, ty_col))
    derived["R"] = tuple(round(4.0 * n * scale) for n in null) + (round(ty_coef),)

    z_origin = [z / POS_UNIT_MM for z in Z_LAYERS]
    for name, layer, sign in (("uc", 1, 1.0), ("vc", 2, -1.0)):
        frac = (dz[layer] - dz[0]) / (dz[3] - dz[0])
        derived[name] = (round(cos_a * (1.0 - frac) * scale), round(cos_a * frac * scale),
                         round(sign * sin_a * z_origin[layer]))
    return derived


def straight_track(rng):
    """Integer hits of a random straight track, with its ty."""
    dz, cos_a, sin_a = geometry()
    z_origin = [z / POS_UNIT_MM for z in Z_LAYERS]
    while True:
        x_ref = rng.uniform(-25000.0, 25000.0)
        tx = rng.uniform(-0.3, 0.3)
        ty = rng.randint(-16000, 16000)
        y_ref = ty / 65536.0 * (Z_REF / POS_UNIT_MM) + rng.uniform(-300.0, 300.0)
        x = [x_ref + tx * d for d in dz]
        y = [y_ref + ty / 65536.0 * d for d in dz]
        measured = [x[0], cos_a * x[1] + sin_a * y[1], cos_a * x[2] - sin_a * y[2], x[3]]
        hits = [int(math.floor(m + 0.5)) for m in measured]
        if all(POS_MIN <= h <= POS_MAX for h in hits):
            return hits, ty, z_origin


def window_lists(rng, nu, nv, half_width):
    """Sorted u and v lists with nu and nv hits inside windows at 0, the rest outside."""
    lists = []
    for count in (nu, nv):
        room = MAX_HITS - count
        below = rng.randint(0, room)
        above = rng.randint(0, room - below)
        positions = sorted(rng.randint(-half_width, half_width) for _ in range(count))
        positions = ([-half_width - 1 - rng.randrange(1000) for _ in range(below)] + positions
                     + [half_width + 1 + rng.randrange(1000) for _ in range(above)])
        lists.append(sorted(positions))
    return lists


def check_blocks(check, rng_seed):
    """Sorted lists pair every u-v couple once, in P block pairs."""
    rng = random.Random(rng_seed)
    half_width = 40

    # example of the specification
    u_list, v_list = window_lists(rng, 5, 6, half_width)
    u_window = window_read(u_list, 0, half_width)
    v_window = window_read(v_list, 0, half_width)
    block_pairs, _ = pair_blocks(u_list, u_window, v_list, v_window)
    check(block_pairs == [(0, 0, 16), (0, 1, 8), (1, 0, 4), (1, 1, 2)],
          "Nu = 5, Nv = 6 gives block pairs %s" % block_pairs)

    # slot 256 and above never wraps to slot 0
    wrap = [0, 0, 0] + [-100] * 252 + [0]
    window = window_read(wrap, 0, 4)
    check(window["r"] == 255 and block_hits(wrap, window, 0) == [255], "slot 255 without a wrap")
    wrap = [0, 0, 0, 0] + [-100] * 248 + [0, 0, 0, 0]
    window = window_read(wrap, 0, 4)
    block_pairs, pairings = pair_blocks(wrap, window, [0], window_read([0], 0, 4))
    check(window["r"] == 252 and len(pairings) == 4 and len(block_pairs) == 2, "full block at slot 252")

    counts = list(range(0, 21)) + [63, 64, 65, 127, 128, 255, 256]
    for nu in counts:
        for nv in counts:
            u_list, v_list = window_lists(rng, nu, nv, half_width)
            u_window = window_read(u_list, 0, half_width)
            v_window = window_read(v_list, 0, half_width)
            block_pairs, pairings = pair_blocks(u_list, u_window, v_list, v_window)
            check(len(u_window["slots"]) == nu and len(v_window["slots"]) == nv,
                  "lists for Nu = %d, Nv = %d" % (nu, nv))
            couples = [(a, b) for a in u_window["slots"] for b in v_window["slots"]]
            check(len(pairings) == nu * nv and sorted(pairings) == couples,
                  "Nu = %d, Nv = %d: pairings not every u-v couple once" % (nu, nv))

            # order: each u block against every v block in turn
            u_blocks = [u_window["slots"][i:i + BLOCK_SLOTS] for i in range(0, nu, BLOCK_SLOTS)]
            v_blocks = [v_window["slots"][i:i + BLOCK_SLOTS] for i in range(0, nv, BLOCK_SLOTS)]
            ordered = [(a, b) for u_block in u_blocks for v_block in v_blocks for a in u_block for b in v_block]
            check(pairings == ordered, "Nu = %d, Nv = %d: pairings out of block-pair order" % (nu, nv))
            expected = block_pair_count(nu, nv) if nu and nv else 1
            check(len(block_pairs) == expected, "Nu = %d, Nv = %d: %d block pairs, P = %d"
                  % (nu, nv, len(block_pairs), expected))


def selftest(seed=1, tracks=2000):
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # constants against the geometry
    derived = derived_coefficients()
    for name in FIT_NAMES:
        check(derived[name] == FIT_COEFS[name],
              "%s coefficients %s, geometry gives %s" % (name, FIT_COEFS[name], derived[name]))
    check(derived["uc"] == UC_COEFS, "uc coefficients %s, geometry gives %s" % (UC_COEFS, derived["uc"]))
    check(derived["vc"] == VC_COEFS, "vc coefficients %s, geometry gives %s" % (VC_COEFS, derived["vc"]))

    # rounding ties and saturation
    half = 1 << 15
    one = 1 << 16
    for total, expect in ((half, 1), (-half, -1), (half - 1, 0), (-(half - 1), 0),
                          (3 * half, 2), (-3 * half, -2), (5 * half + 1, 3), (-5 * half - 1, -3),
                          (32767 * one + half - 1, 32767), (32767 * one + half, 32767),
                          (-32768 * one, -32768), (-32768 * one - half, -32768),
                          (40000 * one, 32767), (-40000 * one, -32768)):
        check(saturate(round_half_away(total)) == expect,
              "round(%d) = %d, expected %d" % (total, saturate(round_half_away(total)), expect))
    check(fixed_sum(FIT_COEFS["TX"], (0, 0, 0, 2048, 0))[1] == 10148, "TX tie at x3 - x0 = 2048")
    check(fixed_sum(FIT_COEFS["TX"], (2048, 0, 0, 0, 0))[1] == -10148, "TX tie at x3 - x0 = -2048")
    check(fixed_sum(FIT_COEFS["X"], (32767, 32767, 32767, 32767, 100))[1] == 32767, "X saturation high")
    check(fixed_sum(FIT_COEFS["X"], (-32768, -32768, -32768, -32768, -100))[1] == -32768,
          "X saturation low")
    check(fit(0, 0, 0, 0, 0)["chi2"] == 0, "chi2 of zero")
    for r_value, expect in ((591, 4093), (-591, 4093), (592, 4095), (-592, 4095), (9, 0), (10, 1)):
        check(min(CHI2_MAX, (CHI2_MUL * r_value * r_value) >> CHI2_SHIFT) == expect,
              "chi2 of R = %d" % r_value)

    # search and window reads
    check(lower_bound([], 0) == 0, "search of an empty list")
    full = list(range(0, 2560, 10))
    check(lower_bound(full, 5000) == 255, "search clamps at 255")
    check(lower_bound(full, 2545) == 255, "search finds the last slot")
    check(lower_bound(full, -5) == 0, "search below the list")
    check(window_read(full, 2555, 5)["slots"] == [255], "window at the top of a full list")
    check(window_read([0, 1, 2, 3], 2, 2)["slots"] == [0, 1, 2, 3], "window of four hits")

    # block pairs and pairings
    check_blocks(check, rng_seed=seed)

    # end-of-region word
    check(eor_word(1 << 16, 5) == 0x1_0000_0005, "count 65536 in bits [47:16]")
    check(eor_word((1 << 27) - 1, 15) >> 16 == (1 << 27) - 1, "largest count of a lane")

    # former: oldest dropped at 16
    first = [hit_word(p) for p in range(20)]
    doublets = form_doublets(first, [hit_word(10)], 100)
    check([hit_pos(h0) for h0, _ in doublets] == list(range(4, 20)), "former holds the last 16")

    # fit against floating-point least squares
    rng = random.Random(seed)
    dz, cos_a, sin_a = geometry()
    worst = {name: 0.0 for name in FIT_NAMES}
    worst_center = 0.0
    worst_chi2 = 0
    for _ in range(tracks):
        hits, ty, z_origin = straight_track(rng)
        params, r_float = float_fit(hits, ty / 65536.0)
        expected = {"X": params[0], "TX": params[1] * 65536.0, "Y": params[2], "R": r_float}
        result = fit(hits[0], hits[1], hits[2], hits[3], ty)
        for name in FIT_NAMES:
            worst[name] = max(worst[name], abs(result[name] - expected[name]))
        worst_chi2 = max(worst_chi2, result["chi2"])

        # centers against a track from the origin in y
        tx = (hits[3] - hits[0]) / (dz[3] - dz[0])
        x_at = [hits[0] + tx * (d - dz[0]) for d in dz]
        u_true = cos_a * x_at[1] + sin_a * ty / 65536.0 * z_origin[1]
        v_true = cos_a * x_at[2] - sin_a * ty / 65536.0 * z_origin[2]
        centers = predict(hits[0], hits[3], [ty] * NUM_BINS)
        worst_center = max(worst_center, abs(centers["uc"] - u_true), abs(centers["vc"] - v_true))

    for name in FIT_NAMES:
        check(worst[name] <= 1.0, "%s differs from the float fit by %.3f" % (name, worst[name]))
    check(worst_center <= 1.0, "window centers differ from the float line by %.3f" % worst_center)
    check(worst_chi2 <= 1, "chi2 of a straight track reaches %d" % worst_chi2)

    print("selftest: %d tracks, largest differences X %.3f TX %.3f Y %.3f R %.3f centers %.3f, "
          "largest chi2 %d" % (tracks, worst["X"], worst["TX"], worst["Y"], worst["R"],
                               worst_center, worst_chi2))
    for message in failures:
        print("FAIL: " + message)
    print("selftest %s" % ("FAILED" if failures else "passed"))
    return not failures


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(0 if selftest() else 1)
    print("usage: %s --selftest" % sys.argv[0])
    sys.exit(2)
