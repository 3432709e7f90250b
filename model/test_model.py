#!/usr/bin/env python3
"""Checks of the reference model against floating point and the specification."""

import math
import os
import sys
import time
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import musca_model as mm  # noqa: E402

SEEDS = (1, 2, 3)
KINDS = ("multipath", "flat", "los", "fullscale")


def channel_matrices(beats):
    """Complex H[tone][r][p] decoded with plain shifts."""
    h = np.zeros((mm.TONES, 4, 4), dtype=complex)
    for index, beat in enumerate(beats):
        tone, antenna = divmod(index, 4)
        for port in range(4):
            raw_i = (beat >> (24 * port)) & 0xFFF
            raw_q = (beat >> (24 * port + 12)) & 0xFFF
            i = raw_i - 4096 if raw_i >= 2048 else raw_i
            q = raw_q - 4096 if raw_q >= 2048 else raw_q
            h[tone, antenna, port] = complex(i, q)
    return h


def codebook(h):
    """Precoder W in float, from the N1 = 2, N2 = 1, O1 = 4 definition."""
    i = h & 31
    beam = i >> 2

    def v(l):
        return np.array([1, np.exp(1j * np.pi * l / 4)])

    if h < 32:
        phase = np.exp(1j * np.pi * (i & 3) / 2)
        return np.concatenate([v(beam), phase * v(beam)])[:, None] / 2
    beam2 = beam + 4 * ((i >> 1) & 1)
    phase = np.exp(1j * np.pi * (i & 1) / 2)
    first = np.concatenate([v(beam), phase * v(beam)])
    second = np.concatenate([v(beam2), -phase * v(beam2)])
    return np.stack([first, second], axis=1) / np.sqrt(8)


def complex_gram(r16):
    r = np.zeros((4, 4), dtype=complex)
    for p in range(4):
        r[p, p] = r16[p]
    for v, (p, q) in enumerate(((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))):
        r[p, q] = complex(r16[4 + 2 * v], r16[5 + 2 * v])
        r[q, p] = r[p, q].conjugate()
    return r


def gram_tolerance(r16, h):
    # 181 stands for 256/sqrt(2), so every rotated entry may be off by this much
    step = abs(181 - 256 / math.sqrt(2)) * math.sqrt(2) / 256
    scale = 4 if h < 32 else 8
    return 0.5 + step * np.abs(complex_gram(r16)).sum() / scale + 1e-9


def log_sum(e_values):
    return -64 * math.log2(1 + sum(2 ** (-e / 64) for e in e_values))


def minstar_error_bound():
    worst = 0.0
    for d in range(2048):
        exact = 64 * math.log2(1 + 2 ** (-d / 64))
        table = mm.CT[d >> 3] if d < 512 else 0
        worst = max(worst, abs(exact - table))
    return worst


class Formats(unittest.TestCase):
    def test_beat_fields(self):
        beat = mm.pack_beat([(1, -1), (2047, -2048), (-5, 7), (0, 1)])
        self.assertEqual(beat & 0xFFF, 1)
        self.assertEqual((beat >> 12) & 0xFFF, 0xFFF)
        self.assertEqual((beat >> 24) & 0xFFF, 0x7FF)
        self.assertEqual((beat >> 36) & 0xFFF, 0x800)
        self.assertEqual((beat >> 48) & 0xFFF, 0xFFB)
        self.assertEqual((beat >> 60) & 0xFFF, 7)
        self.assertEqual(beat >> 84, 1)
        self.assertEqual(mm.unpack_beat(beat), [(1, -1), (2047, -2048), (-5, 7), (0, 1)])

    def test_tone_word_layout(self):
        beats = list(range(1, mm.BEATS + 1))
        words = mm.tone_words(beats)
        self.assertEqual(len(words), mm.TONES)
        for tone in (0, 17, 255):
            for antenna in range(4):
                self.assertEqual((words[tone] >> (96 * antenna)) & ((1 << 96) - 1), 4 * tone + antenna + 1)

    def test_random_channel_uses_range(self):
        for kind in KINDS:
            h = channel_matrices(mm.random_channel(7, kind=kind))
            parts = np.concatenate([h.real.ravel(), h.imag.ravel()])
            clipped = np.mean((parts == 2047) | (parts == -2048))
            self.assertLess(clipped, 1e-3 if kind != "fullscale" else 2e-3, kind)
            if kind != "fullscale":
                rms = np.sqrt(np.mean(np.abs(h) ** 2))
                self.assertLess(abs(rms - mm.CHANNEL_RMS), 0.05 * mm.CHANNEL_RMS, kind)

    def test_ct_table(self):
        self.assertEqual(len(mm.CT), 64)
        self.assertEqual(mm.CT[:4], (62, 58, 55, 51))
        self.assertEqual(mm.CT[-5:], (1, 0, 0, 0, 0))


