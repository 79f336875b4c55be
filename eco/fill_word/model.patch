# ----------------------------------------------------------------------
# model.patch   fill word in the model, its cases and self-test
# ----------------------------------------------------------------------

diff --git a/model/make_cases.py b/model/make_cases.py
index 9470f80..a545f64 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -10,12 +10,16 @@ import time
 
 from dataclasses import replace
 
-from venc_model import (FALLBACK_PASS, FULL_PASS, K, MAX_CREDIT, TYPE_FRAME, ZIGZAG, Config, Encoder, clamp, encode,
-                        next_step, packet_words, parse_packet, stat_values, transform_block, write_hex)
+from venc_model import (FALLBACK_PASS, FULL_PASS, K, MAX_CREDIT, PACKET_WORDS, TYPE_CONFIG, TYPE_FILL, TYPE_FRAME,
+                        ZIGZAG, Config, Encoder, clamp, encode, next_step, packet_words, parse_packet, stat_values,
+                        transform_block, write_hex)
 
 CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
 LANES = 1
 SOF_WORD = (1 << 31) | (TYPE_FRAME << 24)
+FILL_TAG = 1 << 31 | TYPE_FILL << 24
+PACKET_TAG = 1 << 31 | TYPE_CONFIG << 24
+FILL_NEIGHBOURS = tuple(TYPE_FILL ^ 1 << bit for bit in range(2, 7))
 
 
 # ----------------------------------------------------------------------
@@ -549,8 +553,129 @@ def reset_post():
     return search("reset_post", build, check), "output independent of the backlog left before it"
 
 
