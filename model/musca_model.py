#!/usr/bin/env python3
"""Bit-exact reference model of Musca-CQI."""

import argparse
import math
import sys
import time

import numpy as np

LANES = 6
TONES = 256
SUBBANDS = 16
HYPOTHESES = 64
POSITIONS = 16
PASSES = 4
TERMS = 112
BEATS = 4 * TONES

# Rotation table, 256 * exp(j*pi*t/4)
C_RE = (256, 181, 0, -181, -256, -181, 0, 181)
C_IM = (0, 181, 256, 181, 0, -181, -256, -181)

# Jacobian-log correction, as printed in the specification
CT = (
    62, 58, 55, 51, 48, 45, 42, 39, 36, 34, 31, 29, 27, 25, 23, 21,
    20, 18, 17, 16, 14, 13, 12, 11, 10, 10, 9, 8, 8, 7, 6, 6,
    5, 5, 5, 4, 4, 4, 3, 3, 3, 2, 2, 2, 2, 2, 2, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0,
)
assert CT == tuple(math.floor(64 * math.log2(1 + 2 ** (-(8 * i + 4) / 64)) + 0.5) for i in range(64))
CT_ARRAY = np.array(CT, dtype=np.int64)

ALPHABET = (1, 1, 2, 2, 4, 4, 5, 5, 5, 5, 8, 8, 9, 9, 10, 10)
TERM_COUNT = (16, 32, 64)
BITS = (2, 4, 6)
CURVE_SHIFT = (0, 1, 2)

ID_VALUE = 0x4D435100
THR_RESET = tuple(8 * k - 16 for k in range(1, 16))


def sat(bits, x):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def signed(bits, x):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def clamp(low, high, x):
    return max(low, min(high, x))


# Beats and tone words

def pack_beat(samples):
    """Four (I, Q) pairs, port 0 first, to one 96-bit beat."""
    beat = 0
    for port, (i, q) in enumerate(samples):
        beat |= ((i & 0xFFF) | (q & 0xFFF) << 12) << (24 * port)
    return beat


def unpack_beat(beat):
    return [(signed(12, beat >> (24 * port)), signed(12, beat >> (24 * port + 12))) for port in range(4)]


def tone_words(beats):
    assert len(beats) == BEATS
    words = []
    for tone in range(TONES):
        word = 0
        for antenna in range(4):
            word |= beats[4 * tone + antenna] << (96 * antenna)
        words.append(word)
    return words


def tone_samples(tone_word):
    """H[r][p] as (I, Q), receive antenna r, port p."""
    return [unpack_beat(tone_word >> (96 * antenna)) for antenna in range(4)]


# Channel Gram matrix

GRAM_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def channel_gram(tone_word):
    h = tone_samples(tone_word)
    r16 = []
    for p in range(4):
        x = sum(h[r][p][0] ** 2 + h[r][p][1] ** 2 for r in range(4))
        r16.append(sat(18, (x + 128) >> 8))
    for p, q in GRAM_PAIRS:
        re = sum(h[r][p][0] * h[r][q][0] + h[r][p][1] * h[r][q][1] for r in range(4))
        im = sum(h[r][p][0] * h[r][q][1] - h[r][p][1] * h[r][q][0] for r in range(4))
        r16.append(sat(18, (re + 128) >> 8))
        r16.append(sat(18, (im + 128) >> 8))
    return r16


def gram_matrix(r16):
    """Full 4x4 R as two lists of rows (real, imaginary)."""
    re = [[0] * 4 for _ in range(4)]
    im = [[0] * 4 for _ in range(4)]
    for p in range(4):
        re[p][p] = r16[p]
    for v, (p, q) in enumerate(GRAM_PAIRS):
        re[p][q] = re[q][p] = r16[4 + 2 * v]
        im[p][q] = r16[5 + 2 * v]
        im[q][p] = -r16[5 + 2 * v]
    return re, im