class ChannelGram(unittest.TestCase):
    def test_against_float(self):
        order = [(0, 0), (1, 1), (2, 2), (3, 3)]
        for p, q in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)):
            order += [(p, q, "re"), (p, q, "im")]
        for kind in KINDS:
            beats = mm.random_channel(11, kind=kind)
            h = channel_matrices(beats)
            for tone, word in enumerate(mm.tone_words(beats)):
                exact = h[tone].conj().T @ h[tone] / 256
                model = mm.channel_gram(word)
                for v, key in enumerate(order):
                    x = exact[key[0], key[1]]
                    x = x.imag if len(key) == 3 and key[2] == "im" else x.real
                    if x > 131071:
                        self.assertEqual(model[v], 131071)
                    elif x < -131072:
                        self.assertEqual(model[v], -131072)
                    else:
                        self.assertLessEqual(abs(model[v] - x), 0.5, (kind, tone, v))


class CodebookGram(unittest.TestCase):
    def test_against_float(self):
        for kind in ("multipath", "los", "fullscale"):
            words = mm.tone_words(mm.random_channel(5, kind=kind))
            for tone in range(0, mm.TONES, 5):
                r16 = mm.channel_gram(words[tone])
                r = complex_gram(r16)
                for h in range(mm.HYPOTHESES):
                    w = codebook(h)
                    exact = w.conj().T @ r @ w
                    if h < 32:
                        expected = [exact[0, 0].real] * 2 + [0.0, 0.0]
                    else:
                        expected = [exact[0, 0].real, exact[1, 1].real, exact[0, 1].real, exact[0, 1].imag]
                    model = mm.codebook_gram(r16, h)
                    tolerance = gram_tolerance(r16, h)
                    for x, g in zip(expected, model):
                        if abs(x) > 131071 + tolerance:
                            self.assertIn(g, (131071, -131072))
                        else:
                            self.assertLessEqual(abs(g - x), tolerance, (kind, tone, h))

    def test_vectorized_matches(self):
        words = mm.tone_words(mm.random_channel(2, kind="fullscale"))
        r_all = np.array([mm.channel_gram(w) for w in words], dtype=np.int64)
        g = mm._codebook_gram_array(r_all, list(range(mm.HYPOTHESES)))
        for h in range(mm.HYPOTHESES):
            for tone in (0, 100, 255):
                self.assertEqual(tuple(g[h, tone]), mm.codebook_gram(r_all[tone].tolist(), h))


