--- a/model/engine.py
+++ b/model/engine.py
@@ -1,4 +1,4 @@
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 
 import decoder
 
@@ -22,6 +22,9 @@
 
 SLOTS = ("a", "b")
 
+# Class 3 is shown on the out_class port alone, and only while UNDETECTED_CLASS is set
+UNDETECTED = 3
+
 COUNTER_NAMES = (
     "codewords",
     "failed",
@@ -118,6 +121,7 @@
 
         # CONFIGURATION
         self.capture_hold = 0
+        self.undetected_class = 0
         self.interval_length = 0x10000
 
         # MEMORIES
@@ -292,10 +296,16 @@
             decision = flight.decision
             outcome = Outcome(decision.category, saturate(flight.errors, ERRORS_LIMIT), decision.corrected,
                               flight.frame_starts, flight.sequence)
-            emitted.append(outcome)
+            emitted.append(self.port_view(outcome))
             self.account(outcome, flight.region)
         return emitted
 
+    def port_view(self, outcome):
+        # A miscorrected codeword with nothing corrected has all syndromes zero. The statistics keep class 1.
+        if self.undetected_class and outcome.category == decoder.MISCORRECTED and outcome.corrected == 0:
+            return replace(outcome, category=UNDETECTED)
+        return outcome
+
     def account(self, outcome, region_number):
         failed = outcome.category != decoder.CORRECTED
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,7 +19,7 @@
 CLEAR = 3
 CORE_RESET = 4
 
-ID_VALUE = 0x4653_4501
+ID_VALUE = 0x4653_4502
 CONTROL = 0x0004
 INTERVAL_LENGTH = 0x0008
 CLEAR_REGISTER = 0x000C
@@ -33,7 +33,7 @@
     if address == 0x0000:
         return ID_VALUE
     if address == CONTROL:
-        return model.capture_hold
+        return model.capture_hold | model.undetected_class << 1
     if address == INTERVAL_LENGTH:
         return model.interval_length
     if address in (CLEAR_REGISTER, 0x0010, 0x0014):
@@ -220,6 +220,7 @@
                 raise ValueError(f"{case.name}: action at line {number} while traffic is in flight")
             if kind == WRITE and address == CONTROL:
                 model.capture_hold = data & 1
+                model.undetected_class = data >> 1 & 1
             elif kind == WRITE and address == INTERVAL_LENGTH:
                 model.interval_length = data & 0xFF_FFFF
             elif kind == CLEAR:
@@ -301,9 +302,9 @@
     write_hex(os.path.join(OUTPUT, f"{case.name}.outcomes.hex"), 37, map(outcome_word, outcomes))
     write_hex(os.path.join(OUTPUT, f"{case.name}.axi.hex"), 108, map(action_word, actions))
 
-    classes = [sum(outcome.category == c for outcome in outcomes) for c in range(3)]
+    classes = [sum(outcome.category == c for outcome in outcomes) for c in range(4)]
     print(f"{case.name:14s} lines {lengths[0]:6d}  end marks {ends:4d}  outcomes {lengths[1]:4d} "
-          f"(corrected {classes[0]}, miscorrected {classes[1]}, uncorrectable {classes[2]})  "
+          f"(corrected {classes[0]}, miscorrected {classes[1]}, uncorrectable {classes[2]}, undetected {classes[3]})  "
           f"axi {lengths[2]:5d}  lost {model.counters['lost_codewords']}  "
           f"missed {model.counters['missed_captures']}")
 
@@ -697,6 +698,65 @@
     return case
 
 
+def undetected_set():
+    case = CaseSet("undetected", 110)
+    rng = case.rng
+    case.start(interval_length=1)
+
+    def generator_word(shift=None, port_class=decoder.MISCORRECTED):
+        if shift is None:
+            shift = rng.randrange(decoder.CODE_LENGTH - decoder.PARITY_SYMBOLS)
+        word = patterns.generator_multiple(shift, gf.alpha_power(rng.randrange(gf.ORDER)))
+        if len(word) != decoder.PARITY_SYMBOLS + 1 or any(decoder.syndromes(word)):
+            raise ValueError(f"generator multiple at shift {shift} is not a codeword of weight 31")
+        return case.codeword(shuffled(rng, word), 43, "spread", expect=(port_class, 0))
+
+    def other_words(count):
+        for _ in range(count):
+            extra = rng.randrange(1, 16)
+            word = patterns.miscorrection(rng, rng.randrange(31, 85 - 2 * extra), extra)
+            case.codeword(shuffled(rng, word), 43, "spread", expect=(decoder.MISCORRECTED, extra))
+            case.codeword(patterns.random_errors(rng, rng.randrange(16, 85)), 43, expect=(decoder.UNCORRECTABLE, 0))
+            errors = rng.randrange(0, 16)
+            case.codeword(patterns.random_errors(rng, errors), 42, expect=(decoder.CORRECTED, errors))
+
+    # Bit clear: miscorrected with nothing corrected, at both ends of the index range
+    for shift in (0, decoder.CODE_LENGTH - decoder.PARITY_SYMBOLS - 1):
+        generator_word(shift)
+    for _ in range(4):
+        generator_word()
+    other_words(3)
+    case.quiet()
+    case.check("directory")
+
+    # Bit set: class 3 at the port, other classes as before
+    case.write(CONTROL, 2)
+    for shift in (0, decoder.CODE_LENGTH - decoder.PARITY_SYMBOLS - 1):
+        generator_word(shift, engine.UNDETECTED)
+    for _ in range(4):
+        generator_word(port_class=engine.UNDETECTED)
+        word = patterns.codeword(rng, rng.randrange(32, 85))
+        case.codeword(shuffled(rng, word), 43, "spread", expect=(engine.UNDETECTED, 0))
+    other_words(3)
+    case.quiet()
+    case.check("directory")
+
+    # With the hold bit as well
+    case.write(CONTROL, 3)
+    for _ in range(3):
+        generator_word(port_class=engine.UNDETECTED)
+    other_words(1)
+    case.quiet()
+    case.check("directory")
+
+    # Bit cleared again
+    case.write(CONTROL, 1)
+    generator_word()
+
+    case.finish()
+    return case
+
+
 # SELF-CHECK
 
 def self_check():
@@ -738,6 +798,14 @@
     coefficients, length = decoder.solve(syndrome)
     assert not any(syndrome[:29]) and syndrome[29] and length == 30 and not any(coefficients[1:])
 
+    # Generator multiples of finding M6: every syndrome zero, but not with the coefficient of x^p at index p
+    for shift in (0, 100, decoder.CODE_LENGTH - decoder.PARITY_SYMBOLS - 1):
+        word = patterns.generator_multiple(shift, gf.alpha_power(rng.randrange(gf.ORDER)))
+        assert len(word) == decoder.PARITY_SYMBOLS + 1 and not any(decoder.syndromes(word))
+        assert (decoder.classify(word).category, decoder.classify(word).corrected) == (decoder.MISCORRECTED, 0)
+        mirrored = [(decoder.CODE_LENGTH - 1 - index, error) for index, error in word]
+        assert any(decoder.syndromes(mirrored))
+
     print(f"self-check passed: {len(heavy)} heavy words uncorrectable, decoder view exact up to t")
 
 
@@ -745,7 +813,7 @@
     self_check()
     os.makedirs(OUTPUT, exist_ok=True)
     for build in (decode_set, r1_set, miscorrected_set, intake_set, spacing_set, capture_set, interval_set,
-                  reset_set, workload_set):
+                  reset_set, workload_set, undetected_set):
         emit(build())
     return 0
 
--- a/model/patterns.py
+++ b/model/patterns.py
@@ -67,6 +67,26 @@
             return combine(real_part, list(zip(carriers, values)))
 
 
+def generator():
+    # g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^29), lowest coefficient first
+    coefficients = [1]
+    for j in range(decoder.PARITY_SYMBOLS):
+        root = gf.alpha_power(j)
+        shifted = [0] + coefficients
+        scaled = [gf.multiply(root, c) for c in coefficients] + [0]
+        coefficients = [a ^ b for a, b in zip(shifted, scaled)]
+    return coefficients
+
+
+def generator_multiple(shift, scale=1):
+    # scale x^shift g(x). The coefficient of x^p goes to index 543 - p, whose locator is alpha^p.
+    word = []
+    for power, value in enumerate(generator()):
+        if value:
+            word.append((decoder.CODE_LENGTH - 1 - shift - power, gf.multiply(scale, value)))
+    return sorted(word)
+
+
 # R1 CASES
 
 def case_a():