# Hypotheses and precoders

def hyp_of(pass_no, position):
    return 32 * ((position + pass_no) & 1) + 8 * pass_no + (position >> 1)


def precoder(h):
    i = h & 31
    l = i >> 2
    if h < 32:
        n = i & 3
        return 1, (0, l, 2 * n % 8, (2 * n + l) % 8), None
    o = (i >> 1) & 1
    n = i & 1
    l2 = l + 4 * o
    first = (0, l, 2 * n, (2 * n + l) % 8)
    second = (0, l2 % 8, (2 * n + 4) % 8, (2 * n + 4 + l2) % 8)
    return 2, first, second


def rank_of(h):
    return 1 if h < 32 else 2


def _rotation_matrices(kc, kd):
    are = [[C_RE[(kd[q] - kc[p]) % 8] for q in range(4)] for p in range(4)]
    aim = [[C_IM[(kd[q] - kc[p]) % 8] for q in range(4)] for p in range(4)]
    return are, aim


def _u(r_re, r_im, kc, kd):
    are, aim = _rotation_matrices(kc, kd)
    u_re = sum(are[p][q] * r_re[p][q] - aim[p][q] * r_im[p][q] for p in range(4) for q in range(4))
    u_im = sum(are[p][q] * r_im[p][q] + aim[p][q] * r_re[p][q] for p in range(4) for q in range(4))
    return u_re, u_im


def codebook_gram(r16, h):
    r_re, r_im = gram_matrix(r16)
    rank, first, second = precoder(h)
    u11_re, u11_im = _u(r_re, r_im, first, first)
    assert u11_im == 0
    if rank == 1:
        g = sat(18, (u11_re + 512) >> 10)
        return g, g, 0, 0
    u22_re, u22_im = _u(r_re, r_im, second, second)
    u12_re, u12_im = _u(r_re, r_im, first, second)
    assert u22_im == 0
    return (
        sat(18, (u11_re + 1024) >> 11),
        sat(18, (u22_re + 1024) >> 11),
        sat(18, (u12_re + 1024) >> 11),
        sat(18, (u12_im + 1024) >> 11),
    )


# Pair terms

# The specification gives D in units of half the minimum distance, but its
# alphabet (1, 2, 5, ...) is that of differences in units of the minimum
# distance. Only noise_scales depends on the reading, and it takes the latter.
def term_coeffs(t):
    if t < 16:
        m, k = 0, t
    elif t < 48:
        m, k = 1, t - 16
    else:
        m, k = 2, t - 48
    group = TERM_COUNT[m] // 4
    a = ALPHABET[k % group]
    z = k // group
    return ((m, a, 0, 0, 0), (m, 0, a, 0, 0), (m, a, a, 2 * a, 0), (m, a, a, 0, -2 * a))[z]


TERM_TABLE = tuple(term_coeffs(t) for t in range(TERMS))


def minstar(x, y):
    d = abs(x - y)
    if d < 512:
        return min(x, y) - CT[d >> 3]
    return min(x, y)


def scaled_distance(g4, t, noise3):
    m, c11, c22, c12r, c12i = TERM_TABLE[t]
    q = clamp(0, (1 << 24) - 1, c11 * g4[0] + c22 * g4[1] + c12r * g4[2] + c12i * g4[3])
    return min(4095, (q * noise3[m]) >> 20)


