diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 9c69340..4cf3d58 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -315,7 +315,7 @@ class Case:
             high = self.engine.counters[counters[address - 1]] >> 16
             return CHECK_RANGE, low, high
         if address == m.REG_ERROR:
-            return CHECK_MASK, before["error"], self.engine.error
+            return CHECK_MASK, before["error"] | (self.engine.error & m.ERR_BAD_ADDRESS), self.engine.error
         if address == m.REG_LAST_STATUS:
             return self.choice_check(before["last_status"], self.inflight_statuses)
         if address == m.REG_QUERY_ROWS:
@@ -934,6 +934,23 @@ def gen_ring():
     for mask in (0x2, 0x1, 0x4):
         case.write(m.REG_ERROR, mask)
         case.read(m.REG_ERROR)
+
+    # BAD_ADDRESS set by each kind of refused access, kept by a write of 0 to bit 3 and cleared by a write of 1
+    case.write(m.REG_ERROR, m.ERR_BAD_ADDRESS)
+    case.read(m.REG_ID)
+    case.write(m.REG_SCRATCH, 0x0808)
+    case.write(m.REG_SCANS_LO, 0xFFFF)
+    case.read(m.REG_STALLS_HI)
+    case.read(m.REG_ERROR)
+    for write, address in ((True, m.REG_ID), (True, m.REG_STATUS), (True, m.REG_INSERTS_HI), (False, 0x07),
+                           (False, 0x10), (False, 0xFF), (True, 0x07), (True, 0x80)):
+        if write:
+            case.write(address, 0xFFFF)
+        else:
+            case.read(address)
+        case.read(m.REG_ERROR)
+        case.write(m.REG_ERROR, m.ERROR_BITS & ~m.ERR_BAD_ADDRESS)
+        case.write(m.REG_ERROR, m.ERR_BAD_ADDRESS)
     case.read_all()
     case.traffic(0)
     return case
@@ -960,10 +977,14 @@ def gen_reset_core():
     case.send()
     case.quiet()
     case.read_all()
+    case.read(0x07)
     case.vectors([random_elements(rng, 128) for _ in range(300)])
     case.scan(32, 4, 0, MIN_THRESHOLD, 300)
     case.send(expect=False)
+    case.write(m.REG_QUERY_ROWS, 0xFFFF)
+    case.read(m.REG_ERROR)
     case.reset_core(TRIGGER_VEC_BEATS, 800 + 400, PROBE_DURING)
+    case.read(m.REG_ERROR)
     short_scan(case, 4, 100, 16)
     case.send()
     case.quiet()
@@ -972,10 +993,12 @@ def gen_reset_core():
     # mid-drain, with an access on the ring in the first ring cycle after release
     case.res_mode(RES_RANDOM, 50)
     case.write(m.REG_SCRATCH, 0x2468)
+    case.write(m.REG_ID, 0xFFFF)
     case.vectors([random_elements(rng, 128) for _ in range(300)])
     case.scan(300, 4, 0, MIN_THRESHOLD, 300)
     case.send(expect=False)
     case.reset_core(TRIGGER_RES_BEATS, case.segment_results + 150, PROBE_AFTER | PROBE_DROP_RES)
+    case.read(m.REG_ERROR)
     case.res_mode(RES_ALWAYS)
     short_scan(case, 2, 60, 8)
     case.send()
@@ -1021,6 +1044,7 @@ def gen_reset_ring():
     case.traffic(40)
     case.write(m.REG_SCRATCH, 0x0F0F)
     case.write(m.REG_CONTROL, 0)
+    case.write(m.REG_LAST_STATUS, 0xFFFF)
     case.res_mode(RES_RANDOM, 40)
 
     # ring resets while a scan streams and drains
@@ -1029,14 +1053,18 @@ def gen_reset_ring():
     case.wait_cmd()
     case.reset_ring(TRIGGER_CYCLES, 10, 0x1)
     case.read(m.REG_SCRATCH)
+    case.read(m.REG_ERROR)
     case.reset_ring(TRIGGER_CYCLES, 5, 0x1)
     case.step(OP_SWEEP_RING, c=12)
     case.engine.scratch = 0
     case.read(m.REG_SCRATCH)
+    case.read(m.REG_ERROR)
     case.quiet()
     case.read_all()
+    case.write(m.REG_ERROR, m.ERR_BAD_ADDRESS)
 
     # ring reset during a drain and during a read
+    case.read(0x40)
     case.vectors([random_elements(rng, 128) for _ in range(300)])
     case.scan(200, 4, 0, MIN_THRESHOLD, 300)
     case.send()
@@ -1072,6 +1100,7 @@ def gen_reset_both():
 
     # together during a scan, released together and in each order
     for order in (1, 2, 0):
+        case.write(0x10 + order, 0xFFFF)
         case.write(m.REG_SCRATCH, 0x1111 * (order + 1))
         case.vectors([random_elements(rng, 64) for _ in range(400)])
         case.scan(16, 2, 0, MIN_THRESHOLD, 400)
@@ -1079,6 +1108,7 @@ def gen_reset_both():
         case.idle(300 + 50 * order)
         case.reset_both(order)
         case.read(m.REG_SCRATCH)
+        case.read(m.REG_ERROR)
         short_scan(case, 2, 50, 8)
         case.send()
         case.quiet()
@@ -1152,7 +1182,7 @@ def gen_random(seed):
                 elif action < 0.7:
                     case.read_counter(rng.choice((m.REG_SCANS_LO, m.REG_VECTORS_LO, m.REG_INSERTS_LO)))
                 elif action < 0.8:
-                    case.write(m.REG_ERROR, rng.getrandbits(3))
+                    case.write(m.REG_ERROR, rng.getrandbits(4))
                 elif action < 0.9:
                     case.write(m.REG_SCRATCH, rng.getrandbits(16))
                 else:
