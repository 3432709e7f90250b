diff -ruN a/model/musca_model.py b/model/musca_model.py
--- a/model/musca_model.py
+++ b/model/musca_model.py
@@ -36,7 +36,8 @@
 BITS = (2, 4, 6)
 CURVE_SHIFT = (0, 1, 2)
 
-ID_VALUE = 0x4D435100
+REVISION = 1
+ID_VALUE = 0x4D435100 | REVISION << 4
 THR_RESET = tuple(8 * k - 16 for k in range(1, 16))
 
 
@@ -416,8 +417,9 @@
     return signed(8, curves[64 * m + (index >> 3)] >> (8 * (index & 7)))
 
 
-def cqi_of(sinr, thr):
-    return sum(1 for k in range(15) if sinr >= thr[k])
+def cqi_of(sinr, thr, backoff=0):
+    lowered = sat(8, sinr - backoff)
+    return sum(1 for k in range(15) if lowered >= thr[k])
 
 
 def select(results, cfg, curves, seq):
@@ -445,8 +447,9 @@
 
     m = int(np.argmax(band[winner]))
     thr = cfg["thr"]
-    subband_cqi = [cqi_of(curve_sinr(curves, m, int(fields[winner, s, m])), thr) for s in range(SUBBANDS)]
-    wideband_cqi = cqi_of(curve_sinr(curves, m, int(band[winner, m]) >> 4), thr)
+    backoff = cfg.get("backoff", 0)
+    subband_cqi = [cqi_of(curve_sinr(curves, m, int(fields[winner, s, m])), thr, backoff) for s in range(SUBBANDS)]
+    wideband_cqi = cqi_of(curve_sinr(curves, m, int(band[winner, m]) >> 4), thr, backoff)
     rank = rank_of(winner)
     word0 = wideband_cqi | m << 4 | (winner & 31) << 6 | (rank - 1) << 11 | seq_bits
     word1 = sum(subband_cqi[s] << (4 * s) for s in range(8))
@@ -480,6 +483,7 @@
     0x4: "NOISE_64QAM",
     0x5: "MASK_LO",
     0x6: "MASK_HI",
+    0x7: "CQI_BACKOFF",
     0x8: "CQI_THR0",
     0x9: "CQI_THR1",
     0xA: "CQI_THR2",
@@ -490,7 +494,7 @@
 }
 WRITE_MASK = {
     0x2: 0xFFFF, 0x3: 0xFFFF, 0x4: 0xFFFF,
-    0x5: 0xFFFFFFFF, 0x6: 0xFFFFFFFF,
+    0x5: 0xFFFFFFFF, 0x6: 0xFFFFFFFF, 0x7: 0xFF,
     0x8: 0xFFFFFFFF, 0x9: 0xFFFFFFFF, 0xA: 0xFFFFFFFF, 0xB: 0x00FFFFFF,
     0xC: 0xFF, 0xD: 0xFFFFFFFF,
 }
@@ -504,8 +508,8 @@
 
 
 def reset_registers(lanes=LANES):
-    # The register table gives ID's reset value as 0x4D435100 and LANES in
-    # [3:0], so we read ID as 0x4D435100 | LANES.
+    # The register table gives ID as 0x4D4351 in [31:8], the revision in
+    # [7:4] and LANES in [3:0].
     state = {addr: 0 for addr in range(16)}
     state[0x0] = ID_VALUE | lanes
     state[0x2] = state[0x3] = state[0x4] = 0x0100
@@ -543,9 +547,56 @@
         "noise": [state[0x2], state[0x3], state[0x4]],
         "mask": state[0x6] << 32 | state[0x5],
         "thr": thr,
+        "backoff": signed(8, state[0x7]),
     }
 
 
