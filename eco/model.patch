--- a/model/pevensey_model/block.py
+++ b/model/pevensey_model/block.py
@@ -40,6 +40,10 @@
 CULL_FRONT = 2
 CULL_ALL   = 3
 
+# register values
+BLOCK_ID  = 0x50430400
+CULL_BITS = 0xF
+
 # error bits
 ERROR_VERTEX_SLOT = 0x1
 ERROR_INDEX_SLOT  = 0x2
@@ -99,6 +103,7 @@
     guard: int = 1
     cull_mode: int = CULL_NONE
     front_cw: int = 0
+    keep_uncovered: int = 0
     guard_x: int = field(init=False)
     guard_y: int = field(init=False)
 
@@ -227,7 +232,7 @@
         return False, front
     if config.cull_mode == CULL_ALL:
         return False, front
-    return covers_pixel_center(vertices), front
+    return bool(config.keep_uncovered) or covers_pixel_center(vertices), front
 
 
 # ----------------------------------------------------------------------------
@@ -438,6 +443,7 @@
             guard=(guard_minus_one & 0x3) + 1,
             cull_mode=cull_word & 0x3,
             front_cw=(cull_word >> 2) & 1,
+            keep_uncovered=(cull_word >> 3) & 1,
         )
         if clear_errors:
             self.errors = 0
--- a/model/tests/test_block.py
+++ b/model/tests/test_block.py
@@ -12,7 +12,7 @@
 import pytest
 
 from pevensey_model import Block, fp32, run, unpack_beat
-from pevensey_model.block import SNAP_HIGH, SNAP_LOW, guard_exponent
+from pevensey_model.block import BLOCK_ID, CULL_BITS, SNAP_HIGH, SNAP_LOW, guard_exponent
 
 F = fp32.from_float
 ONE = fp32.ONE
@@ -133,6 +133,8 @@
     (2, 0x089),
     (3, 0x0C9),
     (7, 0x1C9),
+    (8, 0x009),
+    (15, 0x1C9),
 ])
 def test_status_fields(cull_word, fields):
     assert new_block(cull_word=cull_word).config.status_fields == fields
@@ -160,6 +162,81 @@
     assert block.counters["culled"] == (0 if visible else 1)
 
 
+# Narrower than a pixel in x, between the centres at 10.5 and 11.5
+UNCOVERED = [pixel_vertex(10.625, 10.0), pixel_vertex(11.375, 10.0), pixel_vertex(10.625, 12.0)]
+UNCOVERED_CW = [UNCOVERED[0], UNCOVERED[2], UNCOVERED[1]]
+UNCOVERED_FLAT = [pixel_vertex(10.625, 10.625), pixel_vertex(10.75, 10.75), pixel_vertex(10.875, 10.875)]
+
+
+@pytest.mark.parametrize("cull_word", range(16))
+def test_keep_uncovered_by_mode(cull_word):
+    mode = cull_word & 3
+    keep = bool(cull_word & 8)
+    clockwise = bool(cull_word & 4)
+    block = new_block(cull_word=cull_word, viewport=PIXEL_VIEWPORT)
+    draw(block, UNCOVERED)
+    draw(block, UNCOVERED_CW)
+    draw(block, UNCOVERED_FLAT)
+
+    # front when the winding matches the front face
+    sent = []
+    for front in (not clockwise, clockwise):
+        if keep and (mode == 0 or (mode == 1 and front) or (mode == 2 and not front)):
+            sent.append(int(front))
+    assert [beats[0]["front"] for beats in triangles(block)] == sent
+    assert counters(block) == (9, 3, 3 - len(sent), 0, len(sent))
+
+
+def test_keep_uncovered_leaves_covered_triangles_alone():
+    for cull_word in (0, 8):
+        block = new_block(cull_word=cull_word, viewport=PIXEL_VIEWPORT)
+        draw(block, [pixel_vertex(10.0, 10.0), pixel_vertex(12.0, 10.0), pixel_vertex(10.0, 12.0)])
+        draw(block, [pixel_vertex(10.0, 10.0), pixel_vertex(11.0, 11.0), pixel_vertex(12.0, 12.0)])
+        assert counters(block) == (6, 2, 1, 0, 1)
+
+
+@pytest.mark.parametrize("cull_word, sent", [(0, 0), (8, 2), (1, 0), (9, 2), (2, 0), (10, 0), (3, 0), (11, 0)])
+def test_keep_uncovered_fan_triangles(cull_word, sent):
+    # a sliver across the near plane, every fan triangle between two centres in x
+    sliver = [(10.625 / 64 - 1, 10.0 / 64 - 1, -2.0, 1.0), UNCOVERED[1], UNCOVERED[2]]
+    block = new_block(cull_word=cull_word, viewport=PIXEL_VIEWPORT)
+    draw(block, sliver)
+    assert counters(block) == (3, 1, 2 - sent, 1, sent)
+    assert all(beats[0]["clipped"] == 1 and beats[0]["front"] == 1 for beats in triangles(block))
+
+
+def test_keep_uncovered_between_commits():
+    block = new_block(cull_word=0, viewport=PIXEL_VIEWPORT)
+    draw(block, UNCOVERED)
+    block.commit(*PIXEL_VIEWPORT, 0, 8)
+    draw(block, UNCOVERED)
+    draw(block, UNCOVERED_CW)
+    block.commit(*PIXEL_VIEWPORT, 0, 1)
+    draw(block, UNCOVERED)
+    block.commit(*PIXEL_VIEWPORT, 0, 9)
+    draw(block, UNCOVERED_CW)
+    draw(block, UNCOVERED)
+    assert [beats[0]["front"] for beats in triangles(block)] == [1, 0, 1]
+    assert counters(block) == (18, 6, 3, 0, 3)
+
+
+def test_keep_uncovered_register_bits():
+    assert (BLOCK_ID, CULL_BITS) == (0x50430400, 0xF)
+    block = new_block(cull_word=0xFFFFFFF0 | 8, viewport=PIXEL_VIEWPORT)
+    assert (block.config.keep_uncovered, block.config.cull_mode, block.config.front_cw) == (1, 0, 0)
+    block = new_block(cull_word=0xFFFFFFF7, viewport=PIXEL_VIEWPORT)
+    assert block.config.keep_uncovered == 0
+
+
+def test_keep_uncovered_cleared_by_core_reset():
+    block = new_block(cull_word=8, viewport=PIXEL_VIEWPORT)
+    block.reset_core()
+    assert block.config.keep_uncovered == 0
+    block.commit(*PIXEL_VIEWPORT, 0, 0)
+    draw(block, UNCOVERED)
+    assert counters(block) == (3, 1, 1, 0, 0)
+
+
 def test_trivial_reject_counts_as_culled():
     block = new_block()
     draw(block, [(2.0, 0.0, 0.0, 1.0), (3.0, 0.5, 0.0, 1.0), (1.5, -0.5, 0.0, 1.0)])
