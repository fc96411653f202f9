--- a/model/fst_model.py
+++ b/model/fst_model.py
@@ -64,6 +64,17 @@
     return min(max(value, low), 127)
 
 
+def full_scale(lanes, symmetric=True):
+    """Tell whether an output word sets FULL_SCALE.
+
+    lanes holds the eight samples of the word as it leaves, with the lanes at
+    and above det_count at 0, and symmetric is the word's own range.
+    """
+    if symmetric and -128 in lanes:
+        raise ModelError("a word of -127 .. 127 never holds -128")
+    return any(sample in (127, saturate(-128, symmetric)) for sample in lanes)
+
+
 def interpolate(samples, shift, fraction, factor, row, taps, symmetric=True):
     """Return the output samples of one fragment."""
     last = len(samples) - 1
@@ -170,6 +181,7 @@
                      for _ in range(32)]
         self.now = 0
         self.symmetric = True
+        self.full_scale = False
         self.armed = False
         self.start_sector = 0
         self.output = []
@@ -335,6 +347,10 @@
         samples = [sample for word in fragment.words for sample in word]
         values = interpolate(samples, shift, fraction, factor,
                              self.coef[fraction], self.taps, self.symmetric)
+
+        # Every sample leaves in a word of this fragment's range
+        if full_scale(values, self.symmetric):
+            self.full_scale = True
         for k, value in enumerate(values):
             self.output.append(Sample(
                 value=value,
@@ -451,7 +467,8 @@
                                                ("A", sample.abort)) if on)
         print(f"{index:6d} {sample.value:6d} 0x{sample.sector:04x}  {flags}")
     print(f"{len(model.output)} samples in {model.fragments_done} fragments, "
-          f"{len(model.drops)} split states dropped")
+          f"{len(model.drops)} split states dropped, "
+          f"FULL_SCALE {'set' if model.full_scale else 'clear'}")
 
     # Compare with the file's own EXPECT records
     expected = [fields for kind, fields in records if kind == EXPECT]
@@ -721,6 +738,50 @@
         refused = True
     check("FORMAT write inside a released fragment is refused", refused, True)
 
+    # FULL_SCALE, one row of the interface's table at a time
+    print("FULL_SCALE")
+
+    def lane_word(lane, value):
+        return [value if j == lane else 0 for j in range(SAMPLES_PER_WORD)]
+
+    for symmetric, name in ((True, "-127 .. 127"), (False, "-128 .. 127")):
+        check(f"+127 sets in {name}, every lane",
+              [full_scale(lane_word(j, 127), symmetric) for j in range(8)], [True] * 8)
+        check(f"any other value sets nothing in {name}",
+              any(full_scale([value] * 8, symmetric) for value in range(-126, 127)), False)
+    check("-127 sets in -127 .. 127, every lane",
+          [full_scale(lane_word(j, -127), True) for j in range(8)], [True] * 8)
+    check("-127 does not set in -128 .. 127",
+          [full_scale(lane_word(j, -127), False) for j in range(8)], [False] * 8)
+    check("-128 sets in -128 .. 127, every lane",
+          [full_scale(lane_word(j, -128), False) for j in range(8)], [True] * 8)
+    try:
+        full_scale(lane_word(3, -128), True)
+        refused = False
+    except ModelError:
+        refused = True
+    check("-128 is never sent in -127 .. 127", (refused, min(saturate(v) for v in range(-6138, 0))),
+          (True, -127))
+    check("a partial word's zero lanes set nothing", full_scale([5, -9, 0, 0, 0, 0, 0, 0]), False)
+
+    # The stream sets the bit from the samples in their fragment's range
+    near = [[-127, 126, -126, 0, 1, -1, 100, -100]]
+    model = Stitcher(4)
+    model.apply((FORMAT, {"symmetric": 0}))
+    model.start(6)
+    model.split(0, 512, 6, 0)
+    fragment(model, near, False)
+    check("-127 at FORMAT 0 leaves FULL_SCALE clear", model.full_scale, False)
+    model.split(0, 512, 7, 0)
+    fragment(model, [[-128] + [0] * 7], False)
+    check("-128 at FORMAT 0 sets FULL_SCALE", model.full_scale, True)
+    model = Stitcher(4)
+    model.start(6)
+    model.split(0, 512, 6, 0)
+    fragment(model, [[-128, -40, 0, 0, 0, 0, 0, 0]], False)
+    check("-128 in, -127 out at FORMAT 1 sets FULL_SCALE", (model.full_scale, model.output[0].value),
+          (True, -127))
+
     # Format rule
     print("format rule")
     check("one word, shift 1, is short", is_short(1, 1), True)
