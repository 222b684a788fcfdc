diff --git a/model/selftest.py b/model/selftest.py
index 5d615cf..fe3b1c5 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -13,10 +13,10 @@ if __package__ in (None, ""):
     sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
 from model.tdoa_model import (  # noqa: E402
-    ELEMENTS, FIT_SHIFT, TdoaModel, cordic_growth, decode_report, encode_calibration_report,
-    encode_descriptor, encode_sounding_report, fit_constants, ifft, normal_inverse, pack_lanes,
-    phase_accumulator, pick, rotate, rotator_atan, rotator_gain, twiddle_entry, twiddle_start,
-    vector_angle,
+    BIT_WEAK, ELEMENTS, FIT_SHIFT, TOP_ID, TdoaModel, cordic_growth, decode_descriptor, decode_report,
+    encode_calibration_report, encode_descriptor, encode_sounding_report, fit_constants, ifft,
+    normal_inverse, pack_lanes, phase_accumulator, pick, rotate, rotator_atan, rotator_gain,
+    twiddle_entry, twiddle_start, vector_angle,
 )
 
 TURN = 1 << 32
@@ -381,16 +381,99 @@ def check_formats(checker, rng):
     passed = True
     for _ in range(200):
         flags = {name: rng.random() < 0.3 for name in ("late", "short", "reset", "timeout", "overflow")}
+        weak = rng.random() < 0.5
         word = encode_sounding_report(rng.randrange(65536), rng.randrange(4), flags, True,
-                                      rng.randint(-4160, 28608), rng.randrange(65536))
+                                      rng.randint(-4160, 28608), rng.randrange(65536), weak)
         fields = decode_report(word)
         passed &= fields["error"] == any(flags.values()) and all(fields[n] == v for n, v in flags.items())
+        passed &= fields["weak"] == weak and fields["span"]
+        floor = rng.randrange(65536)
+        beats = encode_descriptor(rng.randrange(2), ARMED_SYMBOL, rng.randrange(1024), rng.randint(1, 4),
+                                  rng.randrange(256), rng.randrange(65536), floor=floor)
+        passed &= decode_descriptor(beats)["floor"] == floor and beats[0][0] >> 48 == floor
         word = encode_calibration_report(1, 3, 2, flags, 4095, -32768, -128)
         fields = decode_report(word)
         passed &= (fields["chain"], fields["phase"], fields["delay"], fields["curvature"]) == (2, 4095, -32768, -128)
     checker.check("200 encode and decode round trips", passed)
 
 
