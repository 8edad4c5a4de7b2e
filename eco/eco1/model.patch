Output mapping code in the reference model: mapping packet decode and Gray-coded decisions
--- a/model/mlse_model.py	2026-12-21 21:55:28.644496464 +0000
+++ b/model/mlse_model.py	2026-12-21 21:56:20.229168595 +0000
@@ -8,6 +8,9 @@
 BLOCK_SYMBOLS = 96
 PACKET_FIRST_SLOT = 36
 PACKET_TYPE = 0b100101
+MAPPING_TYPE = 0b100110
+CODE_INDEX = 0
+CODE_GRAY = 1
 
 
 def default_targets():
@@ -177,6 +180,51 @@
     return symbols
 
 
+def packet_mapping(symbols):
+    """Mapping code of a well-formed output mapping packet, or None."""
+    fields = [value & 0x3F for value in symbols[PACKET_FIRST_SLOT:PACKET_FIRST_SLOT + 24]]
+    check = 0
+    for value in fields[:16]:
+        check ^= value
+    if fields[16] != MAPPING_TYPE:
+        return None
+    if fields[0] not in (CODE_INDEX, CODE_GRAY):
+        return None
+    if any(fields[1:16]):
+        return None
+    if fields[17] != check:
+        return None
+    if any(fields[18:24]):
+        return None
+    return fields[0]
+
+
+def make_mapping_packet(code, packet_type=MAPPING_TYPE, check_flip=0, reserved=None, check=None):
+    """Symbols of an output mapping packet; other slots are zero.
+
+    reserved maps a slot (37 to 51 or 54 to 59) to its value. The check is the
+    XOR of slots 36 to 51 as written, unless check gives it outright.
+    """
+    symbols = [0] * BLOCK_SYMBOLS
+    symbols[PACKET_FIRST_SLOT] = to_signed6(code)
+    for slot, value in (reserved or {}).items():
+        symbols[slot] = to_signed6(value)
+    if check is None:
+        check = 0
+        for slot in range(PACKET_FIRST_SLOT, PACKET_FIRST_SLOT + 16):
+            check ^= symbols[slot] & 0x3F
+    symbols[PACKET_FIRST_SLOT + 16] = to_signed6(packet_type)
+    symbols[PACKET_FIRST_SLOT + 17] = to_signed6(check ^ check_flip)
+    return symbols
+
+
+def output_code(decisions, code):
+    """Decisions as level indices or in Gray code."""
+    if code == CODE_INDEX:
+        return decisions
+    return [index ^ (index >> 1) for index in decisions]
+
+
 class MlseModel:
     """Cycle model of mlse_top at its ports, one call per rising edge."""
 
@@ -191,6 +239,7 @@
         self.in_symbols = None
         self.cfg_write = 0
         self.cfg_levels = None
+        self.code = CODE_INDEX
         self.valid = [0] * 21
         self.blocks = [None] * 21
         self.metrics = [0, 0, 0, 0]
@@ -229,10 +278,17 @@
         if self.in_cfg:
             self.cfg_levels = decoded if decoded is not None else self.cfg_levels
 
+        # mapping code, which a block takes when it is accepted
+        mapping = packet_mapping(self.in_symbols) if (self.in_cfg and not in_reset) else None
+        if in_reset:
+            self.code = CODE_INDEX
+        elif mapping is not None:
+            self.code = mapping
+
         # output register
         if old_valid[19] and not in_reset:
             block = old_blocks[19]
-            self.fec_data = block.result
+            self.fec_data = output_code(block.result, block.code)
         self.fec_valid = 1 if (old_valid[19] and not in_reset) else 0
 
         # boundary states of the block at stage 13
@@ -292,12 +348,13 @@
         self.in_cfg = 1 if ((not in_reset) and eq_cfg and not eq_valid) else 0
         self.in_valid = 1 if accepted_block else 0
         self.valid[0] = self.in_valid
-        self.blocks[0] = PendingBlock(eq_symbols) if accepted_block else None
+        self.blocks[0] = PendingBlock(eq_symbols, self.code) if accepted_block else None
         return self.fec_valid, self.fec_data
 
 
 class PendingBlock:
-    def __init__(self, symbols):
+    def __init__(self, symbols, code=CODE_INDEX):
         self.symbols = list(symbols)
+        self.code = code
         self.work = None
         self.result = None