def tone_detail(r16, h, noise3, lanes=LANES):
    """Every intermediate of one tone, for RTL debugging.

    lanes_acc[m][lane] is the lane accumulator before the final fold, T[m]
    the folded sum and mi[m] the per-layer MI.
    """
    g4 = codebook_gram(r16, h)
    rank = rank_of(h)
    e = [scaled_distance(g4, t, noise3) for t in range(TERMS)]
    acc = [[None] * lanes for _ in range(3)]
    for t in range(TERMS):
        m = TERM_TABLE[t][0]
        lane = t % lanes
        if acc[m][lane] is None:
            acc[m][lane] = e[t]
        else:
            acc[m][lane] = minstar(acc[m][lane], e[t])
    folded = []
    mi = []
    for m in range(3):
        total = 0
        for lane in range(lanes):
            total = minstar(total, acc[m][lane])
        folded.append(total)
        b = BITS[m]
        mi.append(clamp(0, 64 * b, 64 * b + total))
    return {"g": g4, "rank": rank, "e": e, "lanes_acc": acc, "T": tuple(folded), "mi": tuple(mi)}


def tone_mi(r16, h, noise3, lanes=LANES):
    return tone_detail(r16, h, noise3, lanes=lanes)["mi"]


# Vectorized path over hypotheses and tones

def _minstar_array(x, y):
    d = np.abs(x - y)
    correction = np.where(d < 512, CT_ARRAY[np.minimum(d >> 3, 63)], 0)
    return np.minimum(x, y) - correction


def _sat_array(bits, x):
    top = (1 << (bits - 1)) - 1
    return np.clip(x, -top - 1, top)


def _gram_array(words):
    return np.array([channel_gram(w) for w in words], dtype=np.int64)


def _codebook_gram_array(r_all, hyps):
    """G as int64 [hyp, tone, 4] from R as [tone, 16]."""
    r_re = np.zeros((len(r_all), 4, 4), dtype=np.int64)
    r_im = np.zeros_like(r_re)
    for p in range(4):
        r_re[:, p, p] = r_all[:, p]
    for v, (p, q) in enumerate(GRAM_PAIRS):
        r_re[:, p, q] = r_re[:, q, p] = r_all[:, 4 + 2 * v]
        r_im[:, p, q] = r_all[:, 5 + 2 * v]
        r_im[:, q, p] = -r_all[:, 5 + 2 * v]

    def u(kc, kd):
        are, aim = (np.array(a, dtype=np.int64) for a in _rotation_matrices(kc, kd))
        u_re = np.einsum("pq,tpq->t", are, r_re) - np.einsum("pq,tpq->t", aim, r_im)
        u_im = np.einsum("pq,tpq->t", are, r_im) + np.einsum("pq,tpq->t", aim, r_re)
        return u_re, u_im

    g = np.zeros((len(hyps), len(r_all), 4), dtype=np.int64)
    for index, h in enumerate(hyps):
        rank, first, second = precoder(h)
        u11_re, _ = u(first, first)
        if rank == 1:
            g[index, :, 0] = g[index, :, 1] = _sat_array(18, (u11_re + 512) >> 10)
            continue
        u22_re, _ = u(second, second)
        u12_re, u12_im = u(first, second)
        g[index, :, 0] = _sat_array(18, (u11_re + 1024) >> 11)
        g[index, :, 1] = _sat_array(18, (u22_re + 1024) >> 11)
        g[index, :, 2] = _sat_array(18, (u12_re + 1024) >> 11)
        g[index, :, 3] = _sat_array(18, (u12_im + 1024) >> 11)
    return g


def _mi_array(g, ranks, noise3, lanes):
    """Per-layer MI as int64 [..., 3] from G as [..., 4] and rank as [...]."""
    noise = [int(n) for n in noise3]
    assert all(0 <= n < 1 << 16 for n in noise)
    acc = {}
    for t, (m, c11, c22, c12r, c12i) in enumerate(TERM_TABLE):
        q = c11 * g[..., 0] + c22 * g[..., 1] + c12r * g[..., 2] + c12i * g[..., 3]
        # q * N stays below 2^40, far from the int64 limit
        e = np.minimum(4095, (np.clip(q, 0, (1 << 24) - 1) * noise[m]) >> 20)
        key = (m, t % lanes)
        acc[key] = _minstar_array(acc[key], e) if key in acc else e
    mi = np.zeros(g.shape[:-1] + (3,), dtype=np.int64)
    for m in range(3):
        total = np.zeros(g.shape[:-1], dtype=np.int64)
        for lane in range(lanes):
            total = _minstar_array(total, acc[(m, lane)])
        # The 14-bit accumulator can't wrap: a fold lowers the value by at most 62
        assert total.min(initial=0) >= -(1 << 13) and total.max(initial=0) < 1 << 13
        b = BITS[m]
        mi[..., m] = np.clip(64 * b + total, 0, 64 * b)
    return mi


