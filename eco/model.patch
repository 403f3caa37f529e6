Release 1.4 reference model: invalidate op 3 as all other contexts, and PORT_FENCE.

The model folded op 3 into all. It now reads op 3 as the complement of by
context: entries of every other context are removed from the main and spill
arrays, outstanding misses of other contexts are marked, and a fill taken
under op 3 is written only for the invalidate's own context. Misses get the
same covered_by rule as entries, so the four ops are decided in one place.

PORT_FENCE (0x20) holds bits [3:0], reads back, is cleared by a core reset,
and tells which ports are fenced. 0x24 takes the place of 0x20 as the unused
address in the counter test.

--- a/model/test_tlb_model.py
+++ b/model/test_tlb_model.py
@@ -192,10 +192,27 @@
     assert tlb.serial_lookup(4, 0x8000 << 12).kind == "hit"
     tlb.invalidate(m.INV_CTX, 4)
     assert tlb.find(4, 0x8000 << 12) is None and tlb.find(5, 0x8000 << 12) is not None
-    tlb.invalidate(3, 0)
+    tlb.invalidate(m.INV_ALL, 0)
     assert all(not list(array.entries()) for array in tlb.slices)
 
 
+def test_invalidate_other_contexts_keeps_ctx_in_main_and_spill():
+    victim, new = find_pair(lambda a, b: same_main_row(a, b) and a[0] != b[0])
+    kept = m.Page(new[0], new[1] ^ 0x40000, m.SIZE_4K, 0x30, 1)
+    pages = [m.Page(c, v, s, 0x10 + i, 1) for i, (c, v, s) in enumerate((victim, new))] + [kept]
+    tlb = make_tlb(*pages)
+    for page in pages:
+        tlb.serial_lookup(page.ctx, page.va())
+    assert tlb.find(victim[0], pages[0].va())[0].array == "spill"
+    cleared = tlb.invalidate(m.INV_OTHER, victim[0], pages[0].vpn)
+    assert [entry.ctx for _, entry in cleared] == [new[0], new[0]]
+    assert tlb.serial_lookup(victim[0], pages[0].va()).kind == "hit"
+    assert tlb.serial_lookup(new[0], pages[1].va()).kind == "miss"
+    assert tlb.serial_lookup(kept.ctx, kept.va()).kind == "miss"
+    tlb.invalidate(m.INV_OTHER, new[0])
+    assert tlb.find(victim[0], pages[0].va()) is None and tlb.find(new[0], pages[1].va()) is not None
+
+
 def test_marked_miss_is_not_installed():
     # A 4 KB miss in a 2 MB page, then an invalidate by another address of that region.
     page = m.Page(1, 0x200, m.SIZE_2M, 0x7000, 1)
@@ -223,6 +240,17 @@
     assert far.marked
 
 
+def test_other_contexts_mark_every_miss_but_ctx():
+    tlb = make_tlb()
+    own = tlb.lookup(1, 0x205000).miss
+    near = tlb.lookup(2, 0x205000).miss
+    far = tlb.lookup(3, 0x405000).miss
+    tlb.invalidate(m.INV_OTHER, 1, 0x205)
+    assert (own.marked, near.marked, far.marked) == (False, True, True)
+    assert tlb.lookup(1, 0x205000).kind == "merge"
+    assert tlb.lookup(2, 0x205000).kind == "miss"
+
+
 def test_fill_under_active_invalidate_drops_covered_victim():
     victim, new = find_pair(lambda a, b: same_main_row(a, b) and a[0] != b[0])
     pages = [m.Page(c, v, s, 0x300 + i, 1) for i, (c, v, s) in enumerate((victim, new))]
@@ -234,6 +262,27 @@
     assert tlb.find(new[0], pages[1].va()) is not None
 
 
+def test_fill_under_other_contexts_writes_ctx_alone():
+    victim, new = find_pair(lambda a, b: same_main_row(a, b) and a[0] != b[0])
+    pages = [m.Page(c, v, s, 0x300 + i, 1) for i, (c, v, s) in enumerate((victim, new))]
+
+    # fill of another context: not written, and its victim stays in place
+    tlb = make_tlb(*pages)
+    tlb.serial_lookup(victim[0], pages[0].va())
+    pending = tlb.lookup(new[0], pages[1].va())
+    tlb.fill(pending.miss, active_invalidate=(m.INV_OTHER, victim[0], 0))
+    assert tlb.find(new[0], pages[1].va()) is None
+    assert tlb.find(victim[0], pages[0].va())[0].array == "main"
+
+    # fill of ctx: written, and its victim of another context is dropped
+    tlb = make_tlb(*pages)
+    tlb.serial_lookup(victim[0], pages[0].va())
+    pending = tlb.lookup(new[0], pages[1].va())
+    tlb.fill(pending.miss, active_invalidate=(m.INV_OTHER, new[0], 0))
+    assert tlb.find(victim[0], pages[0].va()) is None
+    assert tlb.find(new[0], pages[1].va())[0].array == "main"
+
+
 # PARITY
 def test_parity_error_counts_as_miss_and_clears():
     page = m.Page(6, 0x6000, m.SIZE_4K, 0x66, 1)
