--- a/model/kab_model/block.py
+++ b/model/kab_model/block.py
@@ -22,6 +22,7 @@
 KV_CHUNK = 2
 Q_GROUP = 3
 
+MASK15 = 0x7FFF
 MASK16 = 0xFFFF
 MASK32 = 0xFFFFFFFF
 
@@ -50,6 +51,7 @@
     blocks: list
     groups: list
     order: list = None
+    window: int = 0
 
     @property
     def kv_blocks(self):
@@ -113,17 +115,32 @@
 
 # packets
 
-def config_beat(c, scale, causal, kv_blocks, groups, signature=SIGNATURE, kind=CONFIG):
+def config_beat(c, scale, causal, kv_blocks, groups, signature=SIGNATURE, kind=CONFIG, window=0):
     beat = kind & 0xF
     beat |= (c & MASK32) << 32
     beat |= (scale & MASK32) << 64
     beat |= (1 if causal else 0) << 96
     beat |= (kv_blocks & MASK16) << 128
     beat |= (groups & MASK16) << 144
+    beat |= (window & MASK15) << 160
     beat |= (signature & MASK32) << 224
     return beat
 
 
+def config_fields(beat):
+    """The fields that the block reads from a CONFIG beat; every other bit is ignored."""
+    return {
+        "kind": beat & 0xF,
+        "c": beat >> 32 & MASK32,
+        "scale": beat >> 64 & MASK32,
+        "causal": bool(beat >> 96 & 1),
+        "kv_blocks": beat >> 128 & MASK16,
+        "groups": beat >> 144 & MASK16,
+        "window": beat >> 160 & MASK15,
+        "signature": beat >> 224 & MASK32,
+    }
+
+
 def pack_elements(elements):
     """A 256-bit beat from 16 BF16 patterns, element 0 in the low bits."""
     beat = 0
@@ -160,7 +177,8 @@
     packets = []
     for token in job.packet_order():
         if token[0] == "config":
-            beat = config_beat(job.c, job.scale, job.causal, job.kv_blocks, job.groups_per_pass)
+            beat = config_beat(job.c, job.scale, job.causal, job.kv_blocks, job.groups_per_pass,
+                               window=job.window)
             packets.append(Packet(token, [beat]))
         elif token[0] == "kv":
             packets.append(kv_chunk_packet(token[1], token[2], job.blocks[token[1]]))
@@ -180,7 +198,7 @@
     query_pos = (group.q0 + row) & MASK16
     key_pos = (KEYS * block_index + key) & MASK16
     return numerics.softcap(s, dp, group.l[row], group.d[row], job.c, job.k,
-                            job.scale, query_pos, key_pos, job.causal)
+                            job.scale, query_pos, key_pos, job.causal, job.window)
 
 
 def expected_beats(job):
@@ -210,7 +228,8 @@
     words.append((group.l[row] & MASK32) | (group.d[row] & MASK32) << 32)
     words.append((job.c & MASK32) | (job.k & MASK32) << 32)
     query_pos = (group.q0 + row) & MASK16
-    words.append((job.scale & MASK32) | query_pos << 32 | (1 if job.causal else 0) << 48)
+    words.append((job.scale & MASK32) | query_pos << 32 | (1 if job.causal else 0) << 48
+                 | (job.window & MASK15) << 49)
     return words
 
 
@@ -243,7 +262,7 @@
                    [random_row(rng, spread) for _ in range(KEYS)])
 
 