class ToneMI(unittest.TestCase):
    def test_terms(self):
        counts = [0, 0, 0]
        for t in range(mm.TERMS):
            m, c11, c22, c12r, c12i = mm.term_coeffs(t)
            counts[m] += 1
            self.assertGreater(c11 + c22, 0)
        self.assertEqual(counts, [16, 32, 64])
        self.assertEqual(mm.term_coeffs(48 + 16 * 3 + 15), (2, 10, 10, 0, -20))
        self.assertEqual(mm.term_coeffs(16 + 8 * 2 + 3), (1, 2, 2, 4, 0))

    def test_against_float(self):
        bound = minstar_error_bound()
        errors = []
        for seed, snr in ((1, -3), (2, 3), (3, 12), (4, 25)):
            noise3 = mm.noise_scales(snr)
            words = mm.tone_words(mm.random_channel(seed, kind="multipath" if seed % 2 else "los"))
            for tone in range(0, mm.TONES, 9):
                r16 = mm.channel_gram(words[tone])
                r = complex_gram(r16)
                for h in range(0, mm.HYPOTHESES, 3):
                    for lanes in (3, 4, 5, 6):
                        detail = mm.tone_detail(r16, h, noise3, lanes=lanes)
                        self.check_tone(detail, r, h, noise3, bound, errors, r16)
        errors = np.array(errors)
        print(f"T error against float: mean {np.mean(errors):.2f}, mean abs {np.mean(np.abs(errors)):.2f}, "
              f"max abs {np.max(np.abs(errors)):.2f}, bound per term {bound:.2f}", file=sys.stderr)
        # Rounding errors of the table partly cancel, so the typical error is far below the bound
        self.assertLess(np.mean(np.abs(errors)), 3.0)
        self.assertLess(abs(np.mean(errors)), 2.0)

    def check_tone(self, detail, r, h, noise3, bound, errors, r16):
        w = codebook(h)
        exact = w.conj().T @ r @ w
        if h < 32:
            g = [exact[0, 0].real, exact[0, 0].real, 0.0, 0.0]
        else:
            g = [exact[0, 0].real, exact[1, 1].real, exact[0, 1].real, exact[0, 1].imag]
        g_tolerance = gram_tolerance(r16, h)

        for t in range(mm.TERMS):
            m, c11, c22, c12r, c12i = mm.term_coeffs(t)
            c = (c11, c22, c12r, c12i)
            q = min(max(sum(ci * gi for ci, gi in zip(c, g)), 0), 2 ** 24 - 1)
            e = min(4095.0, q * noise3[m] / 2 ** 20)
            slack = 1 + sum(abs(ci) for ci in c) * g_tolerance * noise3[m] / 2 ** 20
            self.assertLessEqual(abs(detail["e"][t] - e), slack, (h, t))

        first = 0
        for m, count in enumerate(mm.TERM_COUNT):
            exact_t = log_sum(detail["e"][first:first + count])
            first += count
            error = detail["T"][m] - exact_t
            errors.append(error)
            self.assertLessEqual(abs(error), count * bound, (h, m))
            b = mm.BITS[m]
            exact_mi = min(max(64 * b + exact_t, 0), 64 * b)
            self.assertLessEqual(abs(detail["mi"][m] - exact_mi), count * bound + 1)

    def test_lane_order(self):
        r16 = mm.channel_gram(mm.tone_words(mm.random_channel(3))[40])
        noise3 = mm.noise_scales(6)
        for lanes in (3, 4, 5, 6):
            detail = mm.tone_detail(r16, 45, noise3, lanes=lanes)
            for m in range(3):
                self.assertEqual(len(detail["lanes_acc"][m]), lanes)
                for lane in range(lanes):
                    terms = [t for t in range(mm.TERMS) if mm.term_coeffs(t)[0] == m and t % lanes == lane]
                    acc = detail["e"][terms[0]]
                    for t in terms[1:]:
                        acc = mm.minstar(acc, detail["e"][t])
                    self.assertEqual(detail["lanes_acc"][m][lane], acc, (lanes, m, lane))

    def test_vectorized_matches(self):
        words = mm.tone_words(mm.random_channel(9))
        r_all = [mm.channel_gram(w) for w in words]
        noise3 = mm.noise_scales(4)
        for lanes in (3, 4, 5, 6):
            for h in (lanes, 33 + lanes, 20, 63):
                results = mm.tile_results(words, h, noise3, lanes=lanes)
                for s in (0, 7, 15):
                    mi = [mm.tone_mi(r_all[t], h, noise3, lanes=lanes) for t in range(16 * s, 16 * s + 16)]
                    expected = tuple(sum(row[m] for row in mi) >> 2 for m in range(3))
                    self.assertEqual(mm.result_fields(results[s]), expected, (lanes, h, s))


class Passes(unittest.TestCase):
    def test_coverage(self):
        seen = [mm.hyp_of(p, t) for p in range(mm.PASSES) for t in range(mm.POSITIONS)]
        self.assertEqual(sorted(seen), list(range(mm.HYPOTHESES)))

    def test_rank_changes_at_every_boundary(self):
        for t in range(mm.POSITIONS):
            for p in range(mm.PASSES):
                before = mm.rank_of(mm.hyp_of(p, t))
                after = mm.rank_of(mm.hyp_of((p + 1) % mm.PASSES, t))
                self.assertNotEqual(before, after, (t, p))
        for p in range(mm.PASSES):
            ranks = [mm.rank_of(mm.hyp_of(p, t)) for t in range(mm.POSITIONS)]
            self.assertEqual(ranks.count(1), 8)

    def test_pass_word(self):
        noise3 = (0x1234, 0xABCD, 0x0F0F)
        word = mm.pass_word(2, noise3)
        for t in range(mm.POSITIONS):
            self.assertEqual((word >> (6 * t)) & 63, mm.hyp_of(2, t))
        self.assertEqual((word >> 96) & 0xFFFF, 0x1234)
        self.assertEqual((word >> 112) & 0xFFFF, 0xABCD)
        self.assertEqual((word >> 128) & 0xFFFF, 0x0F0F)
        self.assertEqual(word >> 144, 2)

    def test_link_fields(self):
        word = mm.pack_link(kind=mm.KIND_PASS, position=15, wake=1, res_sums=0xFFFFFFFF, res_hyp=63)
        self.assertEqual((word >> 296) & 7, 1)
        self.assertEqual((word >> 299) & 15, 15)
        self.assertEqual((word >> 303) & 1, 1)
        self.assertEqual(word >> 319, 0xFFFFFFFF)
        self.assertEqual((word >> 309) & 63, 63)
        self.assertEqual(mm.unpack_link(word)["res_owner"], 0)

    def test_pass_results(self):
        words = mm.tone_words(mm.random_channel(4))
        noise3 = mm.noise_scales(0)
        table = mm.pass_results(words, 1, noise3)
        self.assertEqual(table[3], mm.tile_results(words, mm.hyp_of(1, 3), noise3))


