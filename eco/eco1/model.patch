diff -ruN a/model/fst_model.py b/model/fst_model.py
--- a/model/fst_model.py
+++ b/model/fst_model.py
@@ -59,11 +59,12 @@
     return (max(reference_gain, 256) * RECIPROCAL[gain] + 128) >> 8
 
 
-def saturate(value):
-    return min(max(value, -128), 127)
+def saturate(value, symmetric=True):
+    low = -127 if symmetric else -128
+    return min(max(value, low), 127)
 
 
-def interpolate(samples, shift, fraction, factor, row, taps):
+def interpolate(samples, shift, fraction, factor, row, taps, symmetric=True):
     """Return the output samples of one fragment."""
     last = len(samples) - 1
     offset = shift - lead(taps)
@@ -75,7 +76,7 @@
             acc += row[t] * samples[index]
         rounded = (acc + 128) >> 8
         product = rounded * factor
-        result.append(saturate((product + 512) >> 10))
+        result.append(saturate((product + 512) >> 10, symmetric))
     return result
 
 
@@ -168,6 +169,7 @@
         self.coef = [[256 if t == lead(taps) else 0 for t in range(taps)]
                      for _ in range(32)]
         self.now = 0
+        self.symmetric = True
         self.armed = False
         self.start_sector = 0
         self.output = []
@@ -203,6 +205,15 @@
         self._clear()
         self.armed = True
 
+    def write_format(self, value):
+        """Write FORMAT. Only a drained stream takes it at a known sample."""
+        if any(fragment.state is not None for fragment in self.queue):
+            raise ModelError(f"cycle {self.now}: FORMAT write during a released fragment")
+        if self.now < self.drained_at:
+            raise ModelError(f"cycle {self.now}: FORMAT write before the stream has "
+                             f"drained (cycle {self.drained_at})")
+        self.symmetric = bool(value & 1)
+
     def word(self, data, first, last, wedge, lost=False):
         """Take one fe_* word. A lost word found its bank full."""
         self._watch()