@@ -267,7 +316,21 @@
     assert tlb.read_register(m.REG_FILL_DROP_COUNT) == 0xFFFF
     tlb.core_reset()
     assert tlb.read_register(m.REG_FILL_DROP_COUNT) == 0
-    assert tlb.read_register(m.REG_ID) == m.ID_VALUE and tlb.read_register(0x20) == 0
+    assert tlb.read_register(m.REG_ID) == m.ID_VALUE and tlb.read_register(0x24) == 0
+
+
+def test_port_fence_register():
+    tlb = make_tlb()
+    assert tlb.read_register(m.REG_PORT_FENCE) == 0
+    tlb.write_register(m.REG_PORT_FENCE, 0xFFFF_FFF5)
+    assert tlb.read_register(m.REG_PORT_FENCE) == 0x5
+    assert [tlb.port_fenced(port) for port in range(m.PORTS)] == [True, False, True, False]
+    tlb.write_register(m.REG_PORT_FENCE | 2, 0x2)
+    assert tlb.read_register(m.REG_PORT_FENCE) == 0x2
+    tlb.write_register(0x24, 0xF)
+    assert tlb.read_register(0x24) == 0 and tlb.read_register(m.REG_PORT_FENCE) == 0x2
+    tlb.core_reset()
+    assert tlb.read_register(m.REG_PORT_FENCE) == 0 and not tlb.port_fenced(1)
 
 
 # ORDERING
--- a/model/tlb_model.py
+++ b/model/tlb_model.py
@@ -28,6 +28,7 @@
 INV_ADDR = 0
 INV_CTX = 1
 INV_ALL = 2
+INV_OTHER = 3
 
 # REGISTERS
 REG_ID = 0x00
@@ -38,6 +39,7 @@
 REG_PARITY_COUNT = 0x14
 REG_ERR_INJECT = 0x18
 REG_FILL_DROP_COUNT = 0x1C
+REG_PORT_FENCE = 0x20
 ID_VALUE = 0x4B544C42
 COUNTER_MAX = 0xFFFF
 
@@ -263,6 +265,8 @@
             return self.ctx == ctx
         if op == INV_ADDR:
             return self.matches(ctx, vpn)
+        if op == INV_OTHER:
+            return self.ctx != ctx
         return True
 
     @property
@@ -394,8 +398,6 @@
         return True, True
 
     def invalidate(self, op, ctx, vpn):
-        if op == 3:
-            op = INV_ALL
         cleared = []
         for location, entry in list(self.entries()):
             if entry.covered_by(op, ctx, vpn):
@@ -415,6 +417,15 @@
     marked: bool = False
     waiters: list = field(default_factory=list)
 
+    def covered_by(self, op, ctx, vpn):
+        if op == INV_CTX:
+            return self.ctx == ctx
+        if op == INV_ADDR:
+            return self.ctx == ctx and region_of(self.vpn) == region_of(vpn)
+        if op == INV_OTHER:
+            return self.ctx != ctx
+        return True
+
 
 @dataclass
 class Outcome:
@@ -437,6 +448,7 @@
         self.fill_drop_count = 0
         self.err_inject = 0
         self.scratch = 0
+        self.port_fence = 0
 
     # Registers
     def write_register(self, address, data):
@@ -449,6 +461,8 @@
             self.parity_count = 0
         elif address == REG_FILL_DROP_COUNT:
             self.fill_drop_count = 0
+        elif address == REG_PORT_FENCE:
+            self.port_fence = data & 0xF
 
     def read_register(self, address):
         address &= 0xFC
@@ -458,8 +472,12 @@
             REG_PARITY_COUNT: self.parity_count,
             REG_ERR_INJECT: self.err_inject,
             REG_FILL_DROP_COUNT: self.fill_drop_count,
+            REG_PORT_FENCE: self.port_fence,
         }.get(address, 0)
 
+    def port_fenced(self, port):
+        return bool((self.port_fence >> port) & 1)
+
     def _inject_for(self, slice_index, target):
         armed = self.err_inject & 1 and ((self.err_inject >> 1) & 1) == target and ((self.err_inject >> 4) & 7) == slice_index
         return bool(armed)
@@ -507,10 +525,8 @@
 
     # Invalidates
     def invalidate(self, op, ctx, vpn=0):
-        if op == 3:
-            op = INV_ALL
         for miss in self.misses:
-            if op == INV_ALL or (miss.ctx == ctx and (op == INV_CTX or region_of(miss.vpn) == region_of(vpn))):
+            if miss.covered_by(op, ctx, vpn):
                 miss.marked = True
         cleared = []
         for array in self.slices:
@@ -525,6 +541,7 @@
         self.fill_drop_count = 0
         self.err_inject = 0
         self.scratch = 0
+        self.port_fence = 0
 
     def find(self, ctx, va):
         vpn = (va >> 12) & VPN_MASK
