diff -ruN -x __pycache__ -x .pytest_cache a/model/pevensey_model/block.py b/model/pevensey_model/block.py
--- a/model/pevensey_model/block.py	2026-12-20 23:47:19.644785898 +0000
+++ b/model/pevensey_model/block.py	2026-12-20 23:48:26.499601239 +0000
@@ -38,6 +38,7 @@
 CULL_NONE  = 0
 CULL_BACK  = 1
 CULL_FRONT = 2
+CULL_ALL   = 3
 
 # error bits
 ERROR_VERTEX_SLOT = 0x1
@@ -113,6 +114,11 @@
     def factor_y(self):
         return power_of_two(self.guard_y)
 
+    @property
+    def status_fields(self):
+        """STATUS[11:3]: guard exponents x and y, cull mode, winding."""
+        return self.guard_x | self.guard_y << 3 | self.cull_mode << 6 | self.front_cw << 8
+
 
 # ----------------------------------------------------------------------------
 #  Vertex arithmetic
@@ -219,6 +225,8 @@
         return False, front
     if config.cull_mode == CULL_FRONT and front:
         return False, front
+    if config.cull_mode == CULL_ALL:
+        return False, front
     return covers_pixel_center(vertices), front
 
 
diff -ruN -x __pycache__ -x .pytest_cache a/model/tests/test_block.py b/model/tests/test_block.py
--- a/model/tests/test_block.py	2026-12-20 23:47:19.645031145 +0000
+++ b/model/tests/test_block.py	2026-12-20 23:48:55.699848998 +0000
@@ -108,10 +108,13 @@
     (1, CW, False, 0),
     (2, CCW, False, 1),
     (2, CW, True, 0),
-    (3, CW, True, 0),
+    (3, CCW, False, 1),
+    (3, CW, False, 0),
     (5, CCW, False, 0),
     (5, CW, True, 1),
     (6, CW, False, 1),
+    (7, CCW, False, 0),
+    (7, CW, False, 1),
 ])
 def test_cull_mode_and_winding(cull_word, order, visible, front):
     block = new_block(cull_word=cull_word)
@@ -124,6 +127,17 @@
         assert counters(block) == (3, 1, 1, 0, 0)
 
 
+@pytest.mark.parametrize("cull_word, fields", [
+    (0, 0x009),
+    (1, 0x049),
+    (2, 0x089),
+    (3, 0x0C9),
+    (7, 0x1C9),
+])
+def test_status_fields(cull_word, fields):
+    assert new_block(cull_word=cull_word).config.status_fields == fields
+
+
 def pixel_vertex(x_pixel, y_pixel):
     # 128 x 128 viewport, so clip x = pixel / 64 - 1 exactly for these values
     return (x_pixel / 64 - 1, y_pixel / 64 - 1, 0.0, 1.0)
@@ -421,6 +435,35 @@
     assert counters(block) == (3, 1, 2, 1, 0)
 
 
+@pytest.mark.parametrize("cull_word", [3, 7])
+def test_cull_all_takes_fans_and_rejects(cull_word):
+    block = new_block(cull_word=cull_word)
+    draw(block, NEAR_CROSSING)
+    draw(block, [NEAR_CROSSING[0], NEAR_CROSSING[2], NEAR_CROSSING[1]])
+    assert counters(block) == (6, 2, 4, 2, 0)
+
+    # rejected once, discarded before the cull, never clipped or sent
+    draw(block, [(2.0, 0.0, 0.0, 1.0), (3.0, 0.5, 0.0, 1.0), (1.5, -0.5, 0.0, 1.0)])
+    block.index(index_word(0, 1, 90))
+    draw(block, [(0.1, 0.1, 0.0, 1.0), (F(float("nan")), 0.2, 0.0, 1.0), (0.3, 0.0, 0.0, 1.0)])
+    assert counters(block) == (12, 5, 5, 2, 0)
+    assert block.errors == 0x4 and block.beats == []
+
+
+def test_cull_all_between_commits():
+    block = new_block(cull_word=3)
+    draw(block, CCW)
+    draw(block, NEAR_CROSSING)
+    block.commit(*VIEWPORT, 0, 1)
+    draw(block, CCW)
+    draw(block, CW)
+    draw(block, NEAR_CROSSING)
+    block.commit(*VIEWPORT, 0, 3)
+    draw(block, CW)
+    assert [beats[0]["clipped"] for beats in triangles(block)] == [0, 1, 1]
+    assert counters(block) == (18, 6, 5, 2, 3)
+
+
 def test_last_fan_triangle_alone_culled():
     # vertices 1 and 2 share a screen position, so the second fan triangle has no area
     block = new_block(viewport=(F(64.0), F(64.0), F(64.0), F(64.0), F(0.5), F(0.5)))