+# ----------------------------------------------------------------------
+# Fill words
+# ----------------------------------------------------------------------
+
+def fill_word(rng):
+    return FILL_TAG | rng.randrange(1 << 24)
+
+
+def unknown_word(kind, rng):
+    return 1 << 31 | kind << 24 | rng.randrange(1 << 24)
+
+
+def with_fills(rng, words, every, longest):
+    # runs of 1 to longest fill words, before one word in every on average but never the first
+    stream = []
+    for index, word in enumerate(words):
+        if index and rng.randrange(every) == 0:
+            stream += [fill_word(rng) for _ in range(rng.randint(1, longest))]
+        stream.append(word)
+    return stream
+
+
+def without_fills(words):
+    # the stream with every fill word outside a packet removed
+    kept = []
+    payload = 0
+    for word in words:
+        if payload:
+            payload -= 1
+        elif word >> 24 == FILL_TAG >> 24:
+            continue
+        elif word >> 24 == PACKET_TAG >> 24:
+            payload = PACKET_WORDS - 1
+        kept.append(word)
+    return kept
+
+
+def fill_packet(cfg):
+    # Every payload word carries the fill word's top byte: budget 256 sets bit 24, bits 31:25 of words 1 to 3
+    # are ignored and every fourth matrix weight is 0x83.
+    words = packet_words(cfg)
+    words[1:4] = [word | FILL_TAG for word in words[1:4]]
+    assert all(word >> 24 == FILL_TAG >> 24 for word in words[1:])
+    return words
+
+
+def fills_dropped(encoder, words):
+    other = encode(without_fills(words), LANES)
+    return other.output == encoder.output and stat_values(other) == stat_values(encoder)
+
+
+def fill_words():
+    def build(rng):
+        weights = [tuple(0x83 if z % 4 == 3 else weight for z, weight in enumerate(matrix(rng, low, high)))
+                   for low, high in ((56, 72), (48, 64))]
+        cfg = Config(width_mb=8, height_mb=1, budget_words=256, q_min=0, q_max=31, q_start=6, stride=2,
+                     luma=weights[0], chroma=weights[1])
+        later = Config(width_mb=8, height_mb=1, budget_words=160, q_min=0, q_max=31, q_start=9, stride=3,
+                       luma=matrix(rng, 60, 68), chroma=matrix(rng, 52, 60))
+        pictures = [beats(natural_frame(8, 1, rng)) for _ in range(3)]
+
+        words = [fill_word(rng), unknown_word(0x00, rng), fill_word(rng)]
+        words += fill_packet(cfg) + [fill_word(rng)]
+        words += [SOF_WORD] + pictures[0]
+        words += [fill_word(rng) for _ in range(5)] + [unknown_word(0x7F, rng)] + [fill_word(rng) for _ in range(3)]
+        words += [SOF_WORD, fill_word(rng)] + with_fills(rng, pictures[1][:1000], 60, 3)
+        words += [unknown_word(0x04, rng)] + with_fills(rng, pictures[1][1000:], 60, 3)
+        words += [fill_word(rng)] + packet_words(later) + [fill_word(rng), fill_word(rng)]
+        words += [SOF_WORD] + [fill_word(rng) for _ in range(4)]
+
+        # Types one bit away from the fill type still pulse, a miswired bit of the type compare would not.
+        for index, kind in enumerate(FILL_NEIGHBOURS):
+            words += with_fills(rng, pictures[2][400 * index:400 * index + 400], 200, 1) + [unknown_word(kind, rng)]
+        words += with_fills(rng, pictures[2][400 * len(FILL_NEIGHBOURS):], 200, 1) + [fill_word(rng)]
+        return words
+
+    def check(encoder, words):
+        budgets = [record["budget"] for record in encoder.slices]
+        return (encoder.stats["overflow"] == 3 + len(FILL_NEIGHBOURS) and encoder.stats["frame_done"] == 3
+                and budgets == [256] * 4 + [160] * 2 and fills_dropped(encoder, words))
+
+    return search("fill_words", build, check), "fill words outside packets, fill-tagged packet payload, unknown types"
+
+
+def fill_full():
+    def build(rng):
+        cfg = Config(width_mb=16, height_mb=1, budget_words=256, q_min=0, q_max=31, q_start=6, stride=2,
+                     luma=matrix(rng, 56, 72), chroma=matrix(rng, 48, 64))
+        pictures = [beats(natural_frame(16, 1, rng)) for _ in range(2)]
+        words = packet_words(cfg)
+        words += [SOF_WORD] + pictures[0][:1536] + [fill_word(rng) for _ in range(3000)] + pictures[0][1536:]
+        words += [SOF_WORD] + [fill_word(rng) for _ in range(1000)] + pictures[1]
+        return words
+
+    def check(encoder, words):
+        return encoder.stats["overflow"] == 0 and encoder.stats["frame_done"] == 2 and fills_dropped(encoder, words)
+
+    return search("fill_full", build, check), "runs of 3,000 and 1,000 fill words that fill the input FIFO"
+
+
+def fill_post():
+    def build(rng):
+        cfg = Config(width_mb=8, height_mb=1, budget_words=128, q_min=0, q_max=31, q_start=10, stride=2,
+                     luma=matrix(rng, 56, 72), chroma=matrix(rng, 48, 64))
+        second = Config(width_mb=8, height_mb=1, budget_words=96, q_min=0, q_max=31, q_start=12, stride=2,
+                        luma=matrix(rng, 64, 80), chroma=matrix(rng, 56, 72))
+        pictures = [beats(natural_frame(8, 1, rng)) for _ in range(2)]
+
+        words = [fill_word(rng), fill_word(rng)] + packet_words(cfg)
+        words += [SOF_WORD, fill_word(rng)] + packet_words(second) + with_fills(rng, pictures[0], 300, 2)
+        words += [fill_word(rng)] + [SOF_WORD] + with_fills(rng, pictures[1], 300, 2)
+        return words
+
+    def check(encoder, words):
+        same = all(encode(words, LANES, committed).output == encoder.output for committed in (8, 16, 24, 25))
+        return (same and words[0] >> 24 == FILL_TAG >> 24 and encoder.stats["frame_done"] == 2
+                and encoder.stats["overflow"] == 0 and fills_dropped(encoder, words))
+
+    return search("fill_post", build, check), "fill words first after each reset, then as in reset_post"
+
+
 CASE_BUILDERS = (workload, config_midframe, min_budget, dense_backlog, long_codes, reencode_backlog, credit,
-                 bad_packet, reencode_fit, reencode_miss, credit_out, reset_post)
+                 bad_packet, reencode_fit, reencode_miss, credit_out, reset_post, fill_words, fill_full, fill_post)
 
 
 # ----------------------------------------------------------------------
@@ -627,12 +752,17 @@ def describe(name, encoder):
         waiting = mb["committed_words"]
 
 
-def main():
+def main(names):
+    unknown = set(names) - {builder.__name__ for builder in CASE_BUILDERS}
+    if unknown:
+        sys.exit(f"make_cases: no case named {', '.join(sorted(unknown))}")
     started = time.time()
     CASES.mkdir(parents=True, exist_ok=True)
     total = 0
     for builder in CASE_BUILDERS:
         name = builder.__name__