-def row_statistics(job_c, job_scale, causal, q_row, do_row, query_pos, blocks):
+def row_statistics(job_c, job_scale, causal, q_row, do_row, query_pos, blocks, window=0):
     """L and D of a query row over the job's keys, as FP32 bits.
 
     These follow the forward pass in double precision so that P lands in
@@ -255,7 +274,7 @@
     gradients = []
     for b, block in enumerate(blocks):
         for key in range(KEYS):
-            if causal and ((KEYS * b + key) & MASK16) > (query_pos & MASK16):
+            if numerics.mask(query_pos, KEYS * b + key, causal, window):
                 continue
             s = numerics.fp32_to_float(numerics.dot(q_row, block.k[key]))
             dp = numerics.fp32_to_float(numerics.dot(do_row, block.v[key]))
@@ -285,13 +304,13 @@
         blocks = job.blocks if passes_see_all else [job.blocks[index // job.groups_per_pass]]
         for r in range(ROWS):
             l, d = row_statistics(job.c, job.scale, job.causal, group.q[r], group.do[r],
-                                  group.q0 + r, blocks)
+                                  group.q0 + r, blocks, job.window)
             group.l[r] = l
             group.d[r] = d
 
 
 def random_job(seed, kv_blocks, groups, c=30.0, scale=0.125, causal=False,
-               repeat_rows=False, q0=None, spread=1.0):
+               repeat_rows=False, q0=None, spread=1.0, window=0):
     """A job of random data with realistic L and D."""
     rng = random.Random(seed)
     blocks = [random_block(rng, spread) for _ in range(kv_blocks)]
@@ -304,6 +323,6 @@
                 all_groups.append(first[i])
             else:
                 all_groups.append(random_group(rng, first[i].q0, spread))
-    job = Job(fp32(c), fp32(scale), causal, groups, blocks, all_groups)
+    job = Job(fp32(c), fp32(scale), causal, groups, blocks, all_groups, window=window)
     fill_statistics(job)
     return job
--- a/model/kab_model/numerics.py
+++ b/model/kab_model/numerics.py
@@ -30,10 +30,12 @@
         k = scale/c as FP32 bits, rounded to nearest even.
 
 Soft-cap chain
-    ``softcap(s, dp, l, d, c, k, scale, query_pos, key_pos, causal)``
+    ``softcap(s, dp, l, d, c, k, scale, query_pos, key_pos, causal, window=0)``
         ``(p_bits, ds_bits)``, both BF16.
     ``softcap_trace(...)``
         The same, returning a dictionary of the intermediate values.
+    ``mask(query_pos, key_pos, causal, window=0)``
+        True where the causal flag or the window zeroes the pair.
 """
 
 import struct
@@ -312,7 +314,18 @@
     return _pack(sign, field, fraction, 8, 7)
 
 
-def softcap_trace(s, dp, l, d, c, k, scale, query_pos, key_pos, causal):
+def mask(query_pos, key_pos, causal, window=0):
+    """True when the pair of these unsigned 16-bit positions is sent as zeros."""
+    query_pos &= 0xFFFF
+    key_pos &= 0xFFFF
+    window &= 0x7FFF
+    if causal and key_pos > query_pos:
+        return True
+    # 17 bits hold the sum, so it never wraps
+    return window != 0 and key_pos + window <= query_pos
+
+
+def softcap_trace(s, dp, l, d, c, k, scale, query_pos, key_pos, causal, window=0):
     """Every intermediate value of the soft-cap chain, as a dictionary."""
     trace = {}
 
@@ -380,7 +393,7 @@
     trace.update(r=r, w=w, q=q, ds_exp=ds_exp)
 
     # BF16 results and the mask
-    masked = bool(causal) and (key_pos & 0xFFFF) > (query_pos & 0xFFFF)
+    masked = mask(query_pos, key_pos, causal, window)
     if masked:
         p_bits = ds_bits = 0
     else:
@@ -393,9 +406,9 @@
     return trace
 
 
-def softcap(s, dp, l, d, c, k, scale, query_pos, key_pos, causal):
+def softcap(s, dp, l, d, c, k, scale, query_pos, key_pos, causal, window=0):
     """``(p_bits, ds_bits)`` of one score, both BF16."""
-    trace = softcap_trace(s, dp, l, d, c, k, scale, query_pos, key_pos, causal)
+    trace = softcap_trace(s, dp, l, d, c, k, scale, query_pos, key_pos, causal, window)
     return trace["p"], trace["ds"]
 
 
@@ -410,6 +423,10 @@
     assert fp32_div_rne(0x3F800000, 0x40400000) == float_to_fp32(1.0 / 3.0)
     assert fp32_div_rne(0x00000001, 0x3F800000) == 0
     assert fp32_div_rne(0x7F7FFFFF, 0x00800000) == 0x7F800000
+    assert mask(5, 6, True) and not mask(6, 6, True, 1) and mask(7, 6, True, 1)
+    assert not mask(40000, 7234, False, 0x7FFF) and mask(40000, 7233, False, 0x7FFF)
+    assert not mask(65535, 32769, False, 0x7FFF) and mask(65535, 32768, False, 0x7FFF)
+    assert not mask(100, 65535, False, 0x7FFF) and not mask(65535, 0, False, 0)
 
 
 if __name__ == "__main__":