+# Configuration shadows
+
+class Shadows:
+    """The engine's two copies of the configuration registers.
+
+    The first copy is taken with a report's first pass word and gives that
+    report's noise scales. The second is taken from the first when the
+    report's selection begins and gives its mask, thresholds and back-off.
+    Curve words are not shadowed, so a report reads the curve store as it
+    stands in its curve read phase.
+    """
+
+    def __init__(self, lanes=LANES):
+        self.lanes = lanes
+        self.registers = reset_registers(lanes)
+        self.curves = [0] * 256
+        self.first = config_from_registers(self.registers)
+        self.second = dict(self.first)
+
+    def write(self, addr, data):
+        write_register(addr, data, self.registers, self.curves)
+
+    def read(self, addr):
+        return read_register(addr, self.registers)
+
+    def reset(self):
+        """rst_n: the registers return to reset, the curve store keeps its words."""
+        self.registers = reset_registers(self.lanes)
+
+    def first_pass_word(self, beats):
+        """Takes the first copy and returns the report's results, which use its noise scales."""
+        self.first = config_from_registers(self.registers)
+        r_all = _gram_array(tone_words(beats))
+        table = _results_array(r_all, list(range(HYPOTHESES)), self.first["noise"], self.lanes)
+        return [[int(x) for x in row] for row in table]
+
+    def selection_begins(self):
+        self.second = dict(self.first)
+
+    def curve_phase(self, results, seq):
+        """The report words, from the second copy and the curve store as it stands."""
+        out = select(results, self.second, self.curves, seq)
+        out["results"] = results
+        return out
+
+
 def default_config():
     return config_from_registers(reset_registers())
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -361,7 +361,8 @@
             sinr = 127
         else:
             sinr = min(127, max(-128, round(20 * math.log10((1 - x / b) ** -b - 1))))
-        return sum(1 for k in range(15) if sinr >= cfg["thr"][k])
+        lowered = min(127, max(-128, sinr - cfg.get("backoff", 0)))
+        return sum(1 for k in range(15) if lowered >= cfg["thr"][k])
 
     def test_reports(self):
         for seed in SEEDS:
@@ -413,7 +414,7 @@
     def test_reset(self):
         for lanes in (3, 4, 6):
             state = mm.reset_registers(lanes=lanes)