+        if names and name not in names:
+            continue
         (seed, words, encoder), purpose = builder()
         write_hex(CASES / f"{name}.in.hex", words)
         write_hex(CASES / f"{name}.out.hex", encoder.output)
@@ -646,4 +776,4 @@ def main():
 
 
 if __name__ == "__main__":
-    main()
+    main(sys.argv[1:])
diff --git a/model/test_model.py b/model/test_model.py
index 11e9524..d3aa371 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,7 +12,7 @@ from venc_decode import StreamError, decode_stream
 from venc_model import (K, RECIPROCAL, STAT_NAMES, TYPE_FRAME, ZIGZAG, Config, code_full, encode, packet_words,
                         parse_packet, quantize, read_hex, read_macroblock, se_code, stage, stat_values,
                         transform_block, write_macroblock)
-from make_cases import LANES, flat_macroblock, pass_list, textured_macroblock
+from make_cases import LANES, flat_macroblock, natural_frame, pass_list, textured_macroblock
 from make_cases import beats as beat_words
 
 CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -134,7 +134,7 @@ expect(se_code(2047)[1] == 23 and se_code(-4094)[1] == 25, "longest Exp-Golomb c
 
 # cases against their files
 names = sorted(path.name[:-len(".in.hex")] for path in CASES.glob("*.in.hex"))
-expect(len(names) == 12, f"{len(names)} cases found in {CASES}")
+expect(len(names) == 15, f"{len(names)} cases found in {CASES}")
 encoders = {}
 for name in names:
     words = read_hex(CASES / f"{name}.in.hex")
@@ -251,6 +251,26 @@ expect(records[0]["reencode"] == "fallback" and not records[0]["credit_short"],
        "step at q_max: re-encoded at the same step")
 print("miss at q_max falls back without a re-encode")
 
+# fill words, typed in from the specification: type 0x03 outside a packet is dropped silently, any other
+# unknown type pulses once, and a fill word inside a packet is payload
+FILL = 0x83 << 24
+rng = random.Random(5)
+picture = beat_words(natural_frame(4, 1, rng))
+plain = encode(packet_words(Config(width_mb=4, height_mb=1)) + [1 << 31 | TYPE_FRAME << 24] + picture)
+filled = encode(packet_words(Config(width_mb=4, height_mb=1)) + [FILL, 1 << 31 | TYPE_FRAME << 24, FILL | 0xABCDEF]
+                + picture[:300] + [FILL] * 3 + picture[300:] + [FILL])
+expect(filled.output == plain.output and stat_values(filled) == stat_values(plain), "fill words change the output")
+expect(filled.stats["overflow"] == 0, "a fill word gives an overflow pulse")
+for kind in (0x00, 0x04, 0x7F, 0x07, 0x0B, 0x13, 0x23, 0x43):
+    expect(encode([1 << 31 | kind << 24 | 0x123456]).stats["overflow"] == 1, f"type 0x{kind:02x} gives no pulse")
+tagged = packet_words(Config(width_mb=4, height_mb=1, budget_words=256))
+tagged[1:] = [word | FILL for word in tagged[1:]]
+cfg = parse_packet(tagged[1:36])
+taken = encode(tagged + [1 << 31 | TYPE_FRAME << 24] + picture)
+expect(cfg is not None and cfg.width_mb == 4 and taken.stats["frame_done"] == 1 and taken.stats["overflow"] == 0,
+       "a packet whose payload words carry the fill type is not taken")
+print("fill words dropped without a pulse, other unknown types pulse once, fill-tagged payload taken")
+
 # other lane counts decode to what they committed
 for lanes in (2, 3):
     for name in names:
diff --git a/model/venc_model.py b/model/venc_model.py
index 27cea0f..e487f87 100644
--- a/model/venc_model.py
+++ b/model/venc_model.py
@@ -33,6 +33,7 @@ COMPONENT = (0, 0, 0, 0, 1, 1, 2, 2)
 
 TYPE_FRAME = 0x01
 TYPE_CONFIG = 0x02
+TYPE_FILL = 0x03
 PACKET_WORDS = 36
 
 MIN_BUDGET = 12
@@ -364,7 +365,7 @@ class Encoder:
                 self.start_frame()
             elif kind == TYPE_CONFIG:
                 self.packet = []
-            else:
+            elif kind != TYPE_FILL:
                 self.stats["overflow"] += 1
             return
 