+def floor_occasion(model, streams, floor, tag, kind=0, flagged=None):
+    descriptor = encode_descriptor(kind, ARMED_SYMBOL, 5, 1, 96, tag, floor=floor)
+    return [word for word, _ in model.occasion(descriptor, streams, (0, 0, 0, 0), flagged)]
+
+
+def check_weak(checker, rng):
+    section("weak report against the descriptor's floor (release 1.3)")
+    checker.check("ID reads block 0x7D0A, node 1, version 1",
+                  (TOP_ID >> 16, (TOP_ID >> 8) & 0xFF, TOP_ID & 0xFF) == (0x7D0A, 1, 1)
+                  and TdoaModel().identifier() == TOP_ID, f"{TOP_ID:#010x}")
+
+    # Panels with four different peaks
+    amplitudes = (20000, 14000, 9000, 5000)
+    streams = [panel_stream(5, 1, delay_element(12 + 3 * p, amplitudes[p], (0, 0, 0)), rng)
+               for p in range(4)]
+    model = TdoaModel()
+    plain = floor_occasion(model, streams, 0, 0x600)
+    peaks = [decode_report(word)["peak"] for word in plain]
+    checker.check("floor 0 marks no report", not any(decode_report(word)["weak"] for word in plain),
+                  f"peaks {[hex(peak) for peak in peaks]}")
+    checker.check("four different peaks", len(set(peaks)) == 4 and 0 < min(peaks) and max(peaks) < 0xFFFF)
+
+    # Floor at the top of the field
+    words = floor_occasion(model, streams, 0xFFFF, 0x600)
+    checker.check("floor 0xFFFF sets bit 26 alone in every clean report",
+                  [word ^ base for word, base in zip(words, plain)] == [1 << BIT_WEAK] * 4)
+
+    # Floor on each side of one panel's peak
+    ordered = sorted(peaks)
+    for floor in (ordered[1], ordered[1] + 1, ordered[2] - 1):
+        words = floor_occasion(model, streams, floor, 0x601)
+        weak = [decode_report(word)["weak"] for word in words]
+        expected = [peak < floor for peak in peaks]
+        checker.check(f"floor {floor:#06x} marks the panels whose peak is below it", weak == expected,
+                      f"weak {weak}, peaks {[hex(peak) for peak in peaks]}")
+
+    # Flagged panels are never weak
+    short = list(streams)
+    short[1] = panel_stream(5, 1, delay_element(20, 20000, (0, 0, 0)), rng, armed_length=200)
+    flagged = [{}, {}, {"reset": True}, {"overflow": True}]
+    words = floor_occasion(model, short, 0xFFFF, 0x602, flagged=flagged)
+    pattern = [(decode_report(word)["error"], decode_report(word)["weak"]) for word in words]
+    checker.check("short, reset and overflow reports have weak clear under floor 0xFFFF",
+                  pattern == [(False, True), (True, False), (True, False), (True, False)], f"{pattern}")
+    late = floor_occasion(model, streams, 0xFFFF, 0x603)
+    word = model.occasion(encode_descriptor(0, ARMED_SYMBOL, 5, 1, 96, 0x603, floor=0xFFFF),
+                          streams, (60, 0, 0, 0))[0][0]
+    checker.check("late report has weak clear under floor 0xFFFF",
+                  decode_report(word)["late"] and not decode_report(word)["weak"]
+                  and decode_report(late[0])["weak"])
+    missing = [panel_stream(5, 1, delay_element(12, 20000, (0, 0, 0)), rng)[:30]] + streams[1:]
+    word = floor_occasion(model, missing, 0xFFFF, 0x604)[0]
+    checker.check("time-out report has weak clear under floor 0xFFFF",
+                  decode_report(word)["timeout"] and not decode_report(word)["weak"])
+
+    # Errors and the occasion count
+    before = model.occasions_register()
+    words = floor_occasion(model, short, 0xFFFF, 0x605, flagged=flagged)
+    after = model.occasions_register()
+    checker.check("weak reports are not counted as errors",
+                  (after & 0xFFFF) == (before & 0xFFFF) + 1 and (after >> 16) == (before >> 16) + 3,
+                  f"{before:#010x} to {after:#010x}")
+
+    # Calibration and refused descriptors ignore the floor
+    plain_model = TdoaModel()
+    floor_model = TdoaModel()
+    plain = floor_occasion(plain_model, streams, 0, 0x606, kind=1)
+    words = floor_occasion(floor_model, streams, 0xFFFF, 0x606, kind=1)
+    checker.check("calibration with floor 0xFFFF reports as with floor 0",
+                  words == plain and len(words) == 16 and floor_model.kept == plain_model.kept,
+                  f"bit 26 set in {sum(1 for word in words if word >> BIT_WEAK & 1)} chain reports")
+    for kind in (2, 3):
+        out = model.occasion(encode_descriptor(kind, ARMED_SYMBOL, 0, 1, 0, 0x607, floor=0xFFFF), streams)
+        checker.check(f"kind {kind} with floor 0xFFFF refused with weak clear", out == [(0x607 | 1 << 19, True)],
+                      f"{[hex(word) for word, _ in out]}")
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser(description="Self-test of the Lovebird-TDOA reference model")
     parser.add_argument("--seed", type=int, default=1)
@@ -412,6 +495,7 @@ def main(argv=None):
     check_full_scale(checker)
     check_capture_faults(checker, rng)
     check_keep(checker, rng)
+    check_weak(checker, rng)
 
     if checker.failures:
         print(f"SELFTEST FAIL: {len(checker.failures)} checks failed", flush=True)
