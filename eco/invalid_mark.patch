Invalid mark in bit 31 of the peak word, with its model and bench cases

--- a/rtl/corr/peak_finder.sv
+++ b/rtl/corr/peak_finder.sv
@@ -4,7 +4,8 @@
 // and the sub-bin offset while the next row is scanned, and hands the word to
 // the pk output register. A new row is taken only after the previous word has
 // been loaded into that register, so the end flag and the curvature sign
-// always belong to the word being loaded.
+// always belong to the word being loaded. Bit 31 of the word marks a peak at
+// either end of the lag range or a curvature that is not negative.
 module peak_finder (
   input  logic        clk,
   input  logic        rst_n,
@@ -15,7 +16,6 @@
   input  logic        value_valid,
   input  logic [5:0]  lag,
   input  logic [31:0] value,
-  input  logic        mark,
   output logic        ready,
   output logic        busy,
   input  logic        pk_ready,
@@ -228,7 +228,7 @@
       end
       if (pk_load) begin
         pk_data_q <= {pair, block, 9'b0, shift_q};
-        pk_mark_q <= mark;
+        pk_mark_q <= peak_end_q | ~curv_sign_q;
       end
     end
   end
--- a/rtl/corr/mda_corr.sv
+++ b/rtl/corr/mda_corr.sv
@@ -319,7 +319,7 @@
     .read_data  (ram_read_data)
   );
 
-  // Peak search; bit 31 stays low until the invalid mark is added
+  // Peak search and invalid mark
   peak_finder u_peak (
     .clk         (clk),
     .rst_n       (rst_n),
@@ -330,7 +330,6 @@
     .value_valid (scan_valid),
     .lag         (scan_lag),
     .value       (scan_value),
-    .mark        (1'b0),
     .ready       (peak_ready),
     .busy        (peak_busy),
     .pk_ready    (pk_ready),
--- a/model/mda_model.py
+++ b/model/mda_model.py
@@ -143,8 +143,18 @@
     return (position + LAG_LOW) * 1024 + offset
 
 
+def peak_mark(row):
+    """Invalid mark: a peak at either end of the lag range, or a curvature that is not negative."""
+    largest = max(row)
+    position = row.index(largest)
+    if position in (0, LAGS - 1):
+        return 1
+    curvature = row[position - 1] - 2 * largest + row[position + 1]
+    return int(curvature >= 0)
+
+
 def peak_word(row, pair, block):
-    return (pair << 28) | (block << 25) | (peak_shift(row) & 0xFFFF)
+    return (peak_mark(row) << 31) | (pair << 28) | (block << 25) | (peak_shift(row) & 0xFFFF)
 
 
 class Surface:
--- a/tb/mda_tb.sv
+++ b/tb/mda_tb.sv
@@ -818,9 +818,12 @@
   initial begin
     longint interval;
     int steady;
+    string case_folder;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    load_script({"tests/cases/", test_name, ".txt"});
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+    load_script({case_folder, "/", test_name, ".txt"});
     $display("test %s: %0d commands, %0d expected frame lines", test_name, script.size(), expect_count);
 
     // Both resets fall after time zero, so that the asynchronous resets see an edge.
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -393,7 +393,7 @@
             case.patch(index)
         if number:
             check_fresh(case, case.frames[-1], indices)
-    ends = [(word >> 28, (word & 0xFFFF) >> 10) for word in case.frames[-1]["frame"]["words"]]
+    ends = [((word >> 28) & 7, (word & 0xFFFF) >> 10) for word in case.frames[-1]["frame"]["words"]]
     assert (0, 31) in ends and (1, 32) in ends, "no peak at the lag ends"
     finish(case)
     return case
@@ -691,6 +691,122 @@
     return case
 
 
+# Invalid marks
+
+def blob_looks(positions):
+    """Blob looks centred at the given azimuth bins, so pair j peaks at lag positions[j + 1] - positions[j]."""
+    return [(BLOB, int(round(position * 1024))) for position in positions]
+
+
+def check_marks(case, expected):
+    """The last frame's words carry the expected marks, by (pair, block), with the given lag where one is named."""
+    words = case.frames[-1]["frame"]["words"]
+    found = {((word >> 28) & 7, (word >> 25) & 7): word for word in words}
+    assert set(found) == set(expected), "frame has words for %s" % sorted(found)
+    for key, (marked, lag) in expected.items():
+        word = found[key]
+        assert (word >> 31) == marked, "pair %d block %d: mark %d" % (key + (word >> 31,))
+        if lag is not None:
+            assert ((word & 0xFFFF) + 512) >> 10 == (lag - 32) & 63, "pair %d block %d: peak not at lag %d" % (
+                key + (lag,))
+
+    # A fit that ignored the marks would give other words
+    frame = case.frames[-1]["frame"]
+    mask, _, coefficients = mm.fit([word & 0x7FFFFFFF for word in words], frame["looks"], frame["pinv"])
+    if any(marked for marked, _ in expected.values()):
+        assert [mask] + coefficients != [frame["mask"]] + frame["result"][1:], "the marks change nothing"
+
+
+def frame_of(case, looks, plans, seed):
+    """One frame of patches, each a (block, look positions) plan."""
+    for number, (block, positions) in enumerate(plans):
+        setting = mm.make_setting(looks, block=block, first=number == 0, last=number == len(plans) - 1, shift=20)
+        case.patch(case.define(setting, blob_looks(positions), seed=seed + number))
+
+
+def lag_ends():
+    case = Case("ends")
+    start(case, 4)
+
+    # Peaks at lags 0 and 63 in a frame of one patch: both pairs lose their only word
+    frame_of(case, 4, [(3, [200, 155, 200, 230])], 1000)
+    check_marks(case, {(0, 3): (1, 0), (1, 3): (1, 63), (2, 3): (0, 62)})
+    assert case.frames[-1]["frame"]["mask"] == 0x3
+
+    # Ends, and lags 1 and 62 next to them, each followed by a good block
+    frame_of(case, 4, [(0, [200, 169, 214, 169]), (6, [200, 203.5, 199.25, 204.0])], 1010)
+    check_marks(case, {(0, 0): (0, 1), (1, 0): (1, 63), (2, 0): (1, 0),
+                       (0, 6): (0, None), (1, 6): (0, None), (2, 6): (0, None)})
+    frame_of(case, 4, [(5, [200, 197.75, 201.5, 199.0]), (2, [200, 230, 185, 230])], 1020)
+    check_marks(case, {(0, 5): (0, None), (1, 5): (0, None), (2, 5): (0, None),
+                       (0, 2): (0, 62), (1, 2): (1, 0), (2, 2): (1, 63)})
+    finish(case)
+    return case
+
+
+def flat_rows():
+    case = Case("flat")
+    start(case, 4)
+
+    # A zero look gives rows of zeros: peak at lag 0 with c = 0
+    zero = (CONSTANT, 0)
+    first = case.define(mm.make_setting(4, block=2, first=True, shift=20),
+                        [(SCENE, 0), zero] + scene_looks([2.6], base=3174), seed=1100)
+    last = case.define(mm.make_setting(4, block=4, last=True), scene_looks([2.4, -1.7, 5.2]), seed=1101)
+    case.patch(first)
+    case.patch(last)
+    assert max(case.model.surfaces[0].values[2]) == 0 and max(case.model.surfaces[1].values[2]) == 0
+    check_marks(case, {(0, 2): (1, 0), (1, 2): (1, 0), (2, 2): (0, None),
+                       (0, 4): (0, None), (1, 4): (0, None), (2, 4): (0, None)})
+
+    # Every block bad: all looks zero
+    frame = case.define(mm.make_setting(4, block=7, first=True, last=True, shift=20), [zero] * 4, seed=1102)
+    case.patch(frame)
+    check_marks(case, {(0, 7): (1, 0), (1, 7): (1, 0), (2, 7): (1, 0)})
+    assert case.frames[-1]["frame"]["mask"] == 0x7
+    assert case.frames[-1]["frame"]["result"][1:] == [0, 0, 0]
+    finish(case)
+    return case
+
+
+def interleave():
+    case = Case("interleave")
+    start(case, 4)
+
+    # Marked and good words alternate on each partition behind a result held on res. The first word of a
+    # partition waits in its output register and the second in the divide stage, so every mark must stay
+    # with its own word.
+    case.emit("RM", "0")
+    frame_of(case, 4, [(5, [200, 202.5, 198.75, 203.25])], 1200)
+    frame_of(case, 4, [(0, [200, 245, 248.5, 203.5]), (1, [200, 201.75, 156.75, 154.0]),
+                       (2, [200, 203.25, 201.0, 246.0])], 1210)
+    check_marks(case, {(0, 0): (1, 63), (1, 0): (0, None), (2, 0): (1, 0),
+                       (0, 1): (0, None), (1, 1): (1, 0), (2, 1): (0, None),
+                       (0, 2): (0, None), (1, 2): (0, None), (2, 2): (1, 63)})
+    case.emit("WT", "%x" % 30000)
+    case.emit("RM", "1")
+    finish(case)
+    return case
+
+
+def void_frames():
+    case = Case("void")
+    start(case, 5)
+
+    # One pair marked in every block at five looks
+    frame_of(case, 5, [(1, [200, 203.5, 198.0, 243.0, 240.75]), (6, [200, 196.5, 199.0, 154.0, 157.25])], 1300)
+    assert case.frames[-1]["frame"]["mask"] == 0x4
+    case.sync()
+
+    # Every block of every pair marked at eight looks, in both rounds
+    case.load_pinv(pseudo_inverse(8))
+    frame_of(case, 8, [(0, [200, 245, 200, 245, 200, 245, 200, 245]), (3, [245, 200, 245, 200, 245, 200, 245, 200])],
+             1310)
+    assert case.frames[-1]["frame"]["mask"] == 0x7F
+    finish(case)
+    return case
+
+
 # Unit cases of the fit
 
 def fit_cases():
@@ -726,7 +842,8 @@
 
 
 def main():
-    for builder in (workload, four_five_eight, frames, full_scale, drops, register_port, backpressure):
+    for builder in (workload, four_five_eight, frames, full_scale, drops, register_port, backpressure, lag_ends, flat_rows,
+                    interleave, void_frames):
         case = builder()
         with open(os.path.join(HERE, case.name + ".txt"), "w") as handle:
             handle.write(case.text())