def _pack_results(mi):
    """Packed results [..., subband] from per-tone MI [..., tone, 3]."""
    sums = mi.reshape(mi.shape[:-2] + (SUBBANDS, TONES // SUBBANDS, 3)).sum(axis=-2)
    fields = sums >> 2
    return fields[..., 0] | fields[..., 1] << 10 | fields[..., 2] << 21


def _results_array(r_all, hyps, noise3, lanes):
    g = _codebook_gram_array(r_all, hyps)
    ranks = np.array([rank_of(h) for h in hyps], dtype=np.int64)[:, None]
    ranks = np.broadcast_to(ranks, g.shape[:2])
    return _pack_results(_mi_array(g, ranks, noise3, lanes))


def tile_results(tone_words, h, noise3, lanes=LANES):
    r_all = _gram_array(tone_words)
    return [int(x) for x in _results_array(r_all, [h], noise3, lanes)[0]]


def pass_results(tone_words, pass_no, noise3, lanes=LANES):
    r_all = _gram_array(tone_words)
    hyps = [hyp_of(pass_no, position) for position in range(POSITIONS)]
    return [[int(x) for x in row] for row in _results_array(r_all, hyps, noise3, lanes)]


def result_fields(result):
    return result & 0x3FF, (result >> 10) & 0x7FF, (result >> 21) & 0x7FF


# Link words

LINK_FIELDS = {
    "gram": (0, 288),
    "tone": (288, 8),
    "kind": (296, 3),
    "position": (299, 4),
    "wake": (303, 1),
    "res_valid": (304, 1),
    "res_owner": (305, 4),
    "res_hyp": (309, 6),
    "res_sub": (315, 4),
    "res_sums": (319, 32),
}
KIND_IDLE, KIND_PASS, KIND_TONE, KIND_LAST = 0, 1, 2, 3


def pack_link(**fields):
    word = 0
    for name, value in fields.items():
        low, width = LINK_FIELDS[name]
        assert 0 <= value < 1 << width, name
        word |= value << low
    return word


def unpack_link(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in LINK_FIELDS.items()}


def gram_field(r16):
    field = 0
    for v, x in enumerate(r16):
        field |= (x & 0x3FFFF) << (18 * v)
    return field


def pass_word(pass_no, noise3):
    field = 0
    for position in range(POSITIONS):
        field |= hyp_of(pass_no, position) << (6 * position)
    for m in range(3):
        field |= noise3[m] << (96 + 16 * m)
    return field | pass_no << 144


# Result store

def result_address(pass_no, subband, position):
    return 64 * pass_no + 4 * subband + (position >> 2)


def result_store_words(results_by_pass):
    """results_by_pass[pass][position][subband] to the 256 store words."""
    words = [0] * 256
    for p in range(PASSES):
        for position in range(POSITIONS):
            for s in range(SUBBANDS):
                value = results_by_pass[p][position][s]
                words[result_address(p, s, position)] |= value << (32 * (position & 3))
    return words


def results_by_pass_of(results):
    """Reorders results[h][s] into [pass][position][subband]."""
    return [[results[hyp_of(p, t)] for t in range(POSITIONS)] for p in range(PASSES)]


# Selection and report

def curve_sinr(curves, m, v):
    index = min(511, v >> CURVE_SHIFT[m])
    return signed(8, curves[64 * m + (index >> 3)] >> (8 * (index & 7)))


def cqi_of(sinr, thr):
    return sum(1 for k in range(15) if sinr >= thr[k])


def select(results, cfg, curves, seq):
    """Report words from results[h][s], as the selector forms them."""
    sums = np.array(results, dtype=np.int64)
    fields = np.stack([sums & 0x3FF, (sums >> 10) & 0x7FF, (sums >> 21) & 0x7FF], axis=-1)
    band = fields.sum(axis=1)
    digest = int(sums.sum()) & 0xFFFFFFFF
    seq_bits = (seq & 0xFF) << 24

    winner = None
    best_rate = -1
    for h in range(HYPOTHESES):
        if not cfg["mask"] >> h & 1:
            continue
        m = int(np.argmax(band[h]))
        rate = rank_of(h) * int(band[h, m])
        if rate > best_rate:
            winner, best_rate = h, rate

    out = {"digest": digest, "winner": winner}
    if winner is None:
        out["words"] = [seq_bits | 1 << 12, 0, 0, 0, digest]
        return out

    m = int(np.argmax(band[winner]))
    thr = cfg["thr"]
    subband_cqi = [cqi_of(curve_sinr(curves, m, int(fields[winner, s, m])), thr) for s in range(SUBBANDS)]
    wideband_cqi = cqi_of(curve_sinr(curves, m, int(band[winner, m]) >> 4), thr)
    rank = rank_of(winner)
    word0 = wideband_cqi | m << 4 | (winner & 31) << 6 | (rank - 1) << 11 | seq_bits
    word1 = sum(subband_cqi[s] << (4 * s) for s in range(8))
    word2 = sum(subband_cqi[8 + s] << (4 * s) for s in range(8))
    out.update(
        words=[word0, word1, word2, best_rate, digest],
        modulation=m,
        rate=best_rate,
        wideband_cqi=wideband_cqi,
        subband_cqi=subband_cqi,
    )
    return out


def report(beats, cfg, curves, seq, lanes=LANES):
    r_all = _gram_array(tone_words(beats))
    table = _results_array(r_all, list(range(HYPOTHESES)), cfg["noise"], lanes)
    results = [[int(x) for x in row] for row in table]
    out = select(results, cfg, curves, seq)
    out["results"] = results
    return out


# Registers

REGISTERS = {
    0x0: "ID",
    0x1: "STATUS",
    0x2: "NOISE_QPSK",
    0x3: "NOISE_16QAM",
    0x4: "NOISE_64QAM",
    0x5: "MASK_LO",
    0x6: "MASK_HI",
    0x8: "CQI_THR0",
    0x9: "CQI_THR1",
    0xA: "CQI_THR2",
    0xB: "CQI_THR3",
    0xC: "CURVE_ADDR",
    0xD: "CURVE_LO",
    0xE: "CURVE_HI",
}
WRITE_MASK = {
    0x2: 0xFFFF, 0x3: 0xFFFF, 0x4: 0xFFFF,
    0x5: 0xFFFFFFFF, 0x6: 0xFFFFFFFF,
    0x8: 0xFFFFFFFF, 0x9: 0xFFFFFFFF, 0xA: 0xFFFFFFFF, 0xB: 0x00FFFFFF,
    0xC: 0xFF, 0xD: 0xFFFFFFFF,
}


def _thr_words(thr):
    words = [0] * 4
    for k, value in enumerate(thr):
        words[k // 4] |= (value & 0xFF) << (8 * (k % 4))
    return words


def reset_registers(lanes=LANES):
    # The register table gives ID's reset value as 0x4D435100 and LANES in
    # [3:0], so we read ID as 0x4D435100 | LANES.
    state = {addr: 0 for addr in range(16)}
    state[0x0] = ID_VALUE | lanes
    state[0x2] = state[0x3] = state[0x4] = 0x0100
    state[0x5] = state[0x6] = 0xFFFFFFFF
    for index, word in enumerate(_thr_words(THR_RESET)):
        state[0x8 + index] = word
    return state


def status_word(dropped=0, sent=0, bank0_full=False, bank1_full=False, busy=False):
    return (dropped & 0xFF) | (sent & 0xFF) << 8 | bank0_full << 16 | bank1_full << 17 | busy << 18


def read_register(addr, state):
    if addr in (0x0, 0x1):
        return state[addr]
    return state[addr] & WRITE_MASK.get(addr, 0)


def write_register(addr, data, state, curves=None):
    """Applies a register write to state, and a CURVE_HI write to curves."""
    if addr == 0xE:
        if curves is not None:
            curves[state[0xC]] = (data & 0xFFFFFFFF) << 32 | state[0xD]
        state[0xC] = (state[0xC] + 1) & 0xFF
    elif addr in WRITE_MASK:
        state[addr] = data & WRITE_MASK[addr]


def config_from_registers(state):
    thr = []
    for k in range(15):
        thr.append(signed(8, state[0x8 + k // 4] >> (8 * (k % 4))))
    return {
        "noise": [state[0x2], state[0x3], state[0x4]],
        "mask": state[0x6] << 32 | state[0x5],
        "thr": thr,
    }


def default_config():
    return config_from_registers(reset_registers())


# Test data

CHANNEL_RMS = 640
MIN_DISTANCE_SQUARED = (2, 2 / 5, 2 / 21)


def noise_scales(snr_db, rms=CHANNEL_RMS):
    """Noise scales N[m] for a receiver at snr_db per receive antenna.

    We take unit-energy symbols, a pair weight of exp(-d^2 / (4 sigma^2)),
    differences D in units of the minimum distance and channel entries of
    power rms^2, which gives N = 2^32 * dmin^2 / (ln 2 * sigma^2). QPSK
    reaches the 16-bit limit near 3 dB and is held there.
    """
    sigma2 = rms ** 2 / 10 ** (snr_db / 10)
    return [clamp(1, 0xFFFF, round(2 ** 32 * d2 / (math.log(2) * sigma2))) for d2 in MIN_DISTANCE_SQUARED]


def random_channel(seed, snr_db=30.0, kind="multipath"):
    """1,024 beats of one report.

    kind is multipath (four Rayleigh paths with delays up to 12 tone periods,
    so subbands differ), flat (one path), los (a Rician channel with a
    codebook beam at K = 10 dB) or fullscale (uniform codes over the whole
    12-bit range, for the saturation corners). snr_db sets the estimation
    error added to the channel. Entries are scaled to CHANNEL_RMS, so
    clipping is rare.
    """
    rng = np.random.default_rng(seed)
    if kind == "fullscale":
        codes = rng.integers(-2048, 2048, size=(TONES, 4, 4, 2))
    else:
        tones = np.arange(TONES)
        paths = 1 if kind == "flat" else 4
        delays = np.sort(rng.uniform(0, 12, paths))
        delays[0] = 0
        power = np.exp(-delays / 4)
        power /= power.sum()
        gains = (rng.standard_normal((paths, 4, 4)) + 1j * rng.standard_normal((paths, 4, 4))) / np.sqrt(2)
        ramp = np.exp(-2j * np.pi * np.outer(tones, delays) / TONES)
        channel = np.einsum("tl,lrp->trp", ramp, gains * np.sqrt(power)[:, None, None])
        if kind == "los":
            beam = int(rng.integers(0, 8))
            phase = int(rng.integers(0, 4))
            tx = np.exp(1j * np.pi / 4 * np.array([0, beam, 2 * phase, 2 * phase + beam]))
            rx = np.exp(2j * np.pi * rng.uniform(0, 1, 4))
            k = 10.0
            channel = np.sqrt(1 / (k + 1)) * channel + np.sqrt(k / (k + 1)) * np.outer(rx, tx)[None, :, :]
        elif kind not in ("multipath", "flat"):
            raise ValueError(f"unknown channel kind {kind}")
        channel *= CHANNEL_RMS / np.sqrt(np.mean(np.abs(channel) ** 2))
        error = np.sqrt(CHANNEL_RMS ** 2 / 10 ** (snr_db / 10) / 2)
        channel += error * (rng.standard_normal(channel.shape) + 1j * rng.standard_normal(channel.shape))
        codes = np.stack([channel.real, channel.imag], axis=-1)
        codes = np.clip(np.rint(codes), -2048, 2047).astype(np.int64)

    beats = []
    for tone in range(TONES):
        for antenna in range(4):
            beats.append(pack_beat([(int(codes[tone, antenna, p, 0]), int(codes[tone, antenna, p, 1])) for p in range(4)]))
    return beats


def default_curves():
    """Curve store words: SINR = (1 - x/b)^-b - 1 at per-layer MI x of b bits.

    Entries are in half-dB, rounded and clamped to the signed 8-bit range, so
    every modulation's curve is non-decreasing. Entry idx of modulation m
    stands for x = idx * 2^sh[m] / 256 bits. Words 192 to 255 are 0.
    """
    curves = [0] * 256
    for m in range(3):
        b = BITS[m]
        for word in range(64):
            value = 0
            for entry in range(8):
                x = (8 * word + entry) * 2 ** CURVE_SHIFT[m] / 256
                if x <= 0:
                    half_db = -128
                elif x >= b:
                    half_db = 127
                else:
                    sinr = (1 - x / b) ** -b - 1
                    half_db = clamp(-128, 127, round(20 * math.log10(sinr)))
                value |= (half_db & 0xFF) << (8 * entry)
            curves[64 * m + word] = value
    return curves


# Command line

def _report_command(args):
    beats = random_channel(args.seed, kind=args.kind)
    cfg = default_config()
    cfg["noise"] = noise_scales(args.snr)
    out = report(beats, cfg, default_curves(), args.seq, lanes=args.lanes)
    for word in out["words"]:
        print(f"{word:08x}")
    return 0


def _selftest_command(args):
    start = time.monotonic()
    beats = random_channel(1)
    words = tone_words(beats)
    noise3 = noise_scales(6)
    r_all = _gram_array(words)
    failures = 0

    # vectorized path against the per-tone path
    for lanes in (3, 4, 5, 6):
        hyps = [5, 40]
        table = _results_array(r_all, hyps, noise3, lanes)
        for index, h in enumerate(hyps):
            mi = [tone_mi(r_all[t].tolist(), h, noise3, lanes=lanes) for t in range(16)]
            sums = [sum(row[m] for row in mi) >> 2 for m in range(3)]
            if result_fields(int(table[index, 0])) != tuple(sums):
                print(f"FAIL lanes {lanes} hypothesis {h} subband 0")
                failures += 1

    # hypotheses per pass
    seen = sorted(hyp_of(p, t) for p in range(PASSES) for t in range(POSITIONS))
    if seen != list(range(HYPOTHESES)):
        print("FAIL pass coverage")
        failures += 1

    report(beats, dict(default_config(), noise=noise3), default_curves(), 0)
    print(f"selftest {'failed' if failures else 'passed'} in {time.monotonic() - start:.1f} s")
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="musca_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    report_parser = commands.add_parser("report", help="print the five report words of a random channel")
    report_parser.add_argument("--seed", type=int, required=True)
    report_parser.add_argument("--lanes", type=int, default=LANES)
    report_parser.add_argument("--snr", type=float, default=6.0, help="receiver SNR in dB for the noise scales")
    report_parser.add_argument("--kind", default="multipath")
    report_parser.add_argument("--seq", type=int, default=0)
    commands.add_parser("selftest")
    args = parser.parse_args(argv)
    if args.command == "report":
        return _report_command(args)
    return _selftest_command(args)


if __name__ == "__main__":
    sys.exit(main())
