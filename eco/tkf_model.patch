diff --git a/model/tkf_model.py b/model/tkf_model.py
index ed767df..6002da9 100644
--- a/model/tkf_model.py
+++ b/model/tkf_model.py
@@ -20,6 +20,8 @@ RS_BAD_ADDRESS = 3
 ERR_BAD_OPCODE = 0x1
 ERR_BAD_QUERY = 0x2
 ERR_BAD_SCAN = 0x4
+ERR_BAD_ADDRESS = 0x8
+ERROR_BITS = 0xF
 
 ID_VALUE = 0x4C54
 
@@ -279,8 +281,12 @@ class Engine:
 
     def ring(self, write, address, data=0):
         """One register access at a quiet point. Returns (status, data); data None where it depends on timing."""
-        address &= 0xFF
-        data &= MASK16
+        status, value = self.access(write, address & 0xFF, data & MASK16)
+        if status == RS_BAD_ADDRESS:
+            self.error |= ERR_BAD_ADDRESS
+        return status, value
+
+    def access(self, write, address, data):
         if address in COUNTERS:
             name = COUNTERS[address]
             if write:
@@ -308,7 +314,7 @@ class Engine:
             return (RS_BAD_ADDRESS, 0) if write else (RS_OK, self.status_register())
         if address == REG_ERROR:
             if write:
-                self.error &= ~data & 0x7
+                self.error &= ~data & ERROR_BITS
             return RS_OK, self.error
         if address == REG_LAST_STATUS:
             return (RS_BAD_ADDRESS, 0) if write else (RS_OK, self.last_status)
@@ -360,8 +366,15 @@ def self_test():
     assert engine.ring(True, REG_ERROR, 0x4) == (RS_OK, 0)
     assert engine.ring(False, REG_SCANS_LO) == (RS_OK, 7)
     assert engine.ring(True, REG_ID, 1) == (RS_BAD_ADDRESS, 0)
+    assert engine.error == ERR_BAD_ADDRESS
+    assert engine.ring(True, REG_ERROR, 0x7) == (RS_OK, ERR_BAD_ADDRESS)
+    assert engine.ring(True, REG_ERROR, 0x8) == (RS_OK, 0)
     assert engine.ring(False, 0x07) == (RS_BAD_ADDRESS, 0)
+    assert engine.ring(True, REG_SCANS_HI, 0) == (RS_BAD_ADDRESS, 0)
     assert engine.ring(True, REG_CONTROL, 0xFFFF) == (RS_OK, 1)
+    assert engine.error == ERR_BAD_ADDRESS
+    engine.reset_core()
+    assert engine.error == 0
 
 
 if __name__ == "__main__":