@@ -323,7 +334,7 @@
         factor = gain_factor(self.reference.gain, state.gain)
         samples = [sample for word in fragment.words for sample in word]
         values = interpolate(samples, shift, fraction, factor,
-                             self.coef[fraction], self.taps)
+                             self.coef[fraction], self.taps, self.symmetric)
         for k, value in enumerate(values):
             self.output.append(Sample(
                 value=value,
@@ -348,13 +359,15 @@
             self.split(fields["phase"], fields["gain"], fields["sector"], fields["frag"])
         elif kind == IDLE:
             self.idle(fields["cycles"])
+        elif kind == FORMAT:
+            self.write_format(fields["symmetric"])
         else:
             raise ModelError(f"record type {kind:#04x} is not an input")
 
 
 # Vector file format
 
-END, COEF, START, WORD, SPLIT, IDLE, EXPECT = range(7)
+END, COEF, START, WORD, SPLIT, IDLE, EXPECT, FORMAT = range(8)
 
 LAYOUT = {
     END: (),
@@ -365,6 +378,7 @@
     IDLE: (("cycles", 0, 16),),
     EXPECT: (("value", 0, 8), ("frag_start", 8, 1), ("sector_start", 9, 1),
              ("sector", 10, 16), ("abort", 26, 1)),
+    FORMAT: (("symmetric", 0, 1),),
 }
 
 
@@ -533,10 +547,24 @@
     check("w -513 rounds to -1", interpolate([-1], 0, 0, 513, identity(4), 4), [-1])
     check("gain 4092 saturates at +127",
           interpolate([127, 40], 0, 0, 4092, identity(4), 4), [127, 127])
-    check("gain 4092 saturates at -128",
-          interpolate([-128, -40], 0, 0, 4092, identity(4), 4), [-128, -128])
+    check("gain 4092 saturates at -127",
+          interpolate([-128, -40], 0, 0, 4092, identity(4), 4), [-127, -127])
+    check("gain 4092 saturates at -128 with FORMAT 0",
+          interpolate([-128, -40], 0, 0, 4092, identity(4), 4, False), [-128, -128])
+    check("gain 4092 saturates at +127 with FORMAT 0",
+          interpolate([127, 40], 0, 0, 4092, identity(4), 4, False), [127, 127])
     check("taps sum saturates at +127",
           interpolate([100] * 8, 0, 0, 1024, [511] * 4, 4), [127] * 8)
+    check("-128 and -127 at unity gain",
+          interpolate([-128, -127, 127], 0, 0, 1024, identity(4), 4), [-127, -127, 127])
+    check("-128 and -127 at unity gain with FORMAT 0",
+          interpolate([-128, -127, 127], 0, 0, 1024, identity(4), 4, False), [-128, -127, 127])
+    check("w = -131,072 lands on -128",
+          [saturate((-257 * 512 + 512) >> 10, symmetric) for symmetric in (True, False)],
+          [-127, -128])
+    check("saturation bounds", [saturate(v, symmetric) for symmetric in (True, False)
+                                for v in (-6138, -129, -128, -127, 127, 128, 6138)],
+          [-127, -127, -127, -127, 127, 127, 127, -128, -128, -128, -127, 127, 127, 127])
     check("gain 256 is a quarter", interpolate([100, -100], 0, 0, 256, identity(4), 4),
           [25, -25])
 
@@ -666,6 +694,33 @@
           [(14, False, False, 0, False), (15, False, False, 0, True)])
 
 
+    # FORMAT register
+    print("FORMAT register")
+    low = [-128] * 8
+    model = Stitcher(4)
+    check("FORMAT resets to symmetric", model.symmetric, True)
+    model.start(2)
+    model.split(0, 512, 2, 0)
+    fragment(model, [low], False)
+    model.idle(DRAIN + 20)
+    model.apply((FORMAT, {"symmetric": 0}))
+    model.split(0, 512, 3, 0)
+    fragment(model, [low], False)
+    model.idle(DRAIN + 20)
+    model.write_format(3)
+    model.split(0, 512, 4, 0)
+    fragment(model, [low], False)
+    check("each fragment takes the FORMAT of its release",
+          [s.value for s in model.output], [-127] * 8 + [-128] * 8 + [-127] * 8)
+    model.split(0, 512, 5, 0)
+    model.word(word_of(low), True, False, False)
+    try:
+        model.write_format(0)
+        refused = False
+    except ModelError:
+        refused = True
+    check("FORMAT write inside a released fragment is refused", refused, True)
+
     # Format rule
     print("format rule")
     check("one word, shift 1, is short", is_short(1, 1), True)
@@ -732,6 +787,8 @@
           "03000000000000070000000000000001")
     check("EXPECT of -1", expect_record(Sample(-1, True, True, 0x1234, True)),
           "0600000000000000000000000448d3ff")
+    check("FORMAT record", encode(FORMAT, symmetric=1), "07000000000000000000000000000001")
+    check("FORMAT round trip", decode(encode(FORMAT, symmetric=0)), (FORMAT, {"symmetric": 0}))
 
     print(f"{results['passed']} passed, {results['failed']} failed")
     return 1 if results["failed"] else 0
diff -ruN a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -21,6 +21,8 @@
 0x06  EXPECT  [7:0] output sample, [8] fragment start, [9] sector start,
               [25:10] sector, [26] abort on the last sample of an aborted
               fragment.
+0x07  FORMAT  [0] SYMMETRIC. The testbench waits as for START, then writes
+              FORMAT.
 ====  ======  ==============================================================
 
 Input records (COEF to IDLE) are applied in file order. The EXPECT records,
@@ -71,6 +73,9 @@
     def start(self, sector):
         self.add(fst.START, sector=sector & 0xFFFF)
 
+    def format(self, symmetric):
+        self.add(fst.FORMAT, symmetric=int(symmetric))
+
     def idle(self, cycles):
         if cycles:
             self.add(fst.IDLE, cycles=cycles)
@@ -244,6 +249,12 @@
             sector += rng.randint(2, 40)
         case.start(sector)
 
+        # Run the middle segment with the range of release 1.1
+        if segment == 1:
+            case.format(False)
+        elif segment == 2:
+            case.format(True)
+
         # Lay out the words of the segment
         timeline = []
         splits = []
diff -ruN a/tests/cases/order.hex b/tests/cases/order.hex
--- a/tests/cases/order.hex
+++ b/tests/cases/order.hex
@@ -275,7 +275,7 @@
 06000000000000000000000003fffc55
 06000000000000000000000003fffc52
 06000000000000000000000003fffc2a
-06000000000000000000000003fffc80
+06000000000000000000000003fffc81
 040000000000000000000000000b378e
 03000000000000013c90fcb0fbf8780c
 0300000000000006373858d0a1e7a683