diff --git a/model/tdoa_model.py b/model/tdoa_model.py
index 87356ed..52985a4 100644
--- a/model/tdoa_model.py
+++ b/model/tdoa_model.py
@@ -18,6 +18,10 @@ BIT_CALIBRATION = 18
 BIT_ERROR = 19
 FLAG_BITS = {"late": 20, "short": 21, "reset": 22, "timeout": 23, "overflow": 24}
 BIT_SPAN = 25
+BIT_WEAK = 26
+
+# Top ID register: block, node and version of the function
+TOP_ID = 0x7D0A0101
 
 
 # Integer helpers
@@ -451,7 +455,7 @@ def pick(beats, symbol, start, comb, armed_at=0):
 
 # Descriptor and report beats
 
-def encode_descriptor(kind, symbol, start, comb, threshold, tag, seq_phase=0, seq_step=0, seq_second=0):
+def encode_descriptor(kind, symbol, start, comb, threshold, tag, seq_phase=0, seq_step=0, seq_second=0, floor=0):
     if not 1 <= comb <= 4:
         raise ValueError(f"comb must be 1 to 4, not {comb}")
     beat0 = (
@@ -461,6 +465,7 @@ def encode_descriptor(kind, symbol, start, comb, threshold, tag, seq_phase=0, se
         | (((comb - 1) & 0x3) << 20)
         | ((threshold & 0xFF) << 22)
         | ((tag & 0xFFFF) << 32)
+        | ((floor & 0xFFFF) << 48)
     )
     beat1 = (seq_phase & 0xFFFFFFFF) | ((seq_step & 0xFFFFFFFF) << 32)
     beat2 = seq_second & 0xFFFFFFFF
@@ -476,6 +481,7 @@ def decode_descriptor(beats):
         "comb": ((beat0 >> 20) & 0x3) + 1,
         "threshold": (beat0 >> 22) & 0xFF,
         "tag": (beat0 >> 32) & 0xFFFF,
+        "floor": (beat0 >> 48) & 0xFFFF,
         "seq_phase": 0,
         "seq_step": 0,
         "seq_second": 0,
@@ -500,10 +506,16 @@ def _flag_bits(flags):
     return word
 
 
-def encode_sounding_report(tag, panel, flags, span, delay, peak_field):
+def weak_report(flags, peak_field, floor):
+    return not any(flags.values()) and peak_field < floor
+
+
+def encode_sounding_report(tag, panel, flags, span, delay, peak_field, weak=False):
     word = (tag & 0xFFFF) | ((panel & 0x3) << 16) | _flag_bits(flags)
     if span:
         word |= 1 << BIT_SPAN
+    if weak:
+        word |= 1 << BIT_WEAK
     word |= (delay & 0xFFFF) << 32
     word |= (peak_field & 0xFFFF) << 48
     return word
@@ -538,6 +550,7 @@ def decode_report(word):
         fields["curvature"] = signed(word >> 56, 8)
     else:
         fields["span"] = bool((word >> BIT_SPAN) & 1)
+        fields["weak"] = bool((word >> BIT_WEAK) & 1)
         fields["delay"] = signed(word >> 32, 16)
         fields["peak"] = (word >> 48) & 0xFFFF
     return fields
@@ -569,6 +582,9 @@ class TdoaModel:
         self.error_reports = 0
         self.trace = None
 
+    def identifier(self):
+        return TOP_ID
+
     def calibrated(self):
         return sum(1 << p for p in range(PANELS) if self.kept[p]["valid"])
 
@@ -660,8 +676,10 @@ class TdoaModel:
                 record["bins"] = bins
                 record["search"] = first_path(bins, descriptor["threshold"])
                 delay, peak_field = search(bins, descriptor["threshold"])
+            weak = weak_report(flags, peak_field, descriptor["floor"])
+            record["weak"] = weak
             reports.append(encode_sounding_report(
-                descriptor["tag"], panel, flags, span, delay, peak_field))
+                descriptor["tag"], panel, flags, span, delay, peak_field, weak))
 
         # Keep the terms of clean panels
         if calibration:
