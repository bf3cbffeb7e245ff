diff -ruN -x __pycache__ -x .pytest_cache a/model/ilr_model.py b/model/ilr_model.py
--- a/model/ilr_model.py	2026-12-24 17:16:32.989518438 +0000
+++ b/model/ilr_model.py	2026-12-24 17:16:33.014004159 +0000
@@ -71,6 +71,7 @@
 ERR_BAND = 1 << 9
 ERR_BASE_ROW = 1 << 10
 ERR_REQUEST = 1 << 11
+ERR_ZERO = 1 << 12
 
 # Base stream user bits
 TUSER_ROW_START = 0x1
@@ -559,16 +560,22 @@
 
 
 def request_errors(configs, core, requests):
-    """Sticky STATUS error bits that one core's requests set."""
+    """Sticky STATUS error bits that one core's requests set.
+
+    A crossing request answered with zeros sets ERR_ZERO beside ERR_BAND.
+    """
     errors = 0
     pictures = request_pictures(configs, core, requests)
+    zeros = zero_answers(configs, core, requests)
     previous_picture = None
     previous_band = 0
-    for request, picture in zip(requests, pictures):
+    for request, picture, zero in zip(requests, pictures, zeros):
         served, flags = serve(request)
         errors |= flags
         if first_band(served) != last_band(served):
             errors |= ERR_BAND
+        if zero:
+            errors |= ERR_ZERO
         if picture != previous_picture:
             previous_picture = picture
             previous_band = 0
diff -ruN -x __pycache__ -x .pytest_cache a/tests/cases/zero_chroma_1p5x/case.txt b/tests/cases/zero_chroma_1p5x/case.txt
--- a/tests/cases/zero_chroma_1p5x/case.txt	2026-12-24 17:16:33.000559360 +0000
+++ b/tests/cases/zero_chroma_1p5x/case.txt	2026-12-24 17:16:33.021357135 +0000
@@ -1,5 +1,5 @@
 pictures 1
 lanes 4
 description Chroma at 1.5x with LUMA_Y -118 and CHROMA_Y -43, core 1 opens band 2 with a Cb request into band 3 whose last window row follows a luma row that cannot be sent, and gets a zero block, then goes on to band 5 while core 0 works through the picture, random unused base bits
-errors 00000200
+errors 00001200
 generator model/gen_cases.py
diff -ruN -x __pycache__ -x .pytest_cache a/tests/cases/zero_edges/case.txt b/tests/cases/zero_edges/case.txt
--- a/tests/cases/zero_edges/case.txt	2026-12-24 17:16:33.001486628 +0000
+++ b/tests/cases/zero_edges/case.txt	2026-12-24 17:16:33.021951730 +0000
@@ -1,5 +1,5 @@
 pictures 3
 lanes 4
 description Crossing requests of core 0 one row short of the end row and on it, luma with the end from its own buffer and from the chroma rows, chroma with its own, at 2x in two pictures and at 1.5x, while core 1 works through all three pictures
-errors 00000200
+errors 00001200
 generator model/gen_cases.py
diff -ruN -x __pycache__ -x .pytest_cache a/tests/cases/zero_luma_2x/case.txt b/tests/cases/zero_luma_2x/case.txt
--- a/tests/cases/zero_luma_2x/case.txt	2026-12-24 17:16:33.002263144 +0000
+++ b/tests/cases/zero_luma_2x/case.txt	2026-12-24 17:16:33.020789070 +0000
@@ -1,5 +1,5 @@
 pictures 1
 lanes 4
 description Luma at 2x with CHROMA_Y -16, core 0 opens band 3 with a request into band 4 whose last window row follows a chroma row that cannot be sent, and gets a zero block, then goes on to band 7 while core 1 works through the picture
-errors 00000200
+errors 00001200
 generator model/gen_cases.py
diff -ruN -x __pycache__ -x .pytest_cache a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-24 17:16:33.008748404 +0000
+++ b/tests/test_model.py	2026-12-24 17:16:33.026460474 +0000
@@ -246,6 +246,24 @@
     assert model.request_errors([config, config], 0, two_pictures) == 0
 
 
+def test_zero_answer_errors():
+    config = Config(96, 96, SCALE_2X, SCALE_2X)
+
+    # the crossing request of band 1 reaches the end row with 16 rows, not with 15
+    served = [Request(0, 16, 4, 4, LUMA), Request(20, 29, 8, 15, LUMA, 1)]
+    zero = [Request(0, 16, 4, 4, LUMA), Request(20, 29, 8, 16, LUMA, 1)]
+    assert model.zero_answers([config], 0, served) == [False, False]
+    assert model.zero_answers([config], 0, zero) == [False, True]
+    assert model.request_errors([config], 0, served) == model.ERR_BAND
+    assert model.request_errors([config], 0, zero) == model.ERR_BAND | model.ERR_ZERO
+
+    # the bit follows the request of either core, in any later picture
+    assert model.request_errors([config], 1, zero) == model.ERR_BAND | model.ERR_ZERO
+    later = [Request(0, 0, 4, 4, LUMA, 1)] + zero
+    assert model.request_errors([config, config], 0, later) == model.ERR_BAND | model.ERR_ZERO
+    assert model.ERR_ZERO == 1 << 12
+
+
 # Rows held and window rows
 
 def test_held_rows_by_hand():
@@ -660,11 +678,14 @@
                     for word in read_hex(folder / f"exp{core}.hex", 17)]
         assert plain == expected, f"core {core}"
 
+    errors = int((folder / "case.txt").read_text().split("errors ")[1][:8], 16)
     if folder.name in ZERO_CASES:
         assert zeros == ZERO_CASES[folder.name]
-        assert int((folder / "case.txt").read_text().split("errors ")[1][:8], 16) & model.ERR_BAND
+        assert errors & model.ERR_BAND
+        assert errors & model.ERR_ZERO
     else:
         assert zeros == []
+        assert not errors & model.ERR_ZERO
 
 
 def test_zero_edges_case_covers_both_terms():