@@ -375,7 +375,7 @@
 06000000000000000000000000000455
 06000000000000000000000000000461
 06000000000000000000000000000461
-06000000000000000000000000000580
+06000000000000000000000000000581
 060000000000000000000000000004a7
 06000000000000000000000000000499
 060000000000000000000000000004a7
diff -ruN a/tests/cases/random.hex b/tests/cases/random.hex
--- a/tests/cases/random.hex
+++ b/tests/cases/random.hex
@@ -364,14 +364,14 @@
 0300000000000006e251095051af8466
 06000000000000000000000001595f4f
 06000000000000000000000001595c7f
-06000000000000000000000001595c80
+06000000000000000000000001595c81
 06000000000000000000000001595c39
 06000000000000000000000001595cd4
 06000000000000000000000001595c69
 06000000000000000000000001595c7c
 06000000000000000000000001595c6d
 06000000000000000000000001595cda
-06000000000000000000000001595c80
+06000000000000000000000001595c81
 06000000000000000000000001595c93
 06000000000000000000000001595c7f
 06000000000000000000000001595c7f
@@ -387,7 +387,7 @@
 06000000000000000000000001595c7f
 06000000000000000000000001595c7f
 06000000000000000000000001595c79
-06000000000000000000000001595c80
+06000000000000000000000001595c81
 06000000000000000000000001595c8d
 06000000000000000000000001595c37
 06000000000000000000000001595c69
@@ -538,7 +538,7 @@
 0300000000000002014eadb228ccbaaa
 0600000000000000000000000159617f
 06000000000000000000000001596048
-06000000000000000000000001596080
+06000000000000000000000001596081
 060000000000000000000000015960fe
 06000000000000000000000001596057
 060000000000000000000000015960f4
@@ -553,18 +553,18 @@
 06000000000000000000000001596077
 0600000000000000000000000159602f
 060000000000000000000000015960c4
-06000000000000000000000001596080
+06000000000000000000000001596081
 06000000000000000000000001596039
 060000000000000000000000015960dd
 060000000000000000000000015960f4
 0600000000000000000000000159609f
 06000000000000000000000001596063
-06000000000000000000000001596080
-06000000000000000000000001596080
+06000000000000000000000001596081
+06000000000000000000000001596081
 0600000000000000000000000159609a
 060000000000000000000000015960b3
 060000000000000000000000015960b0
-06000000000000000000000001596080
+06000000000000000000000001596081
 060000000000000000000000015960c4
 0600000000000000000000000159607f
 060000000000000000000000015960fe
@@ -738,7 +738,7 @@
 06000000000000000000000001596894
 0600000000000000000000000159680c
 060000000000000000000000015968a0
-06000000000000000000000001596880
+06000000000000000000000001596881
 0600000000000000000000000159684b
 06000000000000000000000001596833
 06000000000000000000000001596827
@@ -793,6 +793,7 @@
 0500000000000000000000000000000c
 050000000000000000000000000000c8
 02000000000000000000000000005674
+07000000000000000000000000000000
 0400000000000000000000056745588d
 0300000000000001f62d31021cdc22eb
 0400000000000000000000356743f30e
@@ -1186,6 +1187,7 @@
 0500000000000000000000000000001d
 050000000000000000000000000000c8
 02000000000000000000000000005683
+07000000000000000000000000000001
 0400000000000000000000056846ced7
 0300000000000001f308cef5e7e7d3e3
 040000000000000000000005683a9002
@@ -1445,7 +1447,7 @@
 060000000000000000000000015a20f9
 060000000000000000000000015a20e9
 060000000000000000000000015a202a
-060000000000000000000000015a2080
+060000000000000000000000015a2081
 060000000000000000000000015a201b
 060000000000000000000000015a2033
 060000000000000000000000015a20cc
diff -ruN a/tests/cases/shifts.hex b/tests/cases/shifts.hex
--- a/tests/cases/shifts.hex
+++ b/tests/cases/shifts.hex
@@ -622,7 +622,7 @@
 05000000000000000000000000000004
 0300000000000006f4016137f78b7a3c
 06000000000000000000000000b87dc7
-06000000000000000000000000b87c80
+06000000000000000000000000b87c81
 06000000000000000000000000b87c9a
 06000000000000000000000000b87cd1
 06000000000000000000000000b87c02