-            expected = {0x0: 0x4D435100 | lanes, 0x1: 0, 0x2: 0x100, 0x3: 0x100, 0x4: 0x100,
+            expected = {0x0: 0x4D435110 | lanes, 0x1: 0, 0x2: 0x100, 0x3: 0x100, 0x4: 0x100,
                         0x5: 0xFFFFFFFF, 0x6: 0xFFFFFFFF, 0x7: 0, 0x8: 0x100800F8, 0x9: 0x30282018,
                         0xA: 0x50484038, 0xB: 0x00686058, 0xC: 0, 0xD: 0, 0xE: 0, 0xF: 0}
             self.assertEqual({a: mm.read_register(a, state) for a in range(16)}, expected)
@@ -425,10 +426,10 @@
         for addr in range(16):
             if addr != 0xE:
                 mm.write_register(addr, 0xFFFFFFFF, state, curves)
-        self.assertEqual(mm.read_register(0x0, state), 0x4D435100 | mm.LANES)
+        self.assertEqual(mm.read_register(0x0, state), 0x4D435110 | mm.LANES)
         self.assertEqual(mm.read_register(0x1, state), 0)
         self.assertEqual(mm.read_register(0x2, state), 0xFFFF)
-        self.assertEqual(mm.read_register(0x7, state), 0)
+        self.assertEqual(mm.read_register(0x7, state), 0xFF)
         self.assertEqual(mm.read_register(0xB, state), 0x00FFFFFF)
         self.assertEqual(mm.read_register(0xC, state), 0xFF)
 
@@ -443,9 +444,79 @@
         cfg = mm.config_from_registers(state)
         self.assertEqual(cfg["mask"], (1 << 64) - 1)
         self.assertEqual(cfg["thr"][14], -1)
+        self.assertEqual(cfg["backoff"], -1)
         state[0x1] = mm.status_word(dropped=3, sent=9, bank1_full=True)
         self.assertEqual(mm.read_register(0x1, state), 3 | 9 << 8 | 1 << 17)
 
 
+class Backoff(unittest.TestCase):
+    curves = mm.default_curves()
+    thr = [-127, -100, -64, -32, -16, -1, 0, 1, 16, 32, 64, 96, 120, 126, 127]
+
+    def test_saturation(self):
+        # (SINR, back-off, CQI) with the thresholds above
+        cases = [
+            (0, 0, 7), (10, 0, 8), (10, 11, 6), (10, -22, 10), (-10, -9, 6),
+            (127, -1, 15), (0, -126, 14), (0, -127, 15), (0, -128, 15), (127, -128, 15), (-1, -128, 15),
+            (-1, 127, 0), (-2, 127, 0), (-128, 127, 0), (-128, 0, 0), (127, 0, 15),
+            (0, 127, 1), (-128, -1, 1), (-128, 1, 0),
+        ]
+        for sinr, backoff, cqi in cases:
+            self.assertEqual(mm.cqi_of(sinr, self.thr, backoff), cqi, (sinr, backoff))
+
+    def test_order(self):
+        # back-off 0 is release 1.0's compare, and more back-off never raises the CQI
+        for sinr in range(-128, 128):
+            self.assertEqual(mm.cqi_of(sinr, self.thr, 0), sum(1 for t in self.thr if sinr >= t))
+            cqis = [mm.cqi_of(sinr, self.thr, backoff) for backoff in range(-128, 128)]
+            self.assertEqual(cqis, sorted(cqis, reverse=True))
+
+    def test_reports(self):
+        beats = mm.random_channel(4)
+        cfg = dict(mm.default_config(), noise=mm.noise_scales(3))
+        plain = mm.report(beats, cfg, self.curves, 9)
+        for backoff in (0, 6, -6, 127, -128):
+            out = mm.report(beats, dict(cfg, backoff=backoff), self.curves, 9)
+            Report.check_report(Report(), out, dict(cfg, backoff=backoff), 9)
+            self.assertEqual(out["words"][3:], plain["words"][3:])
+            self.assertEqual(out["words"][0] & ~0xF, plain["words"][0] & ~0xF)
+            if backoff == 0:
+                self.assertEqual(out["words"], plain["words"])
+            else:
+                self.assertNotEqual(out["words"], plain["words"], backoff)
+        none = dict(cfg, mask=0)
+        self.assertEqual(mm.report(beats, dict(none, backoff=-128), self.curves, 9)["words"],
+                         mm.report(beats, none, self.curves, 9)["words"])
+
+    def test_shadows(self):
+        beats = [mm.random_channel(5), mm.random_channel(6, kind="los")]
+        engine = mm.Shadows()
+        for address in range(256):
+            engine.write(0xC, address)
+            engine.write(0xD, self.curves[address] & 0xFFFFFFFF)
+            engine.write(0xE, self.curves[address] >> 32)
+        engine.write(0x7, 0xFFFFFF00)
+        self.assertEqual(engine.read(0x7), 0)
+
+        # back-to-back reports: report 1's first pass word comes before report 0's curve phase
+        results = engine.first_pass_word(beats[0])
+        engine.write(0x7, 0x0C)
+        engine.selection_begins()
+        later = engine.first_pass_word(beats[1])
+        first = engine.curve_phase(results, 0)
+        engine.selection_begins()
+        second = engine.curve_phase(later, 1)
+        self.assertEqual(engine.read(0x7), 0x0C)
+
+        cfg = mm.default_config()
+        self.assertEqual(first["words"], mm.report(beats[0], cfg, self.curves, 0)["words"])
+        self.assertEqual(second["words"], mm.report(beats[1], dict(cfg, backoff=12), self.curves, 1)["words"])
+        self.assertNotEqual(second["words"], mm.report(beats[1], cfg, self.curves, 1)["words"])
+
+        engine.reset()
+        self.assertEqual(engine.read(0x7), 0)
+        self.assertEqual(engine.read(0x0), 0x4D435110 | mm.LANES)
+
+
 if __name__ == "__main__":
     unittest.main(verbosity=2)