class ResultStore(unittest.TestCase):
    def test_layout(self):
        by_pass = [[[(p << 12) | (t << 4) | s for s in range(16)] for t in range(16)] for p in range(4)]
        words = mm.result_store_words(by_pass)
        seen = set()
        for address, word in enumerate(words):
            for lane in range(4):
                value = (word >> (32 * lane)) & 0xFFFFFFFF
                p, t, s = value >> 12, (value >> 4) & 0xFF, value & 15
                self.assertEqual(address, 64 * p + 4 * s + (t >> 2))
                self.assertEqual(lane, t & 3)
                seen.add(value)
        self.assertEqual(len(seen), 1024)


class Report(unittest.TestCase):
    curves = mm.default_curves()

    def check_report(self, out, cfg, seq):
        words = out["words"]
        results = np.array(out["results"], dtype=np.int64)
        self.assertEqual(results.shape, (64, 16))
        self.assertEqual(len(words), 5)
        self.assertTrue(all(0 <= w < 1 << 32 for w in words))
        self.assertEqual(words[0] >> 24, seq & 0xFF)
        self.assertEqual((words[0] >> 13) & 0x7FF, 0)
        self.assertEqual(words[4], int(results.sum()) % 2 ** 32)
        self.assertEqual(words[4], out["digest"])

        fields = np.stack([results & 0x3FF, (results >> 10) & 0x7FF, (results >> 21) & 0x7FF], axis=-1)
        self.assertLessEqual(fields[..., 0].max(), 512)
        self.assertLessEqual(fields[..., 1].max(), 1024)
        self.assertLessEqual(fields[..., 2].max(), 1536)
        band = fields.sum(axis=1)
        ranks = np.array([1] * 32 + [2] * 32)
        rates = ranks * band.max(axis=1)
        enabled = [h for h in range(64) if cfg["mask"] >> h & 1]
        if not enabled:
            self.assertIsNone(out["winner"])
            self.assertEqual(words[0] & 0xFFFFFF, 1 << 12)
            self.assertEqual(words[1:4], [0, 0, 0])
            return

        best = max(rates[h] for h in enabled)
        winner = min(h for h in enabled if rates[h] == best)
        self.assertEqual(out["winner"], winner)
        self.assertEqual(words[3], best)
        self.assertLess(best, 1 << 16)
        modulation = int(np.argmax(band[winner]))
        self.assertEqual(words[0] & 0xFFF, self.expected_cqi(band[winner, modulation] >> 4, modulation, cfg)
                         | modulation << 4 | (winner & 31) << 6 | (winner >> 5) << 11)
        self.assertEqual((words[0] >> 12) & 1, 0)
        for s in range(16):
            cqi = (words[1 + s // 8] >> (4 * (s % 8))) & 15
            self.assertEqual(cqi, self.expected_cqi(fields[winner, s, modulation], modulation, cfg), s)

    def expected_cqi(self, v, m, cfg):
        # SINR read straight from the curve formula, not from the store words
        b = mm.BITS[m]
        index = min(511, int(v) >> m)
        x = index * 2 ** m / 256
        if x <= 0:
            sinr = -128
        elif x >= b:
            sinr = 127
        else:
            sinr = min(127, max(-128, round(20 * math.log10((1 - x / b) ** -b - 1))))
        return sum(1 for k in range(15) if sinr >= cfg["thr"][k])

    def test_reports(self):
        for seed in SEEDS:
            for kind, snr in (("multipath", 0), ("los", 8), ("flat", -4)):
                cfg = mm.default_config()
                cfg["noise"] = mm.noise_scales(snr)
                out = mm.report(mm.random_channel(seed, kind=kind), cfg, self.curves, seed * 100)
                self.check_report(out, cfg, seed * 100)

    def test_masks_and_thresholds(self):
        beats = mm.random_channel(8)
        cfg = mm.default_config()
        cfg["noise"] = mm.noise_scales(2)
        cfg["mask"] = (1 << 13) | (1 << 50)
        cfg["thr"] = [4 * k - 60 for k in range(1, 16)]
        out = mm.report(beats, cfg, self.curves, 255)
        self.check_report(out, cfg, 255)
        self.assertIn(out["winner"], (13, 50))

        cfg["mask"] = 1 << 13
        out = mm.report(beats, cfg, self.curves, 3)
        self.check_report(out, cfg, 3)
        self.assertEqual(out["winner"], 13)
        self.assertEqual((out["words"][0] >> 11) & 1, 0)

        cfg["mask"] = 0
        out = mm.report(beats, cfg, self.curves, 7)
        self.check_report(out, cfg, 7)
        self.assertEqual(out["words"][0], 7 << 24 | 1 << 12)

    def test_curves(self):
        for m in range(3):
            entries = []
            for index in range(512):
                word = self.curves[64 * m + (index >> 3)]
                entries.append(mm.signed(8, word >> (8 * (index & 7))))
            self.assertEqual(entries, sorted(entries))
            self.assertLess(entries[10], entries[300])
        self.assertEqual(self.curves[192:], [0] * 64)

    def test_speed(self):
        start = time.monotonic()
        cfg = dict(mm.default_config(), noise=mm.noise_scales(5))
        mm.report(mm.random_channel(12), cfg, self.curves, 0, lanes=3)
        self.assertLess(time.monotonic() - start, 10.0)


class Registers(unittest.TestCase):
    def test_reset(self):
        for lanes in (3, 4, 6):
            state = mm.reset_registers(lanes=lanes)
            expected = {0x0: 0x4D435100 | lanes, 0x1: 0, 0x2: 0x100, 0x3: 0x100, 0x4: 0x100,
                        0x5: 0xFFFFFFFF, 0x6: 0xFFFFFFFF, 0x7: 0, 0x8: 0x100800F8, 0x9: 0x30282018,
                        0xA: 0x50484038, 0xB: 0x00686058, 0xC: 0, 0xD: 0, 0xE: 0, 0xF: 0}
            self.assertEqual({a: mm.read_register(a, state) for a in range(16)}, expected)
        self.assertEqual(mm.default_config()["thr"], [8 * k - 16 for k in range(1, 16)])

    def test_writes(self):
        state = mm.reset_registers()
        curves = [0] * 256
        for addr in range(16):
            if addr != 0xE:
                mm.write_register(addr, 0xFFFFFFFF, state, curves)
        self.assertEqual(mm.read_register(0x0, state), 0x4D435100 | mm.LANES)
        self.assertEqual(mm.read_register(0x1, state), 0)
        self.assertEqual(mm.read_register(0x2, state), 0xFFFF)
        self.assertEqual(mm.read_register(0x7, state), 0)
        self.assertEqual(mm.read_register(0xB, state), 0x00FFFFFF)
        self.assertEqual(mm.read_register(0xC, state), 0xFF)

        mm.write_register(0xD, 0x11223344, state, curves)
        mm.write_register(0xE, 0x55667788, state, curves)
        mm.write_register(0xE, 0x99AABBCC, state, curves)
        self.assertEqual(curves[0xFF], 0x5566778811223344)
        self.assertEqual(curves[0x00], 0x99AABBCC11223344)
        self.assertEqual(mm.read_register(0xC, state), 1)
        self.assertEqual(mm.read_register(0xE, state), 0)

        cfg = mm.config_from_registers(state)
        self.assertEqual(cfg["mask"], (1 << 64) - 1)
        self.assertEqual(cfg["thr"][14], -1)
        state[0x1] = mm.status_word(dropped=3, sent=9, bank1_full=True)
        self.assertEqual(mm.read_register(0x1, state), 3 | 9 << 8 | 1 << 17)


if __name__ == "__main__":
    unittest.main(verbosity=2)
