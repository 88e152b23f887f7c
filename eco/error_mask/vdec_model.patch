--- a/model/README.rst
+++ b/model/README.rst
@@ -4,9 +4,12 @@
 ``vdec.py`` is a bit-exact model of the whole block at the level of its ports. It takes descriptor words and
 a memory image and gives the attribute beats in output order, with the ERROR bits that the traffic sets. A
 ``Vdec`` object holds what survives between calls: every slice's history and valid bits, the scale and bias
-table, the sticky ERROR register and the completed-block count. You call ``reset()`` where the testbench
-asserts ``core_rst_n``, so a run in several phases sees the same history as the design. The model needs only
-the Python 3.11 standard library and decodes about 100,000 components in a quarter of a second.
+table, the sticky ERROR register, ERROR_MASK and the completed-block count. You call ``reset()`` where the
+testbench asserts ``core_rst_n``, so a run in several phases sees the same history as the design. The model
+needs only the Python 3.11 standard library and decodes about 100,000 components in a quarter of a second.
+
+``write_error_mask()`` and ``clear_error()`` stand for the ring writes of ERROR_MASK and ERROR, and the
+``status_error`` property gives the level of the pin of that name.
 
 .. code-block:: python
 
--- a/model/test_vdec.py
+++ b/model/test_vdec.py
@@ -6,8 +6,8 @@
 import pytest
 
 import vdec
-from vdec import (ERROR_AXI, ERROR_DESCRIPTOR, ERROR_HEADER, QNAN, Encoder, Memory, SliceHistory, Vdec,
-                  encode_block, fma, fma_exact, pack_descriptor, pack_header, place_descriptor)
+from vdec import (ERROR_AXI, ERROR_DESCRIPTOR, ERROR_HEADER, ERROR_RLAST, QNAN, Encoder, Memory, SliceHistory,
+                  Vdec, encode_block, fma, fma_exact, pack_descriptor, pack_header, place_descriptor)
 
 
 def word(value):
@@ -527,6 +527,50 @@
     assert model.error == 0
 
 
+def test_error_mask():
+    table = [(ONE, 0)] * 128
+    memory = Memory()
+    bad_descriptor = pack_descriptor(0x10, 0x1000, 0, 1)
+    model = Vdec(table)
+    assert model.error_mask == 0xF
+    assert model.status_error == 0
+
+    # Bits 31 to 4 are not stored
+    model.write_error_mask(0xFFFF_FFF5)
+    assert model.error_mask == 0x5
+    model.write_error_mask(0x1234_5670)
+    assert model.error_mask == 0
+
+    # A masked source still sets its ERROR bit
+    beats, errors = model.run([bad_descriptor], memory)
+    assert beats == [] and errors == ERROR_DESCRIPTOR
+    assert model.error == ERROR_DESCRIPTOR
+    assert model.status_error == 0
+
+    # Each mask bit enables its own ERROR bit and no other
+    for error in (ERROR_DESCRIPTOR, ERROR_HEADER, ERROR_AXI, ERROR_RLAST):
+        model.clear_error(0xF)
+        model.error |= error
+        for mask in range(16):
+            model.write_error_mask(mask)
+            assert model.status_error == int(mask & error != 0), (error, mask)
+
+    # A write-1-clear of a masked bit leaves status_error to the other bits
+    model.error = 0xF
+    model.write_error_mask(ERROR_AXI | ERROR_HEADER)
+    model.clear_error(ERROR_DESCRIPTOR | ERROR_RLAST)
+    assert model.error == ERROR_AXI | ERROR_HEADER
+    assert model.status_error == 1
+    model.write_error_mask(ERROR_DESCRIPTOR)
+    assert model.status_error == 0
+
+    # Core reset enables every bit again
+    model.reset()
+    assert (model.error, model.error_mask, model.status_error) == (0, 0xF, 0)
+    model.run([bad_descriptor], memory)
+    assert model.status_error == 1
+
+
 def test_table_entries_and_boundaries():
     rng = random.Random(41)
     table = random_table(rng)
--- a/model/vdec.py
+++ b/model/vdec.py
@@ -15,6 +15,7 @@
 ERROR_HEADER = 2
 ERROR_AXI = 4
 ERROR_RLAST = 8
+ERROR_BITS = 0xF
 
 MAX_LENGTH = 34
 DEFAULT_WIDTHS = (0, 8, 16, 32)
@@ -470,7 +471,7 @@
 
 
 class Vdec:
-    """Block-level model: slices' history, table, ERROR register and block counter."""
+    """Block-level model: slices' history, table, ERROR and ERROR_MASK registers and block counter."""
 
     def __init__(self, table=None, n_slice=8):
         self.n_slice = n_slice
@@ -479,14 +480,16 @@
             raise ValueError("the table has 128 entries")
         self.history = [SliceHistory() for _ in range(n_slice)]
         self.error = 0
+        self.error_mask = ERROR_BITS
         self.blocks_completed = 0
         self.trace = []
 
     def reset(self):
-        """Core reset: clear valid bits, ERROR and STATUS; the table is kept."""
+        """Core reset: clear valid bits, ERROR and STATUS, enable every ERROR bit; the table is kept."""
         for history in self.history:
             history.reset()
         self.error = 0
+        self.error_mask = ERROR_BITS
         self.blocks_completed = 0
 
     def write_table(self, entry, scale, bias):
@@ -495,6 +498,13 @@
     def clear_error(self, mask):
         self.error &= ~mask
 
+    def write_error_mask(self, value):
+        self.error_mask = value & ERROR_BITS
+
+    @property
+    def status_error(self):
+        return int(self.error & self.error_mask != 0)
+
     def run(self, descriptors, memory, error_beats=()):
         """Decode descriptors in order; return the attribute beats and the ERROR bits this call set."""
         errors_marked = set(getattr(memory, "errors", ())) | {a & BEAT_ADDRESS_MASK for a in error_beats}
